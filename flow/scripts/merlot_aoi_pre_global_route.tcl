# clock up to M6
# A leaf that joins the clock pins of two facing tiles climbed to M7 at the pin, through M6 in the
# gcell row that the tile half covers, which has no M6 track left. M5 crosses the spine as well, and
# the tree is built with its wires priced as M5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-M6
