# ============================================================================
# held_final.tcl : database, netlist and parasitics of a spliced layout
# ============================================================================

source flow/setup.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "kvt"} {
  read_lef $tile_abstract/kvt_table.lef
}
read_def $build/6_final.def
check_placement

# A layout read from DEF has no resistance on its cuts, which extraction
# would guess 20% high, so the platform's values are set as in every stage
source $platform/setRC.tcl

write_db $build/6_final.odb
write_verilog $build/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
