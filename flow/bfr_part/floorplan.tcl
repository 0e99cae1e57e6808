# OUTLINE
# The outline is the one frozen with the RTL. Two mask macros stand in each column, so the column
# sets the core height, and 52% utilization of the frozen netlist's cells and the macros sets the
# width. Later RTL keeps this outline, so its cell area moves the utilization and not the die.
lassign [master_size fakeram7_64x256] mask_width mask_height
lassign [master_size fakeram7_64x28] map_width map_height
set utilization 0.52
set pin_channel 4.32
set edge_margin 1.08

set min_channel [expr {2 * $macro_halo + 4 * $row_height}]
set frozen_cell_area 2956.0
set core_area [expr {($frozen_cell_area + $macro_area) / $utilization}]
set core_height [expr {max(2 * $mask_height + $min_channel, sqrt($core_area / 2))}]
set core_height [snap_up $core_height $row_height]
set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
set core_x [snap_up $edge_margin $site_width]
set core_y [snap_up $edge_margin $row_height]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# MACROS
# Banks 0 and 1 fill the west column and banks 2 and 3 the east one, bank 0 and 2 to the south.
# Every mask macro's pins face the centre, with its address pins towards the middle channel, and
# its map macro stands beside those pins with a channel for the pins that it hides.
set west_x $core_x
set east_x [expr {$core_x + $core_width - $mask_width}]
set south_y $core_y
set north_y [expr {$core_y + $core_height - $mask_height}]
set west_map_x [snap_up [expr {$west_x + $mask_width + $pin_channel}] $site_width]
set east_map_x [snap_down [expr {$east_x - $pin_channel - $map_width}] $site_width]
set south_map_y [expr {$south_y + $mask_height - $map_height}]

place_instance u_bank0.u_mask.u_macro $west_x $south_y MY
place_instance u_bank1.u_mask.u_macro $west_x $north_y R180
place_instance u_bank2.u_mask.u_macro $east_x $south_y R0
place_instance u_bank3.u_mask.u_macro $east_x $north_y MX
place_instance u_bank0.u_map.u_macro $west_map_x $south_map_y MY
place_instance u_bank1.u_map.u_macro $west_map_x $north_y R180
place_instance u_bank2.u_map.u_macro $east_map_x $south_map_y R0
place_instance u_bank3.u_map.u_macro $east_map_x $north_y MX

# CENTRE ROWS
# The columns reach the core edge, so the channel between their two macros would only gather
# port logic that belongs in the centre. Rows are kept to the centre, between the column halos.
set block [ord::get_db_block]
set west_inner [ord::microns_to_dbu [snap_up [expr {$west_x + $mask_width + $macro_halo}] $site_width]]
set east_inner [ord::microns_to_dbu [snap_down [expr {$east_x - $macro_halo}] $site_width]]
foreach row [$block getRows] {
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin_y [lindex [$row getOrigin] 1]
  set site_dbu [$site getWidth]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $west_inner $origin_y $orient HORIZONTAL \
    [expr {($east_inner - $west_inner) / $site_dbu}] $site_dbu
}
