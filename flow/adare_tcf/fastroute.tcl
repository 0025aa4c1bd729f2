# With TOP_CLOCK_SPACING = 1, clock nets route on Metal4 and Metal5, the layers that the tree is
# estimated on (pre_cts.tcl), as in the partition, whose tree sets them at the clock tree stage;
# the global-route hook sources this file again, so the range holds from global routing on. It
# is on by default since top-34 took a top built so through its closure rounds and sign-off
# (register spread 0.497 to 0.355 ns against top-33, runs/top31.rst).
if {[env_var_equals TOP_CLOCK_SPACING 1]} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
} else {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}

# reserve room for the detailed router on the crowded lower layers
# Metal3 keeps 0.4 rather than 0.5, as in the partition's global route. The strip's cells
# fill about a third of it, and at 0.5 the packer's wiring into its central fence overflowed
# by one or two tracks where the supply vias under each TopMetal1 strap take Metal3 and
# Metal5 tracks (overflow 20 on the placed top, none at 0.4).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4

# Metal4 and Metal5 carry no cell pins, so they keep the partition's smaller reserve
# After the tree, with 0.15 on both, the same strap column still overflowed by one track
# in 14 places, 12 of them on Metal5.
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.15
