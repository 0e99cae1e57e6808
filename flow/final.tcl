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
# The layer map sits in the platform's KLayout technology, and its LEF paths count from the DEF's
# folder, so the technology is written beside the DEF. Cells stay instances of the kit's GDS, and
# the fakeram macros, which have no layout, stay empty cells.
set layout_lefs [list $tech_lef {*}$cell_lefs]
foreach macro [concat $macros $block_macros] {
  lappend layout_lefs [macro_lef $macro]
}
foreach block $blocks {
  lappend layout_lefs [block_lef $block]
}
set layout_gds {}
foreach tag $vt_tags {
  lappend layout_gds $kit_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach block $blocks {
  lappend layout_gds build/$block/final.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit_dir/KLayout/asap7.lyt \
  --output $out/final.lyt --reference-dir $out --lef-files {*}$layout_lefs
set ::env(GDS_ALLOW_EMPTY) {fakeram7_.*}
exec klayout -zz -rd design_name=$design -rd in_def=$out/final.def -rd in_files=[join $layout_gds] \
  -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $out/final_gds.log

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
