# ============================================================================
# kvt_1100.func.sdc : translator top level, 1.1 GHz grade, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 909    [get_ports clk]
create_clock -name ahb_hclk -period 2272.5 [get_ports ahb_hclk]
set_clock_uncertainty -setup 27.3 [get_clocks clk]
set_clock_uncertainty -setup 68.2 [get_clocks ahb_hclk]
set_clock_uncertainty -hold  10   [get_clocks {clk ahb_hclk}]

# Scan shift is off in functional mode, so the scan muxes pass data
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM Liberty files are typical views used at every corner, so they
# carry 10%
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports cmd_ready]
set_load 8 [get_ports {bio_valid bio_data* rsp_valid rsp_header* rsp_data* rfl_ready}]
set_load 4 [get_ports {ahb_h* scan_out*}]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival ahb_hclk]

# ============================================================================
# Core clock: command ingress, west edge
# ============================================================================

set ingress [get_ports {cmd_valid cmd_header* cmd_data*}]
set_input_delay  {*}$core -max 364 $ingress
set_input_delay  {*}$core -min 0   $ingress
set_output_delay {*}$core -max 364 [get_ports cmd_ready]
set_output_delay {*}$core -min 0   [get_ports cmd_ready]

# ============================================================================
# Core clock: block I/O, responses and refills, east edge
# ============================================================================

set east_inputs  [get_ports {bio_ready rsp_ready rfl_valid rfl_tag* rfl_data*}]
set east_outputs [get_ports {bio_valid bio_data* rsp_valid rsp_header* rsp_data* rfl_ready}]
set_input_delay  {*}$core -max 455 $east_inputs
set_input_delay  {*}$core -min 0   $east_inputs
set_output_delay {*}$core -max 455 $east_outputs
set_output_delay {*}$core -min 0   $east_outputs

# ============================================================================
# Core clock: reset and scan, north edge
# ============================================================================

set core_north [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -max 455 $core_north
set_input_delay  {*}$core -min 0   $core_north

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 455 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ============================================================================
# Fabric clock: AHB-Lite slave, reset and scan chain 7, north edge
# ============================================================================

set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fabric -max 1137 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1137 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fabric -max 455 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 455 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[7]}]

# ============================================================================
# Crossings between clk and ahb_hclk
# ============================================================================

# Every crossing is a request and acknowledge handshake through two-flop
# synchronizers, and its data is held until the far side answers. Each path
# is therefore bounded to one core period, independent of clock latency.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ahb_hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold relation exists across them
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
