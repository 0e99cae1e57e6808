source flow/load.tcl
source flow/routed.tcl

# Collar paths through the macro edge of each macro type of the level, in mbist on its final database: from
# the collar registers to the macro's input pins, and from the macro's outputs to the capture flops.
set report $::env(REPORT)
set corners {SS FF}
read_timing $corners
read_db $out/final.odb
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_routed_mode mbist

proc endpoint_name {path_end} {
  return [get_full_name [$path_end pin]]
}

proc startpoint_name {path_end} {
  return [get_full_name [[[$path_end path] start_path] pin]]
}

# WORST PATHS
set failures {}
set rows {}
set paths_file [file rootname $report]_paths.txt
set paths [open $paths_file w]
foreach macro $macros {
  set instances [get_cells -quiet -filter "ref_name == $macro" *]
  if {![llength $instances]} {
    lappend failures "no instance of $macro"
    continue
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $instances] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && ![sta::is_clock $pin]} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  foreach {path selection pins} [list "collar register to macro pin" -to $inputs \
                                      "macro output to capture" -through $outputs] {
    set row [list $macro $path]
    foreach {side corner} {max SS min SS min FF} {
      set ends [find_timing_paths -path_delay $side -corner $corner $selection $pins -group_path_count 1 \
        -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        lappend failures "no $side path for $macro, $path, at $corner"
        lappend row ? ? ?
        continue
      }
      lappend row [format %+.1f [sta::time_sta_ui [$worst slack]]] [startpoint_name $worst] [endpoint_name $worst]
      puts $paths "$macro, $path, [dict get {max setup min hold} $side] at $corner"
      sta::redirect_string_begin
      sta::report_path_end $worst
      puts $paths [sta::redirect_string_end]
    }
    lappend rows $row
  }
}
close $paths

# REPORT
set handle [open $report w]
puts $handle "Collar paths through the macro edge of $design in mbist, $out/final.odb, slack in ps"
puts $handle [format "%-18s %-30s %10s %10s %10s" macro path "setup SS" "hold SS" "hold FF"]
foreach row $rows {
  lassign $row macro path setup setup_from setup_to hold hold_from hold_to fast fast_from fast_to
  puts $handle [format "%-18s %-30s %10s %10s %10s" $macro $path $setup $hold $fast]
}
puts $handle ""
puts $handle "Worst paths, start and end"
foreach row $rows {
  lassign $row macro path setup setup_from setup_to hold hold_from hold_to fast fast_from fast_to
  puts $handle "$macro, $path"
  puts $handle "  setup SS $setup_from -> $setup_to"
  puts $handle "  hold SS  $hold_from -> $hold_to"
  puts $handle "  hold FF  $fast_from -> $fast_to"
}
foreach reason $failures {
  puts $handle "FAIL $reason"
}
close $handle
if {[llength $failures]} {
  puts "macro-edge: FAIL [llength $failures] figures missing, see $report"
  exit 1
}
puts "macro-edge: $design, [llength $rows] collar paths reported in $report, full paths in $paths_file"
