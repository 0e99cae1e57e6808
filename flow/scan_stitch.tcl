set block [ord::get_db_block]
set max_chain 400
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc signal_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# The net that a port reaches behind the buffers that buffer_ports and insert_buffer put on it.
proc buffered_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [signal_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set index 0
  while {[$block findNet $name] ne "NULL"} {
    set name ${base}_[incr index]
  }
  return [odb::dbNet_create $block $name]
}

# CLOCK OF EACH FLOP
# Walk from the clock pin back through clock gates and buffers to the clock port.
set port_clock {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clock [get_full_name $source] [get_name $clock]
  }
}
set net_clock {}
proc clock_of {net} {
  global net_clock port_clock
  set start [$net getName]
  if {[dict exists $net_clock $start]} {
    return [dict get $net_clock $start]
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set port [[lindex $ports 0] getName]
      if {![dict exists $port_clock $port]} {
        error "scan_stitch: clock net $start comes from port $port, which carries no clock"
      }
      dict set net_clock $start [dict get $port_clock $port]
      return [dict get $net_clock $start]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan_stitch: cannot trace the clock through [$inst getName]"
    }
    set net [$input getNet]
  }
  error "scan_stitch: clock net $start is deeper than 32 cells"
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend flops [clock_of $clock_net] [list $inst $x $y [$clock_net getName]]
}

# SCAN PORTS OF THIS LEVEL
# Scan inputs that reach nothing yet belong to this level; the others feed hardened blocks.
set ports {}
set positions {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
  if {[llength [signal_loads [buffered_net [$port getName]]]]} continue
  lappend ports $index
  set box [$port getBBox]
  lappend positions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set chain_count [llength $ports]
if {$chain_count == 0} {
  error "scan_stitch: no free scan_in port"
}

# Chains run in bands across the pin edge, out along one half of the band and back along the other,
# so that both ends of every chain face the pins.
set xs [lmap {x y} $positions {set x}]
set ys [lmap {x y} $positions {set y}]
set die [$block getDieArea]
if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
  set along 1
  set edge_y [lindex $ys 0]
  set depth_of [expr {$edge_y > ([$die yMin] + [$die yMax]) / 2 ? "-y" : "y"}]
} else {
  set along 2
  set edge_x [lindex $xs 0]
  set depth_of [expr {$edge_x > ([$die xMin] + [$die xMax]) / 2 ? "-x" : "x"}]
}
set depth_index [expr {$along == 1 ? 2 : 1}]
set depth_order [expr {[string match -* $depth_of] ? "-decreasing" : "-increasing"}]
set return_order [expr {$depth_order eq "-increasing" ? "-decreasing" : "-increasing"}]

