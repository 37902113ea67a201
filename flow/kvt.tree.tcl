# ============================================================================
# kvt.tree.tcl : top clock trees with the SRAM clock pins held off
# ============================================================================

source flow/setup.tcl
open_stage 3_place
read_constraints func
set_dont_use $barred

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of the registers. Their clock pins leave the net here and are
# hung on the register tree in the next session.
set block [ord::get_db_block]
set held [open $build/4_1_tree.srams w]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    puts $held "[$inst getName] [[$pin getNet] getName]"
    $pin disconnect
  }
}
close $held

source flow/clock_gate_split.tcl

# ============================================================================
# Trees
# ============================================================================

# The tiles' clock pins are balanced by the tree latency in their views
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25

# ============================================================================
# Chains in tree order
# ============================================================================

# The chains were stitched by location before the tree existed. They are
# stitched again in tree order, cut into the same eight chains, so that
# nearly every shift hop stays under one leaf or one clock gate.
source flow/scan_stitch.tcl

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [tree_order [dict get $members clk] [port_location "scan_in\[0\]"]]
set length [expr {([llength $core] + 6) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $length}]
  stitch [lrange $core $first [expr {$first + $length - 1}]] "scan_in\[$chain\]" "scan_out\[$chain\]"
}
stitch [tree_order [dict get $members ahb_hclk] [port_location "scan_in\[7\]"]] "scan_in\[7\]" "scan_out\[7\]"
puts "scan: [remove_unloaded_buffers] buffers of the former chain order removed"

detailed_placement
check_placement
global_connect

save_stage 4_1_tree

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/tree_skew.rpt
report_clock_latency > $reports/tree_latency.rpt
