foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# the partition's SDC leaves the clock port undriven for a view session,
# since the view would otherwise count that driver into every arc
set ::timing_view 1
set ::clock_tree_built [expr {[info exists ::env(VIEW_CLOCK_TREE)] && $::env(VIEW_CLOCK_TREE)}]
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# the source latency belongs to the top's tree, not to the view
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
