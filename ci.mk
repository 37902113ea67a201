# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_OUT = build/ci

.PHONY: ci ci-function ci-function-tile ci-function-top ci-function-grade ci-early ci-proofs ci-eco ci-layout

# The parts that share no files run side by side: the three function runs
# (each in its own output folder), the index proofs (under model/proofs),
# and the layout chain, whose parts read one another's databases and so run
# one after the other in their own make. Every tool keeps its own thread
# count (THREADS in tools.mk for the layout and proof tools), so a result
# does not depend on what runs beside it. Side by side the five parts fit
# in 26 GB.
CI_JOBS ?= 5

ci:
	$(MAKE) -j$(CI_JOBS) --output-sync=line ci-function-tile ci-function-top ci-function-grade ci-proofs ci-layout

ci-layout:
	$(MAKE) -j1 ci-place ci-early ci-eco

# ============================================================================
# Sign-off function checks on both levels
# ============================================================================

CI_CHECKS = lock,design,bench,coverage,mutants

# The grade's top reruns the bench at 0.909 ns; coverage and mutants do not
# depend on the period. A run of the grade's tile would judge only the lock,
# which a clone without the locked files leaves out, and a run that judges
# nothing fails.
CI_GRADE_CHECKS = lock,design,bench

ci-function: ci-function-tile ci-function-top ci-function-grade

ci-function-tile:
	signoff run signoff/kvt_table.toml --only $(CI_CHECKS) --out $(CI_OUT)/kvt_table

ci-function-top:
	signoff run signoff/kvt.toml --only $(CI_CHECKS) --out $(CI_OUT)/kvt

ci-function-grade:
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
