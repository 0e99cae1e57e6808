source flow/load.tcl
source flow/report.tcl
source flow/routed.tcl

# The first round repairs timing and electrical rules on the routed block's extraction. The second
# repairs only slew and capacitance on the extraction of the first round's route, since the nets that
# the first round adds have no extracted wires while it runs (run RT6: five pins at 0.32 to 0.35 ns
# at sign-off, which the placement estimate read at 142 to 217 ps).
set round $::env(ECO_ROUND)
set last [expr {$round == $::env(ECO_ROUNDS)}]
set source [dict get {1 route 2 eco_round1} $round]
set target [expr {$last ? "eco" : "eco_round$round"}]
set prefix [dict get {1 eco 2 eco_round2} $round]

read_timing {SS FF}
read_db $out/$source.odb
set ::clock_tree_built 1
read_constraints func
set_wire_models
set_dont_use $dont_use
foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  unset_dont_use [get_lib_cells "*/${cell}_ASAP7_75t_L */${cell}_ASAP7_75t_R"]
}

# PARASITICS OF THE ROUTED WIRES
# The repairs before detailed routing work on estimates, which missed slew on long hold-buffer nets and
# hold on short scan links (run RT3), so this stage repairs on the routed wires themselves.
foreach corner {SS FF} {
  read_spef -corner $corner $out/$source.spef
}

proc read_mode {mode} {
  read_routed_mode $mode
}

proc lift_case {} {
  foreach port $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet {bist_en$*}] -filter "direction == output"] {
    unset_case_analysis $pin
  }
}

proc report_modes {file} {
  set handle [open $file w]
  foreach mode {func mbist shift} {
    read_mode $mode
    foreach corner {SS FF} {
      puts $handle [format "%-6s %s setup %8.1f tns %10.1f hold %8.1f tns %10.1f ps" $mode $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    lift_case
    puts $handle "$mode slew and capacitance violations:\
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
  }
  close $handle
}
report_modes $out/${prefix}_before.txt

# Locations and masters of every cell, to find the cells that a repair adds, moves or resizes.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

# Unchanged cells are locked while the new and resized ones are legalized, so that only those move.
proc legalize_changes {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![dict exists $before [$inst getName]]} continue
    if {[lindex [dict get $before [$inst getName]] end] ne [$master getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# REPAIR
# The margins are small because the parasitics are the routed ones. Hold keeps 12 ps because flat
# timing reads a partition's hold a few picoseconds worse than the partition alone.
set before [cell_states]
set setup_margin 10  ;# ps
set hold_margin 12   ;# ps
remove_fillers
global_route -start_incremental

# CLOCK BALANCE
# A level that builds its own clock tree balances it again on the extracted wires in the first round.
if {$round == 1 && [file exists flow/$level/clock.tcl]} {
  read_mode func
  source flow/$level/clock.tcl
  balance_routed_clock $out/eco_clock_balance.txt
}
foreach mode {func mbist shift} {
  read_mode $mode
  lift_case
  repair_design -slew_margin 10 -cap_margin 10
}
if {$round == 1} {
  foreach mode {func mbist} {
    read_mode $mode
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
  }
  foreach mode {func mbist shift} {
    read_mode $mode
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 10
  }
}

# SLEW FROM WIRE RESISTANCE
# repair_design leaves a pin whose slew comes from the wire itself rather than its driver (run RT7:
# 0.325 ns at the far end of 140 um from a BUFx6f whose own output slew was 45 ps). In the last round
# each such load, still over the limit less the margin, gets a buffer of its own halfway between
# driver and load.
if {$last} {
  read_mode func
  set_max_transition [expr {0.9 * 320}] [current_design]
  report_check_types -max_slew -violators -corner SS > $out/${prefix}_wire_slew.txt
  set split_loads [dict create]
  set handle [open $out/${prefix}_wire_slew.txt]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    dict lappend split_loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
  close $handle
  set split 0
  dict for {name loads} $split_loads {
    set driver [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set x [expr {$driver_x / 2.0}]
    set y [expr {$driver_y / 2.0}]
    foreach load $loads {
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x / (2.0 * [llength $loads])}]
      set y [expr {$y + $load_y / (2.0 * [llength $loads])}]
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $name] -load_pins $loads \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name wire_slew_buffer -net_name wire_slew
    incr split
  }
  puts "eco: $split nets split for slew along the wire"
}
legalize_changes $before
global_route -end_incremental -congestion_report_file $out/${prefix}_congestion.rpt

set touched 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set now [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  incr touched
}

# ROUTING FROM THE GUIDES
# Routing only the changed nets around the old wires stalled at about 1,100 markers (run RT4), so every
# signal wire is removed and the whole block is routed again from its guides, which keeps the untouched
# nets on their global routes. A round that changes nothing keeps its wires and the last round's report.
set rerouted 0
set drc_report $out/${prefix}_drc.rpt
if {$touched == 0} {
  set drc_report $out/eco_drc.rpt
}
foreach net [[ord::get_db_block] getNets] {
  if {$touched == 0 || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: round $round, $touched cells moved, resized or added, $rerouted wires removed for rerouting"

# DETAILED ROUTE
# The router can stop on a pin of an untouched net that has lost its access points beside a new
# cell (DRT-1231). That net's wire is removed too and the route runs again.
set attempt 1
while {$rerouted && [catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1} message]} {
  set handle [open $::env(STAGE_LOG)]
  set log [read $handle]
  close $handle
  set blocked {}
  foreach {line inst_name term_name} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log] {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name after DRT-1231"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend blocked [$net getName]
    }
  }
  if {$attempt >= 4 || ![llength $blocked]} {
    error "eco: detailed routing failed: $message"
  }
  puts "eco: route attempt $attempt stopped on pins without access; wires removed from [join [lsort -unique $blocked]]"
  incr attempt
}
set antenna_violations [check_antennas -report_file $out/${prefix}_antennas.txt]
if {![file exists $drc_report]} {
  error "eco: no router report $drc_report"
}
set drc_count 0
set handle [open $drc_report]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $handle
puts "eco: $drc_count DRC markers, $antenna_violations antenna violations"

# FILL
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
check_placement -verbose
global_connect

set handle [open $out/${prefix}_counts.txt w]
puts $handle "cells_changed $touched"
puts $handle "nets_rerouted $rerouted"
puts $handle "drc_markers $drc_count"
puts $handle "antenna_violations $antenna_violations"
close $handle
write_db $out/$target.odb
