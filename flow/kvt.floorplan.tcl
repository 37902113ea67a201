# ============================================================================
# kvt.floorplan.tcl : top outline, macro rows and edge pins
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================

# Cells of both levels and every SRAM, reported against the outline, twice as
# wide as tall. The tile's own figures come with its abstract.
set top_cells 0.0
set top_srams 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {![$master isBlock]} {
    set top_cells [expr {$top_cells + $area}]
  } elseif {[$master getName] ne "kvt_table"} {
    set top_srams [expr {$top_srams + $area}]
  }
}
set figures [open $tile_abstract/kvt_table.area]
set tile [dict create {*}[read $figures]]
close $figures

set content [expr {$top_cells + $top_srams + 2 * ([dict get $tile cells] + [dict get $tile srams])}]

# The outline was frozen with the RTL at 52% of the netlist of that time
# (365.09 x 182.52 um), and later RTL changes keep it
set rows  676
set sites 6761

# The south row runs from x = 40 um with 4 um between halos and ends with
# the east strip of 20 um; a narrower outline is widened to hold it
set tile_master [[ord::get_db] findMaster kvt_table]
set tile_width  [expr {[$tile_master getWidth] / 1000.0}]
set bank_width  16.72
set channel     10.0
set gap         4.0
set south_end   [expr {40.0 + 2 * ($tile_width + $gap) + 2 * (2 * $bank_width + $channel + $gap)}]
set least_sites [expr {int(ceil(($south_end + 20.0) / 0.054))}]
if {$sites < $least_sites} {
  puts "floorplan: widened from [expr {$sites * 0.054}] um to hold the south row"
  set sites $least_sites
}
set width  [expr {$sites * 0.054}]
set height [expr {$rows * 0.27}]
puts [format "floorplan: %.1f um2 of cells and SRAMs, core %.2f x %.2f um, %.1f%%" \
  $content $width $height [expr {100.0 * $content / ($width * $height)}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Signals stay on M1 to M7; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Macros by kind
# ============================================================================

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# place_macro moves each macro by less than a track pitch, so that its pins
# lie on the routing tracks of their layers
proc place_row {names x y orientations step} {
  foreach name $names orientation $orientations {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    place_macro -macro_name $name -location "$x $y" -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth] / 1000.0 + [lindex $step 0]}]
    set step [lrange $step 1 end]
  }
  return $x
}

# ============================================================================
# South row: both tiles, then the value-cache banks
# ============================================================================

# Tiles keep R0 so that their pins face the probe in the band above. The
# banks stand in (MY, R0) pairs whose pins face a common 10 um channel.
set tiles [macros_of kvt_table]
set values [macros_of fakeram_256x128]
set x [place_row $tiles 40.0 0.0 {R0 R0} [list $gap $gap]]
place_row $values $x 0.0 {MY R0 MY R0} [list $channel $gap $channel 0]

# ============================================================================
# North row: parked keys west, free lists centre, value tags east
# ============================================================================

set keys  [macros_of fakeram7_64x256]
set lists [macros_of fakeram_256x64]
set tags  [macros_of fakeram7_256x32]

set key_height [expr {[[[ord::get_db] findMaster fakeram7_64x256] getHeight] / 1000.0}]
set list_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / 1000.0}]
set tag_height [expr {[[[ord::get_db] findMaster fakeram7_256x32] getHeight] / 1000.0}]
set tag_width [expr {[[[ord::get_db] findMaster fakeram7_256x32] getWidth] / 1000.0}]

place_row $keys 4.0 [expr {$height - $key_height}] {MY R0} [list $channel 0]
set list_x [expr {$width / 2.0 - $bank_width - $channel / 2.0}]
place_row $lists $list_x [expr {$height - $list_height}] {MY R0} [list $channel 0]

# The tag bank faces its pins east, towards the egress strip
place_row $tags [expr {$width - 20.0 - $tag_width}] [expr {$height - $tag_height}] {MY} {0}

# ============================================================================
# Channel mouths
# ============================================================================

# The congestion map of the first top placement showed the parked-key
# channel over capacity where it opens onto the band, with 512 data pins
# leaving through 10 um. Soft blockages keep global placement out of each
# pair's channel and 5 um of its mouth, so the pin wires keep their tracks.
proc channel_mouth {west east opens} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left  [[$block findInst $west] getBBox]
  set right [[$block findInst $east] getBBox]
  set x1 [expr {[$left xMax] / double($dbu)}]
  set x2 [expr {[$right xMin] / double($dbu)}]
  set y1 [expr {[$left yMin] / double($dbu)}]
  set y2 [expr {[$left yMax] / double($dbu)}]
  if {$opens eq "south"} {
    set y1 [expr {$y1 - 5.0}]
  } else {
    set y2 [expr {$y2 + 5.0}]
  }
  create_blockage -region "$x1 $y1 $x2 $y2" -soft
}
channel_mouth {*}$keys south
channel_mouth {*}$lists south
channel_mouth {*}[lrange $values 0 1] north
channel_mouth {*}[lrange $values 2 3] north

# ============================================================================
# Pins
# ============================================================================

# West and east pins follow the neighbours' pin order files, spread evenly
# along each edge on M4
proc place_edge {file x} {
  global height
  set names {}
  set list [open $file]
  foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $list
  set margin 2.0
  set pitch [expr {($height - 2 * $margin) / [llength $names]}]
  set y [expr {$margin + $pitch / 2.0}]
  foreach name $names {
    set snapped [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M4 -location "$x $snapped" -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
place_edge flow/pins_west.txt 0.0
place_edge flow/pins_east.txt $width

# Clocks, resets, scan and AHB-Lite enter on the north edge
set north [get_ports {clk rst_n ahb_* scan_*}]
set_io_pin_constraint -pin_names $north -region top:*
