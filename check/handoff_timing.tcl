# Each level timed from its hand-off views alone: netlist, extraction, one mode's written SDC, and its blocks'
# timing models. The top is also timed flat, on the partition's netlist and extraction in place of its models,
# under the same SDC, and the summary holds the two against each other.
set views $::env(VIEWS)
set out $::env(CHECK_OUT)
set modes {func mbist shift}
set corners {SS TT FF}
source flow/platform.tcl

# The models stand only for paths that cross a partition's boundary, so the comparison takes the worst slack
# of two sets of paths: those that end in the top, from its own or a partition's registers, and those that
# enter a partition. The top on the models may differ from flat timing by this much in either. Two limits of
# the models remain. They take the partition's clock insertion from an ideal edge at its clock pin, where the
# top brings about 36 ps of slew, so a capture inside reads about 8 ps early at SS. Their clock to output
# arcs hold the latest arrival of each output, 13 to 37 ps after the earliest at SS, so hold of a path that
# leaves a partition reads later on the models. On MS2's top the two sets read from 12.8 ps below to 9.2 ps
# above flat timing (run H2).
set margin 15.0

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

# Worst slack in ps of the paths that find_timing_paths selects with the given options, or ? without one.
proc worst {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set value [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "?" : [format %.1f $worst]}]
}

