source flow/load.tcl

# The views come from the routed block with its extracted wires and its built clock tree.
set corner $::env(CORNER)
read_timing $corner
read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# The view serves every mode of the top, so the mode levels stay free here.
foreach port $case_ports {
  unset_case_analysis [get_ports $port]
}
# Port drivers belong to the top, and a driver kept here would count into every arc of the model.
set_drive 0 [all_inputs]

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
} else {
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
}
