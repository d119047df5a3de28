# Routing settings

# Reserve part of each layer's tracks for the detailed router
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15}
set route_end_iteration 64
set route_repair_rounds 2

# Draw no wires on M1. The detailed router joined an OR2x2's output to the
# flop beside it by a short M1 jog across the cell's V0, which broke the
# kit's rule that a V0 be exactly as wide as its M1 (V0.M1.AUX.3, runs R18
# and R19). Stock flows route from M2 and pin shapes alone stay on M1.
set route_bottom_layer M2
