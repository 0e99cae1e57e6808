# The technology LEF gives the cuts no resistance, so extraction takes the platform's figures for them.
proc set_cut_resistances {} {
  global kit_dir
  set handle [open $kit_dir/setRC.tcl]
  while {[gets $handle line] >= 0} {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $handle
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated
# flop untimed in shift. test_mode is held at the other pins that it reaches instead, and the clock
# gates' SE pins are left free.
set ::held_test_pins {}
proc free_clock_gates {} {
  unset_case_analysis [get_ports test_mode]
  set pending [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [$master getName]]} {
        set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$term getMTerm] getName]]
        set_case_analysis 1 $pin
        lappend ::held_test_pins $pin
      }
    }
  }
}

# A mode's constraints on the routed database, with the clock gates free in shift. read_sdc adds to
# what the last mode left, so the case values and path exceptions that one mode sets and the next
# does not are cleared first: those on the ports, on the BIST enable register's output (the top
# holds it outside shift) and on the held test pins, and every exception from an input or to an
# output (the scan ports' false paths outside shift). Each mode then reads as it does in a session
# of its own, as sign-off reads it.
proc read_routed_mode {mode} {
  foreach port [all_inputs] {
    unset_case_analysis $port
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet {bist_en$*}] -filter "direction == output"] {
    unset_case_analysis $pin
  }
  foreach pin $::held_test_pins {
    unset_case_analysis $pin
  }
  set ::held_test_pins {}
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -to [all_outputs]
  read_constraints $mode
  if {$mode eq "shift"} {
    free_clock_gates
  }
}
