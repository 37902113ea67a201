# ============================================================================
# handoff.mk : hand-off views of kvt, their checks and whole-die DRC
# ============================================================================

HANDOFF         = build/handoff
HANDOFF_WORK    = $(HANDOFF)/work
DRC_FULL        = build/drc_full
HANDOFF_THREADS ?= 4
CORNERS         = SS TT FF

# Arguments: level, step, log name, further environment
define handoff_step
	@mkdir -p $(HANDOFF_WORK)
	$(4) HANDOFF_STEP=$(2) HANDOFF_OUT=$(HANDOFF) FLOW_LEVEL=$(1) FLOW_BUILD=$(if $(filter kvt,$(1)),$(TOP_SPARE),$(TILE_SPARE)) \
	  $(call PNR_RUN,flow/handoff.tcl) > $(HANDOFF_WORK)/$(3).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(3).log; exit 1)
endef

HANDOFF_VIEWS = $(HANDOFF)/kvt.gds $(HANDOFF)/kvt.lef \
                $(foreach corner,$(CORNERS),$(HANDOFF)/kvt_$(corner).lib) \
                $(HANDOFF)/kvt.v $(HANDOFF)/kvt_table.v \
                $(foreach level,kvt kvt_table,$(foreach corner,$(CORNERS),$(HANDOFF)/$(level)_$(corner).spef)) \
                $(HANDOFF)/kvt.func.sdc $(HANDOFF)/kvt_1100.func.sdc $(HANDOFF)/kvt.shift.sdc \
                $(HANDOFF)/pins_west.txt $(HANDOFF)/pins_east.txt $(HANDOFF)/bus_plan.rst \
                $(HANDOFF)/kvt_spares.csv $(HANDOFF)/kvt_table_spares.csv

HANDOFF_CHECK_TARGETS = handoff-check handoff-check-bad handoff-lef-check handoff-lef-bad handoff-liberty-check \
                        handoff-liberty-bad handoff-netlist-check handoff-netlist-bad handoff-spef-bad \
                        handoff-spares-check handoff-spares-bad
HANDOFF_TARGETS = $(HANDOFF_VIEWS) $(HANDOFF)/MANIFEST.txt $(HANDOFF_WORK)/kvt.spef $(HANDOFF_WORK)/kvt_table.spef \
                  $(HANDOFF_CHECK_TARGETS) drc-full drc-full-bad
# Private, so that a layout rebuilt on the way keeps the flow's own count
$(HANDOFF_TARGETS): private THREADS = $(HANDOFF_THREADS)

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.txt

# ============================================================================
# Layout and copies
# ============================================================================

