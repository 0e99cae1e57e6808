source flow/load.tcl
source flow/routed.tcl

# Extraction rewrites the wires it reads and drops the router's patches, so it runs in a session of its
# own that never writes the database.
read_db $::env(DB)
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(SPEF)
