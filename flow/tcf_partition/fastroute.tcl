# signal layers only: the clock range is the database's, Metal4 and Metal5 from the clock tree
# stage on (pre_cts.tcl), so that clock nets that a closure round routes again stay there
set_routing_layers -signal Metal2-TopMetal1

# reserve room for the detailed router on the crowded lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
# Metal4 and Metal5 carry no cell pins, so they keep a smaller reserve
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
