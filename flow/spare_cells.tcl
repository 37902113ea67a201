# ============================================================================
# spare_cells.tcl : spare clusters in the filler space of a routed level
# ============================================================================

source flow/setup.tcl
set base $::env(FLOW_BASE)
read_db $base/6_final.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Places of the start database
# ============================================================================

set places [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ============================================================================
# Clusters
# ============================================================================

# Each spare takes the place that the site plan found for it in open filler
# space, the fillers there go, and the cell is fixed as placed. NAND2 and
# AND2 inputs go to the high tie and all others to the low one, so that both
# constants stand in every cluster for a later fix.
set removed 0
set stream [open $build/spare_sites_fillers.txt]
foreach name [split [read $stream] "\n"] {
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match FILLER* [[$inst getMaster] getName]]} {
    error "spare cells: $name is not a filler of the start database"
  }
  odb::dbInst_destroy $inst
  incr removed
}
close $stream

set added {}
set tie_nets {}
set stream [open $build/spare_sites_places.txt]
set places_plan [lsearch -all -inline -not [split [read $stream] "\n"] {#*}]
close $stream
foreach line $places_plan {
  if {[llength $line] != 6} {
    continue
  }
  lassign $line cluster role master x y orient
  if {[$block findNet spare_${cluster}_high] eq "NULL"} {
    odb::dbNet_create $block spare_${cluster}_high
    odb::dbNet_create $block spare_${cluster}_low
    lappend tie_nets spare_${cluster}_high spare_${cluster}_low
  }
  set cell [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$role]
  if {$cell eq "NULL"} {
    error "spare cells: spare_${cluster}_$role of $master was not made"
  }
  $cell setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set tie [expr {[string match nand* $role] || [string match and* $role] ? "high" : "low"}]
  foreach pin [$cell getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$role eq "tiehi" && [$mterm getName] eq "H"} {
      $pin connect [$block findNet spare_${cluster}_high]
    } elseif {$role eq "tielo" && [$mterm getName] eq "L"} {
      $pin connect [$block findNet spare_${cluster}_low]
    } elseif {[$mterm getIoType] eq "INPUT"} {
      $pin connect [$block findNet spare_${cluster}_$tie]
    }
  }
  lappend added $cell
}
global_connect
puts "spare cells: [llength $added] cells in [expr {[llength $tie_nets] / 2}] clusters, $removed fillers removed"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ============================================================================
# What changed
# ============================================================================

set moved 0
set lost 0
foreach name [dict keys $places] {
  lassign [dict get $places $name] location orient master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr lost
    puts "spare cells: lost $name"
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    incr moved
    puts "spare cells: changed $name"
  }
}
if {$moved > 0 || $lost > 0} {
  error "spare cells: $moved start cells changed and $lost lost"
}
puts "spare cells: every start cell kept its place, orientation and master"

set stream [open $build/spare_tie_nets.txt w]
puts $stream [join $tie_nets "\n"]
close $stream
save_stage 6_spared
