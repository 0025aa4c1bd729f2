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

source [file join [file dirname [info script]] .. common clock_tree_spacing.tcl]

source [file join [file dirname [info script]] .. common allow_congestion.tcl]

# antenna diodes at the snapshot macros' edges (edge_diodes.tcl), before the first global route
# only: a closure round adds those that its repairs make necessary after the repair, where only
# new cells move in legalization, since a legalization here would move routed cells
if {![env_var_exists_and_non_empty ECO_BASE_RESULTS]} {
  source [file join [file dirname [info script]] .. common edge_diodes.tcl]
  place_edge_diodes antenna_edge_base
  global_connect
  detailed_placement
  check_placement -verbose
}
