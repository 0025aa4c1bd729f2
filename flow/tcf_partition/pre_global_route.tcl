# clock nets on the default rule
# With the tree's double-spacing rule the router spent round after round of 30 congestion
# iterations taking the rule off one clock net at a time (GRT-0273). The rule is taken off
# every net before routing instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
