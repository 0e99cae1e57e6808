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
# The gates above port registers are not copied: a copy's delay follows its load of 1 to 12 flops, which
# spread one lane's output registers over 70 ps (run L2). Each keeps its flops under a tree of its own.
# The gate then sits about 160 ps ahead of its flops, and its enable from out_ready has that much less
# time. Copies of 80 flops under trees of their own, and copies of exactly 10 flops at any width, tried to
# win some of it back, gave a port skew of 96.5 and 68.1 ps at the tree stage (run L2).
set clock_gate_sinks 12
set clock_gate_span 24.0  ;# um
set gate_cell ICGx4_ASAP7_75t_L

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

proc copy_clock_gates {port_gates} {
  global clock_gate_sinks clock_gate_span gate_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_cell]
  set copies 0
  set gates 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    incr gates
    $gate swapMaster $master
    if {[$gate getName] in $port_gates} continue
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
  puts "clock: $copies copies of $gates clock gates, [llength $port_gates] of them above port registers"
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

# The dedicated branch net above NET, through the tree's buffers, or nothing.
proc dedicated_branch {net} {
  while {[$net getName] ni $::dedicated_clock_nets} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [$net getName]
}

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
  # A port branch keeps one depth: when one of its leaves is wide, every leaf below it takes a buffer.
  set leaves {}
  set wide_branches {}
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
    set wide [expr {[llength [sink_groups [concat $sinks [list [list $driver $x $y]]] 1000000 [expr {2 * $leaf_span}]]] > 1}]
    set branch [dedicated_branch $net]
    if {$wide && $branch ne ""} {
      lappend wide_branches $branch
    }
    lappend leaves [list $name $sinks $wide $branch]
  }
  foreach leaf $leaves {
    lassign $leaf name sinks wide branch
    if {!$wide && ($branch eq "" || $branch ni $wide_branches)} continue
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

# BLOCK CLOCK PINS AND REGION ROOTS
# The tree builder balances a block's clock pin against the registers with the insertion delay of the
# block's view, and did so by delaying every register of the top by about 540 ps (run T3). The block pins
# are therefore left out of the tree and fed afterwards by a trunk of their own.
# One tree over the whole die put its root nets across the partitions, whose M1 to M6 are closed, and the
# global route took them round the stack (run T4). The top's clock path was then mostly wire, level with
# the partitions' at SS and about 200 ps later at FF. The core clock's loads are therefore split into a
# west and an east tree, each rooted in its own strip, and every net from the port to a root runs along
# the north band and down a strip through repeaters.
set block_clock_pins {}
set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set repeater_distance 100.0  ;# um
set feed_offset 12.0         ;# um, between a strip's feed and the partitions
# The tree builder skips a net whose driver is one of its own buffer cells, taking the tree as built, so
# each region root is a cell outside its list.
set region_root_buffer BUFx12f_ASAP7_75t_L

proc stack_box {} {
  global blocks
  set boxes [lmap inst [get_cells -filter "ref_name == [lindex $blocks 0]" *] {[sta::sta_to_db_inst $inst] getBBox}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [lmap value [list $left $bottom $right $top] {ord::dbu_to_microns $value}]
}

# Inserts a buffer between NET and the LOADS, at X Y in microns, and returns the new buffer. The new net
# takes a name of its own, since a net named like its driver is declared twice in the written netlist.
proc buffer_loads {cell net loads x y name} {
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] -buffer_name $name \
    -net_name ${name}_net
  set term [sta::sta_to_db_pin [lindex $loads 0]]
  return [[[$term getNet] getFirstOutput] getInst]
}

proc input_pin {inst} {
  return [get_pins [$inst getName]/A]
}

# FEEDS FROM THE PORT
# Repeaters about every repeater_distance from HEAD back to the clock port, up HEAD's own column and then
# along the north band, and a buffer below the port.
proc feed_from_port {head name} {
  global trunk_buffer repeater_distance
  set block [ord::get_db_block]
  set port [$block findBTerm clk_core]
  set port_net [[$port getNet] getName]
  set box [$port getBBox]
  set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [expr {[ord::dbu_to_microns [$box yMin]] - 5.0}]
  lassign [lmap value [$head getLocation] {ord::dbu_to_microns $value}] head_x head_y
  set along [expr {abs($port_x - $head_x)}]
  set up [expr {abs($port_y - $head_y)}]
  set length [expr {$along + $up}]
  set count [expr {int($length / $repeater_distance)}]
  for {set index 1} {$index <= $count} {incr index} {
    set back [expr {$index * $length / ($count + 1)}]
    if {$back <= $up} {
      set x $head_x
      set y [expr {$head_y + $back}]
    } else {
      set x [expr {$head_x + ($back - $up) * ($port_x > $head_x ? 1 : -1)}]
      set y $port_y
    }
    set head [buffer_loads $trunk_buffer [get_nets $port_net] [list [input_pin $head]] $x $y ${name}_repeater]
  }
  return [buffer_loads $trunk_buffer [get_nets $port_net] [list [input_pin $head]] $port_x $port_y ${name}_port]
}

# PORT REGISTERS
# Port skew is judged over the registers on port paths, 1,472 of the core clock's flops: the lanes' output
# registers and control registers, in_ready and the ingress registers. Left to the tree builder among the
# 12,000 queue flops of the east strip, they hung on leaves of every depth, and on run MS1's tree stage
# (placement estimate) they spread from 680 to 774 ps about a mean of 716: the output registers' gate copies
# of one lane over 84 ps, and lane 3's control registers behind wide leaf buffers up to 58 ps late. They
# therefore get a branch of their own in each strip: one root for the clock gates above port registers and
# one for the free port registers, each with its own tree, so that every port register sits at the same
# depth. The two roots of a strip are balanced against each other and against the strip's other branches
# like any branch (balance_clock).
proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [[$inst getMaster] getName]]
}

