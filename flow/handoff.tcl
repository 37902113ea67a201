# ============================================================================
# handoff.tcl : hand-off views of one level, one step a session
# ============================================================================

source flow/setup.tcl
open_stage 6_final

set step   $::env(HANDOFF_STEP)
set output $::env(HANDOFF_OUT)
set work   $output/work
file mkdir $work

# Constraints as sign-off reads them, less the port drivers. A driving cell
# would be counted into every arc of the model, and the chip's own drivers
# take its place.
proc read_undriven {mode} {
  global level work
  set source [open constraints/$level.$mode.sdc]
  set target [open $work/${level}_$mode.undriven.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
  read_sdc $work/${level}_$mode.undriven.sdc
}

# ============================================================================
# Netlist and parasitics
# ============================================================================

if {$step eq "netlist"} {
  write_verilog $output/$level.v

  # The kit has one RC model, so every corner's SPEF is this extraction
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/$level.spef
}

# ============================================================================
# Abstract
# ============================================================================

if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $work/$level.raw.lef

  # Supply straps on the top layers, which become the supply pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps [open $work/$level.straps w]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
          puts $straps [format "%s %s %.4f %.4f %.4f %.4f" [$net getName] $layer \
                          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
  }
  close $straps
}

# ============================================================================
# Timing model of one corner
# ============================================================================

if {$step eq "model"} {
  set ::abstract_views 1
  set ::clock_tree_built 1
  read_undriven func
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  write_timing_model -library_name ${level}_$corner $output/${level}_$corner.lib
}

# ============================================================================
# Constraints of one mode
# ============================================================================

# Written out by the timer, so the budgets' reference pins are named as the
# routed clock tree placed them and the file needs no helper
if {$step eq "sdc"} {
  set ::clock_tree_built 1
  read_spef $::env(HANDOFF_SPEF)
  read_constraints $::env(HANDOFF_MODE)
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  set name [expr {$::env(HANDOFF_MODE) eq "func" ? [file tail $func_sdc] : "$level.$::env(HANDOFF_MODE).sdc"}]
  write_sdc -digits 3 $output/$name
}
