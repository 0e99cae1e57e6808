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
# The root nets of the top's tree cross the partitions, whose M1 to M6 are closed, and a global route
# can take them round the stack: in run T4 this route put the top's registers about 250 ps after the
# partitions' registers, where the tree stage's own global route had them level. The gap is therefore
# measured again on this route and closed with delay buffers on the earlier side, in an incremental
# route of its own. The buffers are counted on the placement estimate, which sees a chain of adjacent
# cells as the route does.
source flow/bfr_top/clock.tcl

proc balance_blocks {stage} {
  global delay_buffer blocks out
  set block [ord::get_db_block]
  set latency [block_latency [lindex $blocks 0]]
  set pins {}
  foreach inst [get_cells -filter "ref_name == [lindex $blocks 0]" *] {
    set pin [get_pins [get_name $inst]/clk_core]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend pins [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set routed_top [mean_register_arrival]
  set routed_pins [lmap entry $pins {pin_arrival [lindex $entry 0]}]
  set block_routed [expr {[tcl::mathfunc::max {*}$routed_pins] + $latency}]

  global_route -start_incremental
  estimate_parasitics -placement
  set estimated_top [mean_register_arrival]
  set estimated_pins [lmap entry $pins {pin_arrival [lindex $entry 0]}]

  # The top's root: every load of the clock port but the partitions' trunk.
  set port [$block findBTerm clk_core]
  set port_net [$port getNet]
  set box [$port getBBox]
  set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [expr {[ord::dbu_to_microns [$box yMin]] - 5.0}]
  set top_delay 0
  set top_arrival $estimated_top
  set top_target [expr {$estimated_top + $block_routed - $routed_top}]
  set step 0.0
  while {$top_arrival < $top_target - $step / 2.0} {
    if {$top_delay >= 30} {
      error "route: the top's registers do not reach the blocks' after 30 delay buffers"
    }
    set loads {}
    foreach term [$port_net getITerms] {
      if {[$term isInputSignal] && ![string match block_clock_root* [[$term getInst] getName]]} {
        lappend loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      }
    }
    buffer_loads $delay_buffer [get_nets [$port_net getName]] $loads [expr {$port_x + 2.0}] $port_y top_clock_delay
    incr top_delay
    set previous $top_arrival
    set top_arrival [mean_register_arrival]
    set step [expr {$top_arrival - $previous}]
  }
  set top_routed [expr {$routed_top + $top_arrival - $estimated_top}]

  set handle [open $out/route_clock_balance.txt a]
  puts $handle [format "%s: top registers %.1f ps on the route, %d delay buffers at the root" $stage $routed_top \
    $top_delay]
  foreach entry $pins routed $routed_pins estimated $estimated_pins {
    set pin [lindex $entry 0]
    set target [expr {$estimated + $top_routed - $latency - $routed}]
    set delays 0
    set arrival $estimated
    while {$arrival < $target - 10.0} {
      if {$delays >= 30} {
        error "route: [get_full_name $pin] does not reach the top's registers after 30 delay buffers"
      }
      set net [get_nets [[[sta::sta_to_db_pin $pin] getNet] getName]]
      buffer_loads $delay_buffer $net [list $pin] [expr {[lindex $entry 1] - 3.0}] [lindex $entry 2] \
        block_clock_delay
      incr delays
      sta::worst_slack -max
      set arrival [pin_arrival $pin]
    }
    puts $handle [format "%s: %s %.1f ps on the route, %d delay buffers, registers at about %.1f ps" $stage \
      [get_full_name $pin] $routed $delays [expr {$routed + $arrival - $estimated + $latency}]]
  }
  close $handle
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
file delete $out/route_clock_balance.txt
balance_blocks "first global route"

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
# Hold is not repaired in this stage for now. On this global route the partitions' copies reach the
# lanes' registers up to 205 ps early at FF on 4,320 endpoints (run T4): the top's root clock nets,
# taken round the partitions, are mostly wire and stay slow at FF, while the partitions' clock path is
# mostly cells and speeds up. The repair had not finished its first iteration after 11 minutes, as in
# run T3, and delay on the copy paths would cost the adjacency address its setup at SS. The misses stand
# in signoff/pending until the top's root nets stay off the partitions.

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
