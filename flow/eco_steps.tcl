# MODE FIGURES
# Setup and hold at each corner in every mode, with the electrical misses, into FILE. With lift, the
# case values are lifted before the count, so that the nets that a mode holds count as well. Returns
# each mode's worst setup and hold slack over both corners.
proc report_modes {file {lift 0}} {
  set handle [open $file w]
  set slacks [dict create]
  foreach mode {func mbist shift} {
    read_routed_mode $mode
    foreach corner {SS FF} {
      puts $handle [format "%-6s %s setup %8.1f tns %10.1f hold %8.1f tns %10.1f ps" $mode $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    dict set slacks $mode [mode_slacks]
    if {$lift} {
      lift_case
    }
    puts $handle "$mode slew and capacitance violations:\
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
  }
  close $handle
  return $slacks
}

# Worst setup and hold slack of the mode read, over both corners, in ps.
proc mode_slacks {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc lift_case {} {
  foreach port [all_inputs] {
    unset_case_analysis $port
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet {bist_en$*}] -filter "direction == output"] {
    unset_case_analysis $pin
  }
}

# CELLS
# Locations and masters of every cell, to find the cells that a repair adds, moves or resizes.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

# The cells, other than macros and fill, that are new or have moved or changed master since BEFORE.
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set now [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    lappend changed $inst
  }
  return $changed
}

# Unchanged cells are locked while the new and resized ones are legalized, so that only those move.
proc legalize_changes {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![dict exists $before [$inst getName]]} continue
    if {[lindex [dict get $before [$inst getName]] end] ne [$master getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# NETS
# The pins of every signal net, to find the nets whose pins a repair changes.
proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach term [$net getITerms] {
      lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# The wires of every net on a changed cell, and of every net whose pins differ from BEFORE_NETS, are
# removed, so that the detailed router routes those nets alone. Returns the number of nets left to
# route, counted as those without a wire, since the incremental global route may already have taken
# the wires off the nets that it routed again.
proc remove_changed_wires {changed before_nets} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_states] {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
      dict set nets $name 1
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  return $unrouted
}

# The round's counts and its database, with the changed nets' wires removed, for the routing
# sessions (flow/route_changes.tcl).
proc write_unrouted {prefix counts} {
  global out
  set handle [open $out/${prefix}_counts.txt w]
  dict for {key value} $counts {
    puts $handle "$key $value"
  }
  close $handle
  file delete $out/${prefix}_blocked.txt
  write_db $out/${prefix}_unrouted.odb
}

# MARKERS AND FILL
proc count_markers {drc_report} {
  set count 0
  set handle [open $drc_report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

proc fill_block {} {
  set fill_cells {}
  foreach tag $::vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}
