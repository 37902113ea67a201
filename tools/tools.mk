# ============================================================================
# tools.mk : commands of the synthesis, layout and proof tools
# ============================================================================

export THREADS ?= 8

# ============================================================================
# Synthesis
# ============================================================================

# Arguments: level name, output folder, RTL folder, functional SDC; the
# equivalence reference is written from the same sources right after
SYNTH_RUN = RTL_DIR=$(3) SYNTH_SDC=$(4) gatesyn --run-record $(2)/run.json tools/synth.tcl $(1) $(2) \
            && RTL_DIR=$(3) tools/reference.sh $(1) $(2)

# ============================================================================
# Place and route
# ============================================================================

# Argument: script; the design and stage come from the environment
PNR_RUN = laypnr -threads $(THREADS) -no_splash -no_init -exit $(1)

# Settings of the layout stages beyond OpenROAD's commands, of both levels
# and of the top
export FLOW_SETTINGS     = tools/layout.tcl
export FLOW_TOP_SETTINGS = tools/layout_top.tcl

# ============================================================================
# Simulation
# ============================================================================

SIM_RUN = poppy

# ============================================================================
# Equivalence
# ============================================================================

# Arguments: level name, netlist, synthesis folder, work folder
EQUIV_RUN = tools/equiv.sh $(1) $(2) $(3) $(4)

# Arguments: synthesis folder, work folder, and "gate" for the copy with one
# AND turned into an OR
EQUIV_SYNTH_RUN = tools/equiv_synth.sh $(1) $(2) $(3)

# Arguments: netlist, synthesis folder of a rehearsal RTL, work folder, and
# "points" for a list of the differing points instead of a proof; exit 0 when
# proved, 1 when the differing points are listed
EQUIV_POINTS_RUN = tools/eco_points.sh $(1) $(2) $(3) $(4)

# ============================================================================
# Hooks
# ============================================================================

# Argument: layout log
LOG_CHECK = tools/check_log.sh

# Argument: routing log; prints the instances with a pin that the router
# could not reach
PIN_ACCESS = tools/pin_access.sh

# Lines of the equivalence log: its verdict, and the verdict of a proven
# difference
EQUIV_VERDICT = Verdict
EQUIV_DIFFERS = Verdict: NOT-EQUIVALENT
