# Run as: openroad -no_init -exit check/added_cells.tcl, with SYNTH_DB (the synthesized netlist as a
# database, from check/netlist_db.tcl) and DB (a later stage of the same level).
source check/cell_class.tcl

proc open_block {path} {
  if {![file exists $path]} {
    error "added_cells: no database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

set synth [open_block $::env(SYNTH_DB)]
set block [open_block $::env(DB)]
set level [$block getName]
if {[$synth getName] ne $level} {
  error "added_cells: $::env(SYNTH_DB) holds [$synth getName], $::env(DB) holds $level"
}
set clocks [clock_nets $block [clock_ports $level]]
set synth_clocks [clock_nets $synth [clock_ports $level]]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set classes {flop logic buffer delay clock_buffer gate tie}
set repeaters {buffer delay clock_buffer}

# NAME PREFIXES
# The tools name new cells by a word and a number (place12, load_slew3, fix_hold_7, clkbuf_1_0__f_clk_core).
# Copies of a clock gate keep the gate's name with _copyN after it.
proc prefix {name} {
  if {[regexp {_copy[0-9]+$} $name]} {
    return "*_copy"
  }
  if {[regexp {^([A-Za-z]+(?:_[A-Za-z]+)*)} $name -> word]} {
    return $word
  }
  return "(other)"
}

# ADDED AND REMOVED CELLS
set added [dict create]
set by_prefix [dict create]
foreach inst [$block getInsts] {
  set class [inst_class $inst $clocks]
  if {$class in {physical macro block}} continue
  if {[$synth findInst [$inst getName]] eq "NULL"} {
    dict set added [$inst getName] $class
    dict incr by_prefix [list [prefix [$inst getName]] $class]
  }
}
set removed [dict create]
foreach inst [$synth getInsts] {
  set class [inst_class $inst $synth_clocks]
  if {$class in {physical macro block}} continue
  if {[$block findInst [$inst getName]] eq "NULL"} {
    dict incr removed $class
  }
}

puts "$level: $::env(DB) against $::env(SYNTH_DB)"
puts "added [dict size $added] cells, removed [tcl::mathop::+ 0 {*}[dict values $removed]] ($removed)"
puts ""
puts [format "%-22s %6s %6s %6s %6s %6s %6s %6s %7s" prefix {*}{flop logic buffer delay clock gate tie} total]
set totals [dict create]
dict for {key count} $by_prefix {
  dict incr totals [lindex $key 0] $count
}
foreach {name total} [lsort -stride 2 -index 1 -integer -decreasing $totals] {
  set line [format "%-22s" $name]
  foreach class $classes {
    set count [expr {[dict exists $by_prefix [list $name $class]] ? [dict get $by_prefix [list $name $class]] : 0}]
    append line [format " %6d" $count]
  }
  puts "$line [format %7d $total]"
}

# NETS UNDER THE ADDED REPEATERS
# A repeater's root is the first driver above it that is not an added repeater, and its sinks are the
# first loads below it that are not. Span is the half perimeter around the root and every sink of the
# root's tree, and wire the routed length of all the tree's nets.
proc is_added_repeater {inst} {
  global added repeaters
  return [expr {[dict exists $added [$inst getName]] && [dict get $added [$inst getName]] in $repeaters}]
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  error "added_cells: [$inst getName] has no input net"
}

proc output_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

proc pin_base {name} {
  regsub {\[[0-9]+\]$} $name "" name
  regsub {\\} $name "" name
  return $name
}

# A terminal's kind: port, a block or macro pin by name, a flop, gate, tie or logic pin, and its location.
proc iterm_kind {term} {
  global clocks
  set inst [$term getInst]
  set class [inst_class $inst $clocks]
  set pin [[$term getMTerm] getName]
  switch -- $class {
    block - macro { return "$class [pin_base $pin]" }
    flop - gate { return "$class $pin" }
    default { return $class }
  }
}

proc iterm_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc bterm_xy {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# {root_net driver_kind driver_xy driver_term} for the net that feeds INST.
proc root_of {inst} {
  global root_cache
  set net [input_net $inst]
  set walked {}
  while {1} {
    if {[info exists root_cache([$net getName])]} {
      set root $root_cache([$net getName])
      break
    }
    lappend walked [$net getName]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_added_repeater [$driver getInst]]} {
      set net [input_net [$driver getInst]]
      continue
    }
    if {$driver ne "NULL"} {
      set root [list $net "[iterm_kind $driver] [[$driver getInst] getName]" [iterm_xy $driver] $driver]
    } else {
      set port ""
      foreach term [$net getBTerms] {
        if {[$term getIoType] in {INPUT INOUT}} {
          set port $term
        }
      }
      if {$port eq ""} {
        set root [list $net "undriven" {} ""]
      } else {
        set root [list $net "port [$port getName]" [bterm_xy $port] ""]
      }
    }
    break
  }
  foreach name $walked {
    set root_cache($name) $root
  }
  return $root
}

# {sink_kinds sink_xys nets sink_terms} below NET, through added repeaters.
proc tree_below {net} {
  global tree_cache
  if {[info exists tree_cache([$net getName])]} {
    return $tree_cache([$net getName])
  }
  set kinds {}
  set points {}
  set nets [list $net]
  set terms {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_added_repeater $inst]} {
      foreach output [output_nets $inst] {
        lassign [tree_below $output] more_kinds more_points more_nets more_terms
        lappend kinds {*}$more_kinds
        lappend points {*}$more_points
        lappend nets {*}$more_nets
        lappend terms {*}$more_terms
      }
    } else {
      lappend kinds [iterm_kind $term]
      lappend points [iterm_xy $term]
      lappend terms $term
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] in {OUTPUT INOUT}} {
      lappend kinds "port [pin_base [$term getName]]"
      lappend points [bterm_xy $term]
    }
  }
  set tree_cache([$net getName]) [list $kinds $points $nets $terms]
  return $tree_cache([$net getName])
}

