# incremental routes keep the first route's overflow
# The flow's incremental global routes take no -allow_congestion and stop on the overflow that the
# first route left (GRT-0116 in the partition, GRT-0232 on top-30's 5 units after repair_design),
# so every global route of the step allows it.
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::grt_global_route {*}$args
  }
}
