# ============================================================================
# handoff_check_lef.tcl : read the top abstract back into the layout tool
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)

set master [[lindex [[ord::get_db] getLibs] end] findMaster kvt]
if {$master eq "NULL"} {
  puts "readback: no macro kvt"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins 0
set shapes 0
foreach mterm [$master getMTerms] {
  incr pins
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
}
puts [format "readback: size %.3f %.3f pins %d shapes %d obstructions %d" \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
        $pins $shapes [llength [$master getObstructions]]]
