# ============================================================================
# clock_gate_split.tcl : one clock gate copy per group of its registers
# ============================================================================

# A command-table bank's descriptor registers are placed in three groups up
# to 200 um apart, beside the units that read them. One gate for all three
# grows a tree across the logic band on wide clock wires, and the 64 bank
# trees overfilled the horizontal tracks over the free-list SRAMs. Each
# group far from the others gets a copy of its gate beside it, so that the
# enable, one plain wire, crosses the band instead of the tree.
set split_reach 30.0
set split_least 4

# Location of an instance's centre in um
proc centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Groups of pins whose instances lie within split_reach of a neighbour in the
# group, largest first
proc pin_groups {pins} {
  global split_reach
  set places {}
  foreach pin $pins {
    lappend places [centre_of [$pin getInst]]
  }
  set count [llength $pins]
  set group_of [lrepeat $count -1]
  set groups {}
  for {set seed 0} {$seed < $count} {incr seed} {
    if {[lindex $group_of $seed] >= 0} {
      continue
    }
    set index [llength $groups]
    lset group_of $seed $index
    set members [list $seed]
    for {set next 0} {$next < [llength $members]} {incr next} {
      lassign [lindex $places [lindex $members $next]] x y
      for {set other 0} {$other < $count} {incr other} {
        if {[lindex $group_of $other] >= 0} {
          continue
        }
        lassign [lindex $places $other] ox oy
        if {abs($ox - $x) <= $split_reach && abs($oy - $y) <= $split_reach} {
          lset group_of $other $index
          lappend members $other
        }
      }
    }
    set group {}
    foreach member $members {
      lappend group [lindex $pins $member]
    }
    lappend groups $group
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

proc group_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [centre_of [$pin getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# ============================================================================
# Split
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_gates 0
set split_copies 0

foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
    }
  }
  set groups [pin_groups $sinks]

  # A group under split_least registers stays on the nearest larger group's
  # gate, so that no copy drives a stub tree
  set kept {}
  set strays {}
  foreach group $groups {
    if {[llength $group] >= $split_least} {
      lappend kept $group
    } else {
      lappend strays {*}$group
    }
  }
  if {[llength $kept] < 2} {
    continue
  }
  foreach pin $strays {
    lassign [centre_of [$pin getInst]] x y
    set best 0
    set best_distance 1e9
    for {set index 0} {$index < [llength $kept]} {incr index} {
      lassign [group_centre [lindex $kept $index]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lset kept $best [concat [lindex $kept $best] [list $pin]]
  }

  # The gate keeps the group nearest to it and moves to its centre
  lassign [centre_of $gate] gx gy
  set own 0
  set own_distance 1e9
  for {set index 0} {$index < [llength $kept]} {incr index} {
    lassign [group_centre [lindex $kept $index]] cx cy
    set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
    if {$distance < $own_distance} {
      set own $index
      set own_distance $distance
    }
  }

  set copy 0
  for {set index 0} {$index < [llength $kept]} {incr index} {
    set group [lindex $kept $index]
    lassign [group_centre $group] cx cy
    if {$index == $own} {
      $gate setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
      continue
    }
    incr copy
    set name "[$gate getName]_split$copy"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin [$gate getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$pin getMTerm] getName] eq "GCLK"} {
        continue
      }
      [$clone findITerm [[$pin getMTerm] getName]] connect $net
    }
    set net [odb::dbNet_create $block "[$gated getName]_split$copy"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    $clone setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $clone setPlacementStatus PLACED
    incr split_copies
  }
  incr split_gates
}
puts "clock gates: $split_gates split into $split_copies more copies"

detailed_placement
check_placement
global_connect
