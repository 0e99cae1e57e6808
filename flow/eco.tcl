source flow/load.tcl
source flow/report.tcl
source flow/routed.tcl
source flow/eco_steps.tcl

# The first round repairs timing and electrical rules on the routed block's extraction. The second
# repairs slew and capacitance on the extraction of the first round's route, since the nets that
# the first round adds have no extracted wires while it runs (run RT6: five pins at 0.32 to 0.35 ns
# at sign-off, which the placement estimate read at 142 to 217 ps). It repairs setup and hold again
# only where its own edits have made them worse.
set round $::env(ECO_ROUND)
set last [expr {$round == $::env(ECO_ROUNDS)}]
set source [dict get {1 route 2 eco_round1} $round]
set prefix [dict get {1 eco 2 eco_round2} $round]

read_timing {SS FF}
read_db $out/$source.odb
set ::clock_tree_built 1
set_wire_models
set_dont_use $dont_use

# DELAY CELLS
# The kit's delay cells are free during the hold repair alone. Free from the start, they became
# repeaters in repair_design (run T8: six HB1 on nets of about 120 um, with slew up to 452 ps).
set delay_cells {}
foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  lappend delay_cells {*}[get_lib_cells "*/${cell}_ASAP7_75t_L */${cell}_ASAP7_75t_R"]
}

# PARASITICS OF THE ROUTED WIRES
# The repairs before detailed routing work on estimates, which missed slew on long hold-buffer nets and
# hold on short scan links (run RT3), so this stage repairs on the routed wires themselves.
foreach corner {SS FF} {
  read_spef -corner $corner $out/$source.spef
}

# No mode is read before the wires. The port delays count from the register nearest the mean clock
# arrival, and those of a mode read without wires stay beside the ones that later modes set.
set start_slacks [report_modes $out/${prefix}_before.txt 1]

# HOLD REPAIR
# repair_timing -hold judges a new buffer by the best setup slack among the loads that it puts behind
# the buffer, and beyond that only by the worst setup slack of the mode read. A delay cell can then go
# ahead of loads with no setup to spare, and the repair in shift, with its 5 ns period, sees no setup
# limit from func at all (runs MS1 and T10: the egress input out_ready lost 46.3 and 109.3 ps at SS
# behind hold buffers on its input buffer's net). So every buffer that the repair adds is checked
# against the setup slack of each of its loads, worst over every mode and both corners. A load under
# the setup margin goes back to the buffer's input net, and a buffer left without loads is removed.
# The repair then runs again with those input nets kept from it, so that it pads further along.
set hold_passes 3

proc repair_hold_checked {modes} {
  global setup_margin hold_margin delay_cells hold_passes
  set block [ord::get_db_block]
  set kept_nets {}
  for {set pass 1} {$pass <= $hold_passes} {incr pass} {
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    unset_dont_use $delay_cells
    foreach mode $modes {
      read_routed_mode $mode
      repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 10
    }
    set_dont_use $delay_cells
    set added {}
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        lappend added $inst
      }
    }
    move_to_loads $added
    set input_nets [take_back_hold_buffers $added]
    puts "eco: hold pass $pass, [llength $added] buffers added, loads taken back on [llength $input_nets] nets"
    if {![llength $input_nets]} break
    foreach net $input_nets {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
      }
    }
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
}

