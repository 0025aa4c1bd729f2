foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# the top's SDC leaves the clock ports undriven for a view session,
# since the view would otherwise count their driver into every arc
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# the source latency belongs to the chip's tree, not to the view
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
