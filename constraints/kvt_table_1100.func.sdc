# ============================================================================
# kvt_table_1100.func.sdc : bucket table tile, 1.1 GHz grade, functional mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -hold  10   [get_clocks clk]

# Scan shift is off in functional mode, so the scan muxes pass data
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The bank Liberty is a typical view used at every corner, so it carries 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ============================================================================
# Drivers and loads
# ============================================================================

# The tile's timing views are written without drivers, because a driver on
# the clock port would be counted into every arc of the view
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ============================================================================
# Requests from the probe
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set requests [get_ports {lkp_* upd_* rst_n}]
set_input_delay {*}$core -max 455 $requests
set_input_delay {*}$core -min 0   $requests

# ============================================================================
# Results to the probe
# ============================================================================

# The merge in R2 takes most of the cycle, so results leave 273 ps inside
# the tile
set results [get_ports res_*]
set_output_delay {*}$core -max 636 $results
set_output_delay {*}$core -min 0   $results

# ============================================================================
# Scan
# ============================================================================

set_input_delay  {*}$core -max 455 [get_ports {scan_en scan_in}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max 636 [get_ports scan_out]
set_output_delay {*}$core -min 0   [get_ports scan_out]
