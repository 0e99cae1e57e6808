source flow/load.tcl
source flow/report.tcl
source flow/routed.tcl
source flow/eco_steps.tcl

# LAST MISSES
# The ECO leaves a few misses that its own repairs make or cannot see. On run T8 they were: an HB2 that
# its first round's hold repair put below an input buffer, ahead of a setup path as well as the hold
# path (setup -3.5 ps at SS); six HB1 delay cells that its second round's repair_design used as
# repeaters on nets of about 120 um (slew up to 452 ps); a hold miss in shift on the BIST enable
# (-4.2 ps at FF), which no repair saw, since the case value that the mbist mode puts on that register's
# output stayed set when the shift mode was read after it; and the port registers behind one long
# clock net (port skew 55.5 ps at SS against 45.45).
# This stage takes the ECO's routed database with its extraction, reads every mode afresh, and mends each
# miss with the smallest edit that serves: a smaller delay cell on a setup path, a buffer in place of a
# delay cell that drives a slew miss, a delay cell in place of the buffer ahead of a hold miss (or one
# inserted there), and a clock buffer halfway along the clock net that makes port registers late. Every
# edit is checked in every mode and taken back where it leaves a path below the floors. Only the nets
# of the cells that changed are routed again. A second round reads the first round's extraction, and
# takes back a clock edit of the first whose registers it reads later than before that edit.
set round $::env(FIX_ROUND)
set last [expr {$round == $::env(FIX_ROUNDS)}]
set source [dict get {1 eco_rounds 2 fix_round1} $round]
set prefix [dict get {1 fix 2 fix_round2} $round]

read_timing {SS FF}
read_db $out/$source.odb
set ::clock_tree_built 1
set_wire_models
set_dont_use $dont_use
foreach corner {SS FF} {
  read_spef -corner $corner $out/$source.spef
}

# FLOORS
# Sign-off read slack within 0.5 ps of this flow's own report on run T8 once the modes were read
# afresh, so 3 ps covers the difference. The port skew limit is 5% of the core clock's period, and
# this stage keeps the port registers 5 ps inside it.
set setup_floor 3.0    ;# ps
set hold_floor 3.0     ;# ps
set skew_margin 5.0    ;# ps
# A setup or hold edit keeps its cell's net this far below the slew limit, for the net's new route. On
# run MS1 the net of the last round's HB1 read 281.3 ps before it was routed again and 361.7 ps after.
set slew_margin 80.0   ;# ps
set skew_share 0.05
# A clock net is split only where its wire, from driver to the late loads, takes at least this long;
# a shorter one gets a stronger driver instead.
set long_clock_wire 30.0  ;# ps

proc ps {value} {
  return [format %.1f $value]
}

