# ============================================================================
# level_inputs.tcl : netlist, parasitics estimate and census of a level
# ============================================================================

# The flow's setup reads one corner's Liberty and the stage procedures
source flow/setup.tcl

set stage  $::env(CHECK_STAGE)
set output $::env(CHECK_OUTPUT)
file mkdir $output

open_stage $stage
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Netlist and estimated parasitics
# ============================================================================

# No constraints are read, so nets held constant by case analysis in one
# mode are estimated too and every mode finds them annotated
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $output/$level.spef
write_verilog $output/$level.v

# ============================================================================
# Census of cells and memories
# ============================================================================

set cells       0
set slvt        0
set cell_area   0.0
set fill_area   0.0
set tap_area    0.0
set memory_area 0.0
set blocks      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    if {[file exists designs/[$master getName].json]} {
      lappend blocks [$inst getName] [$master getName]
    } else {
      set memory_area [expr {$memory_area + $area}]
    }
    continue
  }
  switch -glob -- [$master getName] {
    FILLER* - DECAP* { set fill_area [expr {$fill_area + $area}] }
    TAPCELL*         { set tap_area  [expr {$tap_area + $area}] }
    default          { set cell_area [expr {$cell_area + $area}] }
  }

  # Taps, fillers and decaps have supply pins alone and are not counted as cells
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {$signal} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

# ============================================================================
# Clock tree
# ============================================================================

source scripts/clock_tree.tcl
set tree [expr {[has_clock_tree $block] ? "yes" : "no"}]

set core [$block getCoreArea]
set census [open $output/$level.census w]
puts $census "stage        $stage"
puts $census "tree         $tree"
puts $census "core_um2     [format %.1f [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]]"
puts $census "core_width   [format %.3f [expr {double([$core dx]) / $dbu}]]"
puts $census "cell_um2     [format %.1f $cell_area]"
puts $census "fill_um2     [format %.1f $fill_area]"
puts $census "tap_um2      [format %.1f $tap_area]"
puts $census "memory_um2   [format %.1f $memory_area]"
puts $census "cells        $cells"
puts $census "slvt_cells   $slvt"
puts $census "blocks       [list $blocks]"
close $census
puts "level_inputs: $level $stage, $cells cells, tree $tree"
