# ============================================================================
# final.tcl : fill, antenna check and extraction
# ============================================================================

source flow/setup.tcl
open_stage 5_2_route

set reports $build/reports
file mkdir $reports

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires on M1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# ============================================================================
# Checks
# ============================================================================

check_antennas -report_file $reports/final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_final
write_verilog $build/6_final.v

# ============================================================================
# Extraction
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
