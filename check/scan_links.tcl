# Run as: LEVEL=bfr_part DB=... openroad -no_init -exit check/scan_links.tcl, or LEVEL=bfr_top, with MODE (func)
# and SPEF (the database's extraction, else the placement estimate) optional.
if {![file exists $::env(DB)]} {
  error "scan_links: no database $::env(DB)"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  error "scan_links: no extraction $spef"
}
set ::env(OUT) [file dirname $::env(DB)]
source flow/load.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_timing {SS FF}
read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "scan_links: $::env(DB) holds [$block getName], not $design"
}
set ::clock_tree_built 1
read_constraints $mode
set_wire_models
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $spef
  set parasitics $spef
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

proc median {values} {
  if {![llength $values]} {
    return 0.0
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# CLOCK GATE OF EACH LEAF
# A leaf net is traced up through buffers and inverters to the output of a clock gate, or to a port, where the
# flop is free of gates.
set gate_of_net [dict create]
set port_of_net [dict create]
proc gate_of {net} {
  global gate_of_net port_of_net
  set start [$net getName]
  if {[dict exists $gate_of_net $start]} {
    return [dict get $gate_of_net $start]
  }
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set gate free
      dict set port_of_net $start [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_links: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    if {![is_repeater $inst]} {
      error "scan_links: clock net [$net getName] is driven by [$inst getName], neither a buffer nor a gate"
    }
    set net [input_net $inst]
    if {$net eq "NULL"} {
      error "scan_links: clock buffer [$inst getName] has no input net"
    }
  }
  if {$gate eq ""} {
    error "scan_links: clock net $start is deeper than 64 cells"
  }
  dict set gate_of_net $start $gate
  return $gate
}

# The clock nets from a flop up to the port, and the arrival where two flops' clock paths part.
proc clock_path {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $nets] < 64} {
    lappend nets $net
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate_clock [[$driver getInst] findITerm CLK]
    set net [expr {$gate_clock eq "NULL" ? [input_net [$driver getInst]] : [$gate_clock getNet]}]
  }
  return $nets
}

proc shared_arrival {launch capture} {
  set launch_nets [clock_path $launch]
  foreach net [clock_path $capture] {
    if {$net ni $launch_nets} continue
    # A port has no arrival of its own here, so the paths part at the loads of its net.
    set driver [$net getFirstOutput]
    set terms [expr {$driver eq "NULL" ? [$net getITerms] : [list $driver]}]
    set arrivals {}
    foreach term $terms {
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
    }
    return [tcl::mathfunc::min {*}$arrivals]
  }
  error "scan_links: [$launch getName] and [$capture getName] share no clock net"
}

# The top's tree stage splits each clock gate into copies named after it (_copyN), each over a few flops.
proc original_gate {gate} {
  regsub {_copy[0-9]+$} $gate "" gate
  return $gate
}

proc link_class {launch capture} {
  set launch_net [[$launch findITerm CLK] getNet]
  set capture_net [[$capture findITerm CLK] getNet]
  if {$launch_net eq $capture_net} {
    return "same leaf net"
  }
  set launch_gate [gate_of $launch_net]
  set capture_gate [gate_of $capture_net]
  if {$launch_gate eq $capture_gate} {
    return [expr {$launch_gate eq "free" ? "other leaf, both free" : "other leaf, one gate"}]
  }
  if {$launch_gate ne "free" && [original_gate $launch_gate] eq [original_gate $capture_gate]} {
    return "copies of one gate"
  }
  if {$launch_gate eq "free"} {
    return "free to gated"
  }
  if {$capture_gate eq "free"} {
    return "gated to free"
  }
  return "across clock gates"
}

# SCAN LINKS
# Each scan input is traced back through repeaters to the scan flop before it. The repeaters named hold* are
# the hold repair's, and their delay is the arrival at SI less the arrival at the first of them.
set links {}
set link_holds [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan_links: [$inst getName]/SI is not connected"
  }
  set repeaters {}
  set first_input ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    lappend repeaters [$driver getInst]
    set net [input_net [$driver getInst]]
    if {$net eq "NULL"} {
      error "scan_links: repeater [[$driver getInst] getName] has no input net"
    }
  }
  if {$driver eq "NULL" || ![is_scan_flop [$driver getInst]]} continue
  set hold [lsearch -all -inline -glob [lmap repeater $repeaters {$repeater getName}] hold*]
  foreach name $hold {
    dict set link_holds $name 1
  }
  lappend links [list [$driver getInst] $inst [llength $hold] [llength $repeaters] [lindex $repeaters end]]
}

