# ============================================================================
# clock.tcl : clock tree, timing repair and clocked timing
# ============================================================================

source flow/setup.tcl
open_stage 3_place
read_constraints func
set_dont_use $barred

# ============================================================================
# Tree
# ============================================================================

# The bank clock pins leave the clock net while the register tree is built.
# Each channel then gets one buffer of its own on the clock root, which
# clocks its two banks ahead of the registers that drive them, so the banks'
# 50 ps hold holds at FF without padding every address and data pin.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    set root [$pin getNet]
    $pin disconnect
    lappend banks $inst
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25
set_propagated_clock [all_clocks]

# Banks pair up by the channel that their pins face, west to east
set dbu [$block getDbUnitsPerMicron]
set channels [dict create]
foreach inst $banks {
  set pin_box [[$inst findITerm clk] getBBox]
  set channel [expr {int([$pin_box xMin] / (20.0 * $dbu))}]
  dict lappend channels $channel $inst
}
set bank_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach channel [lsort -integer [dict keys $channels]] {
  set buffer [odb::dbInst_create $block $bank_buffer "bank_clock_buffer_$index"]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach inst [dict get $channels $channel] {
    set pin [$inst findITerm clk]
    $pin connect $net
    set x [expr {$x + [[$pin getBBox] xMin] / 2}]
    set y [expr {max($y, [[$inst getBBox] yMax])}]
  }
  $buffer setLocation $x [expr {$y + round(2.5 * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement
global_connect

# Port budgets count from the mean arrival at the port registers once the
# tree stands, so the constraints are read again
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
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
