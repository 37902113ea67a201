# ============================================================================
# kvt.shift.sdc : translator top level, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 300 [get_clocks {clk ahb_hclk}]
set_clock_uncertainty -hold  10  [get_clocks {clk ahb_hclk}]

# Scan shift is on, so every register loads from its chain neighbour
set_case_analysis 1 [get_ports scan_en]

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
set_load 8 [get_ports {bio_valid bio_data* rsp_valid rsp_header* rsp_data* rfl_ready}]
set_load 4 [get_ports {cmd_ready ahb_h* scan_out*}]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival ahb_hclk]

# ============================================================================
# Core clock: scan chains 0 to 6 and every core port
# ============================================================================

set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            cmd_valid cmd_header* cmd_data* bio_ready rsp_ready rfl_valid rfl_tag* rfl_data*}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs

set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             cmd_ready bio_valid bio_data* rsp_valid rsp_header* rsp_data* rfl_ready}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ============================================================================
# Fabric clock: scan chain 7 and the AHB-Lite slave
# ============================================================================

set fabric_inputs [get_ports {scan_in[7] ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fabric -max 4000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs

set fabric_outputs [get_ports {scan_out[7] ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ============================================================================
# Crossings between clk and ahb_hclk
# ============================================================================

# No chain mixes the clocks, so the only crossings in shift are functional
# handshake paths through two-flop synchronizers. They are bounded to one
# shift period, independent of clock latency.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ahb_hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk]

# The clocks are asynchronous, so no hold relation exists across them
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
