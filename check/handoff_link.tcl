# A level's hand-off netlist linked in a fresh session on the kit's views and its blocks' hand-off LEF and
# Liberty, then its own LEF, Liberty models and scan chain lists held against the linked ports and cells.
set level $::env(LEVEL)
set views $::env(VIEWS)
set kind $::env(NETLIST)
source flow/platform.tcl
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

set failures {}
proc fail {reason} {
  lappend ::failures $reason
}

proc finish {summary} {
  global level kind failures
  foreach reason $failures {
    puts "handoff-check: FAIL link $level $kind: $reason"
  }
  if {[llength $failures]} {
    exit 1
  }
  puts "handoff-check: PASS link $level $kind: $summary"
  exit 0
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# INPUTS
set own $views/$level
set netlist [dict get {v {} pg _pg} $kind]
set netlist $own/$design$netlist.v
set inputs [list $netlist $own/$design.lef]
foreach corner {SS TT FF} {
  lappend inputs $own/${design}_$corner.lib
}
foreach block $blocks {
  lappend inputs $views/$block/$block.lef $views/$block/${block}_SS.lib
}
if {$kind eq "v"} {
  lappend inputs $own/${design}_scan_chains.txt
  if {[llength $blocks]} {
    lappend inputs $own/${design}_block_chains.txt
    foreach block $blocks {
      lappend inputs $views/$block/${block}_scan_chains.txt
    }
  }
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing view $file"
  }
}
if {[llength $failures]} {
  finish ""
}

# LINK
# The plain netlist links on the cells' Liberty as a timing tool reads it. The netlist with supplies links on
# the LEF alone, because the fakeram Liberty views have no supply pins.
suppress_message STA 1212
proc read_timing_views {} {
  global macros blocks views
  foreach macro $macros {
    read_liberty [macro_lib $macro]
  }
  foreach lib [kit_libs SS] {
    read_liberty $lib
  }
  foreach block $blocks {
    read_liberty $views/$block/${block}_SS.lib
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
foreach block $blocks {
  read_lef $views/$block/$block.lef
}
if {$kind eq "v"} {
  read_timing_views
}
read_verilog $netlist

# Every warning of the link fails but the one for LEF masters without a Liberty cell, which the
# physical-only cells are.
set file $::env(CHECK_OUT)/link_${level}_$kind.txt
sta::redirect_file_begin $file
set code [catch {link_design $design} message]
sta::redirect_file_end
if {$code} {
  fail "link_design $design stopped: $message"
  finish ""
}
set handle [open $file]
set warnings [lsearch -all -inline -regexp [split [read $handle] \n] {^\[(WARNING|ERROR) (?!ORD-2011\])}]
close $handle
if {[llength $warnings]} {
  fail "[llength $warnings] warnings linking $netlist, first: [lindex $warnings 0]"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  fail "no block $design after link_design"
  finish ""
}
if {$kind eq "pg"} {
  read_timing_views
}

# CELLS
# Every instance has a LEF master. In the plain netlist every one but a block also has a Liberty cell, and in
# the netlist with supplies every supply pin is connected.
set instances 0
set physical 0
set unpowered {}
set timed {}
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $timed $name]} {
    dict set timed $name [expr {[$master isBlock] || [llength [get_lib_cells -quiet */$name]]}]
  }
  if {![dict get $timed $name]} {
    incr physical
    if {$kind eq "v"} {
      fail "physical-only cell [plain [$inst getName]] ([$master getName]) in $netlist"
    }
  }
  if {$kind eq "pg"} {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend unpowered [plain [$inst getName]]/[[$term getMTerm] getName]
      }
    }
  }
}
if {!$instances} {
  fail "no instance in $netlist"
}
if {[llength $unpowered]} {
  fail "[llength $unpowered] supply pins unconnected, first [lindex $unpowered 0]"
}
if {$kind eq "pg" && !$physical} {
  fail "no physical-only cell in $netlist, which must hold every instance of the layout"
}

# PORTS OF THE NETLIST
set ports {}
foreach term [$block getBTerms] {
  dict set ports [$term getName] [string tolower [$term getIoType]]
}

# OWN ABSTRACT
# The LEF pins are the netlist's ports, with the supplies added where the netlist has none.
read_lef $own/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$own/$design.lef has no macro $design"
} else {
  set lef_pins {}
  foreach term [$master getMTerms] {
    set name [$term getName]
    dict set lef_pins $name 1
    if {[$term getSigType] in {POWER GROUND}} {
      if {$kind eq "pg" && ![dict exists $ports $name]} {
        fail "LEF supply pin $name is no port of $netlist"
      }
      continue
    }
    if {![dict exists $ports $name]} {
      fail "LEF pin $name is no port of $netlist"
    } elseif {[string tolower [$term getIoType]] ne [dict get $ports $name]} {
      fail "LEF pin $name is [string tolower [$term getIoType]], the port [dict get $ports $name]"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
      fail "port $name has no LEF pin"
    }
  }
}

