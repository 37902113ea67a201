# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

CHECKS        = build/checks
CHECK_THREADS ?= 4
SIM_HOOK      = tools/simulate.sh

# Targets that the checks judge
SLVT_LIMIT_PCT   = 32
# Block registers against the top's mean arrival, as port registers are held
# on ASAP7
CLOCK_OFFSET_PS  = 30
SPARE_REACH_UM   = 35

CHECK_TARGETS = scan-shift scan-shift-bad reset-x reset-x-bad flat-timing flat-timing-bad \
                targets targets-bad bus-plan bus-plan-bad spare-coverage spare-coverage-bad checks checks-bad \
                $(CHECKS)/flat/run.log $(CHECKS)/flat_1100/run.log
.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad flat-timing flat-timing-bad \
        targets targets-bad bus-plan bus-plan-bad spare-coverage spare-coverage-bad checks checks-bad checks-always
$(CHECK_TARGETS): THREADS = $(CHECK_THREADS)

# Every check, and every bad case refused; run with -k to see them all
checks:     scan-shift reset-x flat-timing targets bus-plan spare-coverage
checks-bad: scan-shift-bad reset-x-bad flat-timing-bad targets-bad bus-plan-bad spare-coverage-bad

checks-always: ;

# Arguments: log, expected line, target name
define expect_failure
	@status=$$(cat $(1).status); grep -E "$(2)" $(1) \
	  || { echo "$(3): failed for another reason"; cat $(1); exit 1; }; \
	if [ "$$status" -eq 0 ]; then echo "$(3): the bad case passed"; exit 1; fi
	@echo "$(3): refused as expected"
endef

# ============================================================================
# Scan shift simulation
# ============================================================================

scan-shift:
	python3 scripts/scan_shift.py --top kvt_table --chains clk=1 --work $(CHECKS)/scan/kvt_table --simulator $(SIM_HOOK)
	python3 scripts/scan_shift.py --top kvt --chains clk=7,ahb_hclk=1 --work $(CHECKS)/scan/kvt --simulator $(SIM_HOOK)

scan-shift-bad:
	@mkdir -p $(CHECKS)/scan/bad
	python3 scripts/scan_shift.py --top scan_case --netlist tests/cases/scan_enable_low.v --clocks clk \
	  --chains clk=1 --work $(CHECKS)/scan/bad --simulator $(SIM_HOOK) > $(CHECKS)/scan/bad/check.log 2>&1; \
	  echo $$? > $(CHECKS)/scan/bad/check.log.status
	$(call expect_failure,$(CHECKS)/scan/bad/check.log,FAIL chain scan_in -> scan_out: 4 registers on clk.*pattern not seen,scan-shift-bad)

# ============================================================================
# Four-state reset simulation
# ============================================================================

reset-x:
	python3 scripts/reset_x.py --work $(CHECKS)/reset_x --simulator $(SIM_HOOK)

reset-x-bad:
	@mkdir -p $(CHECKS)/reset_x_bad
	python3 scripts/reset_x.py --work $(CHECKS)/reset_x_bad --simulator $(SIM_HOOK) \
	  --replace rtl/kvt.sv=tests/cases/reset_x_unreset_ready.sv > $(CHECKS)/reset_x_bad/check.log 2>&1; \
	  echo $$? > $(CHECKS)/reset_x_bad/check.log.status
	$(call expect_failure,$(CHECKS)/reset_x_bad/check.log,unknown core output at cycle [0-9]+: cmd_ready x,reset-x-bad)

# ============================================================================
# Flat timing and the targets it measures
# ============================================================================

# One run at each grade serves both targets; its status is kept beside its log
$(CHECKS)/flat/run.log: checks-always
	@mkdir -p $(@D)
	python3 scripts/flat_timing.py --work $(@D) --pnr "$(call PNR_RUN,)" > $@ 2>&1; echo $$? > $@.status

$(CHECKS)/flat_1100/run.log: checks-always
	@mkdir -p $(@D)
	python3 scripts/flat_timing.py --work $(@D) --pnr "$(call PNR_RUN,)" --grade 1100 > $@ 2>&1; echo $$? > $@.status

flat-timing: $(CHECKS)/flat/run.log $(CHECKS)/flat_1100/run.log
	@cat $^
	@exit $$(cat $(addsuffix .status,$^) | sort -n | tail -1)

flat-timing-bad:
	@mkdir -p $(CHECKS)/flat_bad
	python3 scripts/flat_timing.py --work $(CHECKS)/flat_bad --pnr "$(call PNR_RUN,)" --modes func --corners SS \
	  --case tests/cases/flat_timing_late_clock.sdc > $(CHECKS)/flat_bad/check.log 2>&1; \
	  echo $$? > $(CHECKS)/flat_bad/check.log.status
	$(call expect_failure,$(CHECKS)/flat_bad/check.log,miss func_SS: setup -,flat-timing-bad)

