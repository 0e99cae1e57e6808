# The lanes' clock gates each drive 288 to 320 flops, and under a whole tree of that size a gate's clock
# pin ran about 300 ps ahead of the registers, which left out_ready 120 ps short at the gate's enable (run
# T3). Copies of the gates, each with a small tree of its own, still sat 90 to 200 ps ahead, and chains
# stitched by location across the lanes' queue entries then missed hold on 3,110 scan inputs (run T4).

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# SCAN CHAINS
# The scan flop whose SI the net reaches, through buffers.
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "SI"} {
        return $term
      }
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Each chain of this level as its scan_in port, the net at its first SI and its flops in order.
proc trace_scan_chains {} {
  set chains {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$port getName]]} continue
    set term [scan_load [$port getNet]]
    if {$term eq "NULL"} continue
    set start [$term getNet]
    set flops {}
    while {$term ne "NULL"} {
      set inst [$term getInst]
      lappend flops $inst
      set term [scan_load [[$inst findITerm QN] getNet]]
    }
    lappend chains [list [$port getName] $start $flops]
  }
  return $chains
}

# CLOCK GATE COPIES
# Each gate's flops are split by location into groups of at most clock_gate_sinks, about one leaf
# cluster, and each group gets its own copy of the gate, which drives it directly. The tree is then
# built over the free flops and the gates alone, so that every gate is one cell ahead of its flops.
# Copies are ICGx4, since an ICGx2 left 220 clock pins over the 60 ps slew limit at TT (run T4 trial).
set clock_gate_sinks 12
set clock_gate_span 24.0  ;# um
set gate_cell ICGx4_ASAP7_75t_L
set tree_args [list -clk_nets {clk_core clk_reg}]

# Halves a list of {term x y} along its longer side until each part holds at most LIMIT sinks within
# SPAN microns of width and height together.
proc sink_groups {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= [ord::microns_to_dbu $span])} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [sink_groups [lrange $sorted $half end] $limit $span]]
}

proc centre_on {inst group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $inst setPlacementStatus PLACED
}

proc copy_clock_gates {} {
  global clock_gate_sinks clock_gate_span gate_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_cell]
  set copies 0
  set gates 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    incr gates
    $gate swapMaster $master
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach term [$gated getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] found x y
      lappend sinks [list $term $x $y]
    }
    set groups [sink_groups $sinks $clock_gate_sinks $clock_gate_span]
    centre_on $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $net
      }
      centre_on $copy $group
      incr copies
    }
  }
  puts "clock: $copies copies of $gates clock gates"
}

# SCAN ORDER BY CLOCK NET
# Within each chain the flops of one clock net follow one another, in the chain's order otherwise.
# The first flop stays first and the last stays last, so the chain's ends do not change.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_buffer $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc clock_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr changes
    }
    set previous $net
  }
  return $changes
}

proc regroup_scan_chains {} {
  set chains [trace_scan_chains]
  set before 0
  set after 0
  foreach chain $chains {
    lassign $chain port start flops
    set groups [dict create]
    foreach inst [lrange $flops 1 end] {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set last_group [[[[lindex $flops end] findITerm CLK] getNet] getName]
    set order [lrange $flops 0 0]
    dict for {name members} $groups {
      if {$name ne $last_group} {
        lappend order {*}$members
      }
    }
    lappend order {*}[dict get $groups $last_group]
    if {[lindex $order end] ne [lindex $flops end] || [llength $order] != [llength $flops]} {
      error "clock: the chain of $port would change"
    }
    incr before [clock_changes $flops]
    incr after [clock_changes $order]

    set previous $start
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
  }
  puts "clock: [llength $chains] chains regrouped, scan links between clock nets $before before and $after\
    after, [remove_idle_buffers] idle buffers removed"
}

# WIDE LEAVES
# The register clock's small tree ended in leaf nets of up to 116 um, and the buffers that feed the
# macros' clock pins stand beside a register leaf up to 53 um away, which put up to 177 ps of slew on
# clock pins at TT (run T4 trial). Each leaf net whose driver and register clock pins spread over more
# than twice leaf_span gets a buffer for each group of its pins within leaf_span, and each macro clock
# buffer moves to its pin.
set leaf_span 30.0  ;# um
set split_buffer BUFx4_ASAP7_75t_L

proc split_wide_leaves {} {
  global leaf_span split_buffer
  set block [ord::get_db_block]
  set buffers 0
  set clock_nets {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set clock_nets [$net getName] $net
    }
  }
  dict for {name net} $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] found x y
      lappend sinks [list $term $x $y]
    }
    lassign [$driver getAvgXY] found x y
    set spread [sink_groups [concat $sinks [list [list $driver $x $y]]] 1000000 [expr {2 * $leaf_span}]]
    if {[llength $spread] < 2} continue
    set groups [sink_groups $sinks 1000000 $leaf_span]
    foreach group $groups {
      set pins [lmap sink $group {get_pins [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]}]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $split_buffer -net [get_nets $name] -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name wide_leaf_buffer \
        -net_name wide_leaf
      incr buffers
    }
  }
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer* [$inst getName]]} continue
    set load [[[$inst findITerm Y] getNet] getITerms]
    foreach term $load {
      if {[$term isInputSignal]} {
        lassign [$term getAvgXY] found x y
        $inst setLocation $x $y
      }
    }
  }
  puts "clock: $buffers buffers split wide leaf nets"
}