# CELLS
proc master_of {inst_name} {
  return [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
}

# A master's family (BUFx2, HB1xp67) and threshold flavour (L, SL, R).
proc split_master {name} {
  if {![regexp {^(\w+?)_ASAP7_75t_(L|SL|R)$} $name -> family flavour]} {
    return {}
  }
  return [list $family $flavour]
}

# Buffers from the least delay to the most. A setup fix steps down, a hold fix up.
set delay_ladder {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
# Buffers by strength, for a driver over the slew limit.
set drive_ladder {BUFx2 BUFx3 BUFx4f BUFx6f}
# Clock buffers by strength. On run T9's first round, a BUFx16f in place of the BUFx12 ahead of eight
# late port registers brought them 7.5 ps earlier at SS, and a BUFx24 only 5.5 ps.
set clock_ladder {BUFx8 BUFx12 BUFx16f}

# The next master along LADDER from the instance's own (STEP +1 or -1), or "" at the end of it.
# A buffer that is not on the ladder counts as its first rung when stepping up.
proc next_master {inst_name ladder step} {
  set parts [split_master [master_of $inst_name]]
  if {![llength $parts]} {
    return ""
  }
  lassign $parts family flavour
  set index [lsearch -exact $ladder $family]
  if {$index < 0} {
    if {$step < 0 || ![string match BUF* $family]} {
      return ""
    }
    set index 0
  }
  set index [expr {$index + $step}]
  if {$index < 0 || $index >= [llength $ladder]} {
    return ""
  }
  return [lindex $ladder $index]_ASAP7_75t_$flavour
}

# EDITS
# Each edit is kept with its cell, its master before and after, what it mends and in which mode.
set edits {}
proc swap_cell {inst_name master reason mode} {
  set old [master_of $inst_name]
  replace_cell [get_cells $inst_name] $master
  lappend ::edits [dict create kind swap inst $inst_name old $old new $master reason $reason mode $mode]
}

proc undo_edit {edit} {
  if {[dict get $edit kind] eq "swap"} {
    replace_cell [get_cells [dict get $edit inst]] [dict get $edit old]
    return 1
  }
  return 0
}

# Worst setup (at SS) and hold (at FF) slack through an instance's output, in ps.
proc output_slacks {inst_name} {
  set pin [get_pins $inst_name/Y]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# The pins of the worst path to an endpoint, in order from its start.
proc path_pins {endpoint kind} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $kind -to [get_pins $endpoint] -group_path_count 1] {
    foreach point [get_property $path_end points] {
      lappend names [get_full_name [get_property $point pin]]
    }
  }
  return $names
}

proc violators {kind floor} {
  set names {}
  set corner [expr {$kind eq "max" ? "SS" : "FF"}]
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $floor] {
    lappend names [get_full_name [get_property $path_end endpoint]]
  }
  return [lsort -unique $names]
}

proc pin_slack {pin kind} {
  return [get_property [get_pins $pin] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
}

# SETUP
# On the worst path to each setup miss, each delay cell steps down while the hold through it stays
# above the floor, until the endpoint meets the floor.
proc fix_setup {mode} {
  global setup_floor hold_floor delay_ladder
  foreach endpoint [violators max $setup_floor] {
    set cells {}
    foreach pin [path_pins $endpoint max] {
      set inst [file dirname $pin]
      if {[file tail $pin] eq "Y" && [string match HB* [master_of $inst]]} {
        lappend cells $inst
      }
    }
    foreach inst $cells {
      while {[pin_slack $endpoint max] < $setup_floor} {
        set master [next_master $inst $delay_ladder -1]
        if {$master eq ""} break
        set old [master_of $inst]
        replace_cell [get_cells $inst] $master
        lassign [output_slacks $inst] setup hold
        if {$hold < $hold_floor} {
          replace_cell [get_cells $inst] $old
          break
        }
        replace_cell [get_cells $inst] $old
        swap_cell $inst $master "setup at $endpoint" $mode
      }
    }
    puts "fix: $mode setup at $endpoint now [ps [pin_slack $endpoint max]] ps"
  }
}

# HOLD
# On the worst path to each hold miss, the last buffer that drives that path alone steps up to the
# next delay cell while the setup through it stays above the floor. Where no such buffer serves, a
# delay cell goes in at the path's last pin that has the setup to spare, driving that pin alone.
set inserted 0
proc fix_hold {mode} {
  global setup_floor hold_floor delay_ladder
  foreach endpoint [violators min $hold_floor] {
    set pins [path_pins $endpoint min]
    set candidate ""
    for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
      set pin [lindex $pins $index]
      if {[file tail $pin] ne "Y"} continue
      set inst [file dirname $pin]
      set net [[[[ord::get_db_block] findInst $inst] findITerm Y] getNet]
      if {[regexp {^(BUF|HB)} [master_of $inst]] && [llength [$net getITerms]] == 2} {
        set candidate $inst
      }
      break
    }
    if {$candidate ne ""} {
      while {[pin_slack $endpoint min] < $hold_floor} {
        set master [next_master $candidate $delay_ladder 1]
        if {$master eq ""} break
        set old [master_of $candidate]
        replace_cell [get_cells $candidate] $master
        lassign [output_slacks $candidate] setup hold
        replace_cell [get_cells $candidate] $old
        if {$setup < $setup_floor} break
        swap_cell $candidate $master "hold at $endpoint" $mode
      }
    }
    if {[pin_slack $endpoint min] < $hold_floor} {
      insert_hold_delay $endpoint $pins $mode
    }
    puts "fix: $mode hold at $endpoint now [ps [pin_slack $endpoint min]] ps"
  }
}