# Flops reached from the core clock's data inputs, or reaching its data outputs, through logic alone.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(in_valid|in_desc|out_ready)} $name]} {
      lappend inputs [$bterm getNet]
    } elseif {[regexp {^(in_ready|out_valid|out_copy)} $name]} {
      lappend outputs [$bterm getNet]
    }
  }

  # Forward from the inputs
  set pending $inputs
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      if {[is_register $inst]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }

  # Backward from the outputs
  set pending $outputs
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      dict set registers [$inst getName] $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
  return [dict values $registers]
}

# Moves the port registers' clock pins, and the clock gates above port registers, from each strip's root
# net to two port roots beside their loads, and returns the new roots' nets. The tree builder would take a
# port root's input for one more sink and hang it on a leaf of the strip's tree, so the input is left open
# while the trees are built and joins the strip's root again afterwards (join_port_branches).
set port_branch_inputs {}
# The clock gates whose flops include a port register.
proc port_gates {} {
  set gates {}
  foreach inst [port_registers] {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend gates [[$driver getInst] getName]
    }
  }
  return [lsort -unique $gates]
}

proc port_branches {roots} {
  global region_root_buffer
  set gates [dict create]
  set free [dict create]
  foreach inst [port_registers] {
    set clock [[$inst findITerm CLK] getNet]
    set driver [$clock getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set gates [[$driver getInst] getName] [$driver getInst]
    } else {
      dict set free [$inst getName] $inst
    }
  }
  set nets {}
  dict for {side root} $roots {
    set root_net [[$root findITerm Y] getNet]
    foreach kind {gates free} {
      set loads {}
      set sum_x 0.0
      set sum_y 0.0
      foreach inst [dict values [set $kind]] {
        set term [$inst findITerm CLK]
        if {[$term getNet] ne $root_net} continue
        lappend loads [get_pins [$inst getName]/CLK]
        lassign [$term getAvgXY] found x y
        set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
        set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
      }
      if {![llength $loads]} continue
      set count [llength $loads]
      set branch [buffer_loads $region_root_buffer [get_nets [$root_net getName]] $loads \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}] clock_${side}_port_$kind]
      lappend nets [[[$branch findITerm Y] getNet] getName]
      [$branch findITerm A] disconnect
      lappend ::port_branch_inputs [list $branch $root]
      puts [format "clock: %d port %s on the %s port branch %s" $count \
        [expr {$kind eq "gates" ? "clock gates" : "registers"}] $side [$branch getName]]
    }
  }
  if {![llength $nets]} {
    error "clock: no port registers found on the region roots"
  }
  foreach gate [dict values $gates] {
    lappend nets [[[$gate findITerm GCLK] getNet] getName]
  }
  return $nets
}

