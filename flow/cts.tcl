source flow/load.tcl
source flow/report.tcl

# Setup is repaired at SS and hold at FF, so both corners are loaded.
read_timing {SS FF}
read_db $out/place.odb
read_constraints func
set_wire_models
set_dont_use $dont_use
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the registers. Their clock
# pins therefore leave the clock net for the tree and join the nearest register leaf after it.
set macro_clocks {}
foreach inst [get_cells -filter "ref_name =~ fakeram7_*" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock]} continue
    set term [sta::sta_to_db_pin $pin]
    lappend macro_clocks [list $term [$term getNet]]
    $term disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# A level with hardened blocks brings its own steps around the tree in flow/LEVEL/clock.tcl:
# prepare_tree runs before the tree builder and finish_tree after the macro clock leaves, tree_args
# adds to the tree builder's options, and dedicated_clock_nets lists branches that no macro joins.
set tree_args {}
set dedicated_clock_nets {}
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
}
if {[llength [info procs prepare_tree]]} {
  prepare_tree
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx4_ASAP7_75t_L

# The repair after the tree can stop on a net with the tree's non-default rule (ODB-0445), so the
# tree is built without one.
# Leaf clusters are kept small and narrow, to hold every register clock pin under the 60 ps slew limit.
set cluster_diameter 30  ;# um
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets -apply_ndr none {*}$tree_args
set_propagated_clock [all_clocks]

# The tree builder can hang a register on a branch net beside the next level's buffers, where the
# wide net breaks the clock pin slew limit. Such a register gets a leaf buffer of its own.
set tree_masters [lmap name $clock_buffers {[ord::get_db] findMaster $name}]
set branch_sinks {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ni $tree_masters} continue
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [$inst getMaster] ni $tree_masters} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      dict lappend branch_sinks [$net getName] [get_full_name $pin]
      break
    }
  }
}
dict for {name pins} $branch_sinks {
  insert_buffer -buffer_cell $macro_clock_buffer -net [get_nets $name] -load_pins [get_pins $pins] \
    -buffer_name branch_clock_buffer -net_name branch_clock
  puts "cts: [llength $pins] register clock pins on the branch net $name take a leaf buffer"
}

# Leaf nets of the register tree: nets of tree buffers that reach register clock pins. A leaf below a
# clock gate is no place for a macro, so each candidate is traced back to the macro's own clock net,
# through the tree's buffers and the wire buffers that the clock net repair puts on the root. Nor is a
# branch that a level keeps for some registers alone (dedicated_clock_nets), so the trace stops there.
proc tree_root {net} {
  while {1} {
    if {[$net getName] in $::dedicated_clock_nets} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input [$term getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
}

set leaves {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ni $tree_masters} continue
  dict set leaves [$net getName] [list $driver [[tree_root $net] getName]]
}
puts "cts: [dict size $leaves] leaf nets"

foreach entry $macro_clocks {
  lassign $entry term root_net
  lassign [$term getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf driver root
    if {$root ne [$root_net getName]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of [$root_net getName] for [[$term getInst] getName]"
  }
  # On the leaf itself, the macro's pin load and wire put it well behind the registers, and on the
  # net above the leaf they delay every register below. It gets a leaf buffer of its own instead,
  # beside the nearest leaf buffer and fed from the same net.
  set leaf_buffer [[lindex [dict get $leaves $best] 0] getInst]
  foreach buffer_term [$leaf_buffer getITerms] {
    if {[$buffer_term isInputSignal]} {
      set parent [$buffer_term getNet]
    }
  }
  $term connect $parent
  lassign [$leaf_buffer getLocation] buffer_x buffer_y
  insert_buffer -buffer_cell $macro_clock_buffer -net [get_nets [$parent getName]] \
    -load_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] \
    -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]] \
    -buffer_name macro_clock_buffer -net_name macro_clock
  puts [format "cts: %s/%s below %s, %.1f um from the leaf %s" [[$term getInst] getName] [[$term getMTerm] getName] \
    [$parent getName] [ord::dbu_to_microns $best_distance] $best]
}

