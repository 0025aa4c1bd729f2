# double spacing on the clock tree above the gates
# On partition-39 as routed, the nets from the clock pin down to the gates carried 1.3 to 2
# times the wire capacitance of the placement estimate that the tree was balanced on (0.234
# against 0.136 pF behind the last trunk buffer), mostly from neighbours on a Metal4 at 54% use;
# each stage above the gates was 15 to 40% slower than estimated, the registers 0.34 ns later
# on average and 0.19 ns further apart. Every clock net that no gate drives and that reaches no
# register gets twice the spacing on every layer: the trunk, the tree, the macro taps and, at
# the top, the branches to the partition clock pins. The gates' outputs and the leaf nets keep
# the default rule. Sourced by each level's global-route hook.
set block [ord::get_db_block]
set tree_rule [$block findNonDefaultRule clock_tree_spacing]
if {$tree_rule eq "NULL"} {
  create_ndr -name clock_tree_spacing -spacing {*2} -width {*1}
  set tree_rule [$block findNonDefaultRule clock_tree_spacing]
}
set tree_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
    continue
  }
  set above_gates 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        set above_gates 0
        break
      }
    }
  }
  if {$above_gates} {
    $net setNonDefaultRule $tree_rule
    incr tree_nets
  }
}
puts "clock tree nets on double spacing: $tree_nets"
