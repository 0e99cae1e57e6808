set out $::env(FLAT_OUT)
set top_build $::env(FLAT_TOP_BUILD)
set part_build $::env(FLAT_PART_BUILD)
set partitions {u_part0 u_part1 u_part2 u_part3}
set modes {func mbist shift}
set corners {SS FF}

source flow/platform.tcl
source flow/bfr_part/setup.tcl
set part_macros $macros
source flow/bfr_top/setup.tcl

# Reasons for the verdict, each one printed as a FAIL line.
set failures {}

proc fail {reason} {
  lappend ::failures $reason
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# SESSION
# One mode at one corner. A corner's latencies need a session of their own, so the corners never share one.
set lines {}

proc write_result {file} {
  set handle [open $file.tmp w]
  foreach line $::lines {
    puts $handle $line
  }
  foreach reason $::failures {
    puts $handle "FAIL $reason"
  }
  close $handle
  file rename -force $file.tmp $file
}

# A slack in ps, or ? with a failure when no path stands behind it.
proc slack {name value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "no $name, the analysis gave $value"
    return ?
  }
  return [format %.1f $value]
}

proc has_load {net} {
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set found 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# Driver pins listed under one heading of report_parasitic_annotation, counted per partition and the top.
# A driver whose net reaches no load has no wire to annotate and is left out.
proc count_drivers {text heading} {
  global partitions
  set counts [dict create top 0]
  foreach part $partitions {
    dict set counts $part 0
  }
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (.*) drivers\.$} $line -> found]} {
      set inside [expr {$found eq $heading}]
    } elseif {$inside && [regexp {^ (\S+)$} $line -> name]} {
      if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          error "report_parasitic_annotation lists $name, which is no pin or port"
        }
        set net [$pin net]
      }
      if {![has_load $net]} {
        continue
      }
      set level [lindex [split $name /] 0]
      if {$level ni $partitions} {
        set level top
      }
      dict incr counts $level
    }
  }
  return $counts
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated flop
# untimed in shift. As in the scan report, test_mode is held at the other pins that it reaches through
# buffers, in the top and in each partition, and the clock gates' SE pins are left free.
proc free_clock_gates {} {
  unset_case_analysis [get_ports test_mode]
  set held {}
  set gates 0
  set pending [list [get_nets test_mode]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load]} {
        continue
      }
      set instance [$pin instance]
      set master [[$instance cell] name]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[sta::find_pin [get_full_name $instance]/Y] net]
      } elseif {[string match ICG* $master]} {
        incr gates
      } else {
        lappend held $pin
      }
    }
    $pins finish
  }
  foreach pin $held {
    set_case_analysis 1 $pin
  }
  return [list [llength $held] $gates]
}

