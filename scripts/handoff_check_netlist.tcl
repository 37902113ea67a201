# ============================================================================
# handoff_check_netlist.tcl : connectivity of a database or a netlist
# ============================================================================

source flow/setup.tcl

set source $::env(CHECK_SOURCE)
set output $::env(CHECK_OUTPUT)

if {$source eq "db"} {
  open_stage 6_final
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  if {$level eq "kvt"} {
    read_lef $tile_abstract/kvt_table.lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $level
}

# ============================================================================
# Instances and their signal connections
# ============================================================================

# Supply connections are left out, because the netlist carries none
set block [ord::get_db_block]
set dump [open $output w]
foreach inst [$block getInsts] {
  puts $dump "inst [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $dump "pin [$net getName] [$inst getName] [[$iterm getMTerm] getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $dump "port [$net getName] [$bterm getName]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    puts $dump "net [$net getName]"
  }
}
close $dump
puts "handoff_check_netlist: $source of $level written to $output"
