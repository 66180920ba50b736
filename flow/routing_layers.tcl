# Routing layers and track reserves of the ECO stages, as the routing stage sets them
# (flow/route.tcl). Without them the incremental global route counts on tracks that the
# routing stage held back, and an ECO with 340 new buffers left the detailed router
# with about 440 markers over the macros after six passes.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