proc run_session {mode corner} {
  global out top_build part_build partitions macros part_macros
  set tag ${mode}_$corner
  set result $out/$tag.result
  file delete -force $result $result.tmp

  # INPUTS
  set top_netlist $top_build/final.v
  set top_spef $top_build/final.spef
  set part_netlist $part_build/final.v
  set part_spef $part_build/final.spef
  foreach file [list $top_netlist $part_netlist $top_spef $part_spef] {
    if {![file isfile $file]} {
      fail "missing input $file"
    }
  }
  if {![file isfile $top_netlist] || ![file isfile $part_netlist]} {
    write_result $result
    return
  }

  # LIBRARIES
  # The partition's Liberty view is not read, so its instances can only link to its netlist.
  suppress_msg 1212
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
  foreach macro [lsort -unique [concat $macros $part_macros]] {
    read_liberty [macro_lib $macro]
  }

  # NETLISTS
  read_verilog $part_netlist
  read_verilog $top_netlist
  if {![link_design -no_black_boxes bfr_top]} {
    error "bfr_top does not link from $top_netlist and $part_netlist"
  }
  set linked {}
  foreach cell [get_cells -quiet -filter "ref_name == bfr_part" *] {
    lappend linked [get_full_name $cell]
  }
  foreach part $partitions {
    if {$part ni $linked} {
      fail "no partition instance $part in $top_netlist"
    } elseif {![llength [get_cells -quiet $part/*]]} {
      fail "partition instance $part has no cells"
    }
  }
  foreach cell $linked {
    if {$cell ni $partitions} {
      fail "unknown partition instance $cell in $top_netlist"
    }
  }

  # PARASITICS
  # The partition's extraction is read once for each of its instances. A reader warning means a
  # resistor or capacitor was dropped, so each one fails.
  set file $out/${tag}_spef.txt
  sta::redirect_file_begin $file
  set code [catch {
    if {[file isfile $top_spef]} {
      read_spef $top_spef
    }
    if {[file isfile $part_spef]} {
      foreach part $linked {
        read_spef -path $part $part_spef
      }
    }
  } message]
  sta::redirect_file_end
  if {$code} {
    error $message
  }
  set warnings [regexp -all -line {^(Warning|Error)} [read_text $file]]
  lappend ::lines "spef $mode $corner warnings $warnings"
  if {$warnings} {
    fail "$warnings warnings from the SPEF reader, listed in $file"
  }

  # CONSTRAINTS
  # Both levels are past clock tree synthesis, so every clock propagates and the port budgets refer
  # to the registers' measured mean arrival.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc flow/bfr_top/bfr_top.sdc
  set_propagated_clock [all_clocks]
  if {$mode eq "shift"} {
    lassign [free_clock_gates] held gates
    lappend ::lines "gates $mode $corner test_mode held at $held pins, $gates clock gates left free"
    if {!$gates} {
      fail "test_mode reaches no clock gate"
    }
  }

  # ANNOTATION
  set file $out/${tag}_parasitics.txt
  report_parasitic_annotation -report_unannotated > $file
  set text [read_text $file]
  foreach {key heading} {unannotated unannotated partial {partially unannotated}} {
    if {![regexp -line "^Found \\d+ $heading drivers\\.$" $text]} {
      fail "no count of $heading drivers in $file"
      lappend ::lines "annotation $mode $corner $key ?"
      continue
    }
    set counts [count_drivers $text $heading]
    lappend ::lines "annotation $mode $corner $key $counts"
    dict for {level count} $counts {
      if {$count > 0} {
        fail "$level has $count $heading driver[expr {$count == 1 ? {} : {s}}] with a load, listed in $file"
      }
    }
  }

  # ENDPOINTS
  # check_setup prints nothing when every endpoint is constrained.
  set file $out/${tag}_unconstrained.txt
  check_setup -verbose -unconstrained_endpoints > $file
  set text [string trim [read_text $file]]
  if {$text eq ""} {
    set unconstrained 0
  } elseif {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.} $text -> unconstrained]} {
    fail "unparsed check_setup report $file"
    set unconstrained ?
  }
  lappend ::lines "unconstrained $mode $corner $unconstrained"
  if {[string is integer -strict $unconstrained] && $unconstrained > 0} {
    fail "$unconstrained unconstrained endpoints, listed in $file"
  }

  # SLACK
  # Figures behind a failure above are printed, but they are no sign-off figures.
  set state [expr {[llength $::failures] ? "incomplete" : "complete"}]
  lappend ::lines "inputs $mode $corner $state"
  set setup [slack "setup slack" [worst_slack -max]]
  set setup_tns [slack "setup TNS" [total_negative_slack -max]]
  set hold [slack "hold slack" [worst_slack -min]]
  set hold_tns [slack "hold TNS" [total_negative_slack -min]]
  lappend ::lines [format "figures %-6s %s setup %8s tns %10s hold %8s tns %10s ps" $mode $corner \
    $setup $setup_tns $hold $hold_tns]
  if {[string is double -strict $setup] && $setup < 0} {
    fail "setup slack $setup ps, TNS $setup_tns ps"
  }
  if {[string is double -strict $hold] && $hold < 0} {
    fail "hold slack $hold ps, TNS $hold_tns ps"
  }

  # WORST PATHS
  set file $out/${tag}_paths.txt
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $file
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 >> $file

  write_result $result
}

# SUMMARY
# The six sessions' results side by side, and their difference from the top's own figures.
proc parse_figures {line} {
  set number {(-?[0-9]+\.[0-9]|\?)}
  set pattern "^(\\S+)\\s+(\\S+) setup\\s+$number tns\\s+$number hold\\s+$number tns\\s+$number ps$"
  if {![regexp $pattern $line -> mode corner setup setup_tns hold hold_tns]} {
    return {}
  }
  return [list $mode $corner [list $setup $setup_tns $hold $hold_tns]]
}

proc difference {flat level} {
  if {![string is double -strict $flat] || ![string is double -strict $level]} {
    return n/a
  }
  return [format %+.1f [expr {$flat - $level}]]
}

proc run_summary {} {
  global out top_build modes corners
  set flat [dict create]
  set notes [dict create]

  # SESSION RESULTS
  foreach mode $modes {
    foreach corner $corners {
      set file $out/${mode}_$corner.result
      if {![file isfile $file]} {
        fail "no result from the $mode $corner session, see $out/${mode}_$corner.log"
        continue
      }
      set seen {}
      set failed 0
      foreach line [split [string trimright [read_text $file] \n] \n] {
        if {[regexp {^FAIL (.*)$} $line -> reason]} {
          fail "$mode $corner: $reason"
          set failed 1
        } elseif {[regexp {^figures (.*)$} $line -> rest] && [llength [set parsed [parse_figures $rest]]]} {
          dict set flat $mode $corner [lindex $parsed 2]
          lappend seen figures
        } elseif {[regexp {^(spef|annotation|unconstrained|inputs|gates) (\S+) (\S+) (.*)$} $line -> kind line_mode line_corner rest] &&
                  $line_mode eq $mode && $line_corner eq $corner} {
          lappend seen $kind
          dict set notes $mode $corner $kind $rest
        } else {
          fail "unparsed line in $file: $line"
        }
      }
      set kinds {spef annotation unconstrained inputs figures}
      if {$mode eq "shift"} {
        lappend kinds gates
      }
      foreach kind $kinds {
        if {$kind ni $seen} {
          fail "no $kind line in $file"
        }
      }

      # A result without a FAIL line must hold up on its own figures.
      if {!$failed && [dict exists $flat $mode $corner]} {
        lassign [dict get $flat $mode $corner] setup setup_tns hold hold_tns
        set clean [expr {[string is double -strict $setup] && $setup >= 0 && [string is double -strict $hold] && $hold >= 0}]
        foreach kind {inputs unconstrained} expected {complete 0} {
          if {![dict exists $notes $mode $corner $kind] || [dict get $notes $mode $corner $kind] ne $expected} {
            set clean 0
          }
        }
        if {!$clean} {
          fail "$file has no FAIL line but its figures or counts fail"
        }
      }
    }
  }

  # THE TOP'S OWN FIGURES
  set level [dict create]
  set level_file $top_build/final_modes.txt
  if {![file isfile $level_file]} {
    fail "missing input $level_file"
  } else {
    foreach line [split [string trimright [read_text $level_file] \n] \n] {
      set parsed [parse_figures $line]
      if {![llength $parsed]} {
        fail "unparsed line in $level_file: $line"
        continue
      }
      dict set level {*}$parsed
    }
    foreach mode $modes {
      foreach corner $corners {
        if {![dict exists $level $mode $corner]} {
          fail "no $mode $corner line in $level_file"
        }
      }
    }
  }

  # TABLE
  set columns "%-6s %-6s %9s %11s %9s %11s %13s  %s"
  set rows {}
  lappend rows "Flat timing of $top_build with partitions from $::part_build, in ps"
  lappend rows [format $columns mode corner setup "setup TNS" hold "hold TNS" unconstrained inputs]
  foreach mode $modes {
    foreach corner $corners {
      set figures {? ? ? ?}
      if {[dict exists $flat $mode $corner]} {
        set figures [dict get $flat $mode $corner]
      }
      set unconstrained ?
      if {[dict exists $notes $mode $corner unconstrained]} {
        set unconstrained [dict get $notes $mode $corner unconstrained]
      }
      set state "incomplete, no sign-off figures"
      if {[dict exists $notes $mode $corner inputs] && [dict get $notes $mode $corner inputs] eq "complete"} {
        set state complete
      }
      lappend rows [format $columns $mode $corner {*}$figures $unconstrained $state]
    }
  }
  lappend rows ""
  lappend rows "Flat minus the top's own figures in $level_file, in ps"
  lappend rows [format "%-6s %-6s %9s %11s %9s %11s" mode corner setup "setup TNS" hold "hold TNS"]
  foreach mode $modes {
    foreach corner $corners {
      set differences {}
      foreach index {0 1 2 3} {
        set flat_value ?
        set level_value ?
        if {[dict exists $flat $mode $corner]} {
          set flat_value [lindex [dict get $flat $mode $corner] $index]
        }
        if {[dict exists $level $mode $corner]} {
          set level_value [lindex [dict get $level $mode $corner] $index]
        }
        lappend differences [difference $flat_value $level_value]
      }
      lappend rows [format "%-6s %-6s %9s %11s %9s %11s" $mode $corner {*}$differences]
    }
  }

  set handle [open $out/summary.txt w]
  foreach row $rows {
    puts $handle $row
  }
  if {[llength $::failures]} {
    puts $handle ""
    foreach reason $::failures {
      puts $handle "FAIL $reason"
    }
  }
  close $handle
  puts [read_text $out/summary.txt]
}

# RUN
set step $::env(FLAT_STEP)
if {$step eq "session"} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  if {[catch {run_session $mode $corner} message]} {
    fail "stopped: $message"
  }
  foreach line $lines {
    puts "flat-timing: $line"
  }
  foreach reason $failures {
    puts "flat-timing: FAIL $mode $corner $reason"
  }
} elseif {$step eq "summary"} {
  if {[catch run_summary message]} {
    puts "flat-timing: FAIL summary stopped: $message"
    exit 1
  }
  if {[llength $failures]} {
    puts "flat-timing: FAIL [llength $failures] reasons, listed in $out/summary.txt"
  } else {
    puts "flat-timing: PASS"
  }
} else {
  puts "flat-timing: FAIL unknown step $step"
  exit 1
}
exit [expr {[llength $failures] > 0}]
