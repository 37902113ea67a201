# ============================================================================
# synth.tcl : gatesyn script for one level at the slow corner
# ============================================================================

lassign $argv level out
set root [pwd]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# LVT at SS sets the units and takes the mapping. SLVT is left to repair in
# layout, where the share can be held under the specification's 32%.
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $nldm/asap7sc7p5t_$group
}

# DFFHQx4 has no scan twin, and the flow swaps DFFHQN for SDFH after the
# floorplan, so only DFFHQN registers may be built
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L DFFLQ*_ASAP7_75t_L
              DFFASRHQN*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L SDF*_ASAP7_75t_L}

set macros {fakeram_256x128}
if {$level eq "kvt"} {
  lappend macros fakeram_256x64 fakeram7_256x32 fakeram7_64x256
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

# Wire estimates from the technology and the cells' own sizes
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef -library $platform/lef/$macro.lef
}

# The hardened tile, by its slow view once the abstract exists
set tile_view $root/build/flow/kvt_table/abstract/kvt_table_SS.lib
if {$level eq "kvt" && [file exists $tile_view]} {
  read_liberty $tile_view
}

# ============================================================================
# Registers
# ============================================================================

# Registers keep their names and polarity, so that the sign-off RTL check and
# the equivalence checker can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

# Rehearsals of the metal-only ECO synthesize a patched copy of the sources
set rtl $root/[expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set sources [list $rtl/kvt_pkg.sv]
foreach file [lsort [glob $rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}

if {$level eq "kvt"} {
  read_rtl -top kvt -blackbox kvt_table $sources
} else {
  read_rtl -top kvt_table $rtl/kvt_pkg.sv $rtl/kvt_table.sv $rtl/kvt_sram_256x128.sv
}

read_sdc -read_dir /opt/signoff $root/$::env(SYNTH_SDC)

# ============================================================================
# Build
# ============================================================================

synthesize -effort high -stages $out/stages

report_results             > $out/results.rpt
report_cell_usage -flat    > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$level.v
write_register_record $out/registers.tsv