# Arrival at the port registers on the parasitics loaded, as port skew is judged: each register against
# the mean of all of them. Groups are the lanes' output registers (named after their ports), the lanes'
# control registers and the west strip's registers.
proc report_port_arrivals {stage file} {
  sta::worst_slack -max
  set groups [dict create]
  set all {}
  foreach inst [port_registers] {
    set name [$inst getName]
    set arrival [pin_arrival [get_pins $name/CLK]]
    set group "west strip"
    if {[regexp {^(u_lane\d)\.} $name -> lane]} {
      set group "$lane control"
    }
    regexp {^\\?(out_copy\d|out_valid)} $name -> group
    dict lappend groups $group $arrival
    lappend all $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set handle [open $file a]
  puts $handle [format "%s: %d port registers, mean %.1f ps, from %.1f to %.1f, port skew %.1f ps" $stage \
    [llength $all] $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
  dict for {group values} $groups {
    puts $handle [format "%s:   %-16s %4d  mean %6.1f  from %6.1f to %6.1f ps" $stage $group [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
  close $handle
}

# The tree builder can clone a branch buffer while its input is open (run MS11: a clone of the west port
# branch, which holds 1,046 port registers, left half of them with no clock), so every clone joins too.
proc join_port_branches {} {
  foreach entry $::port_branch_inputs {
    lassign $entry branch root
    set root_net [[$root findITerm Y] getNet]
    [$branch findITerm A] connect $root_net
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "clone_*_[$branch getName]" [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
        [$inst findITerm A] connect $root_net
        puts "clock: [$inst getName], a copy of [$branch getName], joins its root"
      }
    }
  }
}

proc prepare_tree {} {
  global blocks block_clock_pins tree_args region_root_buffer feed_offset
  copy_clock_gates [port_gates]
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

  # Each load of the core clock joins the tree of its side of the stack, and each root stands beside
  # the stack at its loads' mean height.
  lassign [stack_box] left bottom right top
  set middle [expr {($left + $right) / 2.0}]
  set port_net [[[ord::get_db_block] findBTerm clk_core] getNet]
  set loads [dict create west {} east {}]
  foreach term [$port_net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    set side [expr {[ord::dbu_to_microns $x] < $middle ? "west" : "east"}]
    dict lappend loads $side [list [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] \
      [ord::dbu_to_microns $y]]
  }
  set clock_nets {}
  set roots [dict create]
  foreach side {west east} {
    set entries [dict get $loads $side]
    if {![llength $entries]} {
      error "clock: no core clock loads on the $side side"
    }
    set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set x [expr {$side eq "west" ? $left - $feed_offset : $right + $feed_offset}]
    set root [buffer_loads $region_root_buffer [get_nets [$port_net getName]] [lmap entry $entries {lindex $entry 0}] \
      $x $y clock_${side}_root]
    lappend clock_nets [[[$root findITerm Y] getNet] getName]
    dict set roots $side $root
    puts [format "clock: %d core clock loads on the %s tree, root at %.1f %.1f um" [llength $entries] $side $x $y]
  }
  set ::dedicated_clock_nets [port_branches $roots]
  lappend clock_nets {*}$::dedicated_clock_nets

  # Each root's feed is built before the tree, so that the net left on the port is short. Left long, it
  # took the tree builder's wire buffers straight across the partitions.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(west|east)_root} [$inst getName] -> side]} {
      feed_from_port $inst clock_$side
    }
  }
  set tree_args [list -clk_nets [concat $clock_nets clk_reg]]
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

# PORT NETS
# The hold repairs take the first driver on a failing path that has room for a delay, and on an input
# that is the port itself. In shift, where the core clock runs at 5 ns, every port net has room, so on
# run T7 a 129 ps HB4 went on in_desc[15] ahead of its input buffer, whose other branch is the ingress
# setup path, for a hold miss on the branch into tail_desc_q alone; func then missed setup by 20.9 ps.
# Each functional input's net from its port to its input buffer is therefore kept from the repairs
# (dont_touch, stored in the database for the later stages), and a hold delay goes below the buffer,
# on the branch that needs it. The scan inputs stay free, since their long nets into the partitions
# need repeaters.
proc keep_port_nets {} {
  set kept 0
  set free {}
  foreach port [get_ports {in_valid in_desc[*] out_ready[*] reg_req reg_we reg_addr[*] reg_wdata[*]}] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      set_dont_touch [get_nets [$net getName]]
      incr kept
    } else {
      lappend free [get_full_name $port]
    }
  }
  puts "clock: $kept port nets kept from repair; left free, not ending in one buffer: [llength $free] $free"
}

proc finish_tree {} {
  global block_clock_pins trunk_buffer out
  join_port_branches
  split_wide_leaves
  keep_port_nets
  set port_net [[[ord::get_db_block] findBTerm clk_core] getNet]
  set port_name [$port_net getName]

  # BLOCK TRUNK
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
  feed_from_port $head block_clock
  estimate_parasitics -placement

  # BALANCE
  # This route only measures the clock, so some overflow may stand in it.
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_min_layer-$::max_layer
  set_global_routing_layer_adjustment $::min_layer-$::max_layer 0.25
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  file delete $out/cts_clock_balance.txt
  balance_clock "tree stage" 0 $out/cts_clock_balance.txt
  estimate_parasitics -global_routing
  report_port_arrivals "tree stage" $out/cts_clock_balance.txt
}

# CLOCK BALANCE
# Registers of the core clock below a region root, found by following the tree down through its
# buffers and clock gates.
proc region_registers {root} {
  set output [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]
  set nets [list [[$root findITerm $output] getNet]]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    # The tree builder's dummy loads are buffers without an output net.
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  sta::worst_slack -max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The tree builder gives the free flops below a root a tree of their own beside the clock gates' tree,
# and the two came out up to 250 ps apart (run T5). Each root's branches are therefore balanced first,
# with delay buffers ahead of the earlier ones. Every block's registers then lie its view's mean clock
# path behind its pin, and each tree's registers should meet them. The gaps are measured on the global
# route whose parasitics are loaded, because the estimate can draw a net straight that the route takes
# round the stack. They are closed with delay buffers counted on the placement estimate, which sees a
# chain of adjacent cells as the route does: at a branch, at a tree's root or at a block pin, wherever
# the registers are earlier than the latest group by more than half a buffer's delay.
set delay_step 25.0  ;# ps, one delay buffer at SS
# The free port registers, most of them behind the inputs, are clocked this much ahead of the output
# registers, which make most of the port registers' mean. An input then meets hold with its minimum
# input delay of 0 through its input buffer alone (run L2's tree stage: -15.2 ps at head_remain[8] with
# the branches level), and its 380 ps budget leaves the setup room.
set port_input_lead 20.0  ;# ps

proc delay_input {inst} {
  set term [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [get_pins [$inst getName]/$term]
}

# Delays INST's input by buffers at its side until the mean arrival of PINS reaches GOAL on the
# estimate, and returns the number of buffers and the arrival reached.
proc delay_until {inst pins goal name} {
  global delay_buffer delay_step
  set arrival [mean_arrival $pins]
  set delays 0
  while {$arrival < $goal - $delay_step / 2.0} {
    if {$delays >= 40} {
      error "clock: [$inst getName] does not reach the latest registers after 40 delay buffers"
    }
    set input [delay_input $inst]
    lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] x y
    set net [get_nets [[[sta::sta_to_db_pin $input] getNet] getName]]
    buffer_loads $delay_buffer $net [list $input] $x [expr {$y + 2.0}] $name
    incr delays
    set arrival [mean_arrival $pins]
  }
  return [list $delays $arrival]
}

proc balance_clock {stage incremental report} {
  global blocks delay_buffer delay_step port_input_lead
  set latency [block_latency [lindex $blocks 0]]
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(west|east)_root} [$inst getName] -> side]} {
      dict set roots $side $inst
    }
  }
  set registers [dict map {side root} $roots {region_registers $root}]
  set branches [dict create]
  dict for {side root} $roots {
    foreach term [[[$root findITerm Y] getNet] getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || !([is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]])} continue
      set list [region_registers $inst]
      if {[llength $list]} {
        dict lappend branches $side [list $inst $list]
      }
    }
  }
  set pins {}
  foreach inst [get_cells -filter "ref_name == [lindex $blocks 0]" *] {
    set pin [get_pins [get_name $inst]/clk_core]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend pins [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  set routed [dict map {side list} $registers {mean_arrival $list}]
  set routed_branches [dict map {side list} $branches {lmap entry $list {mean_arrival [lindex $entry 1]}}]
  set routed_pins [lmap entry $pins {pin_arrival [lindex $entry 0]}]
  if {$incremental} {
    global_route -start_incremental
  }
  estimate_parasitics -placement
  set handle [open $report a]

  # BRANCHES
  dict for {side list} $branches {
    set estimated [mean_arrival [dict get $registers $side]]
    set leads [lmap entry $list {expr {[string match clock_*_port_free* [[lindex $entry 0] getName]] ? $port_input_lead : 0.0}}]
    set latest [tcl::mathfunc::max {*}[lmap value [dict get $routed_branches $side] lead $leads {expr {$value + $lead}}]]
    foreach entry $list routed_branch [dict get $routed_branches $side] lead $leads {
      lassign $entry inst branch_pins
      set goal [expr {[mean_arrival $branch_pins] + $latest - $routed_branch - $lead}]
      lassign [delay_until $inst $branch_pins $goal clock_${side}_branch_delay] delays arrival
      puts $handle [format "%s: %s branch %s, %d registers at %.1f ps on the route, %d delay buffers, about %.1f ps after" \
        $stage $side [$inst getName] [llength $branch_pins] $routed_branch $delays [expr {$latest + $arrival - $goal}]]
    }
    dict set routed $side [expr {[dict get $routed $side] + [mean_arrival [dict get $registers $side]] - $estimated}]
  }

  # TREES AND BLOCKS
  set target [tcl::mathfunc::max {*}[dict values $routed] {*}[lmap value $routed_pins {expr {$value + $latency}}]]
  dict for {side root} $roots {
    set list [dict get $registers $side]
    set goal [expr {[mean_arrival $list] + $target - [dict get $routed $side]}]
    lassign [delay_until $root $list $goal clock_${side}_delay] delays arrival
    puts $handle [format "%s: %s tree, %d registers at %.1f ps on the route, %d delay buffers, about %.1f ps after" \
      $stage $side [llength $list] [dict get $routed $side] $delays [expr {$target + $arrival - $goal}]]
  }

  foreach entry $pins routed_pin $routed_pins {
    set pin [lindex $entry 0]
    set arrival [pin_arrival $pin]
    set goal [expr {$arrival + $target - $latency - $routed_pin}]
    set delays 0
    while {$arrival < $goal - $delay_step / 2.0} {
      if {$delays >= 30} {
        error "clock: [get_full_name $pin] does not reach the latest registers after 30 delay buffers"
      }
      set net [get_nets [[[sta::sta_to_db_pin $pin] getNet] getName]]
      buffer_loads $delay_buffer $net [list $pin] [expr {[lindex $entry 1] - 3.0}] [lindex $entry 2] block_clock_delay
      incr delays
      sta::worst_slack -max
      set arrival [pin_arrival $pin]
    }
    puts $handle [format "%s: %s %.1f ps on the route, %d delay buffers, registers at about %.1f ps" $stage \
      [get_full_name $pin] $routed_pin $delays [expr {$target + $arrival - $goal}]]
  }
  close $handle
}

# The global route's estimate put the east tree 77 ps later than its extraction did, and the west
# tree 33 ps later, so on the routed T6 the west strip's port registers sat 48 ps behind the east's
# and the ingress inputs missed hold. The ECO therefore measures the trees and the blocks again on
# the extracted wires and closes the gaps with delay buffers, at the roots and the block pins only,
# since the branches of each root came out within 10 ps. A block pin takes a buffer only when it is
# a whole buffer's delay early: on T6, one buffer at u_part2's pin read 44 ps, and took the partition
# from 18 ps early to 26 ps late.
proc balance_routed_clock {report} {
  global blocks delay_buffer delay_step
  set latency [block_latency [lindex $blocks 0]]
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(west|east)_root} [$inst getName] -> side]} {
      dict set roots $side $inst
    }
  }
  if {[dict size $roots] != 2} {
    error "clock: [dict size $roots] region roots found, two expected"
  }
  set registers [dict map {side root} $roots {region_registers $root}]
  set pins [lmap inst [get_cells -filter "ref_name == [lindex $blocks 0]" *] {get_pins [get_name $inst]/clk_core}]
  set arrivals [dict map {side list} $registers {mean_arrival $list}]
  set target [tcl::mathfunc::max {*}[dict values $arrivals] {*}[lmap pin $pins {expr {[pin_arrival $pin] + $latency}}]]
  set handle [open $report w]
  dict for {side root} $roots {
    set list [dict get $registers $side]
    set before [dict get $arrivals $side]
    lassign [delay_until $root $list $target clock_${side}_routed_delay] delays arrival
    puts $handle [format "extracted route: %s tree, %d registers at %.1f ps, %d delay buffers, %.1f ps after" \
      $side [llength $list] $before $delays $arrival]
  }
  foreach pin $pins {
    set before [expr {[pin_arrival $pin] + $latency}]
    set arrival $before
    set delays 0
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    while {$arrival < $target - $delay_step} {
      if {$delays >= 10} {
        error "clock: [get_full_name $pin] does not reach the latest registers after 10 delay buffers"
      }
      set net [get_nets [[[sta::sta_to_db_pin $pin] getNet] getName]]
      buffer_loads $delay_buffer $net [list $pin] [expr {[ord::dbu_to_microns $x] - 3.0}] [ord::dbu_to_microns $y] \
        block_clock_routed_delay
      incr delays
      sta::worst_slack -max
      set arrival [expr {[pin_arrival $pin] + $latency}]
    }
    puts $handle [format "extracted route: %s, registers at %.1f ps, %d delay buffers, %.1f ps after" \
      [get_full_name $pin] $before $delays $arrival]
  }
  close $handle
  pad_block_output_hold $report
}

