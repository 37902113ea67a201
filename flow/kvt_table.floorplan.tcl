# ============================================================================
# kvt_table.floorplan.tcl : tile outline, bank pairs and north pins
# ============================================================================

# ============================================================================
# Outline
# ============================================================================

# Four banks of 16.72 um, two 10 um pin channels and 4 um between the backs
# of the pairs give 90.88 um. The band above the banks holds the port
# registers; 356 rows of 0.27 um leave it 10 um tall over the bank halo.
set bank_width   16.72
set bank_height  84.0
set channel      10.0
set backs        4.0
set halo         2.0
set width        [expr {4 * $bank_width + 2 * $channel + $backs + 0.056}]
set height       [expr {356 * 0.27}]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Signals stay on M1 to M5, leaving M6 and M7 above the tile to the top
set_routing_layers -signal M2-M5 -clock M4-M5

# ============================================================================
# Banks
# ============================================================================

# Each pair is (MY, R0), so both banks face their pins into the common
# channel. The pairs stand back to back along the south edge.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected 4 banks, found [llength $banks]"
}

set x 0.0
foreach name $banks orientation {MY R0 MY R0} step [list $channel $backs $channel 0] {
  place_macro -macro_name $name -location "$x 0" -orientation $orientation -exact
  set x [expr {$x + $bank_width + $step}]
}

foreach name $banks {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

# Every port faces the probe on the north edge
set_io_pin_constraint -pin_names [get_ports *] -region top:*
