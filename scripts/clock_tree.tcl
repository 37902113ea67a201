# ============================================================================
# clock_tree.tcl : whether the loaded level has a clock tree
# ============================================================================

# A clock port that reaches many register clock pins on its own net has no
# tree yet
proc has_clock_tree {block} {
  set direct 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set sinks 0
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {[[$pin getMTerm] getName] in {CLK clk} && ([$master isSequential] || [$master isBlock])} {
        incr sinks
      }
    }
    set direct [expr {max($direct, $sinks)}]
  }
  return [expr {$direct <= 16}]
}
