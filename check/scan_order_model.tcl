# Run as: DB=... openroad -no_init -exit check/scan_order_model.tcl, on a tree stage database of either level.
# Orders the scan flops of the database again in memory and writes nothing.
if {![file exists $::env(DB)]} {
  error "scan_order_model: no database $::env(DB)"
}
read_db $::env(DB)
set block [ord::get_db_block]

# PROCEDURES TAKEN FROM THE FLOW AND THE CHECK
# The order procedures come from the stitch and the link classes from check/scan_links.tcl, so the model
# follows both as they stand. Their other commands would stitch the design or need the timer, and are skipped.
proc take_procs {file names} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set command ""
  set taken 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^proc (\S+) } $command -> name] && $name in $names} {
      uplevel #0 $command
      incr taken
    }
    set command ""
  }
  if {$taken != [llength $names]} {
    error "scan_order_model: $taken of the procedures [join $names {, }] found in $file"
  }
}
take_procs flow/scan_stitch.tcl {strip_path distance untangle gate_sequence}
take_procs check/scan_links.tcl {is_scan_flop is_repeater input_net gate_of original_gate link_class}
set gate_of_net [dict create]
set port_of_net [dict create]

# CHAINS AS BUILT
# Each scan input is traced back through repeaters to the flop before it, or to the scan port of its chain.
set next [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan_order_model: [$inst getName]/SI is not connected"
  }
  while {1} {
    if {[llength [$net getBTerms]]} {
      lappend heads [list $inst [lindex [$net getBTerms] 0]]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_order_model: the scan input of [$inst getName] has no driver"
    }
    set source [$driver getInst]
    if {[is_scan_flop $source]} {
      dict set next [$source getName] $inst
      break
    }
    if {![is_repeater $source]} {
      error "scan_order_model: the scan input of [$inst getName] comes from [$source getName]"
    }
    set net [input_net $source]
  }
}

# Clock port of a flop, above its gate and the tree.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm CLK]
    set net [expr {$input eq "NULL" ? [input_net [$driver getInst]] : [$input getNet]}]
    if {$net eq "NULL"} break
  }
  error "scan_order_model: no clock port above [$inst getName]"
}

