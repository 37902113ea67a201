# ============================================================================
# flat_timing.tcl : one mode and corner of the flat hierarchy
# ============================================================================

set mode       $::env(CHECK_MODE)
set corner     $::env(CHECK_CORNER)
set output     $::env(CHECK_OUTPUT)
set top        $::env(CHECK_TOP)
set propagated $::env(CHECK_PROPAGATED)
set nldm       $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $output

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
# Netlists, constraints and parasitics
# ============================================================================

# Hardened blocks are read as netlists, not as their timing views, so their
# registers and clock trees are timed in place
read_verilog $::env(CHECK_TOP_NETLIST)
foreach {master netlist} $::env(CHECK_BLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design $top

if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

read_spef $::env(CHECK_TOP_SPEF)
foreach {instance spef} $::env(CHECK_BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

# ============================================================================
# Annotation
# ============================================================================

# A net with a load and a driver that switches needs parasitics; tie cell
# outputs and unread ports have none in any file
set loaded [dict create]
set bare   [dict create]
set bare_names {}
foreach net [get_nets -hierarchical *] {
  set loads 0
  set constant 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      incr loads
    } elseif {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
      set constant 1
    }
  }
  if {$loads == 0 || $constant} {
    continue
  }
  set name [get_full_name $net]
  set part [lindex [split $name /] 0]
  if {[llength [split $name /]] == 1} {
    set part $top
  }
  dict incr loaded $part
  if {[get_property $net wire_capacitance] == 0} {
    dict incr bare $part
    if {[llength $bare_names] < 5} {
      lappend bare_names $name
    }
  }
}

# ============================================================================
# Slack
# ============================================================================

set name   ${mode}_$corner
set result [open $output/$name.txt w]
puts $result "mode          $mode"
puts $result "corner        $corner"
puts $result "propagated    $propagated"
foreach part [lsort [dict keys $loaded]] {
  set count [expr {[dict exists $bare $part] ? [dict get $bare $part] : 0}]
  puts $result "annotation    $part [dict get $loaded $part] $count"
}
puts $result "bare_nets     $bare_names"

foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $result "${side}_ps      none"
    continue
  }
  set path [lindex $paths 0]
  puts $result "${side}_ps      [format %.1f [get_property $path slack]]"
  puts $result "${side}_from    [get_full_name [get_property $path startpoint]]"
  puts $result "${side}_to      [get_full_name [get_property $path endpoint]]"
  report_checks -path_delay $delay -group_path_count 5 -fields {slew cap} -digits 1 > $output/${name}_$side.rpt
}
puts $result "tns_ps        [format %.1f [sta::total_negative_slack -max]]"

# Worst paths that cross between levels
foreach {instance spef} $::env(CHECK_BLOCK_SPEFS) {
  set paths [find_timing_paths -path_delay max -through [get_pins $instance/*] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] > 0} {
    puts $result "through       $instance [format %.1f [get_property [lindex $paths 0] slack]]"
  }
}

# ============================================================================
# Clock arrivals at registers, by level
# ============================================================================

if {$propagated} {
  foreach clock [all_clocks] {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      # Macro clock pins are clocked early on purpose and are left out
      if {[get_property [get_property $pin instance] is_memory]} {
        continue
      }
      set pin_name [get_full_name $pin]
      set part [expr {[llength [split $pin_name /]] > 2 ? [lindex [split $pin_name /] 0] : $top}]
      dict lappend arrivals $part [get_property $pin arrival_max_rise]
    }
    foreach part [lsort [dict keys $arrivals]] {
      set values [dict get $arrivals $part]
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      puts $result [format "clock         %s %s %d %.1f %.1f %.1f" [get_name $clock] $part [llength $values] \
                      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
    }
  }
}
close $result
puts "flat_timing: $name written"
