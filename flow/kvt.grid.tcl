# ============================================================================
# kvt.grid.tcl : top supply grid, SRAMs and tiles joined
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Rails, M5 and M6 straps, M8 and M9 mesh
# ============================================================================

# The M8 offset centres the rows of bumps, one every 50 um on every second
# strap, on the die's height. M6 and M8 both run east-west, so M7 straps join
# them. The cut pitches hold
# the V6 and V8 spacing rules, and the M7 width stays under its 640 nm limit.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.9
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 13.86
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAMs and tiles
# ============================================================================

# SRAM rails are M4 and meet the M5 straps that cross them
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} \
  -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

# Each tile takes its supply on its M6 pins from the M7 straps that cross it
define_pdn_grid -name tiles -macro -cells kvt_table -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
