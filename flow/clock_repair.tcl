# ============================================================================
# clock_repair.tcl : setup repair on the built trees, slow corner
# ============================================================================

source flow/setup.tcl
open_stage 4_1_tree
set_dont_use $barred

# Port budgets count from the mean arrival at the port registers once the
# tree stands, so the constraints are read with the tree built
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_connect

save_stage 4_clock
write_verilog $build/4_clock.v

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/clock_hold.rpt
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt

set summary [open $reports/clock_summary.txt w]
puts $summary "level      $level"
puts $summary "wns_ps     [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps     [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_ps    [format %.1f [sta::worst_slack -min]]"
close $summary
puts [exec cat $reports/clock_summary.txt]
