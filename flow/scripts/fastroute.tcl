# Global routing layers and adjustment (PRE_GLOBAL_ROUTE_TCL)
#
# The floorplan stores the platform's settings in the database, where placement reads them;
# this hook replaces them just before global routing.
#
# The platform reserves 25% of every layer. With that, the first release run's global route
# left about 1,800 places with an overflow of one track, most of them in the channels beside
# the bank columns, after ten extra iterations. Usage was 37% overall (run P3), so 15% is held
# back instead, which gives those channels one or two more tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
