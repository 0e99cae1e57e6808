source flow/load.tcl

# The views come from the routed block with its extracted wires and its built clock tree.
set corner $::env(CORNER)
read_timing $corner
read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# The view serves every mode of the top, so the mode levels stay free here.
foreach port $case_ports {
  unset_case_analysis [get_ports $port]
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# Port drivers belong to the top, and the SDC sets none in this session (TIMING_VIEW), since a driver would
# count into every arc of the model.
set model $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# CHECKS BY INPUT SLEW
# write_timing_model sets the SDC's derates aside while it times the block, and the top derates no check
# arc, so its setup and hold values left out the 5% on the partition's own data and clock paths that flat
# timing counts (15 to 94 ps at SS on MS2's partition). They were also single values, taken at one input
# slew, while the top's wire can bring 240 ps to a pin and slow the partition's first cell. Each value is
# taken again with the derates in place and written as a table over the input slew. From an input delay
# of 0, setup is the latest data arrival less the earliest capture clock plus the check, and hold the
# latest clock less the earliest data plus the check, each the worst over the endpoints.
set check_slews {10 40 80 160 320}
set handle [open $model]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set checks {}
set pin ""
set type ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {$type in {setup_rising hold_rising} && [regexp {^\s*(rise|fall)_constraint} $line -> transition]} {
    dict set checks $pin 1
  }
}
if {![dict size $checks] || [llength [all_clocks]] != 1} {
  error "abstract.tcl: [dict size $checks] pins with checks in $model, [llength [all_clocks]] clocks"
}
set check_ports [get_ports [dict keys $checks]]
set_input_delay 0 -clock [all_clocks] $check_ports

set margins {}
foreach slew $check_slews {
  set_input_transition $slew $check_ports
  foreach pin [dict keys $checks] {
    foreach transition {rise fall} {
      foreach side {max min} type {setup_rising hold_rising} {
        set worst ""
        foreach end [find_timing_paths -path_delay $side -${transition}_from [get_ports $pin] -group_path_count 100 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint] {
          if {![$end is_check] && ![$end is_gated_clock]} continue
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set value [expr {$side eq "max" ? $arrival - $latency : $latency - $arrival}]
          set value [sta::time_sta_ui [expr {$value + [$end margin]}]]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          dict lappend margins "$pin $transition $type" [format %.5f $worst]
        }
      }
    }
  }
}

set written 0
set pin ""
set type ""
set transition ""
set handle [open $model w]
foreach line $lines {
  if {[regexp {^\s*cell\s*\(} $line]} {
    puts $handle "  lu_table_template(check_slew) \{"
    puts $handle "    variable_1 : constrained_pin_transition;"
    puts $handle "    index_1(\"[join $check_slews ", "]\");"
    puts $handle "  \}"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent transition]} {
    set line "${indent}${transition}_constraint(check_slew) \{"
  } elseif {$transition ne "" && [regexp {^(\s*)values\("[^"]*"\);$} $line -> indent]} {
    set key "$pin $transition $type"
    if {![dict exists $margins $key] || [llength [dict get $margins $key]] != [llength $check_slews]} {
      close $handle
      error "abstract.tcl: no derated $type value for $pin $transition at every slew"
    }
    set line "${indent}values(\"[join [dict get $margins $key] ", "]\");"
    set transition ""
    incr written
  }
  puts $handle $line
}
close $handle
puts "abstract: $written setup and hold values of $model taken with the derates at input slews of\
  [join $check_slews ", "] ps"
