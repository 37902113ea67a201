# ============================================================================
# floorplan_bad_orientation.tcl : tile with one bank turned away
# ============================================================================

# The second bank west to east is turned to MY, so its pins face away from
# its channel; the floorplan check must refuse the placement
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set second [lindex [lsort -integer -index 0 $banks] 1 1]
$second setPlacementStatus PLACED
$second setOrient MY
$second setPlacementStatus FIRM
