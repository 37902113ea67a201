# ============================================================================
# global_route.tcl : global routing and timing repair on its wires
# ============================================================================

source flow/setup.tcl
# The fast corner's session repairs hold on the routed guides of the slow one
open_stage [expr {$corner eq "FF" ? "5_1_global" : "4_clock"}]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_dont_use $barred

# Settings of the layout tool beyond OpenROAD's commands
set hold_repair_options {}
if {$level eq "kvt" && [info exists ::env(FLOW_TOP_SETTINGS)]} {
  source $::env(FLOW_TOP_SETTINGS)
}

# ============================================================================
# Layers
# ============================================================================

if {$level eq "kvt"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_routing_layers -signal M2-M5 -clock M4-M5
}

# M2 carries the cell pins' escapes and the rails' vias, so it keeps more
# spare tracks than the layers above. Horizontal demand peaks above the
# tiles' pin edges, where the upper layers keep only a tenth in reserve.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.1

# ============================================================================
# Route and repair
# ============================================================================

set reports $build/reports
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion_$corner.rpt \
  -allow_congestion -verbose

estimate_parasitics -global_routing
puts "global_route: before repair at $corner setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# One corner a session, so setup is repaired at SS and hold at FF
global_route -start_incremental
if {$corner eq "FF"} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 5 {*}$hold_repair_options
} else {
  # Under case analysis the scan enable's net is timed from an ideal edge,
  # which read its slew at the top's far clock gates at half of sign-off's
  # 358 ps. Its tree is repaired with the case removed.
  if {$level eq "kvt"} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_design
  if {$level eq "kvt"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  repair_timing -setup -setup_margin 0
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_${corner}_repair.rpt
global_connect

save_stage 5_1_global
write_verilog $build/5_1_global.v

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/global_setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 > $reports/global_hold_$corner.rpt
report_clock_skew > $reports/global_skew_$corner.rpt

set summary [open $reports/global_summary_$corner.txt w]
puts $summary "level      $level"
puts $summary "corner     $corner"
puts $summary "wns_ps     [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps     [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_ps    [format %.1f [sta::worst_slack -min]]"
close $summary
puts [exec cat $reports/global_summary_$corner.txt]
