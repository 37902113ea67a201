# ============================================================================
# kvt_table.grid.tcl : tile supply grid with M6 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Rails, M5 straps and M6 pins
# ============================================================================

# The top feeds the tile through its M6 straps, so they carry the block pins
# and stay clear of M7. The M5 offset keeps every strap pair at least 1.28 um
# from the four bank pin edges, where an M5 strap blocks the pin vias.
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 2.08
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# ============================================================================
# Banks
# ============================================================================

# The bank rails are M4, so the M5 straps that cross a bank drop onto them
define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# The rails and M5 straps reach the die edge and come out as pins too, which
# would let the top feed the tile below M6; the pins are made again from
# their M6 shapes alone
foreach net {VDD VSS} {
  set port [[ord::get_db_block] findBTerm $net]
  set shapes {}
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getName] eq "M6"} {
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  foreach shape $shapes {
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus FIRM
  }
}
