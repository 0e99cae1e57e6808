# A level's hand-off extraction read onto its hand-off netlist, with its blocks on their hand-off timing
# models. The kit's extraction rules hold one process corner, so one SPEF serves every timing corner.
set level $::env(LEVEL)
set views $::env(VIEWS)
set out $::env(CHECK_OUT)
source flow/platform.tcl
source flow/$level/setup.tcl

set failures {}
proc fail {reason} {
  lappend ::failures $reason
}

proc finish {summary} {
  global level failures
  foreach reason $failures {
    puts "handoff-check: FAIL spef $level: $reason"
  }
  if {[llength $failures]} {
    exit 1
  }
  puts "handoff-check: PASS spef $level: $summary"
  exit 0
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# INPUTS
set own $views/$level
set netlist $own/$design.v
set spef $own/$design.spef
set inputs [list $netlist $spef]
foreach block $blocks {
  lappend inputs $views/$block/${block}_SS.lib
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing view $file"
  }
}
if {[llength $failures]} {
  finish ""
}

# NETLIST
suppress_msg 1212
foreach lib [kit_libs SS] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [macro_lib $macro]
}
foreach block $blocks {
  read_liberty $views/$block/${block}_SS.lib
}
read_verilog $netlist
if {![link_design -no_black_boxes $design]} {
  fail "$design does not link from $netlist"
  finish ""
}

# PARASITICS
# A reader warning means a resistor or capacitor was dropped, so each one fails.
set handle [open $spef]
set header {}
for {set line 0} {$line < 20 && [gets $handle text] >= 0} {incr line} {
  lappend header $text
}
close $handle
if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?\s*$} [join $header \n] -> spef_design] || $spef_design ne $design} {
  fail "$spef names no design $design in its header"
}
set file $out/${level}_spef_read.txt
sta::redirect_file_begin $file
set code [catch {read_spef $spef} message]
sta::redirect_file_end
if {$code} {
  fail "read_spef stopped: $message"
  finish ""
}
set warnings [regexp -all -line {^(Warning|Error)} [read_text $file]]
if {$warnings} {
  fail "$warnings warnings from the SPEF reader, listed in $file"
}

# ANNOTATION
# Every driver that reaches a load must have its whole net annotated. A driver whose net reaches no load has
# no wire to annotate, so it is counted apart.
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

set file $out/${level}_parasitics.txt
report_parasitic_annotation -report_unannotated > $file
set text [read_text $file]
set counts {}
set unloaded 0
foreach heading {unannotated {partially unannotated}} {
  if {![regexp -line "^Found \\d+ $heading drivers\\.$" $text]} {
    fail "no count of $heading drivers in $file"
    continue
  }
  set inside 0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (.*) drivers\.$} $line -> found]} {
      set inside [expr {$found eq $heading}]
    } elseif {$inside && [regexp {^ (\S+)$} $line -> name]} {
      if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          fail "$file lists $name, which is no pin or port"
          continue
        }
        set net [$pin net]
      }
      if {[has_load $net]} {
        incr count
      } else {
        incr unloaded
      }
    }
  }
  lappend counts $count
  if {$count > 0} {
    fail "$count $heading drivers with a load, listed in $file"
  }
}
set nets [llength [get_nets -hierarchical *]]
finish "$nets nets of $netlist read, [join $counts { and }] unannotated and partially unannotated drivers with a\
  load ($unloaded without), no reader warning"
