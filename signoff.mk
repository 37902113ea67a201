# ============================================================================
# signoff.mk : every level to GDS, then sign-off and the own checks
# ============================================================================

.PHONY: signoff signoff-tile signoff-tile-1100 signoff-top signoff-top-1100 power-sources

# The own checks read the whole runs, so they follow them also under make -j
signoff: signoff-tile signoff-tile-1100 signoff-top signoff-top-1100
	$(MAKE) checks

# ============================================================================
# Feed points for the top's IR analysis, from the routed grid
# ============================================================================

signoff/kvt.power.toml: $(TOP_SPARE)/6_final.gds scripts/power_sources.py
	python3 scripts/power_sources.py $(TOP_SPARE)/6_final.def --output $@

power-sources: signoff/kvt.power.toml

# ============================================================================
# Whole runs at both grades, the tile first since the top's levels check
# reads its run
# ============================================================================

# SIGNOFF_FLAGS takes --release and --record for the runs of a release
SIGNOFF_FLAGS ?=

signoff-tile: route-tile abstract spare-cells-tile
	signoff run signoff/kvt_table.toml $(SIGNOFF_FLAGS)

signoff-tile-1100: route-tile abstract spare-cells-tile
	signoff run signoff/kvt_table_1100.toml $(SIGNOFF_FLAGS)

signoff-top: signoff-tile route spare-cells power-sources
	signoff run signoff/kvt.toml $(SIGNOFF_FLAGS)

# A top run takes most of the machine's memory, so the two never overlap
signoff-top-1100: signoff-tile-1100 route spare-cells power-sources | signoff-top
	signoff run signoff/kvt_1100.toml $(SIGNOFF_FLAGS)
