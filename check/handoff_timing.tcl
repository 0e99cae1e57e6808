# Each level timed from its hand-off views alone: netlist, extraction, one mode's written SDC, and its blocks'
# timing models. The summary holds the top's figures against flat timing of both levels' netlists.
set views $::env(VIEWS)
set out $::env(CHECK_OUT)
set modes {func mbist shift}
set corners {SS TT FF}
source flow/platform.tcl

# The top on the partition's timing models may differ from flat timing by this much in worst setup or hold
# slack. The model cannot take common clock path pessimism out across the partition's clock pin, and it
# times each port arc at the slew and load that it was written at, not at those of the top's wire. Runs MS1
# and T9 read the top's final report within 6.0 ps of flat timing.
set margin 10.0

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
# One level in one mode at one corner.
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
  return $gates
}

proc slack {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "no path behind a slack, the analysis gave $value"
    return ?
  }
  return [format %.1f $value]
}

proc run_session {level mode corner} {
  global views out
  source flow/$level/setup.tcl
  set own $views/$level
  set lines {}

  # INPUTS
  set inputs [list $own/$design.v $own/$design.spef $own/${design}_$mode.sdc]
  foreach block $blocks {
    lappend inputs $views/$block/${block}_$corner.lib
  }
  foreach file $inputs {
    if {![file isfile $file]} {
      fail "missing view $file"
    }
  }
  if {[llength $::failures]} {
    return $lines
  }

  # NETLIST AND PARASITICS
  suppress_msg 1212
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty [macro_lib $macro]
  }
  foreach block $blocks {
    read_liberty $views/$block/${block}_$corner.lib
  }
  read_verilog $own/$design.v
  if {![link_design -no_black_boxes $design]} {
    error "$design does not link from $own/$design.v"
  }
  read_spef $own/$design.spef

  # CONSTRAINTS
  # The SDC is read as written. A reader warning means a constraint was dropped, so each one fails.
  set tag ${level}_${mode}_$corner
  set file $out/timing/${tag}_sdc.txt
  sta::redirect_file_begin $file
  set code [catch {read_sdc $own/${design}_$mode.sdc} message]
  sta::redirect_file_end
  if {$code} {
    error "read_sdc stopped: $message"
  }
  set warnings [regexp -all -line {^(Warning|Error)} [read_text $file]]
  lappend lines "sdc $warnings"
  if {$warnings} {
    fail "$warnings warnings reading ${design}_$mode.sdc, listed in $file"
  }

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift test_mode is held at the
  # other pins that it reaches instead, as in flat timing.
  if {$mode eq "shift"} {
    if {![free_clock_gates]} {
      fail "test_mode reaches no clock gate"
    }
  }

  # ENDPOINTS
  set file $out/timing/${tag}_unconstrained.txt
  check_setup -verbose -unconstrained_endpoints > $file
  set text [string trim [read_text $file]]
  if {$text eq ""} {
    set unconstrained 0
  } elseif {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.} $text -> unconstrained]} {
    fail "unparsed check_setup report $file"
    set unconstrained ?
  }
  lappend lines "unconstrained $unconstrained"
  if {$unconstrained ne "0"} {
    fail "$unconstrained unconstrained endpoints, listed in $file"
  }

  # SLACK
  lappend lines [format "figures %s %s %s %s ps" [slack [worst_slack -max]] [slack [total_negative_slack -max]] \
    [slack [worst_slack -min]] [slack [total_negative_slack -min]]]
  set file $out/timing/${tag}_paths.txt
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $file
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 >> $file
  return $lines
}

# SUMMARY
# Reads the sessions' results and flat timing's, which name their figures in the same order.
proc read_result {file pattern} {
  if {![file isfile $file]} {
    fail "no result $file"
    return {}
  }
  set found {}
  foreach line [split [string trimright [read_text $file] \n] \n] {
    if {[regexp {^FAIL (.*)$} $line -> reason]} {
      fail "$file: $reason"
    } elseif {[regexp $pattern $line -> kind rest]} {
      dict set found $kind $rest
    } else {
      fail "unparsed line in $file: $line"
    }
  }
  return $found
}

proc figures {text} {
  set number {(-?[0-9]+\.[0-9])}
  if {![regexp "^\\s*$number\\s+(?:tns\\s+)?$number\\s+(?:hold\\s+)?$number\\s+(?:tns\\s+)?$number\\s+ps$" \
        $text -> setup setup_tns hold hold_tns]} {
    return {}
  }
  return [list $setup $setup_tns $hold $hold_tns]
}

# One verdict line for each check, from the failures gathered since the last.
proc report {check level summary} {
  foreach reason $::failures {
    puts "handoff-check: FAIL $check $level: $reason"
  }
  if {![llength $::failures]} {
    puts "handoff-check: PASS $check $level: $summary"
  } else {
    set ::verdict 1
  }
}

