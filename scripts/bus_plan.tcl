# ============================================================================
# bus_plan.tcl : stations, length and slack of the long buses
# ============================================================================

source flow/setup.tcl

source scripts/clock_tree.tcl

set stage  $::env(CHECK_STAGE)
set output $::env(CHECK_OUTPUT)

# ============================================================================
# Buses
# ============================================================================

# Each bus is traced bit by bit from the side that names its bits. forward:
# from each bit (a port, a pin or a register) to the far end's pins. backward:
# from the far end's registers to each bit (a pin or a port). Registers met
# on the way are the bus's stations.
set buses {
  cmd_data        forward  port     {cmd_data[*]}
                  {u_hasher.*/D}
  lookup_table0   backward pin      {u_table0/lkp_bucket[*] u_table0/lkp_fp[*]}
                  {u_hasher.hash_b0[* u_hasher.hash_fp[*}
  lookup_table1   backward pin      {u_table1/lkp_bucket[*] u_table1/lkp_fp[*]}
                  {u_hasher.hash_b1[* u_hasher.hash_fp[*}
  update_table0   backward pin      {u_table0/upd_bucket[*] u_table0/upd_row[*]}
                  {u_displace.*}
  update_table1   backward pin      {u_table1/upd_bucket[*] u_table1/upd_row[*]}
                  {u_displace.*}
  result_table0   forward  pin      {u_table0/res_row[*] u_table0/res_match[*] u_table0/res_hit}
                  {u_probe.*/D u_displace.*/D}
  result_table1   forward  pin      {u_table1/res_row[*] u_table1/res_match[*] u_table1/res_hit}
                  {u_probe.*/D u_displace.*/D}
  completion      forward  register {u_probe.done_data[*}
                  {u_egress.*/D}
  cache_line      forward  pin      {u_vcache.g_bank[*].u_data.u_macro/rd_out[*]}
                  {u_egress.*/D}
  rsp_data        backward port     {rsp_data[*]}
                  {u_egress.*}
  bio_data        backward port     {bio_data[*]}
                  {u_egress.*}
  rfl_data        forward  port     {rfl_data[*]}
                  {u_displace.*/D u_probe.*/D}
}

# ============================================================================
# Design and timing
# ============================================================================

open_stage $stage
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Routed wires, if any, decide between extracted and estimated figures
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set propagated [has_clock_tree $block]

if {$propagated} {
  set ::clock_tree_built 1
}
read_constraints func
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$routed > 0 && $spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics extracted
} elseif {$routed > 0} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ============================================================================
# Geometry
# ============================================================================

proc location {pin} {
  global dbu
  if {[get_property $pin is_port]} {
    set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Routed length and layers of a net, cached
set routes [dict create]
proc route {pin} {
  global routes dbu
  if {[get_property $pin is_port]} {
    set net [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL"} {
    return {0 {}}
  }
  set name [$net getName]
  if {[dict exists $routes $name]} {
    return [dict get $routes $name]
  }
  set wire [$net getWire]
  set result {0 {}}
  if {$wire ne "NULL"} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                          $odb::dbWireDecoder_VWIRE]} {
        lappend layers [[$decoder getLayer] getName]
      }
    }
    set result [list [expr {double([$wire getLength]) / $dbu}] [lsort -unique $layers]]
  }
  dict set routes $name $result
  return $result
}

# Placed distance and routed length of the wires along a path
proc measure {path} {
  set placed 0.0
  set routed 0.0
  set layers {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set same 0
      if {![get_property $pin is_port] && ![get_property $previous is_port]} {
        set same [expr {[get_full_name [get_property $pin instance]] eq [get_full_name [get_property $previous instance]]}]
      }
      if {!$same} {
        lassign [location $previous] x0 y0
        lassign [location $pin] x1 y1
        set placed [expr {$placed + abs($x1 - $x0) + abs($y1 - $y0)}]
        lassign [route $previous] length used
        set routed [expr {$routed + $length}]
        set layers [concat $layers $used]
      }
    }
    set previous $pin
  }
  return [list $placed $routed [lsort -unique $layers]]
}

# ============================================================================
# Tracing
# ============================================================================

proc is_register {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set instance [get_property $pin instance]
  return [expr {[get_property $instance is_sequential] && ![get_property $instance is_memory]}]
}

proc worst {arguments} {
  return [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments] 0]
}

set table [open $output w]
puts $table [join {bus bit stage start end slack_ps placed_um routed_um layers start_x start_y end_x end_y} "\t"]

proc record {bus bit index path} {
  global table
  lassign [measure $path] placed routed layers
  set points [get_property $path points]
  lassign [location [get_property [lindex $points 0] pin]] start_x start_y
  lassign [location [get_property [lindex $points end] pin]] end_x end_y
  puts $table [join [list $bus $bit $index [get_full_name [get_property $path startpoint]] \
                          [get_full_name [get_property $path endpoint]] \
                          [format %.1f [get_property $path slack]] [format %.2f $placed] \
                          [format %.2f $routed] [join $layers ,] \
                          [format %.2f $start_x] [format %.2f $start_y] \
                          [format %.2f $end_x] [format %.2f $end_y]] "\t"]
}

proc unreached {bus bit index reason} {
  global table
  puts $table [join [list $bus $bit $index - $reason - - - - - - - -] "\t"]
}

# A bus may pass at most this many stations before its far end
set most_stations 4

foreach {bus direction kind bits far} $buses {
  if {$kind eq "port"} {
    set items [get_ports -quiet $bits]
  } elseif {$kind eq "pin"} {
    set items [get_pins -quiet $bits]
  } else {
    set items [get_cells -quiet $bits]
  }
  if {$direction eq "forward"} {
    set ends [get_pins -quiet $far]
  } else {
    set ends [get_cells -quiet $far]
  }
  if {[llength $items] == 0 || [llength $ends] == 0} {
    unreached $bus - 0 "matches nothing: [expr {[llength $items] == 0 ? $bits : $far}]"
    continue
  }

  foreach item $items {
    set bit [get_full_name $item]
    if {$direction eq "forward"} {
      set start [expr {$kind eq "pin" ? [list -through $item] : [list -from $item]}]
    } else {
      set start [list -to $item]
    }
    set index 0
    while {1} {
      if {$direction eq "forward"} {
        set path [worst [concat $start [list -to $ends]]]
      } else {
        set path [worst [concat [list -from $ends] $start]]
      }
      if {$path ne ""} {
        record $bus $bit $index $path
        break
      }

      # No direct path, so the bus passes a station: the register at the
      # other end of the worst path from or to this point
      set path [worst $start]
      if {$path eq "" && $index == 0} {
        unreached $bus $bit $index "unread"
        break
      }
      if {$path eq "" || $index >= $most_stations} {
        unreached $bus $bit $index "no timed path to the far end"
        break
      }
      set station [expr {$direction eq "forward" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      if {![is_register $station]} {
        unreached $bus $bit $index "ends at [get_full_name $station]"
        break
      }
      record $bus $bit $index $path
      set instance [get_property $station instance]
      if {$direction eq "forward"} {
        set start [list -from $instance]
      } else {
        set start [list -to [get_pins -of_objects $instance -filter "direction == input && name == D"]]
      }
      incr index
    }
  }
}
close $table

set core [$block getCoreArea]
set info [open $output.info w]
puts $info "stage        $stage"
puts $info "core_width   [format %.3f [expr {double([$core dx]) / $dbu}]]"
puts $info "routed_nets  $routed"
puts $info "clocks       [expr {$propagated ? "propagated" : "ideal"}]"
puts $info "parasitics   $parasitics"
close $info
puts "bus_plan: $stage, core width [format %.1f [expr {double([$core dx]) / $dbu}]] um, [expr {[llength $buses] / 5}] buses traced"
