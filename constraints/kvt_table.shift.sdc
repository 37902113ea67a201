# ============================================================================
# kvt_table.shift.sdc : bucket table tile, scan shift mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]

# Scan shift is on, so every register loads from its chain neighbour
set_case_analysis 1 [get_ports scan_en]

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
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$core -max 4000 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
