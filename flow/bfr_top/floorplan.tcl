# OUTLINE
# The four partitions stack north to south with plain channels between them, and a north band
# above them carries the register port, scan pins and the table and BIST path to the east strip.
# The strips beside the stack take what is left of a square die.
lassign [master_size bfr_part] part_width part_height
lassign [master_size fakeram7_256x256] store_width store_height
lassign [master_size fakeram7_256x32] adj_width adj_height
set channel 5.4
set north_band 21.6
set edge_margin 2.16

set stack_height [expr {4 * $part_height + 3 * $channel}]
set core_height [snap_up [expr {$stack_height + $channel + $north_band}] $row_height]
set core_width [snap_up $core_height $site_width]
set strip_width [expr {($core_width - $part_width) / 2}]
set core_x [snap_up $edge_margin $site_width]
set core_y [snap_up $edge_margin $row_height]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, strips %.3f um" \
  $core_width $core_height $die_width $die_height $strip_width]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# PARTITIONS
set part_x [snap_up [expr {$core_x + $strip_width}] $site_width]
set stack_top [expr {$core_y + $stack_height}]
for {set part 0} {$part < 4} {incr part} {
  set part_y [expr {$stack_top - ($part + 1) * $part_height - $part * $channel}]
  place_instance u_part$part $part_x [snap_down $part_y $row_height] R0
  set part_bottom($part) $part_y
}
set stack_centre [expr {$core_y + $stack_height / 2}]

# STORE
# Both store macros stand against the west core edge, mirrored so that their pins face east, and
# centred on the stack so that the segment register reaches every partition in about two heights.
# Abutted, their pin shapes met the router's M4 wires at the shared edge (one marker in run T6), so
# they stand two halos apart.
set store_gap [expr {2 * $macro_halo}]
place_instance u_store.u_mem0.u_macro $core_x [expr {$stack_centre + $store_gap / 2}] MY
place_instance u_store.u_mem1.u_macro $core_x [expr {$stack_centre - $store_gap / 2 - $store_height}] MY

# ADJACENCY
# Each lane's macro faces west, a third of the way across the east strip, so that the lane stage
# sits between it and the partition and the output registers between it and the east pins.
set adj_x [snap_down [expr {$part_x + $part_width + $strip_width / 3}] $site_width]
for {set part 0} {$part < 4} {incr part} {
  set adj_y [expr {$part_bottom($part) + ($part_height - $adj_height) / 2}]
  place_instance u_lane$part.u_adj.u_macro $adj_x $adj_y R0
}
