# ============================================================================
# eco.mk : metal-only ECO stage and rehearsals of release 2.1
# ============================================================================

# These rules patch the top laid out for release 2.0, whose RTL the patches
# and gate lists name, so the Makefile no longer includes them. They run at
# the release 2.1 commit ef69c7e, where the Makefile includes this file.

# Each eco/rehearsal_NAME.patch changes a copy of rtl, tb, model and
# design.json under build/rehearsal/NAME. The released sources and layout
# stay as they are. The patch's header names the bench case that shows the
# change and the error it must end with on the released RTL:
#   Bench-case: +test=NAME [+plusarg ...]
#   Bench-failure: regular expression of the first ERROR line

REHEARSAL         = build/rehearsal
REHEARSAL_BAD     = $(FLOW_OUT)/bad
REHEARSALS        = $(patsubst eco/rehearsal_%.patch,%,$(wildcard eco/rehearsal_*.patch))
REHEARSAL_SOURCES = $(sort $(shell find rtl tb model -type f)) design.json
REHEARSAL_THREADS = 4

# The routed top and the tile's view are read and never rebuilt here, so they
# are named by absolute path, which no rule of flow.mk matches
REHEARSAL_LAYOUT = $(abspath $(TOP)/6_final.v)
REHEARSAL_PLACES = $(abspath $(TOP)/6_final.def)
REHEARSAL_TILE   = $(abspath $(TILE)/abstract/kvt_table_SS.lib)
REHEARSAL_SYNTH  = $(abspath $(TOP)/synth/kvt.v)

# Core clock period of the bench runs, in ns, at the grade that ships
REHEARSAL_PERIOD = 0.909

# ============================================================================
# Rules of one rehearsal
# ============================================================================

# Arguments: rehearsal name, folder under it, extra option of the join. The
# folder also takes the rehearsal synthesis's RTL reference, findings and
# stages, which the strict proof reads beside the netlist.
define rehearsal_join
	@mkdir -p $(REHEARSAL)/$(1)/$(2)
	python3 scripts/rehearsal_join.py --release $(REHEARSAL_SYNTH) --rehearsal $(REHEARSAL)/$(1)/synth/kvt.v \
	  --points $(REHEARSAL)/$(1)/points.txt --output $(REHEARSAL)/$(1)/$(2)/kvt.v $(3) \
	  > $(REHEARSAL)/$(1)/$(2)/join.log 2>&1 || { cat $(REHEARSAL)/$(1)/$(2)/join.log; exit 1; }
	cat $(REHEARSAL)/$(1)/$(2)/join.log
	rm -rf $(REHEARSAL)/$(1)/$(2)/stages
	cp -r $(REHEARSAL)/$(1)/synth/reference.v $(REHEARSAL)/$(1)/synth/reference.v.boxes \
	  $(REHEARSAL)/$(1)/synth/findings.txt $(REHEARSAL)/$(1)/synth/stages $(REHEARSAL)/$(1)/$(2)/
endef

# Argument: rehearsal name
define rehearsal_rules

$(REHEARSAL)/$(1)/sources.inputs: eco/rehearsal_$(1).patch $(REHEARSAL_SOURCES) FORCE
	$$(stamp)

# The patched design file is kept apart, because its paths are the
# repository's. The rehearsal's own design file is written from it with the
# 1.1 GHz clocks, since the rehearsals ship on the layout of that grade.
$(REHEARSAL)/$(1)/sources.ok: $(REHEARSAL)/$(1)/sources.inputs
	rm -rf $(REHEARSAL)/$(1)/rtl $(REHEARSAL)/$(1)/tb $(REHEARSAL)/$(1)/model
	cp -r rtl tb model $(REHEARSAL)/$(1)/
	cp design.json $(REHEARSAL)/$(1)/design.json
	patch -p1 -s --batch --no-backup-if-mismatch -r - -d $(REHEARSAL)/$(1) -i $(abspath eco/rehearsal_$(1).patch)
	mv $(REHEARSAL)/$(1)/design.json $(REHEARSAL)/$(1)/design.patched.json
	touch $$@

$(REHEARSAL)/$(1)/design.json: $(REHEARSAL)/$(1)/sources.ok designs/kvt_1100.json scripts/rehearsal_design.py
	python3 scripts/rehearsal_design.py $(REHEARSAL)/$(1)/design.patched.json --root $(REHEARSAL)/$(1) \
	  --grade designs/kvt_1100.json --output $$@

