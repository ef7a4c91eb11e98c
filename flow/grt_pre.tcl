# Before global routing

# Layer adjustments
# The platform takes 25% off every layer. With that, run r5 ended global routing with 70
# overflows, 15 on M4 and 51 on M6, all in the channels between the north macro columns, where
# the 576 pass_in nets and their input and hold buffers meet; M4 and M6 were 21% and 11% used
# over the die. The upper layers keep 15%; M2 and M3, where the pins are, keep 25%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# Route the clock trunk and branches on M5 to M7
# The tree's wire estimate assumes these layers, and the detailed router follows the global
# router's guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