# HOLD BEHIND THE BLOCKS AND THE INPUTS
# A partition's timing view gave hold on its outputs about 25 ps more than flat timing of both netlists
# read on the same layout (run T7: cp_data[22] into u_lane0.lane_word[22], +21.8 ps at the top and
# -3.1 ps flat at FF), so every path from a block output keeps block_hold_margin of hold here.
# The functional inputs' short paths into u_ingress.tail_desc_q keep port_hold_margin. Their port nets
# are kept from repair, and hold repair, which backs out any delay that slows the design's worst setup
# path at all, left them at -16.3 ps after the tree on run T8: the next place it tries is the input
# buffer's output, shared with the ingress setup paths. Their endpoints have setup paths of their own
# through the same gate (u_ingress.tail_desc_q[45], +17.0 ps on T7), so the delay goes on the hold
# path's first cell input whose own setup slack keeps hold_setup_floor, one cell at a time.
# The new cells' nets have no extracted wire while the ECO runs, so their delay reads short: with a
# floor of 60 ps, T8's first ECO put three HB1 cells on a NAND2 input of the ingress setup path
# (in_desc[63] into u_ingress.head_drop_q[3]), which cost 156 ps once extracted, and setup missed by
# 18.3 ps. The floor is therefore 150 ps, more than two such cells.
# The repairs that follow keep their own margins.
set block_hold_margin 30.0  ;# ps
set port_hold_margin 20.0   ;# ps
set hold_setup_floor 150.0  ;# ps

