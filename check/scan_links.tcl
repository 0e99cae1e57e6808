# Run as: LEVEL=bfr_part DB=... openroad -no_init -exit check/scan_links.tcl, with MODE (func) optional.
if {![file exists $::env(DB)]} {
  error "scan_links: no database $::env(DB)"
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
estimate_parasitics -placement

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
proc gate_of {net} {
  global gate_of_net
  set start [$net getName]
  if {[dict exists $gate_of_net $start]} {
    return [dict get $gate_of_net $start]
  }
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set gate free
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

proc group_of {inst} {
  return [gate_of [[$inst findITerm CLK] getNet]]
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
foreach link $links {
  lassign $link launch capture hold repeater_count last_repeater
  set class [link_class $launch $capture]
  set capture_pin [get_pins [$capture getName]/SI]
  set ends [find_timing_paths -path_delay min -corner FF -from [get_cells [$launch getName]] -to $capture_pin]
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

puts "scan_links: $::env(DB), mode $mode, FF corner, [llength $links] links from scan flop to scan flop"
puts "scan_links: times in ps, apart is the launch clock's delay below the point where the two clock paths part,"
puts "scan_links: and direct is the slack less the delay of the link's hold cells"
puts [format "%-22s %6s %6s %6s %9s %9s %9s %9s %9s %9s" class links padded cells "skew med" "skew max" "gate med" \
  "apart med" "slack med" "direct med"]
set total_links 0
set total_padded 0
set total_cells 0
foreach class {"same leaf net" "other leaf, one gate" "other leaf, both free" "across clock gates" "gated to free" \
  "free to gated"} {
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
puts ""
puts [format "%-44s %6s %9s %9s %9s" "gate group" flops "arrival" "min" "max"]
foreach {group arrival} [lsort -stride 2 -index 1 -real $group_arrival] {
  set values [dict get $arrivals $group]
  puts [format "%-44s %6d %9.1f %9.1f %9.1f" $group [llength $values] $arrival [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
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
