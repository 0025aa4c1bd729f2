# antenna diodes at the edges of the partitions and the derandomizer macros, before global route
# (edge_diodes.tcl); the closure rounds add those that their repairs make necessary
source [file join [file dirname [info script]] .. common edge_diodes.tcl]
place_edge_diodes antenna_edge_[expr {[env_var_exists_and_non_empty FLOW_VARIANT] ? $::env(FLOW_VARIANT) : "base"}]

global_connect
detailed_placement
check_placement -verbose