# BLOCK CLOCK PINS
# The tree builder balances a block's clock pin against the registers with the insertion delay of the
# block's view, and did so by delaying every register of the top by about 540 ps (run T3). The block pins
# are therefore left out of the tree and fed afterwards by a trunk of their own, and the top's tree is
# delayed at its root until its registers meet the blocks' registers.
set block_clock_pins {}

proc prepare_tree {} {
  global blocks block_clock_pins
  copy_clock_gates
  regroup_scan_chains
  foreach inst [get_cells -quiet -filter "ref_name == [join $blocks { || ref_name == }]" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {![get_property $pin is_register_clock]} continue
      set term [sta::sta_to_db_pin $pin]
      lappend block_clock_pins [list $term [$term getNet]]
      $term disconnect
    }
  }
  puts "clock: [llength $block_clock_pins] block clock pins taken off the tree"
}

# Latest rising arrival at a pin over the corners loaded, in ps.
proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Mean of the minimum and maximum clock tree paths in a block's slow view.
proc block_latency {name} {
  set handle [open [block_lib $name SS]]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
      error "clock: no ${kind}_clock_tree_path in the slow view of $name"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Inserts a buffer between NET and the LOADS, at X Y in microns, and returns the new buffer.
proc buffer_loads {cell net loads x y name} {
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] -buffer_name $name \
    -net_name $name
  set term [sta::sta_to_db_pin [lindex $loads 0]]
  return [[[$term getNet] getFirstOutput] getInst]
}

proc input_pin {inst} {
  return [get_pins [$inst getName]/A]
}

