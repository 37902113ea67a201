# ============================================================================
# floorplan.tcl : outline, macros, taps, grid, pins and scan swap
# ============================================================================

source flow/setup.tcl
open_stage synth
read_constraints func
set_dont_use $barred

source flow/$level.floorplan.tcl

# ============================================================================
# Taps
# ============================================================================

# Taps every 24 um keep each cell within 12 um of one, against the 30 um rule
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# ============================================================================
# Grid and pins
# ============================================================================

source flow/$level.grid.tcl

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# ============================================================================
# Scan flops
# ============================================================================

source flow/scan_swap.tcl

save_stage 1_floorplan
