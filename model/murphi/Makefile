# ============================================================================
# Makefile : Murphi checks of the bucket cache protocol
# ============================================================================

BUILD   ?= ../../build/murphi
THREADS ?= 2
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -std=c11 -O2 -mcx16
LIMIT   ?= 300

override BUILD := $(abspath $(BUILD))
MODELS := kvt_messages kvt_pipeline

# ============================================================================
# Planted faults
# ============================================================================

# Each fault is a sed on a copy of one model that undoes one rule of the
# findings. The check passes only when the verifier reports an error.
FAULTS := order tag drive pending chain path refill

order.model   := kvt_messages
order.edit    := s/if command\[u\].op != Retrieve | command\[t\].op != Retrieve then/if command[u].op != Retrieve then/
tag.model     := kvt_messages
tag.edit      := s/if !(cache.valid & cache.bucket = bucket) then/if !cache.valid then/
drive.model   := kvt_messages
drive.edit    := s/position < queue_count & FirstForBucket(position)/position < queue_count/
pending.model := kvt_pipeline
pending.edit  := s/pending\[index\].written := true;/RemovePending(index);/
chain.model   := kvt_pipeline
chain.edit    := s/OnChain(BucketOf(key, 0)) | OnChain(BucketOf(key, 1))/false/g
path.model    := kvt_pipeline
path.edit     := s/if Held(target) then/if false then/
refill.model  := kvt_pipeline
refill.edit   := s/elsif refill_count > 0 then/elsif refill_count > 0 \& !Held(refill[0].bucket) then/

.PHONY: all fault clean
.SECONDARY:
.SECONDEXPANSION:

all: $(MODELS:%=$(BUILD)/%.log)

fault: $(FAULTS:%=$(BUILD)/fault/%.log)

clean:
	rm -rf $(BUILD)

# ============================================================================
# Models
# ============================================================================

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $@ $(CURDIR)/$<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits 0 only when every property holds.
$(BUILD)/%.log: $(BUILD)/%.bin
	@rm -f $@
	@timeout $(LIMIT) $< > $@.run 2>&1 || { tail -n 40 $@.run; echo "$*: FAIL"; exit 1; }
	@grep -q 'No error found' $@.run || { echo "$*: FAIL, no result"; exit 1; }
	@mv $@.run $@
	@echo "$*: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $@)"

# ============================================================================
# Fault runs
# ============================================================================

$(BUILD)/fault/%.m: $$($$*.model).m
	@mkdir -p $(BUILD)/fault
	sed '$($*.edit)' $< > $@
	@! cmp -s $< $@ || { echo "$*: edit matched nothing"; exit 1; }

$(BUILD)/fault/%.c: $(BUILD)/fault/%.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/fault/%.log: $(BUILD)/fault/%.bin
	@rm -f $@
	@if timeout $(LIMIT) $< > $@.run 2>&1; then echo "$*: FAIL, fault not reported"; exit 1; fi
	@grep -Eq 'error trace|violated' $@.run || { tail -n 20 $@.run; echo "$*: FAIL, no error trace"; exit 1; }
	@mv $@.run $@
	@echo "$*: reported, $$(grep -Em1 'Assertion failed|invariant .* failed|liveness property .* violated' $@ | sed 's/^[[:space:]]*//')"
