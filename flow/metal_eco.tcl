# ============================================================================
# metal_eco.tcl : gate patch built from spare cells by connections only
# ============================================================================

source flow/setup.tcl
set base $::env(FLOW_BASE)
set patch_file $::env(FLOW_PATCH)
read_db $base/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(35.0 * $dbu)}]
set reports $build/reports
file mkdir $reports

# ============================================================================
# Spares and their classes
# ============================================================================

set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z]+)\d+$} [$inst getName] -> cluster class]} {
    dict lappend free $class $inst
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_of {name} {
  global block
  set index [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$index - 1}]]]
  if {$inst eq "NULL"} {
    error "metal eco: no instance for $name"
  }
  set pin [$inst findITerm [string range $name [expr {$index + 1}] end]]
  if {$pin eq "NULL"} {
    error "metal eco: no pin $name"
  }
  return $pin
}

# ============================================================================
# Patch lines
# ============================================================================

set lines {}
set stream [open $patch_file]
foreach line [split [read $stream] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  if {[llength $words] > 0 && [string index [lindex $words 0] 0] ne "#"} {
    lappend lines $words
  }
}
close $stream

# A net is known by name, by a pin of the start layout (@INST/PIN), by the
# cluster's tie (high, low), or is new
proc existing_net {name} {
  global block
  if {[string index $name 0] eq "@"} {
    set net [[pin_of [string range $name 1 end]] getNet]
    if {$net eq "NULL"} {
      error "metal eco: $name has no net"
    }
    return $net
  }
  if {$name in {high low}} {
    return NULL
  }
  return [$block findNet $name]
}

# The place a spare serves is the middle of the cells on the start layout's
# nets that it joins
proc anchor {words} {
  global block
  set x 0
  set y 0
  set count 0
  set pins {}
  if {[lindex $words 0] eq "insert"} {
    lappend pins [lindex $words 3]
    set connections [lrange $words 5 end-1]
    set inst [[pin_of [lindex $words 3]] getInst]
    lassign [center $inst] x y
    set count 1
  } else {
    set connections [lrange $words 3 end]
  }
  foreach connection $connections {
    lassign [split $connection =] pin name
    set net [existing_net $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [center [$other getInst]] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ============================================================================
# Choice of spares
# ============================================================================

# Roles joined only to new nets take the middle of the roles already chosen
# on those nets, so they are chosen in a second round
set chosen [dict create]
set places [dict create]
set used {}
set choices [open $reports/metal_eco_spares.txt w]
puts $choices "# role class spare distance_um cluster"
for {set round 1} {$round <= 3} {incr round} {
  foreach words $lines {
    set kind [lindex $words 0]
    if {$kind eq "move"} {
      continue
    }
    set role [lindex $words 1]
    set class [lindex $words 2]
    if {[dict exists $chosen $role]} {
      continue
    }
    set place [anchor $words]
    if {$place eq {}} {
      set x 0
      set y 0
      set count 0
      foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin name
        foreach other $lines {
          if {[lindex $other 1] ne $role && [dict exists $places [lindex $other 1]] && [lsearch -glob [lrange $other 3 end] *=$name] >= 0} {
            lassign [dict get $places [lindex $other 1]] ox oy
            set x [expr {$x + $ox}]
            set y [expr {$y + $oy}]
            incr count
          }
        }
      }
      if {$count == 0} {
        continue
      }
      set place [list [expr {$x / $count}] [expr {$y / $count}]]
    }
    if {![dict exists $free $class]} {
      error "metal eco: no spare class $class for $role"
    }
    lassign $place px py
    set best NULL
    set best_distance 0
    foreach spare [dict get $free $class] {
      if {[lsearch -exact $used $spare] >= 0} {
        continue
      }
      lassign [center $spare] sx sy
      set distance [expr {abs($sx - $px) + abs($sy - $py)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq "NULL" || $best_distance > $reach} {
      set near [expr {$best eq "NULL" ? "none" : "[$best getName] at [format %.1f [expr {$best_distance / double($dbu)}]] um"}]
      error "metal eco: refused, no free spare $class within 35 um for gate $role (nearest $near)"
    }
    lappend used $best
    dict set chosen $role $best
    dict set places $role [center $best]
    regexp {^spare_(\d+)_} [$best getName] -> cluster
    puts $choices "$role $class [$best getName] [format %.2f [expr {$best_distance / double($dbu)}]] $cluster"
    puts "metal eco: $role takes [$best getName] at [format %.2f [expr {$best_distance / double($dbu)}]] um"
  }
}
close $choices
foreach words $lines {
  if {[lindex $words 0] ne "move" && ![dict exists $chosen [lindex $words 1]]} {
    error "metal eco: refused, gate [lindex $words 1] has no place: it joins no net of the layout or of a placed gate"
  }
}

# ============================================================================
# Connections
# ============================================================================

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc patch_net {name spare} {
  global block
  if {$name in {high low}} {
    regexp {^spare_(\d+)_} [$spare getName] -> cluster
    return [$block findNet spare_${cluster}_$name]
  }
  set net [existing_net $name]
  if {$net eq "NULL"} {
    if {[string match spare_* $name]} {
      error "metal eco: a new net may not be named $name"
    }
    set net [odb::dbNet_create $block $name]
    puts "metal eco: new net $name"
  }
  return $net
}

proc join_pin {pin net} {
  touch [$pin getNet]
  $pin disconnect
  $pin connect $net
  touch $net
}

foreach words $lines {
  set kind [lindex $words 0]
  if {$kind eq "move"} {
    lassign $words kind target name
    join_pin [pin_of $target] [patch_net $name NULL]
    continue
  }
  set spare [dict get $chosen [lindex $words 1]]
  if {$kind eq "insert"} {
    lassign [lrange $words 3 4] target input
    set output [lindex $words end]
    set pin [pin_of $target]
    set old [$pin getNet]
    set new [odb::dbNet_create $block [lindex $words 1]_net]
    join_pin $pin $new
    join_pin [$spare findITerm $input] $old
    join_pin [$spare findITerm $output] $new
    set connections [lrange $words 5 end-1]
  } else {
    set connections [lrange $words 3 end]
  }
  foreach connection $connections {
    lassign [split $connection =] pin_name name
    set pin [$spare findITerm $pin_name]
    if {$pin eq "NULL"} {
      error "metal eco: [$spare getName] has no pin $pin_name"
    }
    join_pin $pin [patch_net $name $spare]
  }
}

set stream [open $build/metal_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  # A net left with its driver alone loses its wire
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 || [$net getWire] ne "NULL"} {
    puts $stream $name
  }
}
close $stream
puts "metal eco: [dict size $chosen] spares used, [dict size $touched] nets to route"
save_stage 6_patched