# FAR REGISTERS
# The tree builder can hang a register on a leaf whose buffer stands far outside the cluster, and the
# long wire then breaks the clock pin slew limit (67.6 ps at TT, 69 um from its leaf buffer, in run
# MS10's partition). Such a register moves to the leaf buffer's input net, through a leaf buffer of its
# own beside it, so that it keeps the depth of its leaf. A level with a finish_tree step of its own places
# its registers on port branches and gate copies and balances them itself, and this step broke that at
# the top (78 registers moved, reset synchronisers among them, one then left with no clock arrival), so
# it runs only where a level has none.
set far_candidates [all_registers -clock_pins]
if {[llength [info procs finish_tree]]} {
  set far_candidates {}
}
set far_sinks {}
foreach pin $far_candidates {
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  if {$net eq "NULL" || [[[$term getInst] getMaster] isBlock]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ni $tree_masters} continue
  lassign [$term getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  if {$distance > $cluster_diameter} {
    lappend far_sinks [list $term [[[$driver getInst] findITerm A] getNet] $x $y $distance]
  }
}
foreach sink $far_sinks {
  lassign $sink term parent x y distance
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  $term disconnect
  $term connect $parent
  insert_buffer -buffer_cell $macro_clock_buffer -net [get_nets [$parent getName]] -load_pins [get_pins $name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name far_clock_buffer \
    -net_name far_clock
  puts [format "cts: %s %.1f um from its leaf buffer, now below %s" $name $distance [$parent getName]]
}
puts "cts: [llength $far_sinks] registers far from their leaf buffer"

if {[llength [info procs finish_tree]]} {
  finish_tree
}

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_stage cts_tree

# ELECTRICAL AND TIMING REPAIR
# Case analysis leaves the nets of the other modes constant, and the repair passes over constant nets,
# so each mode is read in turn. Hold carries a margin, since the FF view of a macro and flat timing
# across the levels each leave a few picoseconds that this session does not see.
proc read_mode {mode} {
  foreach port $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  read_constraints $mode
  estimate_parasitics -placement
}

# repair_design passes over nets that case analysis holds constant, which would leave scan_en and
# test_mode on single drivers, so the mode levels are lifted while it runs, as in placement.
proc lift_case {} {
  foreach port $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet {bist_en$*}] -filter "direction == output"] {
    unset_case_analysis $pin
  }
}

set setup_margin 20  ;# ps
set hold_margin 10   ;# ps
foreach mode {func mbist shift} {
  read_mode $mode
  lift_case
  repair_design
}
foreach mode {func mbist} {
  read_mode $mode
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
}
# Scan links and clock gate branches need many small delays, so hold takes the kit's delay cells,
# which the platform bars along with every other *xp* cell. The two smallest go first, so that a
# path short of a few picoseconds is not given a whole HB4.
# The BIST collar muxes share their last stage with the functional paths into the macros, so hold
# is repaired in mbist first, where it can see the BIST setup, and setup is checked again after.
# Hold keeps a wider setup margin here, because the global route slows the long port and collar
# wires that placement estimates short.
foreach cells {{HB1xp67 HB2xp67} {HB3xp67 HB4xp67}} {
  foreach cell $cells {
    unset_dont_use [get_lib_cells "*/${cell}_ASAP7_75t_L */${cell}_ASAP7_75t_R"]
  }
  foreach mode {mbist func shift} {
    read_mode $mode
    repair_timing -hold -hold_margin $hold_margin -setup_margin 50 -max_buffer_percent 40
  }
}
foreach mode {mbist func} {
  read_mode $mode
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
}
detailed_placement
check_placement -verbose

# REPORTS
set handle [open $out/cts_modes.txt w]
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
report_stage cts
report_clock_skew > $out/cts_skew.txt
report_clock_latency -include_internal_latency >> $out/cts_skew.txt
write_db $out/cts.odb
