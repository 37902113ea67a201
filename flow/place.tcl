# ============================================================================
# place.tcl : timing-driven placement, repair and placed timing
# ============================================================================

source flow/setup.tcl
open_stage 2_stitch
read_constraints func
set_dont_use $barred

# Settings of the layout tool beyond OpenROAD's commands
set hold_repair_options {}
set design_repair_options {}
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
if {$level eq "kvt" && [info exists ::env(FLOW_TOP_SETTINGS)]} {
  source $::env(FLOW_TOP_SETTINGS)
}

# ============================================================================
# Global placement
# ============================================================================

# The placer's own repair passes buffer nets while the cells are still
# half spread (overflow 0.3 and 0.18), where wires read twice their final
# length. At the top they left 16,000 buffers that placed timing never
# needed, so they are turned off and repair follows the final placement.
set density [expr {$level eq "kvt" ? 0.70 : 0.60}]
set placer_repair [expr {$level eq "kvt" ? {-keep_resize_below_overflow 0} : {}}]
global_placement -timing_driven -routability_driven -density $density {*}$placer_repair

# ============================================================================
# Repair and legalization
# ============================================================================

# Every signal port of the top meets a buffer beside its pin, as the port
# rules ask. Later repairs would remove them again, so they are kept as
# they are.
if {$level eq "kvt"} {
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
  set port_buffers 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
        [$pin getInst] setDoNotTouch 1
        incr port_buffers
      }
    }
  }
  puts "place: $port_buffers port buffers kept"
}

# scan_en is held by case analysis in this mode, yet it reaches every scan
# flop, so its net is buffered too
estimate_parasitics -placement
repair_design {*}$design_repair_options
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_connect

save_stage 3_place
write_verilog $build/3_place.v

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_design_area > $reports/place_area.rpt

# Congestion of a trial global route, for the channel mouths and the tile pin
# rows. The stage is saved above, so the trial wires stay out of it.
set congestion $reports/place_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
set routable [expr {![file exists $congestion] || [regexp -all {violation type} [exec cat $congestion]] == 0}]

# Cells by unit, named by the first level of their instance path
set cells 0
set slvt 0
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set path [split [$inst getName] .]
  dict incr units [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
}
set listing [open $reports/place_units.txt w]
foreach unit [lsort [dict keys $units]] {
  puts $listing [format "%-24s %7d" $unit [dict get $units $unit]]
}
close $listing

# ============================================================================
# Checks that stop the flow
# ============================================================================

if {[file size $reports/place_check_setup.rpt] > 0} {
  error "placed design has unconstrained endpoints or clock faults"
}

set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

set summary [open $reports/place_summary.txt w]
puts $summary "level      $level"
puts $summary "wns_ps     [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps     [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_ps    [format %.1f [sta::worst_slack -min]]"
puts $summary "cells      $cells"
puts $summary "slvt_pct   [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
puts $summary "routable   $routable"
puts $summary "[string trim [exec cat $reports/place_area.rpt]]"
close $summary
puts [exec cat $reports/place_summary.txt]