# OWN TIMING MODELS
# Each corner's model has every signal port with its direction. The models carry the supply pins as inputs.
set supplies {}
if {$master ne "NULL"} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    }
  }
}
foreach corner {SS TT FF} {
  if {[catch {read_liberty $own/${design}_$corner.lib} message]} {
    fail "${design}_$corner.lib does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cell]} {
    fail "${design}_$corner.lib has no cell $design"
    continue
  }
  set lib_pins {}
  foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
    if {![$pin is_bus]} {
      dict set lib_pins [get_property $pin name] [get_property $pin direction]
    }
  }
  dict for {name direction} $ports {
    if {$name in $supplies} continue
    if {![dict exists $lib_pins $name]} {
      fail "port $name has no pin in ${design}_$corner.lib"
    } elseif {[dict get $lib_pins $name] ne $direction} {
      fail "$name is [dict get $lib_pins $name] in ${design}_$corner.lib, the port $direction"
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $ports $name] && $name ni $supplies} {
      fail "${design}_$corner.lib pin $name is no port of $netlist"
    }
  }
}
set signal_ports 0
foreach name [dict keys $ports] {
  if {$name ni $supplies} {
    incr signal_ports
  }
}
if {$kind eq "pg"} {
  finish "$instances instances ($physical physical-only) linked, every supply pin connected, $signal_ports signal ports\
    in the LEF and the SS, TT and FF models"
}

# SCAN CHAIN LISTS
# Each chain runs from a scan input port to a scan output port through scan flops of this netlist, each flop
# on one chain. A block chain passes a hardened block's listed chain between two ports of this level.
proc read_list {file} {
  set chains {}
  set current ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[lindex $line 0] eq "chain"} {
      if {[llength $line] != 7} {
        fail "unparsed chain line in $file: $line"
        continue
      }
      lassign $line keyword current clock scan_in scan_out length parity
      dict set chains $current [dict create clock $clock scan_in $scan_in scan_out $scan_out length $length \
        parity $parity flops {}]
    } elseif {$current eq "" || [llength $line] != 1} {
      fail "unparsed line in $file: $line"
    } else {
      dict with chains $current {
        lappend flops $line
      }
    }
  }
  close $handle
  if {![dict size $chains]} {
    fail "no chain in $file"
  }
  return $chains
}

# The lists name instances without the netlist's escapes.
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [plain [$inst getName]] $inst
}
set chains [read_list $own/${design}_scan_chains.txt]
set scan_inputs {}
set scan_outputs {}
set seen {}
dict for {name chain} $chains {
  dict with chain {
    if {[llength $flops] != $length || $parity != $length % 2} {
      fail "$name lists [llength $flops] flops with length $length and parity $parity"
    }
    if {![dict exists $ports $scan_in] || [dict get $ports $scan_in] ne "input"} {
      fail "$name starts at $scan_in, no input port"
    }
    if {![dict exists $ports $scan_out] || [dict get $ports $scan_out] ne "output"} {
      fail "$name ends at $scan_out, no output port"
    }
    lappend scan_inputs $scan_in
    lappend scan_outputs $scan_out
  }
  foreach flop [dict get $chain flops] {
    if {![dict exists $by_name $flop]} {
      fail "$name lists $flop, no instance of $netlist"
    } elseif {![string match SDF* [[[dict get $by_name $flop] getMaster] getName]]} {
      fail "$name lists $flop, a [[[dict get $by_name $flop] getMaster] getName]"
    }
    if {[dict exists $seen $flop]} {
      fail "$flop is on $name and [dict get $seen $flop]"
    }
    dict set seen $flop $name
  }
}

set block_chains 0
if {[llength $blocks]} {
  foreach block_name $blocks {
    set block_lists($block_name) [read_list $views/$block_name/${block_name}_scan_chains.txt]
  }
  set passed {}
  set file $own/${design}_block_chains.txt
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![regexp {^(\S+)/(\S+)$} [lindex $line 1] -> instance name]} {
      fail "unparsed line in $file: $line"
      continue
    }
    lassign $line scan_in path scan_out
    if {![dict exists $by_name $instance] || [[[set inst [dict get $by_name $instance]] getMaster] getName] ni $blocks} {
      fail "$path in $file is on no hardened block instance"
      continue
    }
    if {![dict exists $block_lists([[$inst getMaster] getName]) $name]} {
      fail "$path in $file is no chain of [[$inst getMaster] getName]"
    }
    if {![dict exists $ports $scan_in] || ![dict exists $ports $scan_out]} {
      fail "$path in $file runs from $scan_in to $scan_out, not between ports"
    }
    lappend scan_inputs $scan_in
    lappend scan_outputs $scan_out
    dict incr passed $instance
    incr block_chains
  }
  close $handle
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $blocks} continue
    set instance [plain [$inst getName]]
    set found [expr {[dict exists $passed $instance] ? [dict get $passed $instance] : 0}]
    if {$found != [dict size $block_lists($master_name)]} {
      fail "$instance passes $found chains in $file, its block list has [dict size $block_lists($master_name)]"
    }
  }
}

# Every scan port carries one chain, and every scan flop is listed.
foreach {pattern listed} [list {scan_in\[*} $scan_inputs {scan_out\[*} $scan_outputs] {
  if {[llength $listed] != [llength [lsort -unique $listed]]} {
    fail "a scan port carries two chains"
  }
  foreach name [dict keys $ports $pattern] {
    if {$name ni $listed} {
      fail "$name carries no listed chain"
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [dict size $seen]} {
  fail "$scan_flops scan flops in $netlist, [dict size $seen] listed"
}

finish "$instances instances linked, no physical-only cell, $signal_ports ports in the LEF and the SS, TT and FF models,\
  [dict size $chains] own chains of [dict size $seen] flops and $block_chains block chains on every scan port"
