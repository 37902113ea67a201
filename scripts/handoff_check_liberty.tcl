# ============================================================================
# handoff_check_liberty.tcl : port timing of the model or the netlists
# ============================================================================

set run    $::env(CHECK_RUN)
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ============================================================================
# Libraries of the corner
# ============================================================================

foreach vt {LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$group
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $nldm/$macro.lib
}

# ============================================================================
# Design
# ============================================================================

# The full run times both levels as netlists with their parasitics, each tile
# instance with the tile's SPEF. The model run times the model alone inside a
# wrapper with the same ports.
set ::clock_tree_built 1
if {$run eq "full"} {
  read_verilog $::env(CHECK_TOP_NETLIST)
  read_verilog $::env(CHECK_TILE_NETLIST)
  link_design kvt
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_TOP_SPEF)
  foreach instance {u_table0 u_table1} {
    read_spef -path $instance $::env(CHECK_TILE_SPEF)
  }
} else {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design kvt_wrapper
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Port budgets at the clock ports
# ============================================================================

# Every sampled port is timed from or to its clock at the port, with no
# external delay, so both runs measure the same arcs
set samples {}
foreach {port clock} $::env(CHECK_PORTS) {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
  } else {
    set_output_delay 0 -clock $clock $object
  }
  lappend samples $port $clock
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  set path [lindex $paths 0]
  return [list [format %.2f [get_property $path slack]] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
}

set figures [open $output w]
puts $figures "run $run"
puts $figures "corner $corner"
foreach {port clock} $samples {
  set object [get_ports $port]
  set period [get_property [get_clocks $clock] period]
  if {[get_property $object direction] eq "input"} {
    set setup [worst -from $object -path_delay max]
    set hold  [worst -from $object -path_delay min]
  } else {
    set setup [worst -to $object -path_delay max]
    set hold  [worst -to $object -path_delay min]
  }
  puts $figures "port $port [get_property $object direction] $clock $period max [join $setup] min [join $hold]"
}

# Paths from an input straight to an output, which the model gives as
# combinational arcs
set through [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -group_path_count 100 \
               -unique_paths_to_endpoint]
foreach path $through {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  if {[string first / $start] < 0 && [string first / $end] < 0} {
    puts $figures "through $start $end [format %.2f [get_property $path slack]]"
  }
}
puts $figures "end"
close $figures
puts "handoff_check_liberty: $run $corner written to $output"
