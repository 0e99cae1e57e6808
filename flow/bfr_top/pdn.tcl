# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 to M7 straps feed the strips and the band; M8 and M9 carry the mesh over the
# whole die, and M7 crosses the partitions to land on their M6 supply pins. The M9 straps are
# the supply pins, where the bumps land. Each rail repeats on M8 and M9 every 5.4 um, so a 16 um
# pad covers three straps of its own rail. With M8 every 21.6 um and M9 every 10.8 um, the drop
# read 3.4% on VDD and 4.5% on VSS at the partitions' centres (run T6), since a pad then covered one
# or two straps and current reached the pad columns over few M8 straps; the same layout with this
# grid read 1.2% and 1.4%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 1.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the cut spacing rules, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The core grid's M5 and M6 straps stop a halo short of each partition, as the rows do. Straps that ran
# up to the edge sat beside the partitions' M6 signal pins and broke M6 spacing there (run T4: 138
# markers and two supply shorts at the west edge).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $blocks \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# MEMORY GRID
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
