# ============================================================================
# report.tcl : extracted timing of the final layout, one corner
# ============================================================================

source flow/setup.tcl
open_stage 6_final
set ::clock_tree_built 1
# The parasitics are read before the SDC too, since its port budgets count
# from the register nearest the mean clock arrival, found by the timer
read_spef $build/6_final.spef
read_constraints func
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/final_setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 > $reports/final_hold_$corner.rpt
report_clock_skew > $reports/final_skew_$corner.rpt
report_design_area > $reports/final_area.rpt

set summary [open $reports/final_summary_$corner.txt w]
puts $summary "level      $level"
puts $summary "corner     $corner"
puts $summary "wns_ps     [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps     [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_ps    [format %.1f [sta::worst_slack -min]]"
puts $summary "[string trim [exec cat $reports/final_area.rpt]]"
close $summary
puts [exec cat $reports/final_summary_$corner.txt]

# The limits are read with the scan enable's case removed, as sign-off reads
# them, since a constant net is timed from an ideal edge
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical_$corner.rpt