proc span {points} {
  global micron
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dbu [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$dbu / $micron}]
}

# The wire's length is not readable from Tcl, so its segments are summed along their centre lines.
proc wire_length {nets} {
  global micron
  set dbu 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} continue
        set dx [expr {[$box xMax] - [$box xMin]}]
        set dy [expr {[$box yMax] - [$box yMin]}]
        incr dbu [expr {max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  return [expr {$dbu / $micron}]
}

proc summary {kinds} {
  set counts [dict create]
  foreach kind $kinds {
    dict incr counts $kind
  }
  set text {}
  set others 0
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {[llength $text] < 8} {
      lappend text "$count $kind"
    } else {
      incr others $count
    }
  }
  if {$others > 0} {
    lappend text "$others other"
  }
  return [join $text ", "]
}

proc span_of_root {root} {
  global root_info
  lassign $root_info($root) root_net driver driver_xy
  set points [lindex [tree_below $root_net] 1]
  if {[llength $driver_xy]} {
    lappend points $driver_xy
  }
  return [span $points]
}

# Between two flops, whether the launching and the capturing flop share a clock net.
proc clock_net_of {inst} {
  set term [$inst findITerm CLK]
  return [expr {$term eq "NULL" || [$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
}

proc flop_link {driver_term sink_terms} {
  global clocks
  if {$driver_term eq "" || [inst_class [$driver_term getInst] $clocks] ne "flop"} {
    return ""
  }
  set launch [clock_net_of [$driver_term getInst]]
  set links {}
  foreach term $sink_terms {
    if {[inst_class [$term getInst] $clocks] eq "flop"} {
      lappend links [expr {[clock_net_of [$term getInst]] eq $launch ? "same clock net" : "other clock net"}]
    }
  }
  return [lsort -unique $links]
}

set groups [dict create]
dict for {name class} $added {
  if {$class ni $repeaters} continue
  set inst [$block findInst $name]
  lassign [root_of $inst] root_net driver driver_xy driver_term
  set sinks {}
  set sink_terms {}
  foreach net [output_nets $inst] {
    lassign [tree_below $net] kinds points nets terms
    lappend sinks {*}[lsort -unique $kinds]
    lappend sink_terms {*}$terms
  }
  set group [prefix $name]
  set link [flop_link $driver_term $sink_terms]
  set kind [lindex $driver 0]
  if {$kind in {port block macro}} {
    set kind "$kind [pin_base [lindex $driver 1]]"
  }
  dict lappend groups $group [list [$root_net getName] $kind [lsort -unique $sinks] $link]
  set root_info([$root_net getName]) [list $root_net $driver $driver_xy $driver_term]
}

# SCAN LINKS
# Each flop's SI traced back through added repeaters to the flop before it in its chain.
set scan_links [dict create]
foreach inst [$block getInsts] {
  set term [$inst findITerm SI]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || [inst_class $inst $clocks] ne "flop"} continue
  set driver [[$term getNet] getFirstOutput]
  set padded [expr {$driver ne "NULL" && [is_added_repeater [$driver getInst]]}]
  set driver_term [lindex [expr {$padded ? [root_of [$driver getInst]] : [list {} {} {} $driver]}] 3]
  if {$driver_term eq "" || $driver_term eq "NULL"} continue
  set link [flop_link $driver_term [list $term]]
  if {[llength $link]} {
    dict incr scan_links [list $link [expr {$padded ? "with repeaters" : "direct"}]]
  }
}
puts ""
puts "scan links from flop to flop:"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $scan_links] {
  puts [format "  %5d  %s, %s" $count [join [lindex $key 0] " and "] [lindex $key 1]]
}

set sizes [dict create]
dict for {group cells} $groups {
  dict set sizes $group [llength $cells]
}
foreach {group size} [lsort -stride 2 -index 1 -integer -decreasing $sizes] {
  set cells [dict get $groups $group]
  set by_root [dict create]
  set drivers {}
  set sinks {}
  set links {}
  set driver_cells {}
  foreach cell $cells {
    lassign $cell root driver sink_kinds link
    dict incr by_root $root
    if {[llength $link]} {
      lappend links "flop to flop, [join $link { and }]"
    }
    lappend drivers $driver
    set driver_term [lindex $root_info($root) 3]
    lappend driver_cells [expr {$driver_term eq "" ? "port" \
      : [regsub {_ASAP7_75t_.*$} [[[$driver_term getInst] getMaster] getName] ""]}]
    set sink [join [lmap kind $sink_kinds {lrange $kind 0 1}] " + "]
    lappend sinks [expr {$sink eq "" ? "no load" : $sink}]
  }
  set spans [lsort -real [lmap root [dict keys $by_root] {span_of_root $root}]]
  set middle [lindex $spans [expr {[llength $spans] / 2}]]
  puts ""
  puts [format "%s: %d repeaters on %d nets, span median %.1f um, longest %.1f um, at most %d repeaters a net" \
    $group [llength $cells] [dict size $by_root] $middle [lindex $spans end] \
    [tcl::mathfunc::max {*}[dict values $by_root]]]
  puts "  drivers: [summary $drivers]"
  puts "  cells:   [summary $driver_cells]"
  puts "  sinks:   [summary $sinks]"
  if {[llength $links]} {
    puts "  links:   [summary $links]"
  }
  set spans {}
  set fanouts {}
  foreach cell $cells {
    set root [lindex $cell 0]
    set length [span_of_root $root]
    lappend spans [expr {$length < 50 ? "under 50 um" : $length < 200 ? "50 to 200 um" \
      : $length < 500 ? "200 to 500 um" : "500 um or more"}]
    set loads [llength [lindex [tree_below [lindex $root_info($root) 0]] 0]]
    lappend fanouts [expr {$loads < 8 ? "under 8" : $loads < 64 ? "8 to 63" : "64 or more"}]
  }
  puts "  spans:   [summary $spans]"
  puts "  loads:   [summary $fanouts]"
  foreach {root count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_root] 0 9] {
    lassign $root_info($root) root_net driver driver_xy
    lassign [tree_below $root_net] kinds points nets
    puts [format "  %4d  %-40s from %-44s to %4d loads, span %6.1f um, wire %7.1f um, %d nets" $count $root \
      $driver [llength $kinds] [span_of_root $root] [wire_length $nets] [llength $nets]]
  }
}
