# clock wires estimated on Metal4 and Metal5, as in the partition
set_wire_rc -clock -layers {Metal4 Metal5}

# gate clones and leaf buffers, as in the partition
set clock_dir [file dirname [info script]]
source [file join $clock_dir .. tcf_partition clock_gates.tcl]

# core clock tree and the derandomizer's port A clock
source [file join $clock_dir clock_tree.tcl]
detailed_placement
source [file join $clock_dir .. tcf_partition clock_macros.tcl]
detailed_placement
check_placement -verbose

# The core clock's tree is complete, and its pin's net drives only the root buffer, so the
# tree builder skips it (CTS-0041). It builds the APB and link trees from their pins to
# their gates, whose leaf buffers stand already.
set clock_nets [list [$port_net getName]]
foreach name {apb_clk link_clk} {
  lappend clock_nets [[[$block findBTerm $name] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $clock_nets -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