proc run_summary {} {
  global out modes corners margin
  set handle [open $out/timing_summary.txt w]
  set columns "%-6s %-6s %-6s %9s %11s %9s %11s"

  # LEVELS ON THEIR OWN VIEWS
  # The figures at SS and FF must be the final stage's, which come with the views, to their 0.1 ps rounding.
  set level_figures {}
  foreach level {bfr_part bfr_top} {
    set ::failures {}
    set final {}
    set file $::views/$level/${level}_final_timing.txt
    if {![file isfile $file]} {
      fail "missing view $file"
    } else {
      foreach line [split [string trimright [read_text $file] \n] \n] {
        if {![regexp {^(\S+)\s+(\S+) setup(.*)$} $line -> mode corner rest] || ![llength [figures $rest]]} {
          fail "unparsed line in $file: $line"
          continue
        }
        dict set final $mode $corner [figures $rest]
      }
    }
    set matched 0
    foreach mode $modes {
      foreach corner $corners {
        set file $out/timing/${level}_${mode}_$corner.result
        set result [read_result $file {^(sdc|unconstrained|figures) (.*)$}]
        foreach kind {sdc unconstrained figures} {
          if {![dict exists $result $kind]} {
            fail "no $kind line in $file"
          }
        }
        if {![dict exists $result figures] || ![llength [figures [dict get $result figures]]]} {
          fail "$level $mode $corner gave no figures"
          continue
        }
        set figures [figures [dict get $result figures]]
        dict set level_figures $level $mode $corner $figures
        if {$corner eq "TT"} continue
        if {![dict exists $final $mode $corner]} {
          fail "no $mode $corner line in ${level}_final_timing.txt"
          continue
        }
        foreach value $figures reference [dict get $final $mode $corner] name {setup "setup TNS" hold "hold TNS"} {
          if {abs($value - $reference) > 0.1} {
            fail "$mode $corner $name $value ps on the hand-off views, $reference ps in the final stage's report"
          }
        }
        incr matched
      }
    }
    report sdc $level "3 modes at SS, TT and FF read without a warning on the hand-off views, every endpoint\
      constrained, setup and hold in $matched modes and corners as the final stage reported them"
  }

  # FLAT TIMING
  # Flat figures count only where flat timing had every input; a slack miss there is no reason to refuse them.
  set ::failures {}
  set flat {}
  foreach mode $modes {
    foreach corner $corners {
      set file $out/flat/${mode}_$corner.result
      if {![file isfile $file]} {
        fail "no flat timing result $file"
        continue
      }
      set text [read_text $file]
      if {![regexp -line "^inputs $mode $corner complete$" $text]} {
        fail "flat timing of $mode at $corner is incomplete, see $file"
        continue
      }
      if {![regexp -line "^figures\\s+$mode\\s+$corner setup(.*)$" $text -> rest] || ![llength [figures $rest]]} {
        fail "no figures in $file"
        continue
      }
      dict set flat $mode $corner [figures $rest]
    }
  }

  # TABLES
  foreach level {bfr_part bfr_top} {
    puts $handle "$level on its hand-off views in $::views, in ps"
    puts $handle [format $columns mode corner "" setup "setup TNS" hold "hold TNS"]
    foreach mode $modes {
      foreach corner $corners {
        if {[dict exists $level_figures $level $mode $corner]} {
          puts $handle [format $columns $mode $corner "" {*}[dict get $level_figures $level $mode $corner]]
        }
      }
    }
    puts $handle ""
  }
  puts $handle "The top on the partition's timing models against flat timing, in ps"
  puts $handle [format $columns mode corner source setup "setup TNS" hold "hold TNS"]
  set worst 0.0
  set compared 0
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $level_figures bfr_top $mode $corner] || ![dict exists $flat $mode $corner]} {
        puts $handle [format "%-6s %-6s not compared" $mode $corner]
        continue
      }
      set model [dict get $level_figures bfr_top $mode $corner]
      set reference [dict get $flat $mode $corner]
      puts $handle [format $columns $mode $corner model {*}$model]
      puts $handle [format $columns "" "" flat {*}$reference]
      foreach index {0 2} name {setup hold} {
        set difference [expr {[lindex $model $index] - [lindex $reference $index]}]
        if {abs($difference) > abs($worst)} {
          set worst $difference
        }
        if {abs($difference) > $margin} {
          fail [format "%s %s %s slack %.1f ps on the models, %.1f ps flat, %+.1f ps apart against %.1f ps" \
            $mode $corner $name [lindex $model $index] [lindex $reference $index] $difference $margin]
        }
        incr compared
      }
    }
  }
  puts $handle [format "largest difference %+.1f ps over %d slacks, margin %.1f ps" $worst $compared $margin]
  if {$compared != 2 * [llength $modes] * [llength $corners]} {
    fail "$compared of [expr {2 * [llength $modes] * [llength $corners]}] slacks compared"
  }
  foreach reason $::failures {
    puts $handle "FAIL $reason"
  }
  close $handle
  report timing bfr_top [format "worst setup and hold slack on the partition's models within %+.1f ps of flat\
    timing in 3 modes at SS, TT and FF, margin %.1f ps, table in %s" $worst $margin $out/timing_summary.txt]
}

# RUN
set step $::env(STEP)
if {$step eq "session"} {
  set level $::env(LEVEL)
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set result $out/timing/${level}_${mode}_$corner.result
  file delete -force $result
  if {[catch {run_session $level $mode $corner} lines]} {
    fail "stopped: $lines"
    set lines {}
  }
  set handle [open $result.tmp w]
  foreach line $lines {
    puts $handle $line
  }
  foreach reason $failures {
    puts $handle "FAIL $reason"
  }
  close $handle
  file rename -force $result.tmp $result
  exit [expr {[llength $failures] > 0}]
}
if {$step eq "summary"} {
  set verdict 0
  if {[catch run_summary message]} {
    puts "handoff-check: FAIL timing: summary stopped: $message"
    exit 1
  }
  exit $verdict
}
puts "handoff-check: FAIL timing: unknown step $step"
exit 1
