# ============================================================================
# picture.tcl : layout picture of one stage's DEF
# ============================================================================

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)
set stage    $::env(FLOW_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "kvt"} {
  read_lef [file dirname $build]/kvt_table/abstract/kvt_table.lef
}
read_def $build/$stage.def

save_image -resolution 0.1 $build/$stage.png

# Congestion estimated from the pin spread of each net
save_image -resolution 0.2 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $build/${stage}_congestion.png

# Small picture of the final layout for the documents, without supply
# stripes, tracks and fill
if {[info exists ::env(FLOW_IMAGE)]} {
  save_image -width 600 -display_option {{Tracks/Pref} false} -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Instances/Physical/Fill cell} false} \
    $::env(FLOW_IMAGE)
}
