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

estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect

save_stage 4_clock
write_verilog $build/4_clock.v

estimate_parasitics -placement
puts "hold: FF hold [format %.1f [sta::worst_slack -min]] ps, FF setup [format %.1f [sta::worst_slack -max]] ps"