# Synthesis of the rehearsal RTL. The copied RTL is summed by its folder,
# since the files exist only once the copy has run, and a change to the
# bench alone then leaves the netlist in place.
$(REHEARSAL)/$(1)/synth.inputs: $(REHEARSAL)/$(1)/sources.ok $(TOP_SDC) tools/synth.tcl \
                                tools/reference.sh $(REHEARSAL_TILE) FORCE
	@sha256sum $$(filter-out FORCE $$<,$$^) $(REHEARSAL)/$(1)/rtl/*.sv > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(REHEARSAL)/$(1)/synth/kvt.v: $(REHEARSAL)/$(1)/synth.inputs
	@mkdir -p $$(@D)
	{ $$(call SYNTH_RUN,kvt,$$(@D),$(REHEARSAL)/$(1)/rtl,$(TOP_SDC)); } > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)

# The new case on the released RTL must fail with the patch's error, on the
# rehearsal RTL it must pass, and so must every normal run there
.PHONY: rehearsal-bench-$(1)
rehearsal-bench-$(1): $(REHEARSAL)/$(1)/design.json scripts/rehearsal_bench.py
	python3 scripts/rehearsal_bench.py --patch eco/rehearsal_$(1).patch --released design.json \
	  --rehearsal $(REHEARSAL)/$(1)/design.json --work $(REHEARSAL)/$(1)/bench \
	  --period $(REHEARSAL_PERIOD) --simulator $(SIM_HOOK)

# Strict register-by-register sweep against the routed top, which must name
# the points that the change moves
$(REHEARSAL)/$(1)/points.txt: $(REHEARSAL)/$(1)/synth/kvt.v $(REHEARSAL_LAYOUT) tools/eco_points.sh
	$$(call EQUIV_POINTS_RUN,$(REHEARSAL_LAYOUT),$(REHEARSAL)/$(1)/synth,$(REHEARSAL)/$(1)/points,points) \
	  > $$@ 2>&1; status=$$$$?; \
	  if [ $$$$status -eq 0 ]; then cat $$@; echo "rehearsal-points-$(1): no point differs from the routed top"; exit 1; fi; \
	  if [ $$$$status -ne 1 ]; then cat $$@; echo "rehearsal-points-$(1): the sweep did not end"; exit 1; fi

.PHONY: rehearsal-points-$(1)
rehearsal-points-$(1): $(REHEARSAL)/$(1)/points.txt
	@cat $$<
	@echo "rehearsal-points-$(1): $$$$(grep -c '^point ' $$<) points differ, as expected"

# The gate patch applied to a copy of the routed netlist, proved equal to
# the rehearsal synthesis
$(REHEARSAL)/$(1)/gates/kvt.v: eco/rehearsal_$(1).gates $(REHEARSAL_LAYOUT) $(REHEARSAL_PLACES) scripts/rehearsal_gates.py
	@mkdir -p $$(@D)
	python3 scripts/rehearsal_gates.py --netlist $(REHEARSAL_LAYOUT) --gates eco/rehearsal_$(1).gates --output $$@ \
	  --def $(REHEARSAL_PLACES)

$(REHEARSAL)/$(1)/gates.ok: $(REHEARSAL)/$(1)/gates/kvt.v $(REHEARSAL)/$(1)/synth/kvt.v tools/eco_points.sh
	$$(call EQUIV_POINTS_RUN,$$<,$(REHEARSAL)/$(1)/synth,$(REHEARSAL)/$(1)/gates/proof) \
	  > $(REHEARSAL)/$(1)/gates/proof.txt 2>&1 || { cat $(REHEARSAL)/$(1)/gates/proof.txt; exit 1; }
	cat $(REHEARSAL)/$(1)/gates/proof.txt
	touch $$@

# The copy with one gate line changed, which a sweep must refuse at one of
# the points that the rehearsal moves. A changed line can leave a spare flop
# that no behaviour pairs with its new register, so the flop takes that
# register's name first, found by the registers that both reach.
$(REHEARSAL_BAD)/reh_$(1)/kvt.v: eco/rehearsal_$(1).gates $(REHEARSAL_LAYOUT) $(REHEARSAL)/$(1)/synth/kvt.v \
                                 scripts/rehearsal_gates.py scripts/rehearsal_names.py
	@mkdir -p $$(@D)
	python3 scripts/rehearsal_gates.py --netlist $(REHEARSAL_LAYOUT) --gates eco/rehearsal_$(1).gates \
	  --output $$(@D)/kvt.unnamed.v --change-one
	python3 scripts/rehearsal_names.py --synth $(REHEARSAL)/$(1)/synth/kvt.v --layout $(REHEARSAL_LAYOUT) \
	  --netlist $$(@D)/kvt.unnamed.v --output $$@

.PHONY: rehearsal-gates-check-$(1)
rehearsal-gates-check-$(1): $(REHEARSAL)/$(1)/gates.ok $(REHEARSAL_BAD)/reh_$(1)/kvt.v $(REHEARSAL)/$(1)/points.txt
	$$(call EQUIV_POINTS_RUN,$(REHEARSAL_BAD)/reh_$(1)/kvt.v,$(REHEARSAL)/$(1)/synth,$(REHEARSAL_BAD)/reh_$(1)/proof,points) \
	  > $(REHEARSAL_BAD)/reh_$(1)/proof.txt 2>&1; status=$$$$?; cat $(REHEARSAL_BAD)/reh_$(1)/proof.txt; \
	  if [ $$$$status -eq 0 ]; then echo "rehearsal-gates-check-$(1): the changed gate line passed"; exit 1; fi; \
	  if [ $$$$status -ne 1 ]; then echo "rehearsal-gates-check-$(1): the sweep did not end"; exit 1; fi; \
	  grep '^point ' $(REHEARSAL_BAD)/reh_$(1)/proof.txt | grep -qxF -f $(REHEARSAL)/$(1)/points.txt \
	    || { echo "rehearsal-gates-check-$(1): failed for another reason"; exit 1; }
	@echo "rehearsal-gates-check-$(1): patch proved, changed line refused as expected"

# Reference netlist of sign-off: the release synthesis with the cones of the
# points that the patch moves taken from the rehearsal synthesis, so that
# the units that the patch leaves alone keep the mapping of the routed top.
# It is proved against the patched RTL by the strict proof of the release
# synthesis, with the rehearsal synthesis's stages as hints.
$(REHEARSAL)/$(1)/join/kvt.v: $(REHEARSAL_SYNTH) $(REHEARSAL)/$(1)/synth/kvt.v $(REHEARSAL)/$(1)/points.txt \
                              scripts/rehearsal_join.py scripts/netlist.py
	$$(call rehearsal_join,$(1),join,)

$(REHEARSAL)/$(1)/join.ok: $(REHEARSAL)/$(1)/join/kvt.v tools/equiv_synth.sh
	$$(call EQUIV_SYNTH_RUN,$(REHEARSAL)/$(1)/join,$(REHEARSAL)/$(1)/join/proof) \
	  > $(REHEARSAL)/$(1)/join/proof.log 2>&1 || { tail -20 $(REHEARSAL)/$(1)/join/proof.log; exit 1; }
	grep "$(EQUIV_VERDICT)" $(REHEARSAL)/$(1)/join/proof.log | tail -1
	touch $$@

# The bad case: a join in which the first point keeps the release's cone,
# which the proof must refuse as a difference
.PHONY: rehearsal-join-bad-$(1)
rehearsal-join-bad-$(1): $(REHEARSAL_SYNTH) $(REHEARSAL)/$(1)/synth/kvt.v $(REHEARSAL)/$(1)/points.txt \
                         scripts/rehearsal_join.py scripts/netlist.py tools/equiv_synth.sh
	$$(call rehearsal_join,$(1),join_bad,--drop-first)
	$$(call EQUIV_SYNTH_RUN,$(REHEARSAL)/$(1)/join_bad,$(REHEARSAL)/$(1)/join_bad/proof) \
	  > $(REHEARSAL)/$(1)/join_bad/proof.log 2>&1; status=$$$$?; grep "$(EQUIV_VERDICT)" $(REHEARSAL)/$(1)/join_bad/proof.log | tail -1; \
	  if [ $$$$status -eq 0 ]; then echo "rehearsal-join-bad-$(1): the join without its first point passed"; exit 1; fi; \
	  grep -q "$(EQUIV_DIFFERS)" $(REHEARSAL)/$(1)/join_bad/proof.log \
	    || { echo "rehearsal-join-bad-$(1): failed for another reason"; exit 1; }
	@echo "rehearsal-join-bad-$(1): refused as expected"

.PHONY: rehearsal-synth-$(1) rehearsal-join-$(1) rehearsal-$(1)
rehearsal-synth-$(1): $(REHEARSAL)/$(1)/join.ok $(REHEARSAL)/$(1)/design.json
rehearsal-join-$(1): $(REHEARSAL)/$(1)/join.ok rehearsal-join-bad-$(1)
rehearsal-$(1): rehearsal-bench-$(1) rehearsal-points-$(1) rehearsal-gates-check-$(1) rehearsal-join-$(1)

$(REHEARSAL)/$(1)/synth/kvt.v $(REHEARSAL)/$(1)/points.txt $(REHEARSAL)/$(1)/gates.ok rehearsal-bench-$(1) \
rehearsal-gates-check-$(1) $(REHEARSAL)/$(1)/join.ok rehearsal-join-bad-$(1): THREADS = $(REHEARSAL_THREADS)

endef

$(foreach name,$(REHEARSALS),$(eval $(call rehearsal_rules,$(name))))

.PHONY: rehearsals
rehearsals: $(addprefix rehearsal-,$(REHEARSALS))
# ============================================================================
# Metal-only ECO on the spared top
# ============================================================================

# A gate patch eco/rehearsal_NAME.gates is built from spares alone: no cell
# is placed, moved or removed, and only the patched nets and the ties of the
# spares used are routed again, among every other wire held.
METAL_SCRIPTS = $(SETUP) flow/metal_eco.tcl flow/held_route.tcl flow/held_final.tcl flow/report.tcl \
                scripts/held_nets.py

$(TOP)/metal_%/metal.inputs: $(TOP_SPARE)/6_final.odb eco/rehearsal_%.gates $(METAL_SCRIPTS) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/metal_%/6_final.odb: $(TOP)/metal_%/metal.inputs
	@mkdir -p $(@D)/held $(@D)/reports
	$(SPARE_TILE_VIEWS) FLOW_BASE=$(TOP_SPARE) FLOW_PATCH=eco/rehearsal_$*.gates FLOW_LEVEL=kvt FLOW_BUILD=$(@D) \
	  $(call PNR_RUN,flow/metal_eco.tcl) > $(@D)/metal_eco.log 2>&1 || (tail -20 $(@D)/metal_eco.log; exit 1)
	$(LOG_CHECK) $(@D)/metal_eco.log
	python3 scripts/held_nets.py hold --def $(@D)/6_patched.def --nets $(@D)/metal_eco_nets.txt --lef $(TECH_LEF) \
	  --output $(@D)/held/scratch.def
	$(SPARE_TILE_VIEWS) FLOW_LEVEL=kvt FLOW_BUILD=$(@D) $(call PNR_RUN,flow/held_route.tcl) \
	  > $(@D)/held_route.log 2>&1 || (tail -20 $(@D)/held_route.log; exit 1)
	python3 scripts/held_nets.py splice --def $(@D)/6_patched.def --nets $(@D)/metal_eco_nets.txt \
	  --routed $(@D)/held/routed.def --output $(@D)/6_final.def
	python3 scripts/held_nets.py compare --def $(TOP_SPARE)/6_final.def --routed $(@D)/6_final.def \
	  --nets $(@D)/metal_eco_nets.txt --output $(@D)/reports/metal_eco_nets.txt
	$(SPARE_TILE_VIEWS) FLOW_LEVEL=kvt FLOW_BUILD=$(@D) $(call PNR_RUN,flow/held_final.tcl) \
	  > $(@D)/held_final.log 2>&1 || (tail -20 $(@D)/held_final.log; exit 1)
	FLOW_CORNER=SS FLOW_LEVEL=kvt FLOW_BUILD=$(@D) $(call PNR_RUN,flow/report.tcl) > $(@D)/6_report.log 2>&1 \
	  || (tail -20 $(@D)/6_report.log; exit 1)
	FLOW_CORNER=FF FLOW_LEVEL=kvt FLOW_BUILD=$(@D) $(call PNR_RUN,flow/report.tcl) > $(@D)/6_report_hold.log 2>&1 \
	  || (tail -20 $(@D)/6_report_hold.log; exit 1)
	$(LOG_CHECK) $(@D)/6_report.log

$(TOP)/metal_%/6_final.gds: $(TOP)/metal_%/6_final.odb $(TILE_SPARE)/6_final.gds flow/gds.py
	$(call stream,$(@D)/6_final.def,$(TOP_SPARE_LEFS),$(CELL_GDS) $(TILE_SPARE)/6_final.gds)

.PRECIOUS: $(TOP)/metal_%/metal.inputs $(TOP)/metal_%/6_final.odb

.PHONY: metal-eco-a metal-eco-b metal-eco-refused
metal-eco-a: $(TOP)/metal_a/6_final.gds
metal-eco-b: $(TOP)/metal_b/6_final.gds

# A gate that no cluster within the reach can serve must be refused by name
metal-eco-refused: $(TOP_SPARE)/6_final.odb
	@mkdir -p $(FLOW_OUT)/bad/metal_far
	$(SPARE_TILE_VIEWS) FLOW_BASE=$(TOP_SPARE) FLOW_PATCH=tests/cases/metal_eco_far.gates FLOW_LEVEL=kvt \
	  FLOW_BUILD=$(FLOW_OUT)/bad/metal_far $(call PNR_RUN,flow/metal_eco.tcl) > $(FLOW_OUT)/bad/metal_far/check.log 2>&1; \
	  status=$$?; grep "metal eco: refused" $(FLOW_OUT)/bad/metal_far/check.log; \
	  if [ $$status -eq 0 ]; then echo "metal-eco-refused: the far gate was built"; exit 1; fi; \
	  grep -q "refused, no free spare nand within 35 um for gate far_gate" $(FLOW_OUT)/bad/metal_far/check.log \
	    || { echo "metal-eco-refused: failed for another reason"; exit 1; }
	@echo "metal-eco-refused: refused as expected"

# Each rehearsal's spares used (red) and the wire segments that it changed
# (blue) among the cells of the release
.PHONY: metal-eco-pictures
metal-eco-pictures: $(TOP)/metal_a/6_final.odb $(TOP)/metal_b/6_final.odb scripts/eco_windows.py scripts/eco_picture.py
	for name in a b; do \
	  python3 scripts/eco_windows.py $(TOP_SPARE)/6_final.def $(TOP)/metal_$$name/6_final.def \
	    --boxes $(TOP)/metal_$$name/changed_boxes.txt || exit 1; \
	  python3 scripts/eco_picture.py --def $(TOP)/metal_$$name/6_final.def --boxes $(TOP)/metal_$$name/changed_boxes.txt \
	    --lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --png doc/images/kvt_metal_eco_$$name.png --scale 10 \
	    --mark $$(awk '!/^#/ {print $$3}' $(TOP)/metal_$$name/reports/metal_eco_spares.txt) || exit 1; \
	done


# ============================================================================
# The metal-only stage's refusal
# ============================================================================

signoff-eco: metal-eco-refused

# ============================================================================
# Rehearsals of the metal-only ECO flow, each a variant of the grade's
# configuration, since the layout ships at 1.1 GHz; they never ship and stay
# out of make signoff
# ============================================================================

.PHONY: signoff-rehearsals
signoff-rehearsals: signoff-tile-1100 metal-eco-a metal-eco-b rehearsal-synth-a rehearsal-synth-b power-sources
	signoff run signoff/kvt_1100.toml -D variant=rehearsal_a --out build/signoff/kvt_1100-rehearsal_a
	signoff run signoff/kvt_1100.toml -D variant=rehearsal_b --out build/signoff/kvt_1100-rehearsal_b

# The windows that a rehearsal's metal-only build changed, against the
# released top's layout, cut from the rehearsal's own GDS. The build is
# read and never made here, so it is named by absolute path.
drc-metal-a drc-metal-b: drc-metal-%: scripts/handoff_drc.py scripts/eco_windows.py
	@test -s $(abspath $(TOP))/metal_$*/6_final.gds || { echo "drc-metal-$*: no metal-only build of rehearsal $*"; exit 1; }
	@mkdir -p $(DRC_FULL)/metal_$*
	python3 scripts/eco_windows.py $(TOP_SPARE)/6_final.def $(abspath $(TOP))/metal_$*/6_final.def \
	  --boxes $(DRC_FULL)/metal_$*/boxes.txt
	python3 scripts/handoff_drc.py --gds $(abspath $(TOP))/metal_$*/6_final.gds --work $(DRC_FULL)/metal_$* \
	  --only $(DRC_FULL)/metal_$*/boxes.txt --threads $(HANDOFF_THREADS) --commit $$(git rev-parse HEAD)


# ============================================================================
# Scan shift of rehearsal (b), whose spare register stays off the chains
# ============================================================================

.PHONY: scan-shift-rehearsal-b
scan-shift-rehearsal-b: $(TOP)/metal_b/6_final.odb
	python3 scripts/scan_shift.py --top kvt --netlist $(TOP)/metal_b/6_final.v --netlist $(TILE_SPARE)/6_final.v \
	  --chains clk=7,ahb_hclk=1 --work $(CHECKS)/scan/rehearsal_b --simulator $(SIM_HOOK) \
	  --functional-off-chain $$(awk '$$2 == "flop" {print $$3}' $(TOP)/metal_b/reports/metal_eco_spares.txt)
