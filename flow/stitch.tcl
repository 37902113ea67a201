# ============================================================================
# stitch.tcl : first global placement, pins and scan chains
# ============================================================================

source flow/setup.tcl
open_stage 1_floorplan
read_constraints func
set_dont_use $barred

# ============================================================================
# Placement for the chain order
# ============================================================================

set density [expr {$level eq "kvt" ? 0.70 : 0.60}]
global_placement -density $density
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# ============================================================================
# Chains
# ============================================================================

source flow/scan_stitch.tcl

set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set band [expr {10 * $dbu}]

foreach clock [dict keys $members] {
  if {$clock ni {clk ahb_hclk}} {
    error "scan: registers on an unknown clock root '$clock'"
  }
}

if {$level eq "kvt_table"} {
  stitch [serpentine [dict get $members clk] $band] scan_in scan_out
} else {
  # Chains 0 to 6 share the core registers and tiles by region, and chain 7
  # holds the fabric registers, so no chain mixes clocks
  set core [serpentine [dict get $members clk] $band]
  set length [expr {([llength $core] + 6) / 7}]
  for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $length}]
    stitch [lrange $core $first [expr {$first + $length - 1}]] "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  stitch [serpentine [dict get $members ahb_hclk] $band] "scan_in\[7\]" "scan_out\[7\]"
}

# The scan output pins move next to their chains' last registers
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

save_stage 2_stitch
