# ============================================================================
# flow.mk : synthesis and layout stages of both levels
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow

FLOW_OUT = build/flow
TILE     = $(FLOW_OUT)/kvt_table
TOP      = $(FLOW_OUT)/kvt

RTL = $(sort $(wildcard rtl/*.sv))

# The top is closed at the 1.1 GHz grade. The tile keeps the layout that it
# was closed with at 1.0 GHz, and its grade is judged at sign-off.
TILE_SDC = constraints/kvt_table.func.sdc
TOP_SDC  = constraints/kvt_1100.func.sdc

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
# GDS merge
# ============================================================================

PLATFORM  = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef
TOP_LEFS  = $(CELL_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef \
            $(PLATFORM)/lef/fakeram7_64x256.lef $(TILE)/abstract/kvt_table.lef
CELL_GDS  = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# The SRAM views have no layout and stay empty cells in the GDS
# Arguments: DEF, LEF files, layout files
define stream
	klayout -zz -rd def_file=$(1) -rd gds_file=$@ -rd lefs="$(2)" -rd layouts="$(3)" \
	  -rd allow_empty="fakeram*" -r flow/gds.py > $(@:.gds=_gds.log) 2>&1 \
	  || (tail -20 $(@:.gds=_gds.log); exit 1)
endef

# ============================================================================
# Tile: synthesis
# ============================================================================

$(TILE)/synth.inputs: rtl/kvt_pkg.sv rtl/kvt_table.sv rtl/kvt_sram_256x128.sv \
                      $(TILE_SDC) tools/synth.tcl tools/reference.sh FORCE
	$(stamp)

$(TILE)/synth/kvt_table.v: $(TILE)/synth.inputs
	@mkdir -p $(@D)
	{ $(call SYNTH_RUN,kvt_table,$(@D),rtl,$(TILE_SDC)); } > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# ============================================================================
# Tile: layout stages
# ============================================================================

$(TILE)/floorplan.inputs: $(TILE)/synth/kvt_table.v $(SETUP) flow/floorplan.tcl \
                          flow/kvt_table.floorplan.tcl flow/kvt_table.grid.tcl flow/scan_swap.tcl \
                          $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/1_floorplan.odb: $(TILE)/floorplan.inputs
	$(call layout_stage,kvt_table,floorplan,1_floorplan)

$(TILE)/stitch.inputs: $(TILE)/1_floorplan.odb $(SETUP) flow/stitch.tcl flow/scan_stitch.tcl FORCE
	$(stamp)

$(TILE)/2_stitch.odb: $(TILE)/stitch.inputs
	$(call layout_stage,kvt_table,stitch,2_stitch)

$(TILE)/place.inputs: $(TILE)/2_stitch.odb $(SETUP) flow/place.tcl $(FLOW_SETTINGS) $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/3_place.odb: $(TILE)/place.inputs
	$(call layout_stage,kvt_table,place,3_place)

$(TILE)/clock.inputs: $(TILE)/3_place.odb $(SETUP) flow/clock.tcl flow/hold.tcl $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/4_clock.odb: $(TILE)/clock.inputs
	$(call layout_stage,kvt_table,clock,4_clock)
	$(call layout_stage,kvt_table,hold,4_clock_hold,FF)

$(TILE)/global.inputs: $(TILE)/4_clock.odb $(SETUP) flow/global_route.tcl $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/5_1_global.odb: $(TILE)/global.inputs
	$(call layout_stage,kvt_table,global_route,5_1_global)
	$(call layout_stage,kvt_table,global_route,5_1_global_hold,FF)

$(TILE)/route.inputs: $(TILE)/5_1_global.odb $(SETUP) flow/detail_route.tcl FORCE
	$(stamp)

$(TILE)/5_2_route.odb: $(TILE)/route.inputs
	$(call layout_stage,kvt_table,detail_route,5_2_route)

$(TILE)/final.inputs: $(TILE)/5_2_route.odb $(SETUP) flow/final.tcl flow/eco.tcl flow/report.tcl \
                      $(TILE_SDC) FORCE
	$(stamp)

# Fill and extraction, the ECO at SS, FF, SS and FF again, then each corner's
# report. The second setup repair can speed up short paths into the SRAMs, so
# hold is read again at FF last.
$(TILE)/6_final.odb: $(TILE)/final.inputs
	$(call layout_stage,kvt_table,final,6_final)
	$(call layout_stage,kvt_table,eco,6_eco)
	$(call layout_stage,kvt_table,eco,6_eco_hold,FF)
	$(call layout_stage,kvt_table,eco,6_eco_setup)
	$(call layout_stage,kvt_table,eco,6_eco_hold_last,FF)
	$(call layout_stage,kvt_table,report,6_report)
	$(call layout_stage,kvt_table,report,6_report_hold,FF)

$(TILE)/6_final.gds: $(TILE)/6_final.odb flow/gds.py
	$(call stream,$(TILE)/6_final.def,$(CELL_LEFS),$(CELL_GDS))

# ============================================================================
# Tile: abstract for the top, one corner a session
# ============================================================================

$(TILE)/abstract.inputs: $(TILE)/6_final.odb $(SETUP) flow/abstract.tcl flow/abstract_pins.py \
                         $(TILE_SDC) FORCE
	$(stamp)

$(TILE)/abstract/kvt_table.lef: $(TILE)/abstract.inputs
	@mkdir -p $(@D)
	for corner in SS FF TT; do \
	  FLOW_CORNER=$$corner FLOW_LEVEL=kvt_table FLOW_BUILD=$(TILE) $(call PNR_RUN,flow/abstract.tcl) \
	    > $(TILE)/abstract_$$corner.log 2>&1 || (tail -20 $(TILE)/abstract_$$corner.log; exit 1); \
	done
	python3 flow/abstract_pins.py $@ M5 M1,M2,M3,M4

# ============================================================================
# Top: synthesis with the tile as a hardened block
# ============================================================================

$(TOP)/synth.inputs: $(RTL) $(TOP_SDC) tools/synth.tcl tools/reference.sh $(TILE)/abstract/kvt_table.lef FORCE
	$(stamp)

$(TOP)/synth/kvt.v: $(TOP)/synth.inputs
	@mkdir -p $(@D)
	{ $(call SYNTH_RUN,kvt,$(@D),rtl,$(TOP_SDC)); } > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# ============================================================================
# Top: layout stages
# ============================================================================

$(TOP)/floorplan.inputs: $(TOP)/synth/kvt.v $(SETUP) flow/floorplan.tcl flow/kvt.floorplan.tcl \
                         flow/kvt.grid.tcl flow/scan_swap.tcl flow/pins_west.txt flow/pins_east.txt \
                         $(TOP_SDC) $(TILE)/abstract/kvt_table.lef FORCE
	$(stamp)

$(TOP)/1_floorplan.odb: $(TOP)/floorplan.inputs
	$(call layout_stage,kvt,floorplan,1_floorplan)

$(TOP)/stitch.inputs: $(TOP)/1_floorplan.odb $(SETUP) flow/stitch.tcl flow/scan_stitch.tcl FORCE
	$(stamp)

$(TOP)/2_stitch.odb: $(TOP)/stitch.inputs
	$(call layout_stage,kvt,stitch,2_stitch)

$(TOP)/place.inputs: $(TOP)/2_stitch.odb $(SETUP) flow/place.tcl $(FLOW_SETTINGS) $(FLOW_TOP_SETTINGS) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/3_place.odb: $(TOP)/place.inputs
	$(call layout_stage,kvt,place,3_place)

# Tile views that the top's tree and timing read
TILE_VIEWS = $(TILE)/abstract/kvt_table_SS.lib $(TILE)/abstract/kvt_table_TT.lib $(TILE)/abstract/kvt_table_FF.lib

$(TILE_VIEWS): $(TILE)/abstract/kvt_table.lef ;

# Trees at SS, SRAM clock pins hung on them at FF, then setup at SS and hold at FF
$(TOP)/clock.inputs: $(TOP)/3_place.odb $(SETUP) flow/kvt.tree.tcl flow/clock_gate_split.tcl flow/scan_stitch.tcl flow/kvt.sram_clock.tcl flow/clock_repair.tcl \
                     flow/hold.tcl $(FLOW_TOP_SETTINGS) $(TOP_SDC) $(TILE_VIEWS) FORCE
	$(stamp)

$(TOP)/4_clock.odb: $(TOP)/clock.inputs
	$(call layout_stage,kvt,kvt.tree,4_1_tree)
	$(call layout_stage,kvt,kvt.sram_clock,4_1_tree_srams,FF)
	$(call layout_stage,kvt,clock_repair,4_clock)
	$(call layout_stage,kvt,hold,4_clock_hold,FF)

$(TOP)/global.inputs: $(TOP)/4_clock.odb $(SETUP) flow/global_route.tcl $(FLOW_TOP_SETTINGS) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/5_1_global.odb: $(TOP)/global.inputs
	$(call layout_stage,kvt,global_route,5_1_global)
	$(call layout_stage,kvt,global_route,5_1_global_hold,FF)

$(TOP)/route.inputs: $(TOP)/5_1_global.odb $(SETUP) flow/detail_route.tcl FORCE
	$(stamp)

$(TOP)/5_2_route.odb: $(TOP)/route.inputs
	$(call layout_stage,kvt,detail_route,5_2_route)

$(TOP)/final.inputs: $(TOP)/5_2_route.odb $(SETUP) flow/final.tcl flow/eco.tcl flow/report.tcl \
                     $(FLOW_TOP_SETTINGS) $(TOP_SDC) FORCE
	$(stamp)

# Fill and extraction, the ECO at SS, FF, SS and FF again, then each corner's
# report. The second setup repair can speed up short paths into the SRAMs, so
# hold is read again at FF, and slew and load at SS last, twice, since a
# buffer of the first slew pass can land on a detoured route.
$(TOP)/6_final.odb: $(TOP)/final.inputs
	$(call layout_stage,kvt,final,6_final)
	$(call layout_stage,kvt,eco,6_eco)
	$(call layout_stage,kvt,eco,6_eco_hold,FF)
	$(call layout_stage,kvt,eco,6_eco_setup)
	$(call layout_stage,kvt,eco,6_eco_hold_last,FF)
	FLOW_ECO_ONLY=slew $(call layout_stage,kvt,eco,6_eco_slew)
	FLOW_ECO_ONLY=slew $(call layout_stage,kvt,eco,6_eco_slew_again)
	$(call layout_stage,kvt,report,6_report)
	$(call layout_stage,kvt,report,6_report_hold,FF)

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TILE)/6_final.gds flow/gds.py
	$(call stream,$(TOP)/6_final.def,$(TOP_LEFS),$(CELL_GDS) $(TILE)/6_final.gds)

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
# Strict proof of the top's synthesis against its RTL
# ============================================================================

$(TOP)/equiv_synth.ok: $(TOP)/synth/kvt.v tools/equiv_synth.sh
	$(call EQUIV_SYNTH_RUN,$(TOP)/synth,$(TOP)/equiv_synth) > $(TOP)/equiv_synth.log 2>&1 \
	  || (tail -5 $(TOP)/equiv_synth.log; exit 1)
	grep "$(EQUIV_VERDICT)" $(TOP)/equiv_synth.log
	touch $@

# One AND of the synthesis turned into an OR, which the proof must refuse
.PHONY: equiv-synth equiv-synth-bad
equiv-synth: $(TOP)/equiv_synth.ok

equiv-synth-bad: $(TOP)/synth/kvt.v tools/equiv_synth.sh
	@mkdir -p $(FLOW_OUT)/bad
	$(call EQUIV_SYNTH_RUN,$(TOP)/synth,$(FLOW_OUT)/bad/equiv_synth,gate) \
	  > $(FLOW_OUT)/bad/equiv_synth.log 2>&1; status=$$?; grep "$(EQUIV_VERDICT)" $(FLOW_OUT)/bad/equiv_synth.log; \
	  if [ $$status -eq 0 ]; then echo "equiv-synth-bad: the changed gate passed"; exit 1; fi; \
	  grep -q "$(EQUIV_DIFFERS)" $(FLOW_OUT)/bad/equiv_synth.log \
	    || { echo "equiv-synth-bad: failed for another reason"; exit 1; }
	@echo "equiv-synth-bad: refused as expected"

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth-tile floorplan-tile stitch-tile place-tile clock-tile route-tile abstract synth floorplan stitch place \
        clock global-route route \
        check-floorplan-tile check-floorplan check-floorplan-bad equiv-tile equiv early-tile early \
        place-ci

synth-tile:     $(TILE)/synth/kvt_table.v
floorplan-tile: $(TILE)/1_floorplan.odb
stitch-tile:    $(TILE)/2_stitch.odb
place-tile:     $(TILE)/3_place.odb
clock-tile:     $(TILE)/4_clock.odb
route-tile:     $(TILE)/6_final.gds
abstract:       $(TILE)/abstract/kvt_table.lef
synth:          $(TOP)/synth/kvt.v
floorplan:      $(TOP)/1_floorplan.odb
stitch:         $(TOP)/2_stitch.odb
place:          $(TOP)/3_place.odb
clock:          $(TOP)/4_clock.odb
global-route:   $(TOP)/5_1_global.odb
route:          $(TOP)/6_final.gds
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

# Arguments: level, stage, picture for the documents (optional)
define picture
	FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_OUT)/$(1) FLOW_STAGE=$(2) $(if $(3),FLOW_IMAGE=$(3)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_OUT)/$(1)/picture.log 2>&1
endef

.PHONY: pictures
pictures: $(TILE)/6_final.gds $(TOP)/6_final.gds
	@mkdir -p doc/images
	$(call picture,kvt_table,6_final,doc/images/kvt_table.png)
	$(call picture,kvt,6_final,doc/images/kvt.png)
	klayout -zz -rd def_file=$(TOP)/6_final.def -rd lefs="$(TOP_LEFS)" -rd png_file=doc/images/kvt_floorplan.png -r flow/floorplan_picture.py > $(TOP)/floorplan_picture.log 2>&1 || (tail -20 $(TOP)/floorplan_picture.log; exit 1)

# ============================================================================
# Spare cells on the routed levels
# ============================================================================

# Both routed levels take spare clusters in their filler space. Only the
# spares' tie nets are routed, among every other wire held as special
# wiring, and spliced into the DEF.
TILE_SPARE = $(TILE)/spare
TOP_SPARE  = $(TOP)/spare
TECH_LEF   = $(PLATFORM)/lef/asap7_tech_1x_201209.lef

# Arguments: level, start folder, spare folder, LEF files, environment
define spare_stage
	$(5) PNR_RUN="$(call PNR_RUN,)" LOG_CHECK=$(LOG_CHECK) PIN_ACCESS=$(PIN_ACCESS) \
	  flow/spare_stage.sh $(1) $(2) $(3) $(4)
endef

SPARE_SCRIPTS = $(SETUP) flow/spare_stage.sh flow/spare_cells.tcl flow/held_route.tcl flow/held_final.tcl flow/report.tcl \
                scripts/spare_sites.py scripts/spare_blocked.py scripts/held_nets.py tools/pin_access.sh

$(TILE_SPARE)/spare.inputs: $(TILE)/6_final.odb $(SPARE_SCRIPTS) $(TILE_SDC) FORCE
	$(stamp)

$(TILE_SPARE)/6_final.odb: $(TILE_SPARE)/spare.inputs
	$(call spare_stage,kvt_table,$(TILE),$(TILE_SPARE),$(CELL_LEFS))

$(TILE_SPARE)/6_final.gds: $(TILE_SPARE)/6_final.odb flow/gds.py
	$(call stream,$(TILE_SPARE)/6_final.def,$(CELL_LEFS),$(CELL_GDS))

$(TILE_SPARE)/abstract.inputs: $(TILE_SPARE)/6_final.odb $(SETUP) flow/abstract.tcl flow/abstract_pins.py \
                               $(TILE_SDC) FORCE
	$(stamp)

$(TILE_SPARE)/abstract/kvt_table.lef: $(TILE_SPARE)/abstract.inputs
	@mkdir -p $(@D)
	for corner in SS FF TT; do \
	  FLOW_CORNER=$$corner FLOW_LEVEL=kvt_table FLOW_BUILD=$(TILE_SPARE) $(call PNR_RUN,flow/abstract.tcl) \
	    > $(TILE_SPARE)/abstract_$$corner.log 2>&1 || (tail -20 $(TILE_SPARE)/abstract_$$corner.log; exit 1); \
	done
	python3 flow/abstract_pins.py $@ M5 M1,M2,M3,M4

SPARE_TILE_VIEWS = FLOW_TILE_ABSTRACT=$(TILE_SPARE)/abstract
TOP_SPARE_LEFS   = $(CELL_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef \
                   $(PLATFORM)/lef/fakeram7_64x256.lef $(TILE_SPARE)/abstract/kvt_table.lef

$(TOP_SPARE)/spare.inputs: $(TOP)/6_final.odb $(TILE_SPARE)/abstract/kvt_table.lef $(SPARE_SCRIPTS) \
                           $(TOP_SDC) FORCE
	$(stamp)

$(TOP_SPARE)/6_final.odb: $(TOP_SPARE)/spare.inputs
	$(call spare_stage,kvt,$(TOP),$(TOP_SPARE),$(TOP_SPARE_LEFS),$(SPARE_TILE_VIEWS))

$(TOP_SPARE)/6_final.gds: $(TOP_SPARE)/6_final.odb $(TILE_SPARE)/6_final.gds flow/gds.py
	$(call stream,$(TOP_SPARE)/6_final.def,$(TOP_SPARE_LEFS),$(CELL_GDS) $(TILE_SPARE)/6_final.gds)

.PHONY: spare-cells-tile spare-cells
spare-cells-tile: $(TILE_SPARE)/6_final.gds $(TILE_SPARE)/abstract/kvt_table.lef
spare-cells:      spare-cells-tile $(TOP_SPARE)/6_final.gds

# The spare clusters (red) of both levels
.PHONY: spare-pictures
spare-pictures: $(TOP_SPARE)/6_final.odb $(TILE_SPARE)/6_final.odb scripts/eco_picture.py
	echo > $(TOP_SPARE)/no_boxes.txt
	python3 scripts/eco_picture.py --def $(TOP_SPARE)/6_final.def --boxes $(TOP_SPARE)/no_boxes.txt \
	  --lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --png doc/images/kvt_spares.png --scale 2 --mark "spare_*"
	python3 scripts/eco_picture.py --def $(TILE_SPARE)/6_final.def --boxes $(TOP_SPARE)/no_boxes.txt \
	  --lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --png doc/images/kvt_table_spares.png --scale 4 --mark "spare_*"
