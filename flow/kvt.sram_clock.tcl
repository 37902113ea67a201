# ============================================================================
# kvt.sram_clock.tcl : SRAM clock pins on the register tree, fast corner
# ============================================================================

source flow/setup.tcl
open_stage 4_1_tree
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM is clocked about 40 ps ahead of the registers that drive it, at
# FF, which covers its 50 ps hold with few buffers. The lead is taken from a
# tree net upstream of every clock gate, through a tap buffer beside that
# net's driver and a buffer at the SRAM pin. Without the tap buffer the
# tree net carries up to 170 um of wire to the SRAM, which the tree was not
# balanced for, and the registers below it come 15 to 40 ps late at FF.
set lead            40.0
set buffer_delay    22.0
set block           [ord::get_db_block]
set dbu             [$block getDbUnitsPerMicron]
set tap_master      [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set buffer_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_root      [$block findNet clk]
set reports         $build/reports
file mkdir $reports

# Location of a tree net's driver, the clock port for the root
proc tap_location {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set listing [open $reports/sram_clock.txt w]
puts $listing [format "%-40s %10s %10s %10s  %s" sram registers_ps target_ps sram_ps net]

set index 0
foreach sram [get_cells * -filter "ref_name =~ fakeram*"] {
  set inputs [get_pins -of_objects $sram -filter "direction == input"]

  # Registers that drive the SRAM and their mean clock arrival
  set sum 0.0
  set count 0
  set clock_pins {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set master [get_property $cell ref_name]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
    lappend clock_pins $pin
  }
  set mean [expr {$sum / max($count, 1)}]
  set target [expr {$mean - $lead - $buffer_delay}]

  # Tree nets above the clock gates of those registers, with their arrival
  set candidates [dict create]
  foreach pin $clock_pins {
    set path {}
    set net [get_nets -of_objects $pin]
    while {1} {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 0} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set gate [string match ICG* [get_property $cell ref_name]]
      if {$gate} {
        set path {}
      } else {
        lappend path [list [get_full_name $net] [get_property $driver arrival_max_rise]]
      }
      set filter [expr {$gate ? "direction == input && is_clock" : "direction == input"}]
      set input [get_pins -of_objects $cell -filter $filter]
      if {[llength $input] != 1} {
        break
      }
      set net [get_nets -of_objects $input]
    }
    foreach entry $path {
      dict set candidates {*}$entry
    }
  }

  # Closest arrival to the target, an earlier one on a tie
  set best ""
  set best_error 1e9
  dict for {name arrival} $candidates {
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  set source_net [expr {$best eq "" ? $clock_root : [$block findNet $best]}]

  # Tap buffer beside the tree net's driver, buffer at the SRAM clock pin
  set inst [sta::sta_to_db_inst $sram]
  set clock_pin [$inst findITerm clk]
  set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_$index"]
  # The tap's net is not named after the tap, since sign-off's extraction
  # left the nets that share a name with an instance without parasitics
  set tap_net [odb::dbNet_create $block "sram_clock_lead_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $tap_net setSigType CLOCK
  $net setSigType CLOCK
  [$tap findITerm A] connect $source_net
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $tap setLocation {*}[tap_location $source_net]
  $tap setPlacementStatus PLACED
  set box [$inst getBBox]
  set pin_box [$clock_pin getBBox]
  set x [expr {[$pin_box xMin] < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - round(3 * $dbu) : [$box xMax] + round(1 * $dbu)}]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  lappend placed [list [get_full_name $sram] [get_pins -of_objects $sram -filter "is_clock"] $mean $best $tap $candidates]
  incr index
}

# The wire from a tree net to its SRAM adds to the estimate, so each pin is
# moved to the net whose arrival makes up the measured error, twice
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  set refined {}
  foreach entry $placed {
    lassign $entry name pin mean net tap candidates
    set error [expr {[get_property $pin arrival_max_rise] - ($mean - $lead)}]
    if {abs($error) > 5.0 && $net ne "" && [dict size $candidates] > 1} {
      set wanted [expr {[dict get $candidates $net] - $error}]
      set best_error 1e9
      dict for {candidate arrival} $candidates {
        if {abs($arrival - $wanted) < $best_error} {
          set best_error [expr {abs($arrival - $wanted)}]
          set net $candidate
        }
      }
      set input [$tap findITerm A]
      $input disconnect
      $input connect [$block findNet $net]
      $tap setLocation {*}[tap_location [$block findNet $net]]
    }
    lappend refined [list $name $pin $mean $net $tap $candidates]
  }
  set placed $refined
}

detailed_placement
check_placement
global_connect

# Arrivals after the hook-up
estimate_parasitics -placement
foreach entry $placed {
  lassign $entry name pin mean net
  set arrival [get_property $pin arrival_max_rise]
  puts $listing [format "%-40s %10.1f %10.1f %10.1f  %s" $name $mean [expr {$mean - $lead}] $arrival $net]
}
close $listing
puts [exec cat $reports/sram_clock.txt]

save_stage 4_1_tree
