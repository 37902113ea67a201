# ============================================================================
# signoff.mk : every level to GDS, then sign-off and the own checks
# ============================================================================

.PHONY: signoff signoff-tile signoff-top power-sources

signoff: signoff-tile signoff-top checks

# ============================================================================
# Feed points for the top's IR analysis, from the routed grid
# ============================================================================

signoff/kvt.power.toml: $(ECO)/6_final.gds scripts/power_sources.py
	python3 scripts/power_sources.py $(ECO)/6_final.def --output $@

power-sources: signoff/kvt.power.toml

# ============================================================================
# Whole runs, the tile first since the top's levels check reads its run
# ============================================================================

# SIGNOFF_FLAGS takes --release and --record for the runs of a release
SIGNOFF_FLAGS ?=

signoff-tile: route-tile abstract
	signoff run signoff/kvt_table.toml $(SIGNOFF_FLAGS)

signoff-top: signoff-tile route functional-eco eco-synth power-sources
	signoff run signoff/kvt.toml $(SIGNOFF_FLAGS)