# The top's final GDS already holds both tiles' layouts. The SRAMs stay the
# empty cells that the kit gives.
$(HANDOFF)/kvt.gds: $(TOP_SPARE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pins_%.txt: flow/pins_%.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bus_plan.rst: doc/bus_plan.rst
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Netlists and parasitics
# ============================================================================

$(HANDOFF)/kvt_table.v $(HANDOFF_WORK)/kvt_table.spef &: $(TILE_SPARE)/6_final.odb flow/handoff.tcl
	$(call handoff_step,kvt_table,netlist,kvt_table_netlist)

$(HANDOFF)/kvt.v $(HANDOFF_WORK)/kvt.spef &: $(TOP_SPARE)/6_final.odb $(TILE_VIEWS) flow/handoff.tcl
	$(call handoff_step,kvt,netlist,kvt_netlist)

# One RC model serves every corner
$(HANDOFF)/kvt_table_%.spef: $(HANDOFF_WORK)/kvt_table.spef
	cp $< $@

$(HANDOFF)/kvt_%.spef: $(HANDOFF_WORK)/kvt.spef
	cp $< $@

# ============================================================================
# Abstract
# ============================================================================

$(HANDOFF)/kvt.lef: $(TOP_SPARE)/6_final.odb $(TILE_VIEWS) flow/handoff.tcl scripts/handoff_lef.py
	$(call handoff_step,kvt,abstract,kvt_abstract)
	python3 scripts/handoff_lef.py $(HANDOFF_WORK)/kvt.raw.lef $(HANDOFF_WORK)/kvt.straps $@

# ============================================================================
# Timing models and constraints
# ============================================================================

# Each corner's model is written in a session of its own
$(HANDOFF)/kvt_%.lib: $(TOP_SPARE)/6_final.odb $(HANDOFF)/kvt_%.spef $(TILE_VIEWS) constraints/kvt.func.sdc flow/handoff.tcl
	$(call handoff_step,kvt,model,kvt_model_$*,FLOW_CORNER=$* HANDOFF_SPEF=$(HANDOFF)/kvt_$*.spef)

# One functional SDC for each grade, on the same layout and views
$(HANDOFF)/kvt%func.sdc: $(TOP_SPARE)/6_final.odb $(HANDOFF)/kvt_SS.spef $(TILE_VIEWS) constraints/kvt%func.sdc flow/handoff.tcl
	$(call handoff_step,kvt,sdc,kvt$*sdc_func,HANDOFF_MODE=func FLOW_FUNC_SDC=constraints/kvt$*func.sdc \
	  HANDOFF_SPEF=$(HANDOFF)/kvt_SS.spef)

$(HANDOFF)/kvt.shift.sdc: $(TOP_SPARE)/6_final.odb $(HANDOFF)/kvt_SS.spef $(TILE_VIEWS) constraints/kvt.shift.sdc flow/handoff.tcl
	$(call handoff_step,kvt,sdc,kvt_sdc_shift,HANDOFF_MODE=shift HANDOFF_SPEF=$(HANDOFF)/kvt_SS.spef)

# ============================================================================
# Spare cell maps
# ============================================================================

$(HANDOFF)/kvt_spares.csv: $(SPARE_TOP_DEF) scripts/spare_map.py scripts/spare_coverage.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py --def $< --output $@

$(HANDOFF)/kvt_table_spares.csv: $(SPARE_TILE_DEF) scripts/spare_map.py scripts/spare_coverage.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py --def $< --output $@

# ============================================================================
# Manifest
# ============================================================================

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --output $@ $(HANDOFF_VIEWS)

# ============================================================================
# Checks of the views
# ============================================================================

HANDOFF_CHECKS = $(HANDOFF)/checks
HANDOFF_SPEFS  = $(foreach corner,$(CORNERS),$(HANDOFF)/kvt_$(corner).spef)
TILE_SPEFS     = $(foreach corner,$(CORNERS),$(HANDOFF)/kvt_table_$(corner).spef)
HANDOFF_LIBS   = $(foreach corner,$(CORNERS),$(HANDOFF)/kvt_$(corner).lib)

.PHONY: $(HANDOFF_CHECK_TARGETS)

# Every check, and every bad case refused; run with -k to see them all
handoff-check:     handoff-lef-check handoff-liberty-check handoff-netlist-check handoff-spares-check
handoff-check-bad: handoff-lef-bad handoff-liberty-bad handoff-netlist-bad handoff-spef-bad handoff-spares-bad \
                   drc-full-bad

# Arguments: case, view, altered copy. A case that no longer changes the view
# would let the bad run pass for the wrong reason, so it stops here.
define apply_case
	@mkdir -p $(dir $(3))
	$(if $(filter %.awk,$(1)),awk -f,sed -f) $(1) $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "$(1) no longer changes $(2)"; exit 1; fi
endef

handoff-lef-check: $(HANDOFF)/kvt.lef $(HANDOFF)/kvt.v $(TOP_SPARE)/6_final.odb
	python3 scripts/handoff_check_lef.py --lef $(HANDOFF)/kvt.lef --netlist $(HANDOFF)/kvt.v \
	  --def $(TOP_SPARE)/6_final.def --west flow/pins_west.txt --east flow/pins_east.txt --pnr "$(call PNR_RUN,)"

handoff-lef-bad: $(HANDOFF)/kvt.lef $(HANDOFF)/kvt.v $(TOP_SPARE)/6_final.odb
	$(call apply_case,tests/cases/handoff_lef_swapped_pins.sed,$(HANDOFF)/kvt.lef,$(HANDOFF_CHECKS)/lef_bad/kvt.lef)
	python3 scripts/handoff_check_lef.py --lef $(HANDOFF_CHECKS)/lef_bad/kvt.lef --netlist $(HANDOFF)/kvt.v \
	  --def $(TOP_SPARE)/6_final.def --west flow/pins_west.txt --east flow/pins_east.txt --pnr "$(call PNR_RUN,)" \
	  > $(HANDOFF_CHECKS)/lef_bad/check.log 2>&1; echo $$? > $(HANDOFF_CHECKS)/lef_bad/check.log.status
	$(call expect_failure,$(HANDOFF_CHECKS)/lef_bad/check.log,FAIL order west: position 0 holds cmd_data\[1\],handoff-lef-bad)

handoff-liberty-check: $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(TILE_SPEFS) $(HANDOFF)/kvt.v $(HANDOFF)/kvt_table.v
	python3 scripts/handoff_check_liberty.py --work $(HANDOFF_CHECKS)/liberty --pnr "$(call PNR_RUN,)"

# The case stands the fast model in for the slow one
handoff-liberty-bad: $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(TILE_SPEFS) $(HANDOFF)/kvt.v $(HANDOFF)/kvt_table.v
	$(call apply_case,tests/cases/handoff_liberty_fast_as_slow.sed,$(HANDOFF)/kvt_FF.lib,$(HANDOFF_CHECKS)/liberty_bad/kvt_SS.lib)
	python3 scripts/handoff_check_liberty.py --work $(HANDOFF_CHECKS)/liberty_bad/work --pnr "$(call PNR_RUN,)" \
	  --corners SS --models $(HANDOFF_CHECKS)/liberty_bad \
	  > $(HANDOFF_CHECKS)/liberty_bad/check.log 2>&1; echo $$? > $(HANDOFF_CHECKS)/liberty_bad/check.log.status
	$(call expect_failure,$(HANDOFF_CHECKS)/liberty_bad/check.log,FAIL SS [^ ]+ setup: model .* over,handoff-liberty-bad)

handoff-netlist-check: $(HANDOFF)/kvt.v $(HANDOFF)/kvt_table.v $(HANDOFF_SPEFS) $(TILE_SPEFS)
	python3 scripts/handoff_check_netlist.py --level kvt_table --netlist $(HANDOFF)/kvt_table.v \
	  --spef $(TILE_SPEFS) --work $(HANDOFF_CHECKS)/netlist --pnr "$(call PNR_RUN,)"
	python3 scripts/handoff_check_netlist.py --level kvt --netlist $(HANDOFF)/kvt.v \
	  --spef $(HANDOFF_SPEFS) --work $(HANDOFF_CHECKS)/netlist --pnr "$(call PNR_RUN,)"

handoff-netlist-bad: $(HANDOFF)/kvt_table.v $(TILE_SPEFS)
	$(call apply_case,tests/cases/handoff_netlist_crossed_bits.sed,$(HANDOFF)/kvt_table.v,$(HANDOFF_CHECKS)/netlist_bad/kvt_table.v)
	python3 scripts/handoff_check_netlist.py --level kvt_table --netlist $(HANDOFF_CHECKS)/netlist_bad/kvt_table.v \
	  --spef $(TILE_SPEFS) --work $(HANDOFF_CHECKS)/netlist_bad/work --pnr "$(call PNR_RUN,)" \
	  > $(HANDOFF_CHECKS)/netlist_bad/check.log 2>&1; echo $$? > $(HANDOFF_CHECKS)/netlist_bad/check.log.status
	$(call expect_failure,$(HANDOFF_CHECKS)/netlist_bad/check.log,FAIL net [^ ]+ of the netlist joins,handoff-netlist-bad)

handoff-spef-bad: $(HANDOFF)/kvt_table.v $(TILE_SPEFS)
	$(call apply_case,tests/cases/handoff_spef_dropped_net.awk,$(HANDOFF)/kvt_table_SS.spef,$(HANDOFF_CHECKS)/spef_bad/kvt_table_SS.spef)
	python3 scripts/handoff_check_netlist.py --level kvt_table --netlist $(HANDOFF)/kvt_table.v \
	  --spef $(HANDOFF_CHECKS)/spef_bad/kvt_table_SS.spef $(HANDOFF)/kvt_table_TT.spef $(HANDOFF)/kvt_table_FF.spef \
	  --work $(HANDOFF_CHECKS)/spef_bad/work --pnr "$(call PNR_RUN,)" \
	  > $(HANDOFF_CHECKS)/spef_bad/check.log 2>&1; echo $$? > $(HANDOFF_CHECKS)/spef_bad/check.log.status
	$(call expect_failure,$(HANDOFF_CHECKS)/spef_bad/check.log,FAIL spef kvt_table_SS.spef: net [^ ]+ of the netlist is not named,handoff-spef-bad)

handoff-spares-check: $(HANDOFF)/kvt_spares.csv $(HANDOFF)/kvt_table_spares.csv
	@status=0; \
	python3 scripts/spare_map.py --def $(SPARE_TOP_DEF) --check $(HANDOFF)/kvt_spares.csv || status=1; \
	python3 scripts/spare_map.py --def $(SPARE_TILE_DEF) --check $(HANDOFF)/kvt_table_spares.csv || status=1; \
	exit $$status

handoff-spares-bad: $(HANDOFF)/kvt_spares.csv
	$(call apply_case,tests/cases/handoff_spares_moved.awk,$(HANDOFF)/kvt_spares.csv,$(HANDOFF_CHECKS)/spares_bad/kvt_spares.csv)
	python3 scripts/spare_map.py --def $(SPARE_TOP_DEF) --check $(HANDOFF_CHECKS)/spares_bad/kvt_spares.csv \
	  > $(HANDOFF_CHECKS)/spares_bad/check.log 2>&1; echo $$? > $(HANDOFF_CHECKS)/spares_bad/check.log.status
	$(call expect_failure,$(HANDOFF_CHECKS)/spares_bad/check.log,FAIL spare_[0-9]+_[a-z0-9]+ is at .* in the map,handoff-spares-bad)

# ============================================================================
# Whole-die DRC
# ============================================================================

.PHONY: drc-full drc-full-bad drc-spare-tile drc-spare

drc-full: $(TOP_SPARE)/6_final.gds scripts/handoff_drc.py
	python3 scripts/handoff_drc.py --gds $(TOP_SPARE)/6_final.gds --work $(DRC_FULL)/kvt \
	  --threads $(HANDOFF_THREADS) --commit $$(git rev-parse HEAD)

# Only the windows that the spare stage changed, for the same reason. The
# tile's windows are cut from the tile's own GDS.
drc-spare-tile: $(TILE_SPARE)/6_final.gds scripts/handoff_drc.py scripts/eco_windows.py
	@mkdir -p $(DRC_FULL)/spare_tile
	python3 scripts/eco_windows.py $(TILE)/6_final.def $(TILE_SPARE)/6_final.def --boxes $(DRC_FULL)/spare_tile/boxes.txt
	python3 scripts/handoff_drc.py --gds $(TILE_SPARE)/6_final.gds --work $(DRC_FULL)/spare_tile \
	  --only $(DRC_FULL)/spare_tile/boxes.txt --threads $(HANDOFF_THREADS) --commit $$(git rev-parse HEAD)

drc-spare: $(TOP_SPARE)/6_final.gds scripts/handoff_drc.py scripts/eco_windows.py
	@mkdir -p $(DRC_FULL)/spare
	python3 scripts/eco_windows.py $(TOP)/6_final.def $(TOP_SPARE)/6_final.def --boxes $(DRC_FULL)/spare/boxes.txt
	python3 scripts/handoff_drc.py --gds $(TOP_SPARE)/6_final.gds --work $(DRC_FULL)/spare --only $(DRC_FULL)/spare/boxes.txt \
	  --threads $(HANDOFF_THREADS) --commit $$(git rev-parse HEAD)

drc-full-bad:
	@mkdir -p $(DRC_FULL)/bad
	python3 scripts/handoff_drc.py --case tests/cases/handoff_drc_narrow_wire.txt --work $(DRC_FULL)/bad \
	  --threads $(HANDOFF_THREADS) > $(DRC_FULL)/bad/check.log 2>&1; echo $$? > $(DRC_FULL)/bad/check.log.status
	$(call expect_failure,$(DRC_FULL)/bad/check.log,rule M2.W.1: 1 markers,drc-full-bad)