# A delay cell that drives LOAD alone, beside it. The new net has no extracted wire until the next
# round, which reads its delay a little short.
proc insert_hold_delay {endpoint pins mode} {
  global setup_floor hold_floor
  for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
    set load [lindex $pins $index]
    set db_pin [sta::sta_to_db_pin [get_pins $load]]
    if {$db_pin eq "NULL" || ![$db_pin isInputSignal]} continue
    # Room for a delay cell's 40 ps at SS.
    if {[pin_slack $load max] < $setup_floor + 40} continue
    set net [$db_pin getNet]
    lassign [[$db_pin getInst] getLocation] x y
    set name fix_hold_[incr ::inserted]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins [get_pins $load] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    set inst [[[[[sta::sta_to_db_pin [get_pins $load]] getNet] getFirstOutput] getInst] getName]
    lappend ::edits [dict create kind insert inst $inst old "" new HB1xp67_ASAP7_75t_R \
      reason "hold at $endpoint" mode $mode]
    return
  }
  puts "fix: $mode hold at $endpoint: no pin on its path with setup to spare"
}

# SLEW
# The cells that drive a pin over the slew limit at SS, from the report written to FILE.
proc slew_drivers {file} {
  report_check_types -max_slew -violators -corner SS > $file
  set drivers {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set db_pin [sta::sta_to_db_pin [get_pins $name]]
    if {[$db_pin isOutputSignal]} {
      set driver $db_pin
    } else {
      set driver [[$db_pin getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} continue
    lappend drivers [[$driver getInst] getName]
  }
  close $handle
  return [lsort -unique $drivers]
}

# A delay cell that drives a pin over the slew limit steps up to a buffer, and a buffer to the next
# strength, while the hold through it stays above the floor.
proc fix_slew {mode} {
  global hold_floor drive_ladder
  foreach inst [slew_drivers $::out/${::prefix}_slew_$mode.txt] {
    set master [master_of $inst]
    if {[string match HB* $master]} {
      set next [lindex $drive_ladder 0]_ASAP7_75t_[lindex [split_master $master] 1]
    } else {
      set next [next_master $inst $drive_ladder 1]
    }
    if {$next eq ""} continue
    replace_cell [get_cells $inst] $next
    lassign [output_slacks $inst] setup hold
    replace_cell [get_cells $inst] $master
    if {$hold < $hold_floor} {
      puts "fix: $mode slew at $inst kept: hold [ps $hold] ps with $next"
      continue
    }
    swap_cell $inst $next "slew" $mode
  }
}

# PORT SKEW
# Registers on paths from or to the ports, other than the scan and case-held ports.
proc port_registers {} {
  set cells {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in $::case_ports || [string match scan_* $name]} continue
    foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells -trace_arcs enabled] {
      dict set cells [get_full_name $cell] 1
    }
  }
  foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells -trace_arcs enabled] {
      dict set cells [get_full_name $cell] 1
    }
  }
  set pins {}
  foreach name [dict keys $cells] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] && ![string match ICG* [get_property [get_cells $name] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The late clock arrival at a pin over the corners loaded (SS), in ps.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# The frame that port skew is judged in: the mean late arrival over the core clock's register clock
# pins, the scale from it to the mean midway between early and late, and the limit, all in ps.
proc port_skew_frame {} {
  global skew_share skew_margin
  set period [get_property [get_clocks core_clk] period]
  set limit [expr {$skew_share * $period - $skew_margin}]
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[clock_names $pin] ne "core_clk" || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [clock_arrival $pin]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  # The port budgets count from the mean arrival midway between early and late, which the SDC's own
  # helper gives (mean_clock_arrival). The late arrivals are scaled to it, since the derates stretch
  # every clock path alike.
  set scale [expr {[mean_clock_arrival core_clk SS] / $mean}]
  puts "fix: core_clk late arrival mean [ps $mean] ps over $count register clock pins, scaled by\
    [format %.4f $scale] to the mean midway between early and late, limit +-[ps $limit] ps"
  return [list $mean $scale $limit]
}

# A pin by its full name, whose brackets are part of the name and not a pattern.
proc pin_named {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# The latest of the pins named after the mean, scaled as in the frame, in ps.
proc latest_after_mean {names mean scale} {
  set latest -1e9
  foreach name $names {
    set latest [expr {max($latest, $scale * ([clock_arrival [pin_named $name]] - $mean))}]
  }
  return $latest
}

# Each clock edit for port skew, with the registers it serves and how late they were before it, is
# written for the next round, which reads them again on extracted wires (review_port_skew).
set port_skew_edits {}

proc fix_port_skew {} {
  global long_clock_wire port_skew_edits
  set block [ord::get_db_block]
  lassign [port_skew_frame] mean scale limit
  # Each late register's clock path is walked back to the port, and the net hop with the most wire
  # delay on it is taken as the cause.
  set hops [dict create]
  foreach pin [port_registers] {
    if {[clock_names $pin] ne "core_clk"} continue
    set late [expr {$scale * ([clock_arrival $pin] - $mean)}]
    if {$late <= $limit} continue
    set worst_wire 0.0
    set worst_hop {}
    set load [sta::sta_to_db_pin $pin]
    while {1} {
      set driver [[$load getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set load_name [iterm_name $load]
      set driver_name [iterm_name $driver]
      set wire [expr {[clock_arrival [get_pins $load_name]] - [clock_arrival [get_pins $driver_name]]}]
      if {$wire > $worst_wire} {
        set worst_wire $wire
        set worst_hop [list [[$load getNet] getName] $load_name]
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        set input [[$driver getInst] findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set load $input
    }
    lassign $worst_hop net_name load_name
    if {![dict exists $hops $net_name]} {
      dict set hops $net_name [dict create loads {} wire 0.0 late 0.0 registers {}]
    }
    set hop [dict get $hops $net_name]
    dict set hop loads $load_name 1
    dict set hop wire [expr {max($worst_wire, [dict get $hop wire])}]
    dict set hop late [expr {max($late, [dict get $hop late])}]
    dict lappend hop registers [get_full_name $pin]
    dict set hops $net_name $hop
  }
  # A short hop gets a stronger driver, kept only where it brings the registers earlier; the wire is
  # the same, so its extracted delay still holds.
  foreach net_name [dict keys $hops] {
    set hop [dict get $hops $net_name]
    set registers [dict get $hop registers]
    puts "fix: [llength $registers] port registers up to [ps [dict get $hop late]] ps after the mean behind\
      $net_name, whose wire to [join [dict keys [dict get $hop loads]]] takes up to [ps [dict get $hop wire]] ps"
    if {[dict get $hop wire] < $long_clock_wire} {
      set driver [[[[$block findNet $net_name] getFirstOutput] getInst] getName]
      set master [next_master $driver $::clock_ladder 1]
      if {$master ne ""} {
        set old [master_of $driver]
        set late [latest_after_mean $registers $mean $scale]
        replace_cell [get_cells $driver] $master
        set stepped [latest_after_mean $registers $mean $scale]
        replace_cell [get_cells $driver] $old
        if {$stepped < $late} {
          swap_cell $driver $master "port skew behind $net_name" func
          lappend port_skew_edits [list swap $driver $old $late $registers]
          puts "fix: $driver steps up to $master for port skew, [ps $late] to [ps $stepped] ps"
        } else {
          puts "fix: $driver stays [master_of $driver]: $master reads [ps $stepped] ps against [ps $late]"
        }
      }
      dict unset hops $net_name
    }
  }
  # Each long hop gets a buffer halfway between its driver and the late loads' centre, driving those.
  # The new nets have no extracted wire yet, so the next round judges the split (review_port_skew).
  dict for {net_name hop} $hops {
    set loads [dict get $hop loads]
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set x [expr {$x / 2.0}]
    set y [expr {$y / 2.0}]
    set count [dict size $loads]
    foreach load [dict keys $loads] {
      lassign [[[sta::sta_to_db_pin [get_pins $load]] getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x / (2.0 * $count)}]
      set y [expr {$y + $load_y / (2.0 * $count)}]
    }
    set cell [[[$driver getInst] getMaster] getName]
    set name port_skew_[incr ::inserted]
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins [get_pins [dict keys $loads]] \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name $name -net_name ${name}_net
    set load [lindex [dict keys $loads] 0]
    set inst [[[[[sta::sta_to_db_pin [get_pins $load]] getNet] getFirstOutput] getInst] getName]
    puts "fix: $net_name split by $inst for port skew ahead of [join [dict keys $loads]]"
    lappend ::edits [dict create kind insert inst $inst old "" new $cell reason "port skew on $net_name" mode func]
    lappend port_skew_edits [list insert $inst "" [dict get $hop late] [dict get $hop registers]]
  }
}

proc write_port_skew_edits {file} {
  set handle [open $file w]
  foreach edit $::port_skew_edits {
    puts $handle $edit
  }
  close $handle
}

# A buffer put in for port skew comes out again: its loads go back on its input net.
proc remove_inserted_buffer {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "fix: no instance $inst_name to take out"
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach term [$output_net getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads $term
    }
  }
  set master [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
  foreach term $loads {
    $term disconnect
    $term connect $input_net
  }
  odb::dbNet_destroy $output_net
  return $master
}

# LAUNCH CLOCK OF A SETUP MISS
# The tree stage balances every port register against the mean, the core reset synchroniser among them,
# since the reset reaches in_ready. On run MS11 that hung the synchroniser on a branch of its own behind
# seven delay buffers (about 180 ps at SS), and the reset to u_part3 missed setup by 21.6 ps at SS on the
# route's extraction. Where the worst path to a setup miss starts at a register that a branch serves
# alone behind delay buffers, the last of them comes out, one at a time, while the register stays inside
# the port skew frame and its own setup and the hold from it keep the floors after the buffer's delay.
proc branch_delay {clock_pin} {
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getITermCount] != 2} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    return ""
  }
  set delay_net [$input getNet]
  set delay [$delay_net getFirstOutput]
  if {$delay eq "NULL" || [$delay_net getITermCount] != 2 || ![string match *_branch_delay* [[$delay getInst] getName]]} {
    return ""
  }
  return [[$delay getInst] getName]
}

proc fix_launch_clock {} {
  global setup_floor hold_floor
  lassign [port_skew_frame] mean scale limit
  foreach endpoint [violators max $setup_floor] {
    set path_end [lindex [find_timing_paths -path_delay max -corner SS -to [pin_named $endpoint] -group_path_count 1] 0]
    if {[catch {get_cells -quiet -of_objects [get_property $path_end startpoint]} register] || ![llength $register]} {
      continue
    }
    set register_name [get_full_name $register]
    set clock_pin [get_pins -quiet $register_name/CLK]
    set data_pin [get_pins -quiet $register_name/D]
    set output_pins [get_pins -of_objects $register -filter "direction == output"]
    if {![llength $clock_pin] || ![llength $data_pin] || [branch_delay $clock_pin] eq ""} continue
    while {[pin_slack $endpoint max] < $setup_floor} {
      set delay [branch_delay $clock_pin]
      if {$delay eq ""} break
      set late_step [expr {[clock_arrival [get_pins $delay/Y]] - [clock_arrival [get_pins $delay/A]]}]
      set early_step [expr {[get_property [get_pins $delay/Y] arrival_min_rise] - \
        [get_property [get_pins $delay/A] arrival_min_rise]}]
      set early [expr {$scale * ($mean - [clock_arrival $clock_pin] + $late_step)}]
      set own_setup [expr {[get_property $data_pin slack_max] - $late_step}]
      set hold 1e9
      foreach pin $output_pins {
        set hold [expr {min($hold, [get_property $pin slack_min] - $early_step)}]
      }
      if {$early > $limit || $own_setup < $setup_floor || $hold < $hold_floor} {
        puts "fix: $delay stays ahead of $register_name: [ps $early] ps before the mean, own setup\
          [ps $own_setup] ps, hold [ps $hold] ps without it"
        break
      }
      set master [remove_inserted_buffer $delay]
      lappend ::edits [dict create kind remove inst $delay old $master new "" reason "launch clock of $endpoint" mode func]
      puts "fix: $delay taken out of the clock branch of $register_name for $endpoint, slack now\
        [ps [pin_slack $endpoint max]] ps"
    }
  }
}

# The round after a clock edit reads its registers again on extracted wires, and takes the edit back
# where they are later than before it. On run MS1 a buffer put in halfway along a 41.6 ps clock wire
# made 19 port registers 27 ps later (port skew 74.8 ps at SS against 45.45), where on run T9 one on a
# 47.8 ps wire had made 33 earlier.
proc review_port_skew {file} {
  if {![file exists $file]} {
    error "fix: no record of the last round's clock edits, $file"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {![llength $lines]} {
    puts "fix: the last round made no clock edit for port skew"
    return
  }
  lassign [port_skew_frame] mean scale limit
  foreach line $lines {
    lassign $line kind inst old before registers
    set now [latest_after_mean $registers $mean $scale]
    if {$now < $before} {
      puts "fix: port skew edit at $inst kept: [llength $registers] registers [ps $before] ps before it, [ps $now] now"
      continue
    }
    puts "fix: port skew edit at $inst taken back: [llength $registers] registers [ps $before] ps before it,\
      [ps $now] now"
    if {$kind eq "swap"} {
      swap_cell $inst $old "port skew edit taken back" func
    } else {
      set master [remove_inserted_buffer $inst]
      lappend ::edits [dict create kind remove inst $inst old $master new "" \
        reason "port skew edit taken back" mode func]
    }
  }
}

# The slew limit at SS, from the first pin of the report written to FILE.
proc slew_limit {file} {
  report_check_types -max_slew -corner SS > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\S+\s+([\d.]+)\s+[\d.]+\s+-?[\d.]+ \((VIOLATED|MET)\)} $text -> limit]} {
    error "fix: no slew limit in $file"
  }
  return $limit
}

# The worst slew at SS on the net that an instance drives, driver and loads, in ps.
proc output_slew {inst_name} {
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm Y] getNet]
  set worst 0.0
  foreach term [$net getITerms] {
    set pin [get_pins -quiet [iterm_name $term]]
    if {![llength $pin]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# CHECKS IN EVERY MODE
# An edit that leaves its own output below a floor in any mode is taken back, where it can be, and so
# is a setup or hold edit whose cell's net then reads within slew_margin of the slew limit. On run MS1
# the last round's hold edit made a BUFx3 an HB1 ahead of a macro's address pin, which passed these
# floors, and once that net was routed again its slew read 361.7 ps against 320. Edits made for slew
# or port skew are not taken back here, since they only make a driver stronger.
proc check_edits {} {
  global edits setup_floor hold_floor slew_margin
  set kept {}
  set dropped {}
  foreach mode {func mbist shift} {
    read_routed_mode $mode
    foreach edit $edits {
      set inst [dict get $edit inst]
      if {$inst in $dropped} continue
      set pin [get_pins -quiet $inst/Y]
      if {![llength $pin]} continue
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {($setup < $setup_floor || $hold < $hold_floor) && [undo_edit $edit]} {
        puts "fix: $mode takes back [dict get $edit new] at $inst (setup [ps $setup], hold [ps $hold] ps)"
        lappend dropped $inst
      }
    }
    set limit [expr {[slew_limit $::out/${::prefix}_slew_limit_$mode.txt] - $slew_margin}]
    foreach edit $edits {
      set inst [dict get $edit inst]
      if {$inst in $dropped || ![regexp {^(setup|hold) at } [dict get $edit reason]]} continue
      set slew [output_slew $inst]
      if {$slew <= $limit} continue
      if {[undo_edit $edit]} {
        puts "fix: $mode takes back [dict get $edit new] at $inst (slew [ps $slew] ps, above [ps $limit])"
        lappend dropped $inst
      } else {
        puts "fix: $mode keeps [dict get $edit new] at $inst with slew [ps $slew] ps, above [ps $limit]"
      }
    }
  }
  foreach edit $edits {
    if {[dict get $edit inst] ni $dropped} {
      lappend kept $edit
    }
  }
  set edits $kept
}

# REPAIRS
report_modes $out/${prefix}_before.txt
set before [cell_states]
set before_nets [net_states]
remove_fillers
global_route -start_incremental
if {$round > 1} {
  read_routed_mode func
  review_port_skew $out/[dict get {1 fix 2 fix_round2} [expr {$round - 1}]]_port_skew.txt
}
foreach mode {func mbist shift} {
  read_routed_mode $mode
  # A clock edit moves many paths at once, so it is made only where a later round checks it on
  # extracted wires.
  if {$mode eq "func" && !$last} {
    fix_launch_clock
  }
  if {$mode ne "shift"} {
    fix_setup $mode
  }
  fix_hold $mode
  if {$mode eq "func"} {
    fix_slew $mode
    if {!$last} {
      fix_port_skew
    }
  }
}
check_edits
if {!$last} {
  # A clock edit that check_edits took back is not recorded.
  set kept_insts [lmap edit $edits {dict get $edit inst}]
  set kept {}
  foreach edit $port_skew_edits {
    if {[lindex $edit 1] in $kept_insts} {
      lappend kept $edit
    }
  }
  set port_skew_edits $kept
  write_port_skew_edits $out/${prefix}_port_skew.txt
}

set handle [open $out/${prefix}_edits.txt w]
foreach edit $edits {
  puts $handle [format "%-7s %-40s %-22s -> %-22s %-6s %s" [dict get $edit kind] [dict get $edit inst] \
    [dict get $edit old] [dict get $edit new] [dict get $edit mode] [dict get $edit reason]]
}
close $handle

legalize_changes $before
global_route -end_incremental -congestion_report_file $out/${prefix}_congestion.rpt

# ROUTING OF THE CHANGED NETS
# Only the nets on the pins of new, resized or moved cells, and the nets whose pins changed, lose
# their wires; the rest keep theirs. They are routed in sessions of their own
# (flow/route_changes.tcl). Where nothing changed, the router's report of the stage before stands.
set touched [changed_cells $before]
set rerouted 0
if {[llength $touched]} {
  set rerouted [remove_changed_wires $touched $before_nets]
} else {
  set earlier [dict get [list 1 $out/eco_round$::env(ECO_ROUNDS)_drc.rpt 2 $out/fix_drc.rpt] $round]
  if {$round == 1 && $::env(ECO_ROUNDS) == 1} {
    set earlier $out/eco_drc.rpt
  }
  file copy -force $earlier $out/${prefix}_drc.rpt
}
puts "fix: round $round, [llength $edits] edits, [llength $touched] cells moved, resized or added,\
  $rerouted nets to route"
write_unrouted $prefix [dict create edits [llength $edits] cells_changed [llength $touched] nets_rerouted $rerouted]
