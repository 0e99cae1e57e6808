# Run from the project's root as: openroad -no_init -exit tests/faults/scan_skip.tcl
set db_file build/bfr_part/place.odb
set scan_port {scan_in[3]}

read_db $db_file
set block [ord::get_db_block]

# The scan inputs that a net reaches, through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc next_flop {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend found {*}[scan_loads [$term getNet]]
    }
  }
  if {[llength $found] > 1} {
    error "scan_skip: [$inst getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# CHAIN
# The chain is followed in the database itself, from its scan input port.
set port [$block findBTerm $scan_port]
if {$port eq "NULL"} {
  error "scan_skip: no port $scan_port"
}
set first [scan_loads [$port getNet]]
if {[llength $first] != 1} {
  error "scan_skip: $scan_port reaches [llength $first] scan inputs"
}
set flops $first
while {[set next [next_flop [lindex $flops end]]] ne ""} {
  lappend flops $next
}
if {[llength $flops] < 3} {
  error "scan_skip: the chain at $scan_port has [llength $flops] flops"
}

# REWIRE
# The flop after the middle one takes its scan input from the net that feeds the middle one, so the chain is one
# flop short and the middle flop's output reaches no scan input.
set skipped [lindex $flops [expr {[llength $flops] / 2}]]
set after [next_flop $skipped]
set feed [[$skipped findITerm SI] getNet]
set after_input [$after findITerm SI]
$after_input disconnect
$after_input connect $feed
puts "scan_skip: the chain at $scan_port, [llength $flops] flops, steps over [$skipped getName]"

write_db $db_file
