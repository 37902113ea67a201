# ============================================================================
# detail_route.tcl : detailed routing on the global guides
# ============================================================================

source flow/setup.tcl
open_stage 5_1_global

set top_layer [expr {$level eq "kvt" ? "M7" : "M5"}]
set reports $build/reports
file mkdir $reports

# A call that stops with markers left is followed by another, which starts
# from its wires, because the crowded bank channel mouths close only then
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
  set markers [regexp -all {violation type} [exec cat $reports/route_drc.rpt]]
  puts "detail_route: call $call leaves $markers markers"
  if {$markers == 0} {
    break
  }
}

save_stage 5_2_route
