set design bfr_part
set macros {fakeram7_64x256 fakeram7_64x28}
set blocks {}
set block_macros {}
set macro_halo 1.08

# ROUTING
set min_layer M2
set max_layer M6
set clock_min_layer M4

# PLACEMENT
set place_density 0.60
set repair_passes 3
set scan_order clock_gate
set case_ports {bist_en test_mode scan_en}
