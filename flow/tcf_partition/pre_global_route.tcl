# lower layers' reserve at global route
# The placer keeps the stock reserve of fastroute.tcl. For routing, Metal2 keeps 50% and
# Metal3 60% of their tracks: on partition-25's tree database the global route then overflows
# by 492 units against 1,811, with 7.33 m of wire against 7.89 m.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4

# clock nets on the default rule
# With the tree's double-spacing rule the router spent round after round of 30 congestion
# iterations taking the rule off one clock net at a time (GRT-0273). The rule is taken off
# every net before routing instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# double spacing on the tree above the gates
# On partition-39 as routed, the nets from the clock pin down to the gates carried 1.3 to 2
# times the wire capacitance of the placement estimate that the tree was balanced on (0.234
# against 0.136 pF behind the last trunk buffer), mostly from neighbours on a Metal4 at 54% use;
# each stage above the gates was 15 to 40% slower than estimated, the registers 0.34 ns later
# on average and 0.19 ns further apart. The trunk and tree nets, about 170, get twice the
# spacing on every layer; the gates' outputs and the leaf nets keep the default rule.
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
      if {[$master getType] eq "BLOCK" || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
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

# incremental routes keep the first route's overflow
# The flow's incremental global routes take no -allow_congestion and stop on the overflow
# that the first route left (GRT-0116), so every global route of this step allows it.
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::grt_global_route {*}$args
  }
}
