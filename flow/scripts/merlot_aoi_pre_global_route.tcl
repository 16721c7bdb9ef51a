# reserves on the long horizontal layers
# The platform keeps a quarter of every layer's tracks free for the detailed router. In the top's
# spine M4 and M6 carry the long wires between the units and reach no cell pin. Across the busiest
# M5 strap columns the detailed router filled up to 84% of the free M4 tracks and 79% of the free
# M6 tracks without a violation, so global routing may fill them that far. M2 and M3, where the
# cells' pins are reached, keep the platform's reserve.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.20

# clock up to M6
# A leaf that joins the clock pins of two facing tiles climbed to M7 at the pin, through M6 in the
# gcell row that the tile half covers, which has no M6 track left. M5 crosses the spine as well.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-M6