targets: $(CHECKS)/flat/run.log $(CHECKS)/flat_1100/run.log
	python3 scripts/targets.py --flat $(CHECKS)/flat --slvt-limit $(SLVT_LIMIT_PCT) --offset-limit $(CLOCK_OFFSET_PS)
	python3 scripts/targets.py --flat $(CHECKS)/flat_1100 --slvt-limit $(SLVT_LIMIT_PCT) --offset-limit $(CLOCK_OFFSET_PS)

targets-bad: $(CHECKS)/flat/run.log
	python3 scripts/targets.py --flat $(CHECKS)/flat --slvt-limit $(SLVT_LIMIT_PCT) --offset-limit $(CLOCK_OFFSET_PS) \
	  --census kvt=tests/cases/targets_slvt_heavy.census > $(CHECKS)/flat/targets_bad.log 2>&1; \
	  echo $$? > $(CHECKS)/flat/targets_bad.log.status
	$(call expect_failure,$(CHECKS)/flat/targets_bad.log,FAIL SLVT share,targets-bad)

# ============================================================================
# Bus plan
# ============================================================================

bus-plan:
	python3 scripts/bus_plan.py --work $(CHECKS)/bus_plan --pnr "$(call PNR_RUN,)" --document doc/bus_plan.rst

bus-plan-bad:
	@mkdir -p $(CHECKS)/bus_plan_bad
	python3 scripts/bus_plan.py --work $(CHECKS)/bus_plan_bad --pnr "$(call PNR_RUN,)" \
	  --case tests/cases/flat_timing_late_clock.sdc > $(CHECKS)/bus_plan_bad/check.log 2>&1; \
	  echo $$? > $(CHECKS)/bus_plan_bad/check.log.status
	$(call expect_failure,$(CHECKS)/bus_plan_bad/check.log,miss [a-z_0-9]+ stage slack -,bus-plan-bad)

# ============================================================================
# Spare cells
# ============================================================================

SPARE_TILE_DEF ?= $(TILE)/spare/6_final.def
SPARE_TOP_DEF  ?= $(TOP)/spare/6_final.def
SPARE_TOP_LEFS  = $(or $(TOP_SPARE_LEFS),$(TOP_LEFS))

spare-coverage: $(SPARE_TILE_DEF) $(SPARE_TOP_DEF)
	@status=0; \
	python3 scripts/spare_coverage.py --def $(SPARE_TILE_DEF) $(addprefix --lef ,$(CELL_LEFS)) \
	  --limit $(SPARE_REACH_UM) || status=1; \
	python3 scripts/spare_coverage.py --def $(SPARE_TOP_DEF) $(addprefix --lef ,$(SPARE_TOP_LEFS)) \
	  --limit $(SPARE_REACH_UM) || status=1; \
	exit $$status

# The top without the cluster whose loss leaves the farthest cell
spare-coverage-bad: $(SPARE_TOP_DEF)
	python3 scripts/spare_drop_cluster.py --def $(SPARE_TOP_DEF) $(addprefix --lef ,$(SPARE_TOP_LEFS)) \
	  --output $(CHECKS)/spare_bad/kvt.def
	python3 scripts/spare_coverage.py --def $(CHECKS)/spare_bad/kvt.def $(addprefix --lef ,$(SPARE_TOP_LEFS)) \
	  --limit $(SPARE_REACH_UM) > $(CHECKS)/spare_bad/check.log 2>&1; echo $$? > $(CHECKS)/spare_bad/check.log.status
	$(call expect_failure,$(CHECKS)/spare_bad/check.log,FAIL distance [0-9.]+ um over the limit,spare-coverage-bad)

# ============================================================================
# Testbench checks refused on planted RTL faults
# ============================================================================

# Case and the run that must fail on it
BENCH_BAD_CASES = class_without_record:collision free_list_newer_first:ahb line_lock_ignored:backpressure \
                  path_other_victim:displace record_epoch_ignored:collision turn_held:backpressure \
                  unconfirmed_bit_dropped:collision finish_at_handoff:backpressure \
                  retrieve_through_engine:refill reload_any_epoch:both_resets refill_any_epoch:core_reset \
                  refill_any_bucket:core_reset guard_holder_starved:refill retry_counted_as_miss:refill

.PHONY: bench-bad
bench-bad:
	@status=0; for pair in $(BENCH_BAD_CASES); do \
	  case=$${pair%%:*}; run=$${pair##*:}; \
	  python3 scripts/bench_bad.py --case tests/cases/bench_$$case.sed --run $$run \
	    --work $(CHECKS)/bench_bad/$$case --simulator $(SIM_HOOK) || status=1; \
	done; exit $$status