# The first cell input on PATH, after its start, with setup slack to spare, or nothing.
proc hold_pad_pin {path} {
  global hold_setup_floor
  # The pins are read out first, since a slack query can update the timing and invalidate the path.
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
      lappend pins [get_full_name $pin]
    }
  }
  foreach name $pins {
    set pin [get_pins $name]
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[$db_pin getNet] isDoNotTouch]} continue
    if {[get_property $pin slack_max] >= $hold_setup_floor} {
      return [get_full_name $pin]
    }
  }
  return {}
}

# SELECTION is find_timing_paths' -from or -through with its pins.
proc pad_hold_behind {selection margin report} {
  set paths [find_timing_paths {*}$selection -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  # The paths are read out before any edit, which invalidates them.
  set ends [lmap path $paths {list [get_full_name [get_property $path endpoint]] [get_property $path slack]}]
  set padded 0
  set cells 0
  set short {}
  foreach end $ends {
    lassign $end name slack
    set delays 0
    while {$slack < $margin && $delays < 4} {
      set path [find_timing_paths {*}$selection -to $name -path_delay min]
      set slack [get_property $path slack]
      if {$slack >= $margin} break
      set pin [hold_pad_pin $path]
      if {$pin eq ""} break
      set db_pin [sta::sta_to_db_pin [get_pins $pin]]
      lassign [$db_pin getAvgXY] found x y
      buffer_loads HB1xp67_ASAP7_75t_R [get_nets [[$db_pin getNet] getName]] [get_pins $pin] \
        [expr {[ord::dbu_to_microns $x] - 1.0}] [ord::dbu_to_microns $y] hold_pad
      incr delays
      incr cells
      set slack [get_property [find_timing_paths {*}$selection -to $name -path_delay min] slack]
    }
    if {$delays} {
      incr padded
    }
    if {$slack < $margin} {
      lappend short [format "%s %.1f" $name $slack]
    }
  }
  set handle [open $report a]
  puts $handle [format "extracted route: %d endpoints under %.0f ps of hold, %d padded with %d delay cells" \
    [llength $ends] $margin $padded $cells]
  foreach entry $short {
    puts $handle "extracted route: still under the margin: $entry"
  }
  close $handle
}

proc pad_block_output_hold {report} {
  global blocks block_hold_margin port_hold_margin
  set outputs [get_pins -of_objects [get_cells -filter "ref_name == [lindex $blocks 0]" *] -filter "direction == output"]
  pad_hold_behind [list -through $outputs] $block_hold_margin $report
  set inputs [get_ports {in_valid in_desc[*] out_ready[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
  pad_hold_behind [list -from $inputs] $port_hold_margin $report
}
