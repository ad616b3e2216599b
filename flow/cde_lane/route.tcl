# LAYERS
# Signal wires run on M2 to M5. M1 carries only the cells' own pins and the
# short wires that reach them.
set signal_layers M2-M5
set clock_layers M4-M5
set route_bottom_layer M2
set route_top_layer M5

# GLOBAL ROUTE
# M2 gives up half its tracks to pin access under the dense rows.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2}

# DETAILED ROUTE
set route_seed 1