# Hold is read at FF, where the repair fixed it, and each link's slack comes from its own path end. Skew is
# the capture clock's arrival less the launch clock's, after the reconvergence credit, taken from the required
# time less the hold time and the hold uncertainty. The gate part is the difference between the median clock
# arrivals of the two flops' gate groups, where the flops of one clock gate form a group and the free flops one
# more.
set handle [open flow/$level/$design.sdc]
set constraints [read $handle]
close $handle
if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} $constraints -> hold_uncertainty]} {
  error "scan_links: no hold uncertainty in flow/$level/$design.sdc"
}

proc clock_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Free flops form one group for each clock port.
proc group_of {inst} {
  global port_of_net
  set net [[$inst findITerm CLK] getNet]
  set gate [gate_of $net]
  return [expr {$gate eq "free" ? "free [dict get $port_of_net [$net getName]]" : $gate}]
}

set arrivals [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend arrivals [group_of $inst] [clock_arrival $inst]
  }
}
set group_arrival [dict create]
dict for {group values} $arrivals {
  dict set group_arrival $group [median $values]
}

set stats [dict create]
set unread 0
set constant {}
foreach link $links {
  lassign $link launch capture hold repeater_count last_repeater
  set class [link_class $launch $capture]
  set capture_pin [get_pins [$capture getName]/SI]
  set ends [find_timing_paths -path_delay min -corner FF -from [get_cells [$launch getName]] -to $capture_pin]
  # A link from a flop whose output the mode holds constant (the BIST enable outside mbist) has no path.
  if {![llength $ends] && $hold == 0 && [sta::pin_sim_logic_value [get_pins [$launch getName]/QN]] in {0 1}} {
    lappend constant [$launch getName]
    continue
  }
  if {![llength $ends]} {
    incr unread
    continue
  }
  set end [lindex $ends 0]
  # A path end is read before any other query, which can free it.
  set slack [sta::time_sta_ui [$end slack]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set hold_time [sta::time_sta_ui [$end margin]]
  set launch_clock [clock_arrival $launch]
  set skew [expr {$required - $hold_time - $hold_uncertainty - $launch_clock}]
  set unshared [expr {$launch_clock - [shared_arrival $launch $capture]}]
  set gate_skew [expr {[dict get $group_arrival [group_of $capture]] - [dict get $group_arrival [group_of $launch]]}]
  set cell_delay 0.0
  if {$hold > 0} {
    set input_pin [get_pins -of_objects [get_cells [$last_repeater getName]] -filter "direction == input"]
    set cell_delay [expr {min([get_property $capture_pin arrival_min_rise] - [get_property $input_pin arrival_min_rise], \
      [get_property $capture_pin arrival_min_fall] - [get_property $input_pin arrival_min_fall])}]
  }
  dict lappend stats $class [list $hold $skew $slack $cell_delay $gate_skew $unshared]
}
if {$unread} {
  error "scan_links: $unread scan links have no hold path in $mode"
}

puts "scan_links: $::env(DB), mode $mode, FF corner, $parasitics, [llength $links] links from scan flop to scan flop"
if {[llength $constant]} {
  puts "scan_links: [llength $constant] links without hold cells left out, from flops held constant in $mode:\
    [join $constant {, }]"
}
puts "scan_links: times in ps, apart is the launch clock's delay below the point where the two clock paths part,"
puts "scan_links: and direct is the slack less the delay of the link's hold cells"
puts [format "%-22s %6s %6s %6s %9s %9s %9s %9s %9s %9s" class links padded cells "skew med" "skew max" "gate med" \
  "apart med" "slack med" "direct med"]
set total_links 0
set total_padded 0
set total_cells 0
foreach class {"same leaf net" "other leaf, one gate" "copies of one gate" "other leaf, both free" \
  "across clock gates" "gated to free" "free to gated"} {
  set entries [expr {[dict exists $stats $class] ? [dict get $stats $class] : {}}]
  set padded [llength [lsearch -all -index 0 -not -exact $entries 0]]
  set cells [tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 0}]]
  set skews [lmap entry $entries {lindex $entry 1}]
  puts [format "%-22s %6d %6d %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $class [llength $entries] $padded $cells \
    [median $skews] [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : 0.0}] \
    [median [lmap entry $entries {lindex $entry 4}]] [median [lmap entry $entries {lindex $entry 5}]] \
    [median [lmap entry $entries {lindex $entry 2}]] \
    [median [lmap entry $entries {expr {[lindex $entry 2] - [lindex $entry 3]}}]]]
  incr total_links [llength $entries]
  incr total_padded $padded
  incr total_cells $cells
}
puts [format "%-24s %6d %6d %6d" total $total_links $total_padded $total_cells]

