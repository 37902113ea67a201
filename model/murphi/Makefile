# ============================================================================
# Makefile : Murphi checks of the bucket cache protocol
# ============================================================================

BUILD         ?= ../../build/murphi
RUMUR         ?= rumur
CC            ?= cc
CFLAGS        ?= -std=c11 -O2 -mcx16
LIMIT         ?= 300

# The flow exports THREADS for its own tools, so the verifiers take a name of
# their own to keep to two threads under the top-level make.
MODEL_THREADS ?= 2

override BUILD := $(abspath $(BUILD))
MODELS := kvt_messages kvt_pipeline kvt_keycheck

# ============================================================================
# Planted faults
# ============================================================================

# Each fault is a sed on a copy of one model that undoes one rule of the
# findings. The check passes only when the verifier reports an error.
FAULTS := order tag drive pending chain path refill guard \
          epoch copies record replies moved extent every distinct line stale current \
          withdraw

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
withdraw.model := kvt_pipeline
withdraw.edit  := s/^    if engine.phase = AlternateRequest & engine.target = bucket then$$/&\n      RequestRead(bucket);/
guard.model   := kvt_pipeline
guard.edit    := s/elsif Guarded(bucket) then/elsif false then/

# Two edits move a statement: the first deletes it, the second puts it back
# after a later line.
epoch.model    := kvt_keycheck
epoch.edit     := s/queue\[position\].kind = RecordRead \& queue\[position\].epoch != epoch/false/
copies.model   := kvt_keycheck
copies.edit    := s/^  ClearCopies(t, selected);$$//; s/^  Place(t, selected);$$/  Place(t, selected);\n  ClearCopies(t, selected);/
record.model   := kvt_keycheck
record.edit    := s/^  SendRecordWrite(t);$$//; s/^  WriteLine(t);$$/  WriteLine(t);\n  SendRecordWrite(t);/
replies.model  := kvt_keycheck
replies.edit   := s/if Replies(t) = 0 \& command\[t\].phase = RecordWait then/if (Replies(t) = 0 | command[t].check[message.location] = Holds) \& command[t].phase = RecordWait then/
moved.model    := kvt_keycheck
moved.edit     := s/return target.present \& Holding(location, target.extent);/return command[t].check[location] = Holds;/
extent.model   := kvt_keycheck
extent.edit    := s/position < accepted \& FirstForExtent(position)/position < accepted/
every.model    := kvt_keycheck
every.edit     := s/^    if Distinct(location) then$$/    if Distinct(location) \& Replies(t) = 0 then/
distinct.model := kvt_keycheck
distinct.edit  := s/other < location \& Holding/false \& Holding/
stale.model    := kvt_keycheck
stale.edit     := s/if mode = Sweeping | message.epoch != epoch then/if mode = Sweeping then/
current.model  := kvt_keycheck
current.edit   := s/^      if message.epoch != epoch then$$/      if false then/
line.model     := kvt_keycheck
line.edit      := s/line.extent = index\[location\].extent \& line.key = command\[t\].key;/line.extent = index[location].extent;/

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

$(BUILD)/%.c: %.m Makefile
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $(CURDIR)/$<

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

$(BUILD)/fault/%.m: $$($$*.model).m Makefile
	@mkdir -p $(BUILD)/fault
	sed '$($*.edit)' $< > $@
	@! cmp -s $< $@ || { echo "$*: edit matched nothing"; exit 1; }

$(BUILD)/fault/%.c: $(BUILD)/fault/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(BUILD)/fault/%.log: $(BUILD)/fault/%.bin
	@rm -f $@
	@if timeout $(LIMIT) $< > $@.run 2>&1; then echo "$*: FAIL, fault not reported"; exit 1; fi
	@grep -Eq 'error trace|violated' $@.run || { tail -n 20 $@.run; echo "$*: FAIL, no error trace"; exit 1; }
	@mv $@.run $@
	@echo "$*: reported, $$({ grep -Em1 'Assertion failed|invariant .* failed|liveness property .* violated' $@ || sed -n '/error trace for the error/{n;n;p;q}' $@; } | sed 's/^[[:space:]]*//')"