proc run_session {level mode corner flat} {
  global views out
  source flow/$level/setup.tcl
  set own $views/$level
  set lines {}

  # INPUTS
  set inputs [list $own/$design.v $own/$design.spef $own/${design}_$mode.sdc]
  foreach block $blocks {
    if {$flat} {
      lappend inputs $views/$block/$block.v $views/$block/$block.spef
    } else {
      lappend inputs $views/$block/${block}_$corner.lib
    }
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
  # Flat, the blocks' macros are read too and each block instance gets the block's extraction.
  suppress_msg 1212
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
  set all_macros $macros
  if {$flat} {
    lappend all_macros {*}$block_macros
  }
  foreach macro [lsort -unique $all_macros] {
    read_liberty [macro_lib $macro]
  }
  foreach block $blocks {
    if {$flat} {
      read_verilog $views/$block/$block.v
    } else {
      read_liberty $views/$block/${block}_$corner.lib
    }
  }
  read_verilog $own/$design.v
  if {![link_design -no_black_boxes $design]} {
    error "$design does not link from $own/$design.v"
  }
  set block_instances {}
  foreach block $blocks {
    foreach cell [get_cells -quiet -filter "ref_name == $block" *] {
      lappend block_instances [get_full_name $cell]
    }
  }
  set tag [expr {$flat ? "flat" : $level}]_${mode}_$corner
  set file $out/timing/${tag}_spef.txt
  sta::redirect_file_begin $file
  set code [catch {
    read_spef $own/$design.spef
    if {$flat} {
      foreach instance $block_instances {
        read_spef -path $instance $views/[get_property [get_cells $instance] ref_name]/[get_property [get_cells $instance] ref_name].spef
      }
    }
  } message]
  sta::redirect_file_end
  if {$code} {
    error "read_spef stopped: $message"
  }
  set warnings [regexp -all -line {^(Warning|Error)} [read_text $file]]
  if {$warnings} {
    fail "$warnings warnings from the SPEF reader, listed in $file"
  }

  # CONSTRAINTS
  # The SDC is read as written. A reader warning means a constraint was dropped, so each one fails.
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

  # BOUNDARY
  # Paths that end in the top, at its registers, macros and outputs, and paths that enter a block through its
  # data input pins, which are the model's own pins or, flat, the block's hierarchical pins. A path that ends
  # at a model's pin is taken as entering it too. The clock pin is left out, because a model's clock to output
  # paths start there. test_mode is left out too: in shift the clock gate workaround holds the model's pin but
  # leaves the gates inside a flat block free, so the two sessions cannot time its paths alike, and in func and
  # mbist it is held at the port.
  if {[llength $block_instances]} {
    set top_ends {}
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
      set name [get_full_name $pin]
      if {[lsearch -exact $block_instances [lindex [split $name /] 0]] < 0 || [string first / $name] < 0} {
        lappend top_ends $pin
      }
    }
    set entries {}
    foreach pin [get_pins -of_objects [get_cells $block_instances] -filter "direction == input"] {
      if {![sta::is_clock $pin] && [get_name $pin] ne "test_mode"} {
        lappend entries $pin
      }
    }
    set figures {}
    foreach side {max min} {
      lappend figures [worst $side -to $top_ends]
      set entering [worst $side -through $entries]
      if {!$flat} {
        set ending [worst $side -to $entries]
        if {$entering eq "?" || ($ending ne "?" && $ending < $entering)} {
          set entering $ending
        }
      }
      lappend figures $entering
    }
    if {"?" in $figures} {
      fail "no path for a boundary figure: $figures"
    }
    lappend lines "boundary [join $figures] ps"

    # BOUNDARY PATHS
    set file $out/timing/${tag}_boundary.txt
    set report_args {-format full_clock_expanded -fields {slew cap input_pin} -digits 1}
    sta::redirect_file_begin $file
    foreach side {max min} {
      report_checks -path_delay $side -to $top_ends {*}$report_args
      report_checks -path_delay $side -through $entries {*}$report_args
    }
    sta::redirect_file_end

    # PORTS
    # Worst setup and hold slack through each port of each block, which the summary sets against flat timing
    # port by port. An input is the model's own pin, or flat the leaf loads of its net inside the block. An
    # output is the leaf loads of its net outside the block in both sessions.
    set handle [open $out/timing/${tag}_ports.txt w]
    foreach instance $block_instances {
      foreach pin [get_pins -of_objects [get_cells $instance]] {
        set port [get_name $pin]
        set input [expr {[get_property $pin direction] eq "input"}]
        if {[sta::is_clock $pin] || $port in {test_mode VDD VSS}} {
          continue
        }
        set loads {}
        if {$input && !$flat} {
          lappend loads $pin
        } else {
          set net [get_nets -quiet -of_objects $pin]
          if {$net eq ""} {
            continue
          }
          set pins [$net connected_pin_iterator]
          while {[$pins has_next]} {
            set load [$pins next]
            if {[$load is_leaf] && [$load is_load]
                && ([string first $instance/ [get_full_name $load]] == 0) == $input} {
              lappend loads $load
            }
          }
          $pins finish
        }
        set slacks {}
        foreach property {slack_max slack_min} {
          set worst ""
          foreach load $loads {
            set value [get_property $load $property]
            if {[string is double -strict $value] && abs($value) < 1e20 && ($worst eq "" || $value < $worst)} {
              set worst $value
            }
          }
          lappend slacks [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
        }
        puts $handle "$instance $port [expr {$input ? "input" : "output"}] [join $slacks]"
      }
    }
    close $handle
  }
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
  set boundary_figures {}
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
        set result [read_result $file {^(sdc|unconstrained|figures|boundary) (.*)$}]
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
        if {[dict exists $result boundary]} {
          dict set boundary_figures $level $mode $corner [figures [dict get $result boundary]]
        }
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
  # A slack miss in flat timing is no reason to refuse its figures.
  set ::failures {}
  foreach mode $modes {
    foreach corner $corners {
      set file $out/timing/flat_${mode}_$corner.result
      set result [read_result $file {^(sdc|unconstrained|figures|boundary) (.*)$}]
      foreach kind {sdc unconstrained figures boundary} {
        if {![dict exists $result $kind]} {
          fail "no $kind line in $file"
        }
      }
      if {[dict exists $result figures] && [llength [figures [dict get $result figures]]]} {
        dict set level_figures flat $mode $corner [figures [dict get $result figures]]
      }
      if {[dict exists $result boundary] && [llength [figures [dict get $result boundary]]]} {
        dict set boundary_figures flat $mode $corner [figures [dict get $result boundary]]
      }
    }
  }

  # TABLES
  foreach level {bfr_part bfr_top flat} {
    puts $handle "[dict get {bfr_part bfr_part bfr_top bfr_top flat {bfr_top flat}} $level] on the hand-off views\
      in $::views, in ps"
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

  # TOP AGAINST FLAT
  set columns "%-6s %-6s %-6s %11s %11s %11s %11s"
  puts $handle "Worst slack of the paths that end in the top and of those that enter a partition, in ps"
  puts $handle [format $columns mode corner source "top setup" "entry setup" "top hold" "entry hold"]
  set largest 0.0
  set compared 0
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $boundary_figures bfr_top $mode $corner] || ![dict exists $boundary_figures flat $mode $corner]} {
        fail "no boundary figures of $mode at $corner to compare"
        continue
      }
      set model [dict get $boundary_figures bfr_top $mode $corner]
      set reference [dict get $boundary_figures flat $mode $corner]
      puts $handle [format $columns $mode $corner models {*}$model]
      puts $handle [format $columns "" "" flat {*}$reference]
      foreach value $model flat_value $reference name {"top setup" "entry setup" "top hold" "entry hold"} {
        set difference [expr {$value - $flat_value}]
        if {abs($difference) > abs($largest)} {
          set largest $difference
        }
        if {abs($difference) > $margin} {
          fail [format "%s %s %s slack %.1f ps on the models, %.1f ps flat, %+.1f ps apart against %.1f ps" \
            $mode $corner $name $value $flat_value $difference $margin]
        }
        incr compared
      }
    }
  }
  puts $handle [format "largest difference %+.1f ps over %d slacks, margin %.1f ps" $largest $compared $margin]
  puts $handle ""

  # PORT BY PORT
  # The slack through each block port on the models less its flat slack, by port group. The verdict rests on
  # the boundary figures above; this table says where the models part from flat timing.
  set columns "%-6s %-6s %-22s %-6s %5s %8s %8s %-28s %8s %8s %-28s"
  puts $handle "Slack through each block port on the models less flat, smallest and largest of each group, in ps"
  puts $handle [format $columns mode corner group dir ports "setup lo" "setup hi" "at" "hold lo" "hold hi" "at"]
  set port_table [open $out/timing_ports.txt w]
  puts $port_table [format "%-6s %-6s %-8s %-24s %-6s %9s %9s %9s %9s %9s %9s" mode corner instance port dir \
    "setup" "flat" "diff" "hold" "flat" "diff"]
  foreach mode $modes {
    foreach corner $corners {
      set sessions {}
      foreach source {bfr_top flat} {
        set file $out/timing/${source}_${mode}_${corner}_ports.txt
        if {![file isfile $file]} {
          fail "no port slacks $file"
          continue
        }
        set slacks {}
        foreach line [split [string trimright [read_text $file] \n] \n] {
          if {[llength $line] != 5} {
            fail "unparsed line in $file: $line"
            continue
          }
          lassign $line instance port direction setup hold
          dict set slacks [list $instance $port $direction] [list $setup $hold]
        }
        dict set sessions $source $slacks
      }
      if {[dict size $sessions] != 2} continue
      set groups {}
      dict for {key model} [dict get $sessions bfr_top] {
        if {![dict exists $sessions flat $key]} {
          fail "$mode $corner port [join $key /] has no flat slack"
          continue
        }
        lassign $key instance port direction
        set reference [dict get $sessions flat $key]
        set differences {}
        foreach value $model flat_value $reference {
          lappend differences [expr {[string is double -strict $value] && [string is double -strict $flat_value] \
            ? [format %.1f [expr {$value - $flat_value}]] : "-"}]
        }
        puts $port_table [format "%-6s %-6s %-8s %-24s %-6s %9s %9s %9s %9s %9s %9s" $mode $corner $instance $port \
          $direction [lindex $model 0] [lindex $reference 0] [lindex $differences 0] [lindex $model 1] \
          [lindex $reference 1] [lindex $differences 1]]
        set group [list [regsub {\[[0-9]+\]$} $port ""] $direction]
        if {![dict exists $groups $group]} {
          dict set groups $group {0 {} {} {} {} {} {}}
        }
        lassign [dict get $groups $group] count setup_low setup_high setup_at hold_low hold_high hold_at
        incr count
        lassign $differences setup hold
        if {$setup ne "-"} {
          if {$setup_low eq "" || $setup < $setup_low} {set setup_low $setup}
          if {$setup_high eq "" || $setup > $setup_high} {set setup_high $setup; set setup_at $instance/$port}
        }
        if {$hold ne "-"} {
          if {$hold_low eq "" || $hold < $hold_low} {set hold_low $hold}
          if {$hold_high eq "" || $hold > $hold_high} {set hold_high $hold; set hold_at $instance/$port}
        }
        dict set groups $group [list $count $setup_low $setup_high $setup_at $hold_low $hold_high $hold_at]
      }
      foreach group [lsort [dict keys $groups]] {
        puts $handle [format $columns $mode $corner {*}$group {*}[dict get $groups $group]]
      }
    }
  }
  close $port_table
  foreach reason $::failures {
    puts $handle "FAIL $reason"
  }
  close $handle
  report timing bfr_top [format "worst slack of the paths that end in the top and that enter a partition, on the\
    partition's models, within %+.1f ps of flat timing in 3 modes at SS, TT and FF, margin %.1f ps, table in %s" \
    $largest $margin $out/timing_summary.txt]
}

# RUN
set step $::env(STEP)
if {$step eq "session"} {
  set level $::env(LEVEL)
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set flat [expr {[info exists ::env(FLAT)] && $::env(FLAT)}]
  set result $out/timing/[expr {$flat ? "flat" : $level}]_${mode}_$corner.result
  file delete -force $result
  if {[catch {run_session $level $mode $corner $flat} lines]} {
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
