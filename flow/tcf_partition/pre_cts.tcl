# channel fences off
# The fences kept other logic out of the pin channels during placement. The tree builder
# and timing repair add buffers that join no group, and the legalizer would push them out
# of the channels, away from the macro pins they serve.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# clock nets on Metal4 and Metal5
# The trunk and tree wires are hundreds of microns long. On the two upper signal layers their
# resistance is about a quarter of the platform's clock wire estimate. The global router reads
# the layer range from the database.
set_routing_layers -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}

# gate clones, leaf buffers, root gates, trunk, tree and the always-on branch
set clock_dir [file dirname [info script]]
source [file join $clock_dir clock_gates.tcl]
source [file join $clock_dir clock_trunk.tcl]
source [file join $clock_dir clock_tree.tcl]
detailed_placement
source [file join $clock_dir clock_balance.tcl]
source [file join $clock_dir clock_always_on.tcl]
detailed_placement
check_placement -verbose
