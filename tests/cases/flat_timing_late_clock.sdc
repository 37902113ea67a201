# ============================================================================
# flat_timing_late_clock.sdc : core clock uncertainty no path can meet
# ============================================================================

# Sourced after the mode's constraints. A setup uncertainty of 600 ps leaves
# 400 ps of the core period, so the flat timing check must report a miss.
set_clock_uncertainty -setup 600 [get_clocks clk]