# CHAINS PER CLOCK
# Each clock gets the chains that its flops need, and the spare chains shorten the longest.
set chains_of {}
set assigned 0
dict for {clock members} $flops {
  set need [expr {max(1, ([llength $members] + $max_chain - 1) / $max_chain)}]
  dict set chains_of $clock $need
  incr assigned $need
}
if {$assigned > $chain_count} {
  error "scan_stitch: $assigned chains needed, $chain_count scan ports free"
}
while {$assigned < $chain_count} {
  set longest ""
  set longest_length -1
  dict for {clock count} $chains_of {
    set length [expr {double([llength [dict get $flops $clock]]) / $count}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains_of $longest
  incr assigned
}

# ORDER BY CLOCK GATE
# The flops behind one clock gate share its output net, and the tree builder gives each such net a tree of
# its own, so a link between two gates' flops sees the skew between two trees and takes hold cells. With
# scan_order set to clock_gate, each gate's flops are visited in one pass, in strips across the group, the
# groups follow one another nearest end first from the scan ports, and the sequence is cut into chains of
# equal length. Other levels keep the bands by location.
proc strip_path {members} {
  set xs [lmap entry $members {lindex $entry 1}]
  set ys [lmap entry $members {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set run [expr {$width >= $height ? 1 : 2}]
  set across [expr {$run == 1 ? 2 : 1}]
  set depth [expr {$run == 1 ? $height : $width}]
  set low [tcl::mathfunc::min {*}[lmap entry $members {lindex $entry $across}]]

  # A strip of sqrt(3 A / n) gives the shortest path for flops spread evenly over the area A.
  set pitch [expr {sqrt(3.0 * max($width, 1) * max($height, 1) / [llength $members])}]
  set strips [expr {max(1, round($depth / $pitch))}]
  set keyed {}
  foreach entry $members {
    set strip [expr {min($strips - 1, int(($strips * ([lindex $entry $across] - $low)) / max($depth, 1)))}]
    set key [expr {$strip % 2 ? -[lindex $entry $run] : [lindex $entry $run]}]
    lappend keyed [list $strip $key $entry]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Reverses any stretch of the path that shortens it (2-opt), with both ends kept, which takes about a fifth off
# the strips' length.
proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

proc untangle {path} {
  set count [llength $path]
  set changed 1
  for {set pass 0} {$changed && $pass < 20} {incr pass} {
    set changed 0
    for {set i 0} {$i < $count - 3} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set a [lindex $path $i]
        set b [lindex $path [expr {$i + 1}]]
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
          set changed 1
        }
      }
    }
  }
  return $path
}

proc gate_sequence {members start_x start_y} {
  set paths {}
  foreach entry $members {
    dict lappend groups [lindex $entry 3] $entry
  }
  dict for {net group} $groups {
    lappend paths [untangle [strip_path $group]]
  }
  set sequence {}
  set x $start_x
  set y $start_y
  while {[llength $paths]} {
    set best 0
    set best_gap -1
    set best_reversed 0
    set index 0
    foreach path $paths {
      foreach end {0 end} reversed {0 1} {
        lassign [lrange [lindex $path $end] 1 2] end_x end_y
        set gap [expr {abs($end_x - $x) + abs($end_y - $y)}]
        if {$best_gap < 0 || $gap < $best_gap} {
          set best $index
          set best_gap $gap
          set best_reversed $reversed
        }
      }
      incr index
    }
    set path [lindex $paths $best]
    set paths [lreplace $paths $best $best]
    if {$best_reversed} {
      set path [lreverse $path]
    }
    lappend sequence {*}$path
    lassign [lrange [lindex $path end] 1 2] x y
  }
  return $sequence
}

set chains {}
dict for {clock members} $flops {
  set count [dict get $chains_of $clock]
  if {[info exists scan_order] && $scan_order eq "clock_gate"} {
    set sequence [gate_sequence $members [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set total [llength $sequence]
    for {set part 0} {$part < $count} {incr part} {
      set members_of_chain [lrange $sequence [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
      set centre 0.0
      foreach entry $members_of_chain {
        set centre [expr {$centre + [lindex $entry $along]}]
      }
      lappend chains [list [expr {$centre / [llength $members_of_chain]}] $clock \
        [lmap entry $members_of_chain {lindex $entry 0}]]
    }
    continue
  }
  set sorted [lsort -integer -index $along $members]
  set total [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members_of_band [lrange $sorted $first $last]
    set half [expr {[llength $members_of_band] / 2}]
    set outward [lsort -integer $depth_order -index $depth_index [lrange $members_of_band 0 [expr {$half - 1}]]]
    set inward [lsort -integer $return_order -index $depth_index [lrange $members_of_band $half end]]
    set order [lmap entry [concat $outward $inward] {lindex $entry 0}]
    set centre 0.0
    foreach entry $members_of_band {
      set centre [expr {$centre + [lindex $entry $along]}]
    }
    lappend chains [list [expr {$centre / [llength $members_of_band]}] $clock $order]
  }
}

# The clock with the most flops pairs its bands with the scan ports in their order along the edge.
# Other clocks take the level's last scan ports, which the SDC times on their own clock.
set main_clock ""
dict for {clock members} $flops {
  if {$main_clock eq "" || [llength $members] > [llength [dict get $flops $main_clock]]} {
    set main_clock $clock
  }
}
set port_order {}
foreach index $ports position_x $xs position_y $ys {
  lappend port_order [list $index [expr {$along == 1 ? $position_x : $position_y}]]
}
set port_order [lsort -integer -decreasing -index 0 $port_order]
set ordered_chains {}
set ordered_ports {}
foreach chain [lsort -index 1 $chains] {
  if {[lindex $chain 1] ne $main_clock} {
    lappend ordered_chains $chain
    lappend ordered_ports [lindex $port_order 0]
    set port_order [lrange $port_order 1 end]
  }
}
set chains [concat $ordered_chains [lsort -real -index 0 [lsearch -all -inline -index 1 -exact $chains $main_clock]]]
set port_order [concat $ordered_ports [lsort -real -index 1 $port_order]]

# STITCH
set lengths {}
set test_mode_net [buffered_net test_mode]
set chain_file [open $out/scan_chains.txt w]
set order_file [open $out/scan_chain_order.txt w]
puts $chain_file "# chain clock flops"
puts $order_file "# chain NAME CLOCK SCAN_IN SCAN_OUT FLOPS PARITY, then the flops from scan_in to scan_out"
puts $order_file "# Every SDFH stage inverts, so scan_out carries scan_in inverted when PARITY is 1."
foreach chain $chains port_entry $port_order {
  lassign $chain centre clock order
  set index [lindex $port_entry 0]
  set length [llength $order]
  if {$length > $max_chain} {
    error "scan_stitch: chain $index has $length flops"
  }

  set previous [buffered_net scan_in\[$index\]]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net [$inst getName]_scan]
    }
    set previous [$output getNet]
  }

  # SCAN INPUT BUFFER
  # The RTL leaves scan_in unread, so buffer_ports passed over it and the port met the chain's first flop
  # directly. Hold repair had put a delay cell there on every chain before the chains followed the clock
  # gates; on run MS4 one chain needed none, and the port reached its flop with no buffer between.
  # The buffer stands at the first flop, since the port lies where no row reaches.
  set port_net [[$block findBTerm scan_in\[$index\]] getNet]
  if {[buffered_net scan_in\[$index\]] eq $port_net} {
    lassign [[lindex $order 0] getLocation] x y
    insert_buffer -net [$port_net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_in${index}_buffer \
      -net_name scan_in${index}_buffered -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # SCAN OUTPUT GATE
  # The RTL ties scan_out low through pass buffers; the tie is cut where it enters the first of
  # them, and a gate on test_mode drives the path from the chain's last flop instead.
  set last [lindex $order end]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate$index]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gated [new_net scan_out_gated$index]
  [$gate findITerm Y] connect $gated

  set port [$block findBTerm scan_out\[$index\]]
  set net [$port getNet]
  set cut $port
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: scan_out\[$index\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[string match TIE* [[$driver_inst getMaster] getName]]} break
    if {![is_buffer $driver_inst]} {
      error "scan_stitch: scan_out\[$index\] is driven by [$driver_inst getName], not by a tie"
    }
    set cut [$driver_inst findITerm A]
    set net [$cut getNet]
  }
  $cut disconnect
  $cut connect $gated
  if {![llength [signal_loads $net]] && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
  }

  set name scan$index
  set parity [expr {$length % 2}]
  puts $chain_file "$name $clock $length"
  puts $order_file "chain $name $clock scan_in\[$index\] scan_out\[$index\] $length $parity"
  # Names go out as the timer and the netlist print them, without odb's escapes.
  set wire_length 0
  lassign [[lindex $order 0] getLocation] last_x last_y
  foreach inst $order {
    puts $order_file [string map {\\ ""} [$inst getName]]
    lassign [$inst getLocation] x y
    incr wire_length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  lappend lengths [format "%s %.0f" $name [ord::dbu_to_microns $wire_length]]
}
close $chain_file
close $order_file

puts "scan_stitch: stitch length in um between flops: [join $lengths {, }]"
set summary {}
dict for {clock count} $chains_of {
  lappend summary "$count on $clock"
}
puts "scan_stitch: [llength $chains] chains ([join $summary {, }]), lists in $out/scan_chains.txt and $out/scan_chain_order.txt"
