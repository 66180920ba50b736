# Routing layers and track reserves, for the routing stage and the ECO stages alike
# Signals and clocks stay on Metal2 to TopMetal1, since TopMetal2 carries the chip grid.
# Metal2 and Metal3 keep 70% of their tracks. Holding Metal2 to a third and Metal3 to
# half left the scan-stitched design overflowing after 68 congestion rounds, while at
# 0.3 it routed without overflow in under five minutes. An ECO's incremental global
# route needs the same reserves, or it counts on tracks that the routing stage held
# back: an ECO with 340 new buffers and no reserves left the detailed router with about
# 440 markers over the macros after six passes.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
