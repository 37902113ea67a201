# ============================================================================
# Makefile : index site proofs of the hasher, value cache and egress
# ============================================================================

BUILD ?= ../../build/proofs
SBY   ?= sby
RTL   := ../../rtl

override BUILD := $(abspath $(BUILD))

PROOFS := kvt_hasher_entry kvt_vcache_entry kvt_egress_sites

kvt_hasher_entry.rtl := kvt_pkg.sv kvt_hasher.sv
kvt_vcache_entry.rtl := kvt_pkg.sv kvt_clock_gate.sv kvt_sram_256x32.sv kvt_sram_256x128.sv kvt_vcache.sv
kvt_egress_sites.rtl := kvt_pkg.sv kvt_clock_gate.sv kvt_egress.sv

# ============================================================================
# Planted faults
# ============================================================================

# Each fault is a sed on a copy of one RTL file that lets an index leave its
# range. The fault run drops the lemmas, so the check passes only when a
# site property itself fails in the base case.
FAULTS := entry stage record queue

entry.proof  := kvt_hasher_entry
entry.file   := kvt_hasher.sv
entry.edit   := s/entry_next = '0;/entry_next = 2'd3;/
stage.proof  := kvt_vcache_entry
stage.file   := kvt_vcache.sv
stage.edit   := s/s2_entry_q    <= s1_entry_q;/s2_entry_q    <= s1_entry_q + 2'd1;/
record.proof := kvt_egress_sites
record.file  := kvt_egress.sv
record.edit  := s/value_record ? 3'(RECORD_BEATS) :/value_record ? 3'(RECORD_BEATS + 1) :/
queue.proof  := kvt_egress_sites
queue.file   := kvt_egress.sv
queue.edit   := s/if (slot == 3'(RSP_DEPTH - 1)) begin/if (slot == 3'(RSP_DEPTH)) begin/

.PHONY: all fault clean
.SECONDEXPANSION:

all: $(PROOFS:%=$(BUILD)/%.log)

fault: $(FAULTS:%=$(BUILD)/fault/%.log)

clean:
	rm -rf $(BUILD)

# ============================================================================
# Proofs
# ============================================================================

# The solver exits 0 only when the base case and the induction both pass.
$(BUILD)/%.log: %.sby %.sv formal_support.v $$(addprefix $(RTL)/,$$($$*.rtl))
	@rm -rf $(BUILD)/$* $@
	@mkdir -p $(BUILD)/$*/rtl
	@cp $*.sby $*.sv formal_support.v $(BUILD)/$*/
	@cp $(addprefix $(RTL)/,$($*.rtl)) $(BUILD)/$*/rtl/
	@cd $(BUILD)/$* && $(SBY) -f $*.sby proof > run.log 2>&1 || { tail -n 20 run.log; echo "$*: FAIL"; exit 1; }
	@grep -q 'DONE (PASS' $(BUILD)/$*/run.log || { echo "$*: FAIL, no result"; exit 1; }
	@cp $(BUILD)/$*/run.log $@
	@echo "$*: PASS, $$(grep -o 'successful proof by k-induction' $@)"

# ============================================================================
# Fault runs
# ============================================================================

$(BUILD)/fault/%.log: $$($$*.proof).sby $$($$*.proof).sv formal_support.v Makefile
	@rm -rf $(BUILD)/fault/$* $@
	@mkdir -p $(BUILD)/fault/$*/rtl
	@cp $($*.proof).sby $($*.proof).sv formal_support.v $(BUILD)/fault/$*/
	@cp $(addprefix $(RTL)/,$($($*.proof).rtl)) $(BUILD)/fault/$*/rtl/
	@sed -i "$($*.edit)" $(BUILD)/fault/$*/rtl/$($*.file)
	@! cmp -s $(RTL)/$($*.file) $(BUILD)/fault/$*/rtl/$($*.file) || { echo "$*: edit matched nothing"; exit 1; }
	@cd $(BUILD)/fault/$* && if $(SBY) -f $($*.proof).sby fault > run.log 2>&1; then echo "$*: FAIL, fault not found"; exit 1; fi
	@grep -q 'DONE (FAIL' $(BUILD)/fault/$*/run.log || { tail -n 20 $(BUILD)/fault/$*/run.log; echo "$*: FAIL, no counterexample"; exit 1; }
	@cp $(BUILD)/fault/$*/run.log $@
	@echo "$*: found, $$(grep -o 'failed assertion .*' $@ | sed 's/\._witness_[^ ]* / /')"
