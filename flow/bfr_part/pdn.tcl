# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the block's supply pins, which the top's M7 mesh lands on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRIDS
# The fakeram supply pins are M4 rails across the whole macro, so M5 straps over each macro pick
# them up and land on the core's M6 straps. A map macro is only 6 um tall and meets one M6 strap
# of each rail, so its M5 straps are twice as dense, which took its static drop from 0.93% to 0.64%.
define_pdn_grid -name maps -voltage_domains CORE -macro -cells fakeram7_64x28 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid maps -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid maps -layers {M4 M5}
add_pdn_connect -grid maps -layers {M5 M6}

define_pdn_grid -name masks -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid masks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid masks -layers {M4 M5}
add_pdn_connect -grid masks -layers {M5 M6}
