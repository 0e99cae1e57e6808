if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 1
}
source flow/load.tcl

set list_file $::env(OUT)
set max_chain 400
file delete $list_file

read_timing SS
read_db $::env(DB)
read_constraints shift
set block [ord::get_db_block]

set failures {}
proc trace_fault {chain reason} {
  global failures
  lappend failures "$chain, $reason"
  puts "scan_trace: FAIL $chain, $reason"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

# Hardened blocks of this level, not the memory macros.
proc is_partition {inst} {
  global blocks
  return [expr {[master_of $inst] in $blocks}]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF} [master_of $inst]]
}

# CLOCK OF EACH FLOP
# The clock pin is followed back through the tree's buffers and clock gates to a clock port.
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
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set port [[lindex $ports 0] getName]
      if {![dict exists $port_clock $port]} {
        error "port $port, which carries no clock"
      }
      dict set net_clock $start [dict get $port_clock $port]
      return [dict get $net_clock $start]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "net [plain [$net getName]] without a driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "cell [plain [$inst getName]], which passes no clock"
    }
    set net [$input getNet]
  }
  error "a clock path deeper than 64 cells"
}

# TEST MODE
set test_mode_nets {}
set port [$block findBTerm test_mode]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_trace: no test_mode port with a net"
}
set pending [list [$port getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set test_mode_nets [$net getName] 1
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [is_buffer [$term getInst]]} {
      set output [[[$term getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}

proc is_scan_gate {term} {
  global test_mode_nets
  set inst [$term getInst]
  if {![regexp {^AND2} [master_of $inst]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {$other eq $term || ![$other isInputSignal] || [$other getNet] eq "NULL"} continue
    if {[dict exists $test_mode_nets [[$other getNet] getName]]} {
      return 1
    }
  }
  return 0
}

# SCAN LOADS
# Everything a net reaches through buffers and delay cells that can carry a chain on: a scan input, a block's
# scan input, a scan output gate or a scan output port. Each load is its kind, its object and the number of
# buffers in front of it.
proc scan_loads {net} {
  set loads {}
  set seen {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$port getName]]} {
        lappend loads [list port $port $depth]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {[is_partition $inst]} {
        if {[string match {scan_in\[*\]} $pin]} {
          lappend loads [list block $term $depth]
        }
      } elseif {[is_scan_flop $inst]} {
        if {$pin eq "SI"} {
          lappend loads [list flop $inst $depth]
        }
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output [expr {$depth + 1}]
        }
      } elseif {[is_scan_gate $term]} {
        lappend loads [list gate $inst $depth]
      }
    }
  }
  return $loads
}

proc describe {load} {
  lassign $load kind object
  switch $kind {
    port {return "port [$object getName]"}
    block {return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"}
    default {return "[plain [$object getName]]"}
  }
}

# BLOCK CHAINS
# A hardened block's scan ports come from its own traced list.
proc read_chains {file} {
  if {![file exists $file]} {
    error "scan_trace: no chain list $file"
  }
  set chains {}
  set handle [open $file]
  set current ""
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[lindex $line 0] eq "chain"} {
      if {[llength $line] != 7} {
        error "scan_trace: unreadable chain line in $file: $line"
      }
      lassign $line keyword name clock scan_in scan_out length parity
      set current $name
      dict set chains $scan_in [dict create name $name clock $clock scan_out $scan_out length $length parity $parity]
    } elseif {$current eq ""} {
      error "scan_trace: flop before the first chain in $file"
    }
  }
  close $handle
  if {![dict size $chains]} {
    error "scan_trace: no chain in $file"
  }
  return $chains
}

set block_lists [expr {[info exists ::env(BLOCK_CHAINS)] ? $::env(BLOCK_CHAINS) : "build/%/handoff/scan_chains.txt"}]
set block_chains {}
set block_chains_seen {}
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {![is_partition $inst] || [dict exists $block_chains $master]} continue
  dict set block_chains $master [read_chains [string map [list % $master] $block_lists]]
}

