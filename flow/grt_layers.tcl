# global route capacity by layer, sourced ahead of global route and by the eco
# The platform reserves 0.25 of every layer. With that, global route of run final-1 showed no overflow
# (M2 36.9%, M3 33.6%), while the detailed router's first pass left 26,149 violations, most on M2 and M3
# in the SRAM pin channels and the middle band, where cell pins and the SRAMs' M4 pin escapes need the
# lower layers. Reserving more of M2 and M3 and less of the upper layers sends the guides upward there.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
