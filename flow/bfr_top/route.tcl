source flow/load.tcl
source flow/report.tcl

read_timing {SS FF}
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints func
set_wire_models
set_dont_use $dont_use

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow left after its iterations, so detailed
# routing only ever starts from a clean global route.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
pin_access
global_route -congestion_report_file $out/route_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage global_route

# CLOCK BALANCE ON THE ROUTE
# The tree stage balanced the trees and the partitions on a global route of its own. The balance is
# measured again on this route, which is the one the detailed router follows, and closed with delay
# buffers in an incremental route of its own.
source flow/bfr_top/clock.tcl
file delete $out/route_clock_balance.txt
balance_clock "first global route" 1 $out/route_clock_balance.txt
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
# Each mode is read in turn, as after the tree, now with the global route's parasitics.
proc read_mode {mode} {
  foreach port $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  read_constraints $mode
  estimate_parasitics -global_routing
}

# repair_design passes over nets that case analysis holds constant, so the mode levels are lifted
# while it runs, as after the tree.
proc lift_case {} {
  foreach port $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet {bist_en$*}] -filter "direction == output"] {
    unset_case_analysis $pin
  }
}

# Extraction read setup up to 32 ps worse than the global route's estimate (runs RT1, RT2), so setup keeps
# a margin beyond that.
set setup_margin 45  ;# ps
# The mode nets (bist_en, scan_en) ended in buffers of up to 125 loads spread over the partition,
# whose far pins missed the slew limit at FF once extracted (run RT4). A fanout limit splits them
# here, where the setup repair below still sees the new buffers with their estimated wires; the
# same limit in the ECO, without wires for the new nets, cost 233 ps of setup.
set_max_fanout 64 [current_design]
global_route -start_incremental
foreach mode {func mbist shift} {
  read_mode $mode
  lift_case
  repair_design
}
foreach mode {func mbist} {
  read_mode $mode
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
}
# Slew and capacitance once more with a margin, since the estimate at global route missed the slew that
# sign-off then read in the partition (run RT3).
foreach mode {func mbist shift} {
  read_mode $mode
  lift_case
  repair_design -slew_margin 30 -cap_margin 20
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose

# HOLD
# Hold is repaired here on the global route, as after the tree, with the kit's delay cells and the
# mbist mode first. The two smallest go first: with all four at once, misses of under 20 ps at FF on
# the ingress inputs took HB4 cells at the port buffers, about 110 ps each at SS, and the ingress
# paths behind them lost 151 ps of setup (run T5).
set hold_margin 10  ;# ps
global_route -start_incremental
foreach cells {{HB1xp67 HB2xp67} {HB3xp67 HB4xp67}} {
  foreach cell $cells {
    unset_dont_use [get_lib_cells "*/${cell}_ASAP7_75t_L */${cell}_ASAP7_75t_R"]
  }
  foreach mode {mbist func shift} {
    read_mode $mode
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 10
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_hold.rpt
estimate_parasitics -global_routing
check_placement -verbose

set handle [open $out/route_modes.txt w]
foreach mode {func mbist shift} {
  read_mode $mode
  foreach corner {SS FF} {
    puts $handle [format "%-6s %s setup %8.1f tns %10.1f hold %8.1f tns %10.1f ps" $mode $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
close $handle
read_mode func
report_stage global_route_repaired
write_db $out/grt.odb

# ANTENNAS
# The kit's LEF carries no antenna rules, so the check normally finds nothing; a finding is repaired
# with jumpers, because the library has no diode cell.
set antenna_violations [check_antennas -report_file $out/route_antennas_global.txt]
if {$antenna_violations} {
  repair_antennas -jumper_only -iterations 5
}

# DETAILED ROUTE
# The router reached about 200 markers, shorts and spacing on M6, by its 20th iteration and held them
# over 24 more, which took up to 6 minutes each (run T4), so it stops at the 20th.
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 20 -verbose 1
set antenna_violations [check_antennas -report_file $out/route_antennas.txt]

# Every marker in the router's report starts with its rule name.
set drc_count 0
if {[file exists $out/route_drc.rpt]} {
  set handle [open $out/route_drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $handle
}
puts "route: $drc_count DRC markers, $antenna_violations antenna violations"

write_db $out/droute.odb

# FILL
# Rows take the implant of the cells beside them, so every flavour brings its own fillers.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage route
set handle [open $out/route_counts.txt w]
puts $handle "drc_markers $drc_count"
puts $handle "antenna_violations $antenna_violations"
close $handle
write_db $out/route.odb