# CHAINS
# Each scan input port is followed flop by flop, from QN through buffers to the next SI, to its output port.
set chains {}
set flop_chain {}
set port_chain {}
set block_paths {}
set buffers 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
  set name scan$index
  if {[$port getNet] eq "NULL"} {
    trace_fault $name "scan_in\[$index\] has no net"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set flops {}
  set segments {}
  set scan_out ""
  set clock ""
  while {1} {
    set last [expr {[llength $flops] ? "flop [llength $flops] ([plain [[lindex $flops end] getName]])" : "scan_in\[$index\]"}]
    if {[llength $loads] == 0} {
      trace_fault $name "no scan input, block or scan output is reached after $last"
      break
    }
    if {[llength $loads] > 1} {
      trace_fault $name "$last reaches [llength $loads] scan loads: [join [lmap load $loads {describe $load}] {, }]"
      break
    }
    lassign [lindex $loads 0] kind object depth
    incr buffers $depth

    if {$kind eq "flop"} {
      set flop_name [plain [$object getName]]
      if {[dict exists $flop_chain $flop_name]} {
        trace_fault $name "flop $flop_name is reached again, already on [dict get $flop_chain $flop_name]"
        break
      }
      dict set flop_chain $flop_name $name
      lappend flops $object
      if {[llength $flops] > $max_chain} {
        trace_fault $name "more than $max_chain flops"
        break
      }
      set clock_net [[$object findITerm CLK] getNet]
      if {$clock_net eq "NULL" || [catch {clock_of $clock_net} flop_clock]} {
        trace_fault $name "the clock of $flop_name comes from no clock port: $flop_clock"
        break
      }
      if {$clock eq ""} {
        set clock $flop_clock
      } elseif {$clock ne $flop_clock} {
        trace_fault $name "flop $flop_name is on $flop_clock, the chain on $clock"
        break
      }
      set output [$object findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        trace_fault $name "flop $flop_name has no QN net"
        break
      }
      set loads [scan_loads [$output getNet]]
      continue
    }

    if {$kind eq "block"} {
      set inst [$object getInst]
      set instance [plain [$inst getName]]
      set pin [[$object getMTerm] getName]
      set listed [dict get $block_chains [master_of $inst]]
      if {![dict exists $listed $pin]} {
        trace_fault $name "$instance/$pin starts no chain of [master_of $inst]"
        break
      }
      set segment [dict get $listed $pin]
      set key $instance/[dict get $segment name]
      if {[dict exists $block_chains_seen $key]} {
        trace_fault $name "block chain $key is reached again"
        break
      }
      dict set block_chains_seen $key $name
      lappend segments $key
      set output [$inst findITerm [dict get $segment scan_out]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        trace_fault $name "$instance/[dict get $segment scan_out] has no net"
        break
      }
      set loads [scan_loads [$output getNet]]
      continue
    }

    # The level's own chains end in a test_mode gate, a block's chains have their gate inside the block.
    if {$kind eq "gate"} {
      if {![llength $flops]} {
        trace_fault $name "scan_in\[$index\] reaches the scan output gate [plain [$object getName]] without a flop"
        break
      }
      set output [[$object findITerm Y] getNet]
      set ends [expr {$output eq "NULL" ? {} : [scan_loads $output]}]
      if {[llength $ends] != 1 || [lindex $ends 0 0] ne "port"} {
        trace_fault $name "scan output gate [plain [$object getName]] reaches [llength $ends] scan loads, not one output port"
        break
      }
      incr buffers [lindex $ends 0 2]
      set scan_out [[lindex $ends 0 1] getName]
    } elseif {[llength $flops]} {
      trace_fault $name "the chain reaches [$object getName] without a test_mode gate"
      break
    } else {
      set scan_out [$object getName]
    }
    if {[dict exists $port_chain $scan_out]} {
      trace_fault $name "$scan_out is reached again, already by [dict get $port_chain $scan_out]"
      set scan_out ""
    } else {
      dict set port_chain $scan_out $name
    }
    break
  }
  if {$scan_out eq ""} continue

  if {[llength $flops] && [llength $segments]} {
    trace_fault $name "own flops and block chains [join $segments {, }] on one chain"
  } elseif {[llength $flops]} {
    dict set chains $index [list $name $clock scan_in\[$index\] $scan_out $flops]
  } elseif {[llength $segments]} {
    lappend block_paths "scan_in\[$index\] [join $segments { }] $scan_out"
  } else {
    trace_fault $name "scan_in\[$index\] reaches $scan_out without a flop"
  }
}

