# antenna diodes at the edges of the partitions and the derandomizer macros, before the first
# global route (edge_diodes.tcl). The closure rounds take fastroute.tcl as their global-route
# hook and add the diodes that their repairs make necessary after the repair, where only new
# cells move in legalization; a legalization here would move routed cells, so a round stops.
if {[env_var_exists_and_non_empty ECO_BASE_RESULTS]} {
  error "antenna_diodes.tcl places diodes before the first global route only"
}
source [file join [file dirname [info script]] .. common edge_diodes.tcl]
place_edge_diodes antenna_edge_base

global_connect
detailed_placement
check_placement -verbose
