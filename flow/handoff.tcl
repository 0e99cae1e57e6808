source flow/load.tcl

# Views of a level for chip integration, written from its final database into VIEWS, one view per session.
set views $::env(VIEWS)
set view $::env(VIEW)

# NETLIST WITH SUPPLIES
# Every instance stays, the physical-only cells too, because the layout holds them and the decap cells have
# devices that LVS counts.
if {$view eq "pg"} {
  read_db $out/final.odb
  write_verilog -include_pwr_gnd $views/${design}_pg.v
  exit
}

# ABSTRACT
if {$view eq "lef"} {
  read_db $out/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# CONSTRAINTS
# One mode in a fresh session, so that no case value of another mode stays behind. The clocks propagate and
# the port budgets take their reference register at the two corners of the final stage.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_timing {SS FF}
  read_db $out/final.odb
  foreach corner {SS FF} {
    read_spef -corner $corner $out/final.spef
  }
  set ::clock_tree_built 1
  read_constraints $mode
  write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc
  exit
}

# TIMING MODEL
# The top is written from its shift constraints with every mode pin free. Its func and mbist constraints cut
# the scan ports' setup arcs and hold the BIST enable register, so a model written from them would lose those
# arcs. Clocks and inputs keep no driver (TIMING_VIEW), as in the partition's models.
if {$view eq "lib"} {
  set corner $::env(CORNER)
  read_timing $corner
  read_db $out/final.odb
  read_spef $out/final.spef
  set ::clock_tree_built 1
  read_constraints shift
  set_propagated_clock [all_clocks]
  foreach port $case_ports {
    unset_case_analysis [get_ports $port]
  }
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  exit
}

error "handoff.tcl: unknown view $view"