# COVERAGE
# Every scan flop is on a chain, every plain flop is one that the scan swap left out, every scan output port
# ends a chain, and every block chain is passed through.
set excluded_file [expr {[info exists ::env(EXCLUDED)] ? $::env(EXCLUDED) : "build/$level/scan_excluded.txt"}]
if {![file exists $excluded_file]} {
  error "scan_trace: no list of excluded flops $excluded_file"
}
set excluded {}
set handle [open $excluded_file]
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  dict set excluded [plain [lindex [split $line] 0]] 1
}
close $handle

set unchained {}
set unexcluded {}
set plain_flops {}
foreach inst [$block getInsts] {
  set flop_name [plain [$inst getName]]
  if {[is_scan_flop $inst]} {
    if {![dict exists $flop_chain $flop_name]} {
      lappend unchained $flop_name
    }
  } elseif {[regexp {^DFF} [master_of $inst]]} {
    if {![dict exists $excluded $flop_name]} {
      lappend unexcluded $flop_name
    }
    dict set plain_flops $flop_name 1
  }
}
if {[llength $unchained]} {
  trace_fault "[llength $unchained] scan flops" "on no chain: [join [lrange [lsort $unchained] 0 4] {, }]"
}
if {[llength $unexcluded]} {
  trace_fault "[llength $unexcluded] plain flops" "neither scanned nor excluded: [join [lrange [lsort $unexcluded] 0 4] {, }]"
}
dict for {flop_name unused} $excluded {
  if {![dict exists $plain_flops $flop_name]} {
    trace_fault $flop_name "excluded in $excluded_file but no plain flop of this database"
  }
}
foreach port [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$port getName]] && ![dict exists $port_chain [$port getName]]} {
    trace_fault [$port getName] "scan output port ends no chain"
  }
}
foreach inst [$block getInsts] {
  if {![is_partition $inst]} continue
  dict for {pin segment} [dict get $block_chains [master_of $inst]] {
    set key [plain [$inst getName]]/[dict get $segment name]
    if {![dict exists $block_chains_seen $key]} {
      trace_fault $key "block chain reached from no scan input port"
    }
  }
}

if {[llength $failures]} {
  error "scan_trace: [llength $failures] failures in $::env(DB), no list written"
}

# LIST
set longest 0
set total 0
set handle [open $list_file w]
puts $handle "# chain NAME CLOCK SCAN_IN SCAN_OUT FLOPS PARITY, then the flops from scan_in to scan_out"
puts $handle "# Every SDFH stage inverts, so scan_out carries scan_in inverted when PARITY is 1."
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] name clock scan_in scan_out flops
  set length [llength $flops]
  puts $handle "chain $name $clock $scan_in $scan_out $length [expr {$length % 2}]"
  foreach flop $flops {
    puts $handle [plain [$flop getName]]
  }
  set longest [expr {max($longest, $length)}]
  incr total $length
}
close $handle

foreach path [lsort -dictionary $block_paths] {
  puts "scan_trace: block chain $path"
}
puts "scan_trace: [dict size $chains] chains of $total flops, longest $longest, $buffers buffers and delay cells on the\
  links, [llength $block_paths] block chains passed through, list in $list_file"