set built {}
set port_xs {}
set port_ys {}
set chains_of_clock [dict create]
foreach head $heads {
  lassign $head inst port
  set chain {}
  while {1} {
    lappend chain $inst
    if {![dict exists $next [$inst getName]]} break
    set inst [dict get $next [$inst getName]]
  }
  lappend built $chain
  dict incr chains_of_clock [clock_port [lindex $chain 0]]
  set box [$port getBBox]
  lappend port_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend port_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ORDERS
# Within a chain, the first flop stays first and the last stays last, as in the tree stage's regroup. KEY names
# the group of a flop, and the groups follow one another in the order in which the chain first reaches them.
proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc gate_group {inst} {
  set gate [gate_of [[$inst findITerm CLK] getNet]]
  return [expr {$gate eq "free" ? "free [clock_port $inst]" : [original_gate $gate]}]
}

# The regroup of the top's tree stage, which sees each gate copy's net and one net for the free flops of a port.
proc copy_group {inst} {
  set gate [gate_of [[$inst findITerm CLK] getNet]]
  return [expr {$gate eq "free" ? "free [clock_port $inst]" : $gate}]
}

proc regroup {chain key} {
  set groups [dict create]
  foreach inst [lrange $chain 1 end] {
    dict lappend groups [{*}$key $inst] $inst
  }
  set last [{*}$key [lindex $chain end]]
  set order [lrange $chain 0 0]
  dict for {name members} $groups {
    if {$name ne $last} {
      lappend order {*}$members
    }
  }
  lappend order {*}[dict get $groups $last]
  return $order
}

# By gate group, and within a gate group by leaf net, each group where the chain first reaches it, and the last
# flop's group and leaf last.
proc regroup_by_gate {chain} {
  if {[llength $chain] < 3} {
    return $chain
  }
  set last [lindex $chain end]
  set last_gate [gate_group $last]
  set last_leaf [leaf_of $last]
  set gate_rank [dict create]
  set leaf_rank [dict create]
  set keyed {}
  set index 0
  foreach inst [lrange $chain 1 end-1] {
    set gate [gate_group $inst]
    set leaf [leaf_of $inst]
    if {![dict exists $gate_rank $gate]} {
      dict set gate_rank $gate [dict size $gate_rank]
    }
    if {![dict exists $leaf_rank $leaf]} {
      dict set leaf_rank $leaf [dict size $leaf_rank]
    }
    set gate_key [expr {$gate eq $last_gate ? 1000000 : [dict get $gate_rank $gate]}]
    set leaf_key [expr {$leaf eq $last_leaf ? 1000000 : [dict get $leaf_rank $leaf]}]
    lappend keyed [list $gate_key $leaf_key [incr index] $inst]
  }
  # lsort is stable, so the three sorts order by gate, then leaf, then place in the chain.
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  return [concat [lrange $chain 0 0] [lmap item $sorted {lindex $item 3}] [list $last]]
}

# ORDER BY CLOCK GATE AT THE STITCH
# The stitch sees each gate's own net, since the copies are made at the tree stage, and one net for the free
# flops of a port. Each clock keeps its number of chains, and the sequence starts from the middle of the ports.
set start_x [expr {[tcl::mathop::+ {*}$port_xs] / [llength $port_xs]}]
set start_y [expr {[tcl::mathop::+ {*}$port_ys] / [llength $port_ys]}]
set members_of_clock [dict create]
foreach chain $built {
  foreach inst $chain {
    lassign [$inst getLocation] x y
    dict lappend members_of_clock [clock_port $inst] [list $inst $x $y [gate_group $inst]]
  }
}
set stitched {}
dict for {port count} $chains_of_clock {
  set sequence [lmap entry [gate_sequence [dict get $members_of_clock $port] $start_x $start_y] {lindex $entry 0}]
  set total [llength $sequence]
  for {set part 0} {$part < $count} {incr part} {
    lappend stitched [lrange $sequence [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
  }
}

# MEASURES
set classes {"same leaf net" "other leaf, one gate" "copies of one gate" "other leaf, both free" \
  "across clock gates" "gated to free" "free to gated"}
# Ends is the distance from both ends of every chain to the nearest scan port of the level, the least that the
# port wires can be.
proc port_distance {inst} {
  global port_xs port_ys
  lassign [$inst getLocation] x y
  set best -1
  foreach port_x $port_xs port_y $port_ys {
    set distance [expr {abs($port_x - $x) + abs($port_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc measure {name chains} {
  global classes
  set ends 0
  set counts [dict create]
  foreach class $classes {
    dict set counts $class 0
  }
  set leaf_changes 0
  set gate_changes 0
  set length 0
  set flops 0
  foreach chain $chains {
    incr flops [llength $chain]
    incr ends [expr {[port_distance [lindex $chain 0]] + [port_distance [lindex $chain end]]}]
    foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
      dict incr counts [link_class $launch $capture]
      if {[leaf_of $launch] ne [leaf_of $capture]} {
        incr leaf_changes
      }
      if {[gate_group $launch] ne [gate_group $capture]} {
        incr gate_changes
      }
      lassign [$launch getLocation] x0 y0
      lassign [$capture getLocation] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  puts [format "%-52s %6d %6d %6d %6d %6d %6d %6d %6d %6d %6d %7.1f %7.1f" $name $flops {*}[dict values $counts] \
    $leaf_changes $gate_changes [expr {[ord::dbu_to_microns $length] / 1000.0}] \
    [expr {[ord::dbu_to_microns $ends] / 1000.0}]]
  return $flops
}

puts "scan_order_model: $::env(DB), [llength $built] chains, flop to flop links by class, wire and ends in mm"
puts "scan_order_model: classes as in scan_links (same leaf net, other leaf of one gate, copies of one gate, other"
puts "scan_order_model: leaf of the free tree, across clock gates, gated to free, free to gated), then the changes"
puts [format "%-52s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %7s %7s" order flops same leaf copies free across \
  g>free free>g leaves gates wire ends]
set flops [measure "as built" $built]
# The tree stage's regroup sees each gate copy's net and the free flops' port net, and a second regroup after the
# tree sees the leaf nets.
foreach {name chains} [list \
  "as built, regroup again by leaf" [lmap chain $built {regroup $chain leaf_of}] \
  "as built, regroup by gate and leaf" [lmap chain $built {regroup_by_gate $chain}] \
  "by gate at the stitch" $stitched \
  "by gate at the stitch, regroup as now" [lmap chain $stitched {regroup $chain copy_group}] \
  "by gate at the stitch, regroup as now, again by leaf" \
    [lmap chain $stitched {regroup [regroup $chain copy_group] leaf_of}] \
  "by gate at the stitch, regroup by gate and leaf" [lmap chain $stitched {regroup_by_gate $chain}]] {
  if {[measure $name $chains] != $flops} {
    error "scan_order_model: the order $name lost flops"
  }
}
