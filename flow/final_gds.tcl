# A session of its own when run alone
if {![info exists out]} {
  source flow/load.tcl
}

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
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit_dir/KLayout/asap7.lyt \
  --output $out/final.lyt --reference-dir $out --lef-files {*}$layout_lefs

# The blocks stay empty cells here and get their own layouts after, because def2stream would read each
# block's copy of the kit's cells and vias into the cells of the same name and double their shapes.
set ::env(GDS_ALLOW_EMPTY) [join [concat {fakeram7_.*} $blocks] |]
set cells_gds [expr {[llength $blocks] ? "$out/final_cells.gds" : "$out/final.gds"}]
exec klayout -zz -rd design_name=$design -rd in_def=$out/final.def -rd in_files=[join $layout_gds] \
  -rd seal_file= -rd out_file=$cells_gds -rd tech_file=$out/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $out/final_gds.log
if {[llength $blocks]} {
  set block_args {}
  foreach block $blocks {
    lappend block_args --block $block=build/$block/final.gds
  }
  exec $::env(PYTHON_EXE) flow/gds_blocks.py --gds $cells_gds --out $out/final.gds {*}$block_args >>& $out/final_gds.log
  file delete $cells_gds
}
