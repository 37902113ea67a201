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

# The grade's top reruns the bench at 0.909 ns; coverage and mutants do not
# depend on the period. A run of the grade's tile would judge only the lock,
# which a clone without the locked files leaves out, and a run that judges
# nothing fails.
CI_GRADE_CHECKS = lock,design,bench

ci-function:
	signoff run signoff/kvt_table.toml --only $(CI_CHECKS) --out $(CI_OUT)/kvt_table
	signoff run signoff/kvt.toml --only $(CI_CHECKS) --out $(CI_OUT)/kvt
	signoff run signoff/kvt_1100.toml --only $(CI_GRADE_CHECKS) --out $(CI_OUT)/kvt_1100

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
# Strict proof of the RTL against its synthesis, with a planted fault
# ============================================================================

# The routed layouts, the spare and metal-only stages run in make signoff
ci-eco: equiv-synth equiv-synth-bad
