# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_OUT = build/ci

.PHONY: ci ci-function ci-early ci-proofs ci-eco

ci: ci-function ci-proofs ci-place ci-early ci-eco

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

# ============================================================================
# Proofs of the index sites, and their planted faults
# ============================================================================

ci-proofs:
	$(MAKE) -C model/proofs
	$(MAKE) -C model/proofs fault

# ============================================================================
# The current RTL against its synthesis, the first step of the ECO's proof
# ============================================================================

# The routed base, the ECO stages and the proof of the patched layout run
# in make signoff
ci-eco: equiv-synth equiv-synth-bad
