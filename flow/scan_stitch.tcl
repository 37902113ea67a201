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
