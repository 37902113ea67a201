# ============================================================================
# setup.tcl : libraries, design and stage files of one level
# ============================================================================

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)
set corner   [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
# The spare stage and its reports read the spared tile's views
set tile_abstract build/flow/kvt_table/abstract
if {[info exists ::env(FLOW_TILE_ABSTRACT)]} {
  set tile_abstract $::env(FLOW_TILE_ABSTRACT)
}

set macros {fakeram_256x128}
if {$level eq "kvt"} {
  lappend macros fakeram_256x64 fakeram7_256x32 fakeram7_64x256
}

# ============================================================================
# Liberty of one corner
# ============================================================================

# Each session loads one corner, as sign-off times them. The SRAM views are
# typical and serve every corner.
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                 OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
                 SEQ_${vt}_${corner}_nldm_220123.lib} {
    read_liberty $nldm/asap7sc7p5t_[subst $group]
  }
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}
if {$level eq "kvt"} {
  read_liberty $tile_abstract/kvt_table_$corner.lib
}

# ============================================================================
# Stage files
# ============================================================================

proc open_stage {stage} {
  global level build platform macros tile_abstract
  if {$stage eq "synth"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macros {
      read_lef $platform/lef/$macro.lef
    }
    if {$level eq "kvt"} {
      read_lef $tile_abstract/kvt_table.lef
    }
    read_verilog $build/synth/$level.v
    link_design $level
  } else {
    read_db $build/$stage.odb
  }
}

# The top is closed at the 1.1 GHz grade and the tile at 1.0 GHz, and a
# caller that times the other grade names its SDC in FLOW_FUNC_SDC
set func_sdc [expr {$level eq "kvt" ? "constraints/kvt_1100.func.sdc" : "constraints/kvt_table.func.sdc"}]
if {[info exists ::env(FLOW_FUNC_SDC)]} {
  set func_sdc $::env(FLOW_FUNC_SDC)
}

proc read_constraints {mode} {
  global level platform func_sdc
  if {$mode eq "func"} {
    read_sdc $func_sdc
  } else {
    read_sdc constraints/$level.$mode.sdc
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc save_stage {stage} {
  global build
  write_db  $build/$stage.odb
  write_def $build/$stage.def
}

# ============================================================================
# Cells barred from repair
# ============================================================================

# Registers exist only as SDFH scan flops after the swap, and the platform's
# smallest cells crowd the pins
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