# HOLD BUFFERS BESIDE THEIR LOADS
# The repair places a buffer between its driver and its loads, so on a long wire a delay cell drives
# part of the wire, and its new nets have no extracted wire until the round is routed. On run MS3 the
# partition's first round put an HB4xp67 61 um from the input buffer of seg_data[268], which read
# about 60 ps before routing and 216 ps after it, and setup missed by 124.8 ps. Each new buffer is
# moved to the middle of its loads before it is judged, so that the long wire stays on the stronger
# driver that had it before. A chain of buffers is moved from its last buffer back.
proc move_to_loads {buffers} {
  for {set sweep 0} {$sweep < 4} {incr sweep} {
    foreach inst [lreverse $buffers] {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set sum_x 0.0
      set sum_y 0.0
      set loads 0
      foreach term [[$output getNet] getITerms] {
        if {[$term getInst] eq $inst} continue
        lassign [$term getAvgXY] found x y
        if {!$found} {
          lassign [[$term getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
      if {!$loads} continue
      $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
    }
  }
}

# The name of a cell pin as the timer knows it.
proc term_pin {term} {
  return [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# Returns the input nets of the buffers that lost loads.
proc take_back_hold_buffers {buffers} {
  global setup_margin
  set checked {}
  foreach inst $buffers {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getBTermCount]} {
      puts "eco: [$inst getName] drives a port and is kept as it is"
      continue
    }
    lappend checked $inst
  }
  set worst [dict create]
  foreach mode {func mbist shift} {
    read_routed_mode $mode
    foreach inst $checked {
      foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {[$term getInst] eq $inst} continue
        set pin [term_pin $term]
        if {$pin eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {![dict exists $worst $term] || $slack < [lindex [dict get $worst $term] 0]} {
          dict set worst $term [list $slack $mode]
        }
      }
    }
  }
  set input_nets {}
  foreach inst $checked {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set moved 0
    set left 0
    foreach term [$output_net getITerms] {
      if {[$term getInst] eq $inst} continue
      if {[dict exists $worst $term] && [lindex [dict get $worst $term] 0] < $setup_margin} {
        lassign [dict get $worst $term] slack mode
        puts [format "eco: %s/%s taken from %s %s, setup %.1f ps in %s" [[$term getInst] getName] \
          [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getName] $slack $mode]
        $term disconnect
        $term connect $input_net
        incr moved
      } else {
        incr left
      }
    }
    if {!$moved} continue
    lappend input_nets $input_net
    if {!$left} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
  }
  return [lsort -unique $input_nets]
}

# REPAIR
# The margins are small because the parasitics are the routed ones. Hold keeps 12 ps because flat
# timing reads a partition's hold a few picoseconds worse than the partition alone.
set before [cell_states]
set before_nets [net_states]
set setup_margin 10  ;# ps
set hold_margin 12   ;# ps
remove_fillers
global_route -start_incremental

# CLOCK BALANCE
# A level that builds its own clock tree balances it again on the extracted wires in the first round.
# The top pads the hold of every path out of a partition to block_hold_margin here, since a
# partition's timing model gives each output its latest clock-to-output arrival. Flat timing of MS3's
# top read hold at SS 28.9 ps below the top's own figure on u_part1/cp_data[241] into
# u_lane1.lane_word[241] (-0.5 ps), past the 30 ps that the clock script sets, and on the path with
# the least flat hold of MS2's top the two were 39.5 ps apart (run H2). The ECO therefore pads those
# paths to 45 ps, which leaves at least 5 ps of flat hold on both.
if {$round == 1 && [file exists flow/$level/clock.tcl]} {
  read_routed_mode func
  source flow/$level/clock.tcl
  set block_hold_margin 45.0  ;# ps
  balance_routed_clock $out/eco_clock_balance.txt
}
foreach mode {func mbist shift} {
  read_routed_mode $mode
  lift_case
  repair_design -slew_margin 10 -cap_margin 10
}
if {$round == 1} {
  foreach mode {func mbist} {
    read_routed_mode $mode
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
  }
  repair_hold_checked {func mbist shift}
}

# SLEW FROM WIRE RESISTANCE
# repair_design leaves a pin whose slew comes from the wire itself rather than its driver (run RT7:
# 0.325 ns at the far end of 140 um from a BUFx6f whose own output slew was 45 ps). In the last round
# each such load, still over the limit less the margin, gets a buffer of its own halfway between
# driver and load.
if {$last} {
  read_routed_mode func
  set_max_transition [expr {0.9 * 320}] [current_design]
  report_check_types -max_slew -violators -corner SS > $out/${prefix}_wire_slew.txt
  # the kit's limit again, for the repairs below
  set_max_transition 320 [current_design]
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

# SETUP AND HOLD IN THE LAST ROUND
# The first round's setup and hold repairs see no wires on the nets they add, and the last round's
# slew repair and splits can cost setup or hold too, and no later stage repairs either (run E1's
# reference build: setup -7.9 ps at SS on the first round's extraction, -11.4 ps at the final stage).
# So each mode is read again after the last round's other repairs, and where its setup or hold is
# under the margin, that mode is repaired, hold with the same check as in the first round.
# The last round's own edits are routed with no round after them, and their nets lose the extracted
# wire while it runs: on run MS5 two resized cells left the partition at +12.2 ps before routing and
# -5.6 ps after it. Setup is therefore repaired to a wider margin here. Buffer removal stays out of
# this repair: on the same partition at this margin it stopped OpenROAD (signal 11 in
# rsz::Resizer::stitchTrees, from UnbufferMove), and a removed buffer routes its whole net again.
set last_setup_margin 25  ;# ps
if {$last} {
  set hold_modes {}
  foreach mode {func mbist shift} {
    read_routed_mode $mode
    lassign [mode_slacks] setup hold
    lassign [dict get $start_slacks $mode] start_setup start_hold
    puts [format "eco: %s after the slew repairs, setup %.1f ps (%.1f at the start), hold %.1f ps (%.1f)" \
      $mode $setup $start_setup $hold $start_hold]
    if {$setup < $last_setup_margin} {
      repair_timing -setup -setup_margin $last_setup_margin -repair_tns 100 -max_passes $repair_passes \
        -skip_buffer_removal
    }
    if {$hold < $hold_margin} {
      lappend hold_modes $mode
    }
  }
  if {[llength $hold_modes]} {
    repair_hold_checked $hold_modes
  }
  foreach mode {func mbist shift} {
    read_routed_mode $mode
    lassign [mode_slacks] setup hold
    puts [format "eco: %s before routing, setup %.1f ps, hold %.1f ps" $mode $setup $hold]
  }
}
legalize_changes $before
global_route -end_incremental -congestion_report_file $out/${prefix}_congestion.rpt

# ROUTING OF THE CHANGED NETS
# Only the nets on new, resized or moved cells, and the nets whose pins changed, lose their wires.
# They are routed in sessions of their own (flow/route_changes.tcl). A round that changes nothing
# keeps its wires and the last round's report.
set changed [changed_cells $before]
set rerouted 0
if {[llength $changed]} {
  set rerouted [remove_changed_wires $changed $before_nets]
} else {
  file copy -force $out/[dict get {1 route_drc.rpt 2 eco_drc.rpt} $round] $out/${prefix}_drc.rpt
}
puts "eco: round $round, [llength $changed] cells moved, resized or added, $rerouted nets to route"
write_unrouted $prefix [dict create cells_changed [llength $changed] nets_rerouted $rerouted]