# CLOCK ARRIVAL BY GATE GROUP
# A gate's copies are shown as one group, with the spread of their own medians.
set merged [dict create]
dict for {group values} $arrivals {
  dict lappend merged [original_gate $group] $group
}
set rows {}
dict for {gate groups} $merged {
  set values [concat {*}[lmap group $groups {dict get $arrivals $group}]]
  set medians [lmap group $groups {dict get $group_arrival $group}]
  lappend rows [list $gate [llength $values] [llength $groups] [median $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$medians] [tcl::mathfunc::max {*}$medians]]
}
puts ""
puts [format "%-44s %6s %6s %9s %9s %9s %9s %9s" "gate group" flops copies arrival min max "copy low" "copy high"]
foreach row [lsort -real -index 3 $rows] {
  puts [format "%-44s %6d %6d %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
}

# CHAIN WIRE
# The distance from each flop to the next along every chain, between instance origins.
set length 0
foreach link $links {
  lassign $link launch capture
  lassign [$launch getLocation] x0 y0
  lassign [$capture getLocation] x1 y1
  incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
puts [format "scan_links: flop to flop distance %.0f um over %d links" [ord::dbu_to_microns $length] [llength $links]]

# CHAINS
# The flops of a chain stay in it when it is ordered again, so a chain changes leaf net at least once for each
# leaf net it visits after the first, and changes gate group (the gate and its copies, or the free flops) at
# least once for each group after the first.
set next [dict create]
set captured [dict create]
foreach link $links {
  lassign $link launch capture
  dict set next [$launch getName] $capture
  dict set captured [$capture getName] 1
}
set chain_count 0
set chain_flops 0
set leaf_changes 0
set leaf_bound 0
set group_changes 0
set group_bound 0
set chains_of_leaf [dict create]
dict for {name capture} $next {
  if {[dict exists $captured $name]} continue
  incr chain_count
  set inst [$block findInst $name]
  set leaves [dict create]
  set groups [dict create]
  set previous_leaf ""
  set previous_group ""
  while {1} {
    incr chain_flops
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set group [original_gate [group_of $inst]]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    if {$previous_group ne "" && $group ne $previous_group} {
      incr group_changes
    }
    set previous_leaf $leaf
    set previous_group $group
    dict set leaves $leaf 1
    dict set groups $group 1
    dict set chains_of_leaf $leaf $chain_count 1
    if {![dict exists $next [$inst getName]]} break
    set inst [dict get $next [$inst getName]]
  }
  incr leaf_bound [expr {[dict size $leaves] - 1}]
  incr group_bound [expr {[dict size $groups] - 1}]
}
if {$chain_flops != [llength $links] + $chain_count} {
  error "scan_links: the chains hold $chain_flops flops for [llength $links] links, so some link closes a loop"
}
set split_leaves 0
dict for {leaf chains} $chains_of_leaf {
  if {[dict size $chains] > 1} {
    incr split_leaves
  }
}
puts "scan_links: $chain_count chains of $chain_flops flops from scan flop to scan flop, on [dict size $chains_of_leaf]\
  leaf nets, $split_leaves of them in more than one chain"
puts "scan_links: leaf net changes along the chains $leaf_changes, at least $leaf_bound in any order of each chain's flops"
puts "scan_links: gate group changes along the chains $group_changes, at least $group_bound in any order of each\
  chain's flops"

# HOLD CELLS OF THE LEVEL
# Every hold cell is followed down through repeaters to the pins it reaches. Scan paths end at scan inputs of
# flops or partitions and at scan output ports, functional paths anywhere else.
proc load_kinds {inst} {
  global blocks
  set kinds [dict create]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$net getBTerms] {
      if {[$port getIoType] ne "OUTPUT"} continue
      dict set kinds [expr {[string match scan_out* [$port getName]] ? "scan" : "functional"}] 1
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set pin [[$term getMTerm] getName]
      if {[is_repeater $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {([is_scan_flop $load] && $pin eq "SI") || \
        ([[$load getMaster] getName] in $blocks && [string match scan_in* $pin])} {
        dict set kinds scan 1
      } else {
        dict set kinds functional 1
      }
    }
  }
  return [lsort [dict keys $kinds]]
}

set hold_places [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {[dict exists $link_holds [$inst getName]]} {
    dict incr hold_places "flop to flop scan links"
    continue
  }
  switch -- [load_kinds $inst] {
    scan { dict incr hold_places "other scan paths" }
    functional { dict incr hold_places "functional paths" }
    {functional scan} { dict incr hold_places "scan and functional paths" }
    default { dict incr hold_places "nothing" }
  }
}
set hold_total [tcl::mathop::+ 0 {*}[dict values $hold_places]]
# A level without any more likely means that the repair names its cells otherwise.
if {$hold_total == 0} {
  error "scan_links: no hold cells (hold*) in $::env(DB)"
}
set shares {}
foreach place {"flop to flop scan links" "other scan paths" "functional paths" "scan and functional paths" "nothing"} {
  set count [expr {[dict exists $hold_places $place] ? [dict get $hold_places $place] : 0}]
  lappend shares [format "%d on %s (%.1f%%)" $count $place [expr {100.0 * $count / $hold_total}]]
}
puts "scan_links: $hold_total hold cells in the level, [join $shares {, }]"
