# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)

read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A deliberately broken case is applied to the loaded design
if {[info exists ::env(FLOW_CASE)]} {
  source $::env(FLOW_CASE)
}

set failures 0
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "check: PASS $item: $detail"
  } else {
    puts "check: FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ============================================================================
# Targets
# ============================================================================

if {$level eq "kvt_table"} {
  set top_layer       M5
  set utilization     {0.55 0.75}
  set chains          {scan_in scan_out}
  set pin_sides       {* top}
  set macro_order     {fakeram_256x128 {MY R0 MY R0}}
} else {
  set top_layer       M7
  set utilization     {0.50 0.62}
  set chains          {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set pin_sides       {cmd_* left bio_* right rsp_* right rfl_* right * top}
  set macro_order     {kvt_table {R0 R0} fakeram_256x128 {MY R0 MY R0} fakeram_256x64 {MY R0}
                       fakeram7_64x256 {MY R0} fakeram7_256x32 {MY}}
}
set halo 2.0

set die [$block getDieArea]
set core [$block getCoreArea]

# ============================================================================
# Macros: inside the die, apart, on the grid and turned as planned
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                    [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  verdict "macro_inside/$name" $inside "[um [$box xMin]] [um [$box yMin]]"
  verdict "macro_fixed/$name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  verdict "macro_grid/$name" [expr {$x % 1 == 0 && $y % 1 == 0}] "origin on the manufacturing grid"
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] ||
                     [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      verdict "macro_overlap" 0 "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}

# Orientation by row, west to east, for each kind of macro
foreach {master expected} $macro_order {
  set rows [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [$inst getOrient] [$inst getName]]
    }
  }
  set seen {}
  foreach y [lsort -integer [dict keys $rows]] {
    foreach entry [lsort -integer -index 0 [dict get $rows $y]] {
      lappend seen [lindex $entry 1]
    }
  }
  verdict "macro_orientation/$master" [expr {$seen eq $expected}] "$seen, planned $expected"
}

# ============================================================================
# Keep-outs around macros
# ============================================================================

set intruders 0
set margin [expr {round($halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      incr intruders
      break
    }
  }
}
verdict "keep_out" [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# ============================================================================
# Utilization of the core
# ============================================================================

# A tile counts by its own cells and banks, as the outline was planned
set tile_content 0.0
if {$level eq "kvt"} {
  set figures [open [file dirname $build]/kvt_table/abstract/kvt_table.area]
  set tile [dict create {*}[read $figures]]
  close $figures
  set tile_content [expr {[dict get $tile cells] + [dict get $tile srams]}]
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "kvt_table"} {
    set macro_area [expr {$macro_area + $tile_content}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization least most
verdict "utilization" [expr {$used >= $least && $used <= $most}] \
  [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), planned %.0f%% to %.0f%%" \
     [expr {100 * $used}] $core_area $cell_area $macro_area [expr {100 * $least}] [expr {100 * $most}]]

# ============================================================================
# Pins: sides and layers
# ============================================================================

set wrong_side {}
set high_pins {}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach port [$block getBTerms] {
  set name [$port getName]
  set supply [expr {[$port getSigType] in {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        continue
      }
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
        lappend high_pins $name
      }
      set side ""
      if {[$shape yMax] >= [$die yMax]} {
        set side top
      } elseif {[$shape yMin] <= [$die yMin]} {
        set side bottom
      } elseif {[$shape xMin] <= [$die xMin]} {
        set side left
      } elseif {[$shape xMax] >= [$die xMax]} {
        set side right
      }
      foreach {pattern expected} $pin_sides {
        if {[string match $pattern $name]} {
          if {$side ne $expected} {
            lappend wrong_side "$name ($side)"
          }
          break
        }
      }
    }
  }
}
verdict "pin_sides" [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
verdict "pin_layers" [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer"

# ============================================================================
# Routing layers and supply pins
# ============================================================================

set tech [[ord::get_db] getTech]
set highest [$block getMaxRoutingLayer]
set highest_name [expr {$highest > 0 ? [[$tech findRoutingLayer $highest] getName] : "unset"}]
verdict "routing_layers" [expr {$highest_name eq $top_layer}] "signals up to $highest_name, planned $top_layer"

if {$level eq "kvt_table"} {
  set supply_layers {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
          lappend supply_layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict "supply_pins" [expr {$supply_layers eq "M6"}] "supply pins on $supply_layers"
}

# ============================================================================
# Scan chains
# ============================================================================

# Root clock port of a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set cell [$pin getInst]
        foreach name {CLK A} {
          if {[$cell findITerm $name] ne "NULL"} {
            set next [$cell findITerm $name]
            break
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Scan input pins of a net, through buffers and inverters that repair may
# have added
proc scan_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    set name [[$pin getMTerm] getName]
    set master [[$pin getInst] getMaster]
    if {$name in {SI scan_in}} {
      lappend loads $pin
    } elseif {![$pin isOutputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      set out [[$pin getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        set loads [concat $loads [scan_loads [$out getNet]]]
      }
    }
  }
  return $loads
}

# Whether a net reaches the named port, through buffers and inverters
proc reaches {net port} {
  if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] $port] >= 0} {
    return 1
  }
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {![$pin isOutputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      set out [[$pin getInst] findITerm Y]
      if {[$out getNet] ne "NULL" && [reaches [$out getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}

set stitched 0
foreach {scan_in scan_out} $chains {
  set port [$block findBTerm $scan_in]
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set ok 1
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      set ok 0
      break
    }
    set inst [[lindex $loads 0] getInst]
    set last [$inst getName]
    if {[[$inst getMaster] getName] eq "kvt_table"} {
      lappend clocks [clock_root [$inst findITerm clk]]
      set net [[$inst findITerm scan_out] getNet]
    } else {
      lappend clocks [clock_root [$inst findITerm CLK]]
      set net [[$inst findITerm QN] getNet]
      incr length
    }
    if {$length > $scan_total} {
      set ok 0
      break
    }
  }
  set reaches [expr {$net ne "NULL" && [reaches $net $scan_out]}]
  set clocks [lsort -unique $clocks]
  incr stitched $length
  verdict "chain/$scan_in" [expr {$ok && $reaches && [llength $clocks] == 1 && ![string match *first_stage* $last]}] \
    "$length registers on $clocks, ends at $last, reaches $scan_out: $reaches"
}
verdict "chains_cover" [expr {$stitched == $scan_total}] "$stitched of $scan_total scan registers in a chain"

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
