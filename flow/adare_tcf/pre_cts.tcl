# clock wires estimated on Metal4 and Metal5, as in the partition
set_wire_rc -clock -layers {Metal4 Metal5}

# gate clones and leaf buffers, as in the partition
# The root gates at the clock pins are taken off their loads meanwhile, because the clone
# script would split those loads into regions behind clones and leaf buffers, and a root gate
# must stay one cell driving one buffer.
set block [ord::get_db_block]
set root_outputs {}
foreach clock [all_clocks] {
  set clock_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
  foreach iterm [$clock_net getITerms] {
    set output [[$iterm getInst] findITerm GCLK]
    if {[$iterm isInputSignal] && $output ne "NULL"} {
      lappend root_outputs [list $output [$output getNet]]
      $output disconnect
    }
  }
}
set clock_dir [file dirname [info script]]
source [file join $clock_dir .. tcf_partition clock_gates.tcl]
foreach entry $root_outputs {
  lassign $entry output net
  $output connect $net
}

# constant enables of cloned gates
# The clones of a gate share its enable net, and where that enable is a constant, the net runs
# from one tie cell to every clone. On top-31 the top registers' free-running gate had twelve
# clones along the strip on one tiehi net of about 4 mm; the antenna repair after detailed
# routing hung 28 diodes on it, and sign-off read 2.86 ns of slew there against 2.507 ns. Each
# load of a tie net gets a tie cell of its own beside it, as the flow gives every load at the
# floorplan, before the clones exist. The partition's only shared constant enable (two pins of
# u_part_regs/u_request_gate, side by side) is left as it is.
foreach tie {{sg13g2_tiehi L_HI} {sg13g2_tielo L_LO}} {
  lassign $tie cell_name port
  set lib_name [get_name [get_property [lindex [get_lib_cell $cell_name] 0] library]]
  repair_tie_fanout -separation 0 $lib_name/$cell_name/$port
}

# core clock tree, the link and APB trees below their root gates, the derandomizer's port A
# clock, and last the chain ahead of the core root gates
source [file join $clock_dir clock_tree.tcl]
source [file join $clock_dir clock_domains.tcl]
detailed_placement
source [file join $clock_dir .. tcf_partition clock_macros.tcl]
detailed_placement
source [file join $clock_dir clock_chain.tcl]
detailed_placement
check_placement -verbose

# The core clock's tree is complete, and its pin's net drives only the root buffer, so the
# tree builder skips it (CTS-0041). It builds the APB and link nets from their pins to their
# two root gates, whose trees stand already.
set clock_nets [list [$port_net getName]]
foreach name {apb_clk link_clk} {
  lappend clock_nets [[[$block findBTerm $name] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $clock_nets -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
