# ============================================================================
# eco.tcl : port buffers, setup and hold on the routed database
# ============================================================================

source flow/setup.tcl
open_stage 6_final
set ::clock_tree_built 1
# The parasitics are read before the SDC too, since its port budgets count
# from the register nearest the mean clock arrival, found by the timer
read_spef $build/6_final.spef
read_constraints func
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
set_dont_use $barred
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# Settings of the layout tool beyond OpenROAD's commands
set hold_repair_options {}
if {$level eq "kvt" && [info exists ::env(FLOW_TOP_SETTINGS)]} {
  source $::env(FLOW_TOP_SETTINGS)
}

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Sign-off's extraction has read up to 20 ps below the flow's on port paths,
# so setup is repaired to that margin
set setup_target 20
# At the top's FF session hold is repaired to a 10 ps margin, because port
# paths into the skid registers read 3 ps lower at sign-off and 6 ps lower
# in flat timing with the tiles than on the flow's extraction
set top_fast [expr {$level eq "kvt" && $corner eq "FF"}]

# The flow's extraction puts the long SRAM clock leads' resistance in more
# segments than sign-off's, and read hold into the SRAMs at FF 15 ps above
# sign-off (SRAM write data, run grade-2). Those captures are repaired with
# that much more hold uncertainty on the SRAMs' clock pins.
if {$top_fast} {
  set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  set_clock_uncertainty -hold 25 $sram_clock_pins
}

# One corner a session: the SS session adds port buffers and repairs setup,
# the FF session repairs hold
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts "eco: $corner setup before [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"
set hold_target [expr {$top_fast ? 10 : 0}]
set hold_margin [expr {$top_fast ? 10 : 2}]
set repair [expr {$hold_before < $hold_target || ($corner ne "FF" && $setup_before < $setup_target)}]

# The last session at SS mends only slew and load, because the FF hold pass
# before it can load a fast buffer beyond the SS limit
set slew_only [expr {[info exists ::env(FLOW_ECO_ONLY)] && $::env(FLOW_ECO_ONLY) eq "slew"}]
if {$slew_only} {
  set repair 0
}

# Hold repair at FF can leave a delay cell that misses the slew limit at SS.
# The limits are read with the scan enable's case removed, as sign-off reads
# them, since a constant net is timed from an ideal edge.
set slew_misses 0
if {$level eq "kvt" && $corner ne "FF"} {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_$corner.rpt
  set_case_analysis 0 [get_ports scan_en]
  set slew_misses [regexp -all {VIOLATED} [exec cat $reports/eco_electrical_$corner.rpt]]
  puts "eco: $slew_misses slew and load misses"
  # Sign-off's extraction read slew up to 9% above the flow's on long port
  # nets, so the last session repairs to a 15% margin whatever it counts
  if {$slew_only} {
    set slew_misses [expr {max($slew_misses, 1)}]
  }
  set repair [expr {$repair || $slew_misses > 0}]
}

# ============================================================================
# Ports that meet logic
# ============================================================================

# Synthesis and repair leave some ports wired straight to logic or to a
# register, which the port rules forbid. Each gets a BUFx4 beside its pin.
# Buffers, delay cells and inverters already serve as port buffers.
set bare {}
foreach port [expr {$corner eq "FF" ? {} : [$block getBTerms]}] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    set cell [$master getName]
    if {![$master isBlock] && ![string match BUF* $cell] && ![string match HB* $cell] && ![string match INV* $cell]} {
      lappend bare $port
      break
    }
  }
}
puts "eco: [llength $bare] ports meet logic"

# Placement buffers every signal port, also the inputs that the design
# leaves unread. Such a buffer drives nothing, and it goes with the wire to
# its pin. It is removed in the slew sessions at the end, because it lies
# on no timed path, and an earlier removal changed the repairs that follow
# it (run kvt-34).
set unread 0
foreach port [expr {$slew_only ? [$block getBTerms] : {}}] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT"} {
    continue
  }
  foreach pin [$net getITerms] {
    set buffer [$pin getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      continue
    }
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr unread
  }
}
puts "eco: $unread buffers on unread inputs removed"

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

if {[llength $bare] > 0 || $unread > 0 || $repair} {
  remove_fillers
  global_route -start_incremental
}

set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach port $bare {
  while {[$block findInst "port_buffer_$index"] ne "NULL" || [$block findNet "port_net_$index"] ne "NULL"} {
    incr index
  }
  set net [$port getNet]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$index"]
  if {[$port getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    set inner [odb::dbNet_create $block "port_net_$index"]
    # A port buffer that placement added stays on the port's own net
    foreach pin $loads {
      if {[[$pin getInst] isDoNotTouch]} {
        continue
      }
      $pin disconnect
      $pin connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    # The port keeps a net of its own name, as the netlist writer expects
    set name [$net getName]
    $net rename "port_net_$index"
    set inner [odb::dbNet_create $block $name]
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$port getBBox]
  set die [$block getDieArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + 2 * $dbu), [$die xMax] - 3 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + 2 * $dbu), [$die yMax] - 2 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Kept out of later repairs, which would otherwise remove it again
  $buffer setDoNotTouch 1
  incr index
}

# ============================================================================
# Repair
# ============================================================================

# The repairs at global routing each see one corner, so the last few ends
# that miss at SS or FF on the final wires are mended here
if {[llength $bare] > 0} {
  # Port buffers bring new nets without extracted wires, and repair on
  # placement estimates undid 120 ps of routed slack (run kvt-29). A session
  # that adds them only routes and extracts them, and the next repairs.
  set repair 0
  set slew_misses 0
  puts "eco: repair waits for the next session's extraction"
}
if {[llength $bare] > 0 || $unread > 0 || $repair} {
  set setup_margin $setup_target
  if {$slew_misses > 0} {
    unset_case_analysis [get_ports scan_en]
    # In the last session delay cells keep their size and get a buffer
    # after them, because one resized to a buffer took 5 ps of FF hold from
    # a port path
    if {$slew_only} {
      set delay_cells {}
      foreach inst [$block getInsts] {
        if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          lappend delay_cells $inst
        }
      }
      repair_design -slew_margin 15 -cap_margin 15
      foreach inst $delay_cells {
        $inst setDoNotTouch 0
      }
    } else {
      repair_design
    }
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$repair && !$slew_only && $corner ne "FF" && $setup_before < $setup_target} {
    repair_timing -setup -setup_margin $setup_margin
  }
  # Setup repair at SS can shorten paths below hold there as well
  if {$repair && !$slew_only && [sta::worst_slack -min] < $hold_target} {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  }
  detailed_placement

  # Nets of new and moved cells lose their wires and are routed again
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "eco: $touched nets routed again"
  global_route -end_incremental

  set top_layer [expr {$level eq "kvt" ? "M7" : "M5"}]
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
      -output_drc $reports/eco_drc.rpt -verbose 1
    set markers [regexp -all {violation type} [exec cat $reports/eco_drc.rpt]]
    puts "eco: routing call $call leaves $markers markers"
    if {$markers == 0} {
      break
    }
  }

  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement
  global_connect

  save_stage 6_final
  write_verilog $build/6_final.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_final.spef
  read_spef $build/6_final.spef
}

puts "eco: $corner setup after [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
