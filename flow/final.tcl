source flow/load.tcl
source flow/report.tcl
source flow/routed.tcl

read_timing {SS FF}
read_db $out/eco.odb
set ::clock_tree_built 1
global_connect

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches from the database.
write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/final.v

# GDS
source flow/final_gds.tcl

# PARASITICS
# Extraction drops the router's patches from the database, which was written above.
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/final.spef
}

# REPORTS
# Setup at SS and hold at FF in every mode, with the electrical limits. No mode is read before the
# wires, since the port delays of a mode read without them stay beside those that later modes set.
set handle [open $out/final_modes.txt w]
foreach mode {func mbist shift} {
  read_routed_mode $mode
  report_stage final_$mode
  foreach corner {SS FF} {
    puts $handle [format "%-6s %s setup %8.1f tns %10.1f hold %8.1f tns %10.1f ps" $mode $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
close $handle
report_clock_skew > $out/final_skew.txt
report_clock_latency -include_internal_latency >> $out/final_skew.txt
