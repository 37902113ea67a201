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

# ============================================================================
# Trees
# ============================================================================

# The tiles' clock pins are balanced by the tree latency in their views
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25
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
