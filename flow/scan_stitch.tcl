# ============================================================================
# scan_stitch.tcl : scan chains ordered by placed location
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Chain members
# ============================================================================

# Root clock port of a register, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set next "NULL"
    foreach name {CLK A} {
      set pin [$cell findITerm $name]
      if {$pin ne "NULL"} {
        set next $pin
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Scan output net of a member, made where the register output is unread
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Members are {x y input_pin output_pin name}, registers and hardened tiles
proc member {inst input output} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list $x $y [$inst findITerm $input] [$inst findITerm $output] [$inst getName]]
}

set members [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set clock [clock_root [$inst findITerm CLK]]
    dict lappend members $clock [member $inst SI QN]
  } elseif {$master eq "kvt_table"} {
    set clock [clock_root [$inst findITerm clk]]
    dict lappend members $clock [member $inst scan_in scan_out]
  }
}

# ============================================================================
# Order
# ============================================================================

# Serpentine over bands of the given height, north to south
proc serpentine {list band} {
  set keyed {}
  foreach item $list {
    set row [expr {-int([lindex $item 1] / $band)}]
    set x [lindex $item 0]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# ============================================================================
# Stitching
# ============================================================================

proc stitch {chain scan_in scan_out} {
  set block [ord::get_db_block]

  # A chain must not end on the first stage of a synchronizer, whose output
  # would reach the scan output unresolved
  set last [lindex $chain end]
  if {[string match *first_stage* [lindex $last 4]] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }

  set input [$block findBTerm $scan_in]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $input connect $net
  }
  foreach item $chain {
    set pin [lindex $item 2]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    set net [output_net [lindex $item 3]]
  }

  # The RTL ties the scan output low; its tie cell goes with the old net
  set output [$block findBTerm $scan_out]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    foreach pin [$old getITerms] {
      set cell [$pin getInst]
      if {[string match TIE* [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  puts "scan: chain $scan_in -> $scan_out, [llength $chain] members, last [lindex [lindex $chain end] 4]"
}

# ============================================================================
# Order by clock tree
# ============================================================================

# Consecutive chain registers must share as much of the clock tree as
# possible, because a hop between two branches sees their skew and the
# derates of both unshared paths as a hold requirement. The members are
# visited depth first through the tree, siblings nearest first.
proc tree_net_above {net} {
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set cell [$pin getInst]
    foreach name {CLK A} {
      set input [$cell findITerm $name]
      if {$input ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return "NULL"
}

proc tree_order {chain start} {
  global tree_below tree_members tree_centre
  set block [ord::get_db_block]
  set tree_below   [dict create]
  set tree_members [dict create]
  set tree_centre  [dict create]
  set tree_parent  [dict create]

  foreach item $chain {
    set inst [$block findInst [lindex $item 4]]
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm clk]
    }
    set net [$pin getNet]
    dict lappend tree_members [$net getName] $item
    set above [tree_net_above $net]
    while {$above ne "NULL"} {
      set child [$net getName]
      set parent [$above getName]
      if {[dict exists $tree_parent $child]} {
        break
      }
      dict lappend tree_below $parent $child
      dict set tree_parent $child $parent
      set net $above
      set above [tree_net_above $net]
    }
  }
  set roots {}
  foreach net [lsort -unique [concat [dict keys $tree_below] [dict keys $tree_members]]] {
    if {![dict exists $tree_parent $net]} {
      lappend roots $net
    }
  }
  foreach root $roots {
    tree_centre_of $root
  }

  set ordered {}
  set position $start
  foreach root $roots {
    set position [tree_visit $root $position ordered]
  }
  return $ordered
}

# Mean location of the members below a tree net
proc tree_centre_of {net} {
  global tree_below tree_members tree_centre
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {[dict exists $tree_members $net]} {
    foreach item [dict get $tree_members $net] {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
      incr count
    }
  }
  if {[dict exists $tree_below $net]} {
    foreach child [dict get $tree_below $net] {
      lassign [tree_centre_of $child] x y weight
      set sum_x [expr {$sum_x + $x * $weight}]
      set sum_y [expr {$sum_y + $y * $weight}]
      incr count $weight
    }
  }
  set centre [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}] $count]
  dict set tree_centre $net $centre
  return $centre
}

# Walks one tree net, nearest member or branch first; returns the last location
proc tree_visit {net position ordered_name} {
  global tree_below tree_members tree_centre
  upvar 1 $ordered_name ordered
  set pending {}
  if {[dict exists $tree_members $net]} {
    foreach item [dict get $tree_members $net] {
      lappend pending [list member [lindex $item 0] [lindex $item 1] $item]
    }
  }
  if {[dict exists $tree_below $net]} {
    foreach child [dict get $tree_below $net] {
      lassign [dict get $tree_centre $child] x y
      lappend pending [list branch $x $y $child]
    }
  }
  while {[llength $pending] > 0} {
    lassign $position px py
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $pending {
      set distance [expr {abs([lindex $entry 1] - $px) + abs([lindex $entry 2] - $py)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    if {[lindex $entry 0] eq "member"} {
      lappend ordered [lindex $entry 3]
      set position [lrange $entry 1 2]
    } else {
      set position [tree_visit [lindex $entry 3] $position ordered]
    }
  }
  return $position
}

# Buffers and inverters whose output no longer reaches a load, such as
# those of the chain order that the tree order replaces
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master] || [string match clkbuf* [$inst getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
          continue
        }
        set loads 0
        foreach pin [$net getITerms] {
          if {[$pin isInputSignal]} {
            incr loads
          }
        }
        if {$loads > 0} {
          continue
        }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}
