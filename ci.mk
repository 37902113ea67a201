# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_OUT = build/ci

.PHONY: ci ci-function ci-early

ci: ci-function ci-place ci-early

# ============================================================================
# Sign-off function checks on both levels
# ============================================================================

CI_CHECKS = lock,design,bench,coverage,mutants

ci-function:
	signoff run signoff/kvt_table.toml --only $(CI_CHECKS) --out $(CI_OUT)/kvt_table
	signoff run signoff/kvt.toml --only $(CI_CHECKS) --out $(CI_OUT)/kvt

# ============================================================================
# Constraints and taps before routing
# ============================================================================

ci-early: early-tile early

# ============================================================================
# Flow through placement, with the equivalence of the placed top
# ============================================================================

.PHONY: ci-place

ci-place: place check-floorplan check-floorplan-bad equiv
