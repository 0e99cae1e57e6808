set design bfr_top
set macros {fakeram7_256x256 fakeram7_256x32}
set blocks {bfr_part}
set block_macros {fakeram7_64x256 fakeram7_64x28}  ;# inside the blocks, read to elaborate them
set macro_halo 1.08

# ROUTING
set min_layer M2
set max_layer M7
set clock_min_layer M4

# PLACEMENT
set place_density 0.60
set repair_passes 3
set case_ports {test_mode scan_en rst_core_n rst_reg_n}
