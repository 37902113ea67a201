# ============================================================================
# functional_eco.tcl : gate changes on the routed 1.0 top
# ============================================================================

source flow/setup.tcl
set base $::env(FLOW_BASE)
read_db $base/6_final.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $base/6_final.spef
set_dont_use $barred

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts "functional eco: SS setup before [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# ============================================================================
# Wires and places of the 1.0 layout
# ============================================================================

proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set codec [odb::dbWireDecoder]
  $codec begin $wire
  set items {}
  while {[set op [$codec next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [$codec getPoint]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend items [[$codec getVia] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [[$codec getTechVia] getName]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend items [[$codec getLayer] getName]
    } else {
      lappend items $op
    }
  }
  return $items
}

set places [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
set prints [dict create]
set wire_before 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set prints [$net getName] [wire_print $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set wire_before [expr {$wire_before + [$wire getLength]}]
    }
  }
}

# ============================================================================
# Patch
# ============================================================================

proc pin_net {name} {
  global block
  set index [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$index - 1}]]]
  if {$inst eq "NULL"} {
    error "functional eco: no instance for $name"
  }
  set net [[$inst findITerm [string range $name [expr {$index + 1}] end]] getNet]
  if {$net eq "NULL"} {
    error "functional eco: $name has no net"
  }
  return $net
}

proc patch_net {name} {
  global block
  if {[string index $name 0] eq "@"} {
    return [pin_net [string range $name 1 end]]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

remove_fillers
global_route -start_incremental

# Every new cell starts at its target register, or at the middle of the
# cells that it reads and drives
set added {}
set anchors [dict create]
set patch [open flow/functional_eco.patch]
foreach line [split [read $patch] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  lassign $words kind name master
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "functional eco: $name of $master was not made"
  }
  lappend added $cell
  if {$kind eq "insert"} {
    lassign [lrange $words 3 end] target input
    set output [lindex $words end]
    set others [lrange $words 5 end-1]
    set old [pin_net $target]
    set new [odb::dbNet_create $block eco_net_[string range $name 4 end]]
    set index [string last / $target]
    set register [$block findInst [string range $target 0 [expr {$index - 1}]]]
    set pin [$register findITerm [string range $target [expr {$index + 1}] end]]
    $pin disconnect
    $pin connect $new
    [$cell findITerm $input] connect $old
    [$cell findITerm $output] connect $new
    dict set anchors $name [$register getLocation]
  } else {
    set others [lrange $words 3 end]
  }
  foreach connection $others {
    lassign [split $connection =] pin net
    [$cell findITerm $pin] connect [patch_net $net]
  }
}
close $patch

foreach cell $added {
  set name [$cell getName]
  if {[dict exists $anchors $name]} {
    lassign [dict get $anchors $name] x y
  } else {
    set x 0
    set y 0
    set count 0
    foreach pin [$cell getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $cell && [dict exists $places [$inst getName]]} {
          lassign [$inst getLocation] ix iy
          set x [expr {$x + $ix}]
          set y [expr {$y + $iy}]
          incr count
        }
      }
    }
    if {$count > 0} {
      set x [expr {$x / $count}]
      set y [expr {$y / $count}]
    }
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Loads that fan out from a new cell are placed once their driver has a
# place, so each keep inverter sits among its sixteen bits
foreach cell $added {
  set driver_pin [$cell findITerm Y]
  set net [$driver_pin getNet]
  if {[string match record_keep_* [$net getName]]} {
    set x 0
    set y 0
    set count 0
    foreach other [$net getITerms] {
      if {[$other getInst] ne $cell} {
        lassign [[$other getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr count
      }
    }
    $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}
global_connect
puts "functional eco: [llength $added] cells added"

# ============================================================================
# Placement
# ============================================================================

# Every cell of 1.0 is locked while the new cells are legalized into the
# space that fillers held
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach pair $held {
  lassign $pair inst status
  $inst setPlacementStatus $status
}
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 0] ne [$inst getLocation]} {
    incr moved
    puts "functional eco: moved $name"
  }
}
puts "functional eco: $moved cells of 1.0 moved"

# ============================================================================
# Routing
# ============================================================================

# Nets whose pins changed lose their wires and are routed again
set touched {}
foreach cell $added {
  foreach pin [$cell getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "functional eco: [llength $touched] nets to route"
global_route -end_incremental

set top_layer [expr {$level eq "kvt" ? "M7" : "M5"}]
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $reports/functional_eco_drc.rpt -verbose 1
  set markers [regexp -all {violation type} [exec cat $reports/functional_eco_drc.rpt]]
  puts "functional eco: routing call $call leaves $markers markers"
  if {$markers == 0} {
    break
  }
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# ============================================================================
# What changed
# ============================================================================

set touched_names {}
foreach net $touched {
  lappend touched_names [$net getName]
}
set changes [open $reports/functional_eco_changes.txt w]
set rerouted 0
set others 0
set wire_after 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_after [expr {$wire_after + [$wire getLength]}]
  }
  if {![dict exists $prints $name]} {
    puts $changes "new_net $name"
    incr rerouted
  } elseif {[dict get $prints $name] ne [wire_print $net]} {
    if {[lsearch -exact $touched_names $name] >= 0} {
      puts $changes "patched_net $name"
      incr rerouted
    } else {
      puts $changes "other_net $name"
      incr others
    }
  }
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] location orient master
    if {[[$inst getMaster] getName] ne $master} {
      puts $changes "resized $name $master [[$inst getMaster] getName]"
      incr resized
    }
  }
}
foreach cell $added {
  puts $changes "added [$cell getName] [[$cell getMaster] getName] [$cell getLocation]"
}
close $changes
puts "functional eco: [llength $added] cells added, 0 removed, $resized resized, $moved moved"
puts "functional eco: $rerouted patched nets routed, $others other nets with changed wires"
puts "functional eco: wire [format %.1f [expr {$wire_before / double($dbu)}]] um before, [format %.1f [expr {$wire_after / double($dbu)}]] um after"

save_stage 6_final
write_verilog $build/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
puts "functional eco: SS setup after [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
