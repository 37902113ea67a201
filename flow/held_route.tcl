# ============================================================================
# held_route.tcl : route listed nets among wires held as special wiring
# ============================================================================

source flow/setup.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
# The top reads the views of the spared tile where they are given
if {$level eq "kvt"} {
  set tile_views [expr {[info exists ::env(FLOW_TILE_ABSTRACT)] ? $::env(FLOW_TILE_ABSTRACT) : $tile_abstract}]
  read_lef $tile_views/kvt_table.lef
}
read_def $build/held/scratch.def

set top_layer [expr {$level eq "kvt" ? "M7" : "M5"}]
set_routing_layers -signal M2-$top_layer
set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/held_congestion.rpt -verbose

# The held wires are special, so the router can neither move nor rip them
# and every marker left is between new wires or against held ones
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $reports/held_drc.rpt -verbose 1
  set markers [regexp -all {violation type} [exec cat $reports/held_drc.rpt]]
  puts "held route: call $call leaves $markers markers"
  if {$markers == 0} {
    break
  }
}
if {$markers > 0} {
  error "held route: $markers markers left"
}
write_def $build/held/routed.def