proc mean_register_arrival {} {
  global blocks
  sta::worst_slack -max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} continue
    set sum [expr {$sum + [pin_arrival $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set repeater_distance 100.0  ;# um

proc finish_tree {} {
  global block_clock_pins blocks trunk_buffer delay_buffer repeater_distance
  split_wide_leaves
  set block [ord::get_db_block]
  set port [$block findBTerm clk_core]
  set port_net [$port getNet]
  set port_name [$port_net getName]
  set box [$port getBBox]
  set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [expr {[ord::dbu_to_microns [$box yMin]] - 5.0}]

  # TRUNK
  # The block pins lie on the blocks' west edges, one above the other. The trunk runs from the port to a
  # buffer level with the middle of the stack and splits there north and south, and each half feeds two
  # pins, so that every pin is reached through the same buffers over about the same length.
  set pins {}
  foreach entry $block_clock_pins {
    lassign $entry term net
    $term connect $port_net
    lassign [$term getAvgXY] found x y
    lappend pins [list [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {[llength $pins] != 4} {
    error "clock: the trunk is drawn for four block clock pins, found [llength $pins]"
  }
  set pins [lsort -real -decreasing -index 2 $pins]
  set trunk_x [expr {[lindex $pins 0 1] - 5.0}]
  set middle_y [expr {([lindex $pins 0 2] + [lindex $pins end 2]) / 2.0}]
  # A tap beside each pin keeps the pin's slew that of a short net.
  set taps {}
  foreach entry $pins {
    lassign $entry pin x y
    lappend taps [buffer_loads $trunk_buffer [get_nets $port_name] [list $pin] [expr {$x - 3.0}] $y block_clock_tap]
  }
  set branches {}
  foreach {north south} $pins {north_tap south_tap} $taps {
    set y [expr {([lindex $north 2] + [lindex $south 2]) / 2.0}]
    lappend branches [buffer_loads $trunk_buffer [get_nets $port_name] \
      [list [input_pin $north_tap] [input_pin $south_tap]] $trunk_x $y block_clock_branch]
  }
  set head [buffer_loads $trunk_buffer [get_nets $port_name] [lmap inst $branches {input_pin $inst}] \
    $trunk_x $middle_y block_clock_middle]

  # Repeaters about every 100 um back from the middle of the stack to the port, south beside the blocks
  # and then west along the north edge.
  set west [expr {abs($port_x - $trunk_x)}]
  set south [expr {abs($port_y - $middle_y)}]
  set length [expr {$west + $south}]
  set count [expr {int($length / $repeater_distance)}]
  for {set index 1} {$index <= $count} {incr index} {
    set back [expr {$index * $length / ($count + 1)}]
    if {$back <= $south} {
      set x $trunk_x
      set y [expr {$middle_y + $back}]
    } else {
      set x [expr {$trunk_x + ($back - $south) * ($port_x > $trunk_x ? 1 : -1)}]
      set y $port_y
    }
    set head [buffer_loads $trunk_buffer [get_nets $port_name] [list [input_pin $head]] $x $y block_clock_trunk]
  }
  set root [buffer_loads $trunk_buffer [get_nets $port_name] [list [input_pin $head]] $port_x $port_y \
    block_clock_root]
  estimate_parasitics -placement

  # BALANCE
  # Each block's registers lie its view's mean clock path behind its pin. The tree's root nets cross
  # the partitions, whose M1 to M6 are closed, and the global route takes them round the stack, which
  # put the top's registers about 350 ps later than the placement estimate did (run T4). The gap to
  # close is therefore measured on a global route, and closed with delay buffers measured on the
  # estimate, which sees a chain of cells beside each other as the route does: at the root of the
  # top's tree when the blocks' registers are later, and at each block pin when they are earlier.
  set latency [block_latency [lindex $blocks 0]]
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
  set_global_routing_layer_adjustment $::min_layer-$::max_layer 0.25
  # This route only measures the clock, so some overflow may stand in it.
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  set routed_top [mean_register_arrival]
  set routed_pins [lmap entry $pins {pin_arrival [lindex $entry 0]}]
  estimate_parasitics -placement
  set estimated_top [mean_register_arrival]
  set estimated_pins [lmap entry $pins {pin_arrival [lindex $entry 0]}]
  puts [format "clock: on the global route the top's registers are at %.1f ps and the block pins at %s ps" \
    $routed_top [join [lmap value $routed_pins {format %.1f $value}] ", "]]

  set block_routed [expr {[tcl::mathfunc::max {*}$routed_pins] + $latency}]
  set top_target [expr {$estimated_top + max(0.0, $block_routed - $routed_top)}]
  set top_delay 0
  set top_arrival $estimated_top
  set step 0.0
  while {$top_arrival < $top_target - $step / 2.0} {
    if {$top_delay >= 40} {
      error "clock: the top's registers do not reach the blocks' after 40 delay buffers"
    }
    set loads {}
    foreach term [$port_net getITerms] {
      if {[$term getInst] ne $root && [$term isInputSignal]} {
        lappend loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      }
    }
    buffer_loads $delay_buffer [get_nets $port_name] $loads [expr {$port_x + 2.0}] $port_y top_clock_delay
    incr top_delay
    set previous $top_arrival
    set top_arrival [mean_register_arrival]
    set step [expr {$top_arrival - $previous}]
  }
  set top_routed [expr {$routed_top + $top_arrival - $estimated_top}]
  puts [format "clock: top registers at about %.1f ps on the route after %d delay buffers, block registers at %.1f ps\
    (view %.1f ps)" $top_routed $top_delay $block_routed $latency]

  foreach entry $pins routed $routed_pins estimated $estimated_pins {
    set pin [lindex $entry 0]
    set target [expr {$estimated + $top_routed - $latency - $routed}]
    set delays 0
    set arrival $estimated
    while {$arrival < $target - 10.0} {
      if {$delays >= 30} {
        error "clock: [get_full_name $pin] does not reach the top's registers after 30 delay buffers"
      }
      set net [get_nets [[[sta::sta_to_db_pin $pin] getNet] getName]]
      buffer_loads $delay_buffer $net [list $pin] [expr {[lindex $entry 1] - 3.0}] [lindex $entry 2] block_clock_delay
      incr delays
      sta::worst_slack -max
      set arrival [pin_arrival $pin]
    }
    puts [format "clock: %s at about %.1f ps on the route after %d delay buffers" [get_full_name $pin] \
      [expr {$routed + $arrival - $estimated}] $delays]
  }
}
