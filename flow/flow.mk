# ============================================================================
# flow.mk : synthesis and layout stages of both levels
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow

FLOW_OUT = build/flow
TILE     = $(FLOW_OUT)/kvt_table
TOP      = $(FLOW_OUT)/kvt
RTL      = $(sort $(wildcard rtl/*.sv))

.DELETE_ON_ERROR:
.PHONY: FORCE

# A stage's inputs are summed into a stamp that is rewritten only when their
# content changes, so a stage reruns after an edit and never after a touch
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Arguments: level, stage script, stage name, corners (SS unless given)
define layout_stage
	FLOW_CORNER="$(or $(4),SS)" FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_OUT)/$(1) $(call PNR_RUN,flow/$(2).tcl) \
	  > $(FLOW_OUT)/$(1)/$(3).log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/$(1)/$(3).log; exit 1)
	$(LOG_CHECK) $(FLOW_OUT)/$(1)/$(3).log
endef

SETUP = flow/setup.tcl

# ============================================================================
# Tile: synthesis
# ============================================================================

$(TILE)/synth.inputs: rtl/kvt_pkg.sv rtl/kvt_table.sv rtl/kvt_sram_256x128.sv \
                      constraints/kvt_table.func.sdc tools/synth.tcl tools/reference.sh FORCE
	$(stamp)

$(TILE)/synth/kvt_table.v: $(TILE)/synth.inputs
	@mkdir -p $(@D)
	{ $(call SYNTH_RUN,kvt_table,$(@D)); } > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# ============================================================================
# Tile: layout stages
# ============================================================================

$(TILE)/floorplan.inputs: $(TILE)/synth/kvt_table.v $(SETUP) flow/floorplan.tcl \
                          flow/kvt_table.floorplan.tcl flow/kvt_table.grid.tcl flow/scan_swap.tcl \
                          constraints/kvt_table.func.sdc FORCE
	$(stamp)

$(TILE)/1_floorplan.odb: $(TILE)/floorplan.inputs
	$(call layout_stage,kvt_table,floorplan,1_floorplan)

$(TILE)/stitch.inputs: $(TILE)/1_floorplan.odb $(SETUP) flow/stitch.tcl flow/scan_stitch.tcl FORCE
	$(stamp)

$(TILE)/2_stitch.odb: $(TILE)/stitch.inputs
	$(call layout_stage,kvt_table,stitch,2_stitch)

$(TILE)/place.inputs: $(TILE)/2_stitch.odb $(SETUP) flow/place.tcl constraints/kvt_table.func.sdc FORCE
	$(stamp)

$(TILE)/3_place.odb: $(TILE)/place.inputs
	$(call layout_stage,kvt_table,place,3_place)

$(TILE)/clock.inputs: $(TILE)/3_place.odb $(SETUP) flow/clock.tcl flow/hold.tcl constraints/kvt_table.func.sdc FORCE
	$(stamp)

$(TILE)/4_clock.odb: $(TILE)/clock.inputs
	$(call layout_stage,kvt_table,clock,4_clock)
	$(call layout_stage,kvt_table,hold,4_clock_hold,FF)

# ============================================================================
# Tile: abstract for the top, one corner a session
# ============================================================================

$(TILE)/abstract.inputs: $(TILE)/4_clock.odb $(SETUP) flow/abstract.tcl \
                         constraints/kvt_table.func.sdc FORCE
	$(stamp)

$(TILE)/abstract/kvt_table.lef: $(TILE)/abstract.inputs
	@mkdir -p $(@D)
	for corner in SS FF TT; do \
	  FLOW_CORNER=$$corner FLOW_LEVEL=kvt_table FLOW_BUILD=$(TILE) $(call PNR_RUN,flow/abstract.tcl) \
	    > $(TILE)/abstract_$$corner.log 2>&1 || (tail -20 $(TILE)/abstract_$$corner.log; exit 1); \
	done

# ============================================================================
# Top: synthesis with the tile as a hardened block
# ============================================================================

$(TOP)/synth.inputs: $(RTL) constraints/kvt.func.sdc tools/synth.tcl tools/reference.sh $(TILE)/abstract/kvt_table.lef FORCE
	$(stamp)

$(TOP)/synth/kvt.v: $(TOP)/synth.inputs
	@mkdir -p $(@D)
	{ $(call SYNTH_RUN,kvt,$(@D)); } > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# ============================================================================
# Top: layout stages
# ============================================================================

$(TOP)/floorplan.inputs: $(TOP)/synth/kvt.v $(SETUP) flow/floorplan.tcl flow/kvt.floorplan.tcl \
                         flow/kvt.grid.tcl flow/scan_swap.tcl flow/pins_west.txt flow/pins_east.txt \
                         constraints/kvt.func.sdc $(TILE)/abstract/kvt_table.lef FORCE
	$(stamp)

$(TOP)/1_floorplan.odb: $(TOP)/floorplan.inputs
	$(call layout_stage,kvt,floorplan,1_floorplan)

$(TOP)/stitch.inputs: $(TOP)/1_floorplan.odb $(SETUP) flow/stitch.tcl flow/scan_stitch.tcl FORCE
	$(stamp)

$(TOP)/2_stitch.odb: $(TOP)/stitch.inputs
	$(call layout_stage,kvt,stitch,2_stitch)

$(TOP)/place.inputs: $(TOP)/2_stitch.odb $(SETUP) flow/place.tcl constraints/kvt.func.sdc FORCE
	$(stamp)

$(TOP)/3_place.odb: $(TOP)/place.inputs
	$(call layout_stage,kvt,place,3_place)

# ============================================================================
# Checks
# ============================================================================

# Arguments: level, stage, expected result
define floorplan_check
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_OUT)/$(1) FLOW_STAGE=$(2) $(call PNR_RUN,flow/check_floorplan.tcl) \
	  > $(FLOW_OUT)/$(1)/check_$(2).log 2>&1; status=$$?; tail -n 30 $(FLOW_OUT)/$(1)/check_$(2).log; \
	  test $$status -eq 0
endef

$(TILE)/equiv.ok: $(TILE)/3_place.odb tools/equiv.sh
	$(call EQUIV_RUN,kvt_table,$(TILE)/3_place.v,$(TILE)/synth,$(TILE)/equiv)
	touch $@

$(TOP)/equiv.ok: $(TOP)/3_place.odb tools/equiv.sh
	$(call EQUIV_RUN,kvt,$(TOP)/3_place.v,$(TOP)/synth,$(TOP)/equiv)
	touch $@

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth-tile floorplan-tile stitch-tile place-tile clock-tile abstract synth floorplan stitch place \
        check-floorplan-tile check-floorplan check-floorplan-bad equiv-tile equiv early-tile early \
        place-ci

synth-tile:     $(TILE)/synth/kvt_table.v
floorplan-tile: $(TILE)/1_floorplan.odb
stitch-tile:    $(TILE)/2_stitch.odb
place-tile:     $(TILE)/3_place.odb
clock-tile:     $(TILE)/4_clock.odb
abstract:       $(TILE)/abstract/kvt_table.lef
synth:          $(TOP)/synth/kvt.v
floorplan:      $(TOP)/1_floorplan.odb
stitch:         $(TOP)/2_stitch.odb
place:          $(TOP)/3_place.odb
equiv-tile:     $(TILE)/equiv.ok
equiv:          $(TOP)/equiv.ok

check-floorplan-tile: $(TILE)/3_place.odb
	$(call floorplan_check,kvt_table,3_place)

check-floorplan: $(TOP)/3_place.odb
	$(call floorplan_check,kvt,3_place)

# The case turns one bank of the placed tile, which the check must refuse
check-floorplan-bad: $(TILE)/3_place.odb
	@mkdir -p $(FLOW_OUT)/bad
	FLOW_LEVEL=kvt_table FLOW_BUILD=$(TILE) FLOW_STAGE=3_place FLOW_CASE=tests/cases/floorplan_bad_orientation.tcl \
	  $(call PNR_RUN,flow/check_floorplan.tcl) > $(FLOW_OUT)/bad/check.log 2>&1; status=$$?; \
	  grep "check: FAIL" $(FLOW_OUT)/bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the bad case passed"; exit 1; fi; \
	  grep -q "FAIL macro_orientation" $(FLOW_OUT)/bad/check.log \
	    || { echo "check-floorplan-bad: failed for another reason"; exit 1; }
	@echo "check-floorplan-bad: refused as expected"

early-tile: $(TILE)/3_place.odb
	signoff run signoff/kvt_table.toml --early $(TILE)/3_place.def --out $(FLOW_OUT)/early_kvt_table

early: $(TOP)/3_place.odb
	signoff run signoff/kvt.toml --early $(TOP)/3_place.def --out $(FLOW_OUT)/early_kvt

# Synthesis and the flow through placement of the top, its floorplan check
# and the proof of its placed netlist
place-ci: place check-floorplan check-floorplan-bad equiv

# ============================================================================
# Pictures
# ============================================================================

# Arguments: level, stage
define picture
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_OUT)/$(1) FLOW_STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_OUT)/$(1)/picture.log 2>&1
endef

.PHONY: pictures
pictures: $(TILE)/4_clock.odb $(TOP)/3_place.odb
	$(call picture,kvt_table,4_clock)
	$(call picture,kvt,3_place)
