# ============================================================================
# scan_swap.tcl : replace every DFFHQN register by its SDFH twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan ports drive nothing in the netlist, so their nets may be missing
proc port_net {name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  set net   [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]

# The twin has two more pins, so each register is made anew under its own
# name with the same connections
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] &&
      ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan: no twin for [$inst getName] ([$master getName])"
    incr left
  }
}
puts "scan: $swapped registers swapped to scan flops, $left left"
if {$left > 0} {
  error "registers without a scan twin remain"
}

# New cells join the supply nets
global_connect
