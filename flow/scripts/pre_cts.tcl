# clock wires are priced as M5, where the tree is routed
set_wire_rc -clock -layer M5
