# ============================================================================
# abstract.tcl : tile LEF and Liberty view of one corner
# ============================================================================

source flow/setup.tcl
open_stage 6_final

# The views are written without port drivers, and each session loads one
# corner, so every view keeps its own clock-to-output and tree latency
set ::abstract_views 1
set ::clock_tree_built 1
# The parasitics are read before the SDC too, since its port budgets count
# from the register nearest the mean clock arrival, found by the timer
read_spef $build/6_final.spef
read_constraints func
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

set views $build/abstract
file mkdir $views
write_timing_model -library_name kvt_table_$corner $views/kvt_table_$corner.lib

# The tile's inside is closed on each layer that it uses, and its shapes
# within 2 um of the edge are written as drawn. Merged shapes would cover the
# pins at the north edge, which the top can then reach only by breaking
# spacing.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2 $views/kvt_table.lef
}

# Cell and SRAM areas, which set the top's outline
if {$corner eq "SS"} {
  set cells 0.0
  set srams 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set srams [expr {$srams + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set figures [open $views/kvt_table.area w]
  puts $figures "cells [format %.1f $cells]"
  puts $figures "srams [format %.1f $srams]"
  close $figures
}
