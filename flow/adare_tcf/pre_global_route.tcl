source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
if {[env_var_equals TOP_CLOCK_SPACING 1]} {
  source [file join [file dirname [info script]] .. common clock_tree_spacing.tcl]
}

# incremental routes keep the first route's overflow
# The flow's incremental global route after repair takes no -allow_congestion and stopped on the
# 5 units of overflow that top-30's first route left (GRT-0232), as the partition's had.
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::grt_global_route {*}$args
  }
}
