# ============================================================================
# hold.tcl : hold repair at the fast corner alone
# ============================================================================

# Sign-off times each corner in its own session. With SS and FF loaded
# together the port budgets mix the two corners' clock arrivals, so hold at
# FF is repaired here, on the clocked database, with FF alone.
source flow/setup.tcl
open_stage 4_clock
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_dont_use $barred

# Hold repair may use the LVT delay cells, which the general bar leaves out,
# because one of them replaces two or three buffers on a scan path
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells

# Settings of the layout tool beyond OpenROAD's commands
set hold_repair_options {}
if {$level eq "kvt" && [info exists ::env(FLOW_TOP_SETTINGS)]} {
  source $::env(FLOW_TOP_SETTINGS)
}

estimate_parasitics -placement
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
detailed_placement
check_placement
global_connect

save_stage 4_clock
write_verilog $build/4_clock.v

estimate_parasitics -placement
puts "hold: FF hold [format %.1f [sta::worst_slack -min]] ps, FF setup [format %.1f [sta::worst_slack -max]] ps"
