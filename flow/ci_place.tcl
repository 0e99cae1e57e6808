source flow/load.tcl

set mode $::env(CI_MODE)
set fault [expr {[info exists ::env(CI_FAULT)] ? $::env(CI_FAULT) : ""}]
set failures 0
proc fail {message} {
  incr ::failures
  puts "ci-place: FAIL $message"
}

read_timing SS
read_db $out/grid.odb
set block [ord::get_db_block]

# INJECTED FAULTS
# Each fault is one bad input that the checks below must catch.
proc move_macro {name dx dy} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
  $inst setPlacementStatus FIRM
}
switch $fault {
  macro_overlap { move_macro u_bank0.u_map.u_macro -8.0 0.0 }
  macro_outside { move_macro u_bank1.u_mask.u_macro 0.0 1.0 }
  macro_grid    { move_macro u_bank2.u_mask.u_macro 0.0 0.012 }
  supply {
    set inst [lindex [$block getInsts] end]
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq "POWER"} {
        $term disconnect
      }
    }
  }
}

# CONSTRAINTS
# Every object query in the SDC must find something, so the queries fail on an empty result.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if {"-quiet" ni $args && ![llength $found]} {
      ::fail "SDC: COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_constraints $mode
if {$fault eq "sdc_name"} {
  set_input_delay 100 -clock core_clk [get_ports seg_valdi]
}
if {$fault eq "port_delay"} {
  unset_output_delay -clock core_clk [ci_get_ports cp_valid]
}
if {$fault eq "unclocked"} {
  set_case_analysis 0 [ci_get_ports clk_core]
}

# Every data port has a delay, or a maximum delay from it where it is asynchronous.
set written $out/ci_constraints_$mode.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set constrained {}
while {[gets $handle line] >= 0} {
  if {![regexp {^(set_input_delay|set_output_delay|set_max_delay|create_clock)} $line -> command]} continue
  if {$command eq "set_max_delay" && ![regexp -- {-from \[get_ports} $line]} continue
  foreach {match names} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
    foreach name $names {
      dict set constrained $name 1
    }
  }
}
close $handle
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $constrained [$term getName]]} {
    fail "port [$term getName] has no delay in $mode"
  }
}

# Unclocked registers, ports without delays and unconstrained endpoints.
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift the
# registers behind clock gates and the endpoints that they alone drive are reported unclocked.
# Exactly those are set apart; the sign-off timer times them.
set setup_report $out/ci_check_setup_$mode.txt
check_setup -verbose > $setup_report
set handle [open $setup_report]
set setup_lines [split [string trim [read $handle]] \n]
close $handle
set behind_gates {}
if {$mode eq "shift"} {
  # Walk forward from every gate's output: through the gated registers, then through logic up to
  # the next register inputs and the output ports.
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend pending [list [$term getNet] 1]
        }
      }
    }
  }
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net clocked
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      dict set behind_gates [$port getName] 1
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set sequential [[$inst getMaster] isSequential]
      # odb keeps the escapes of bus brackets in instance names, which the timer prints without.
      dict set behind_gates [string map {\\ ""} [$inst getName]]/[[$term getMTerm] getName] 1
      if {$sequential && !$clocked} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$clocked && !$sequential}]]
        }
      }
    }
  }
}
set set_apart 0
foreach line $setup_lines {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There (is|are) \d+ } $line]} continue
  if {[dict exists $behind_gates $line]} {
    incr set_apart
    continue
  }
  fail "check_setup in $mode: $line (see $setup_report)"
}
if {$set_apart} {
  puts "ci-place: note: $set_apart check_setup entries in $mode lie behind clock gates held open by test_mode"
}

# MACROS
# Inside the core, on the manufacturing grid, clear of each other, and pins on their tracks.
set core [$block getCoreArea]
set grid_dbu [ord::microns_to_dbu $manufacturing_grid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid_dbu || $y % $grid_dbu} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst

  # Signal pins sit on the routing tracks of their layer.
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    foreach geometry [$term getGeometries] {
      lassign $geometry layer shape
      if {[$layer getDirection] ne "HORIZONTAL"} continue
      set layer_name [$layer getName]
      if {![info exists tracks($layer_name)]} {
        set tracks($layer_name) {}
        foreach y [[$block findTrackGrid $layer] getGridY] {
          dict set tracks($layer_name) $y 1
        }
      }
      if {![dict exists $tracks($layer_name) [expr {([$shape yMin] + [$shape yMax]) / 2}]]} {
        fail "macro $name pin [[$term getMTerm] getName] is off the $layer_name tracks"
        break
      }
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net is one connected grid.
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

# GLOBAL PLACEMENT
if {$mode eq "func" && !$failures} {
  set_wire_models
  global_placement -density $place_density -pad_left 1 -pad_right 1
  # The chain lists of this trial go to a folder of their own, so the place stage's lists stand.
  set place_out $out
  set out $out/ci
  file mkdir $out
  source flow/scan_stitch.tcl
  set out $place_out
  # Legalized, so that the floorplan check reads the macro keep-outs as the placer keeps them.
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  write_db $out/ci_place.odb
}

if {$failures} {
  puts "ci-place: $failures failures in $mode"
  exit 1
}
puts "ci-place: PASS $mode"
