# Run as: openroad -no_init -exit check/cell_classes.tcl, with PART_DB and TOP_DB optional.
source check/cell_class.tcl

set databases [dict create \
  bfr_part [expr {[info exists ::env(PART_DB)] ? $::env(PART_DB) : "build/bfr_part/final.odb"}] \
  bfr_top [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/bfr_top/final.odb"}]]

# Rows in table order. The classes below the total are counted apart from it.
set rows {
  flop         "flops, scan flops and latches"
  logic        "logic"
  buffer       "buffers and inverters, signal"
  delay        "delay cells (HB)"
  clock_buffer "buffers and inverters, clock"
  gate         "clock gates (ICG)"
  total        "total standard cells"
  macro        "macros"
  block        "partitions"
  tie          "tie cells"
  physical     "taps, fillers and decaps"
}
set counted {flop logic buffer delay clock_buffer gate}

# COUNTS OF EACH LEVEL
foreach level {bfr_part bfr_top} {
  set path [dict get $databases $level]
  if {![file exists $path]} {
    error "cell_classes: no database $path for $level"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  if {[$block getName] ne $level} {
    error "cell_classes: $path holds [$block getName], not $level"
  }

  set clocks [clock_nets $block [clock_ports $level]]
  dict for {key text} $rows {
    set count($level,$key) 0
  }
  set clock_delay($level) 0
  foreach inst [$block getInsts] {
    set class [inst_class $inst $clocks]
    incr count($level,$class)
    if {$class eq "delay" && [on_clock $inst $clocks]} {
      incr clock_delay($level)
    }
  }
  foreach key $counted {
    incr count($level,total) $count($level,$key)
  }
  set clock_logic($level) $logic_on_clock
}

# WHOLE DESIGN
# The partition is hardened once and counted once for each of its instances in the top.
set copies $count(bfr_top,block)
dict for {key text} $rows {
  if {$key eq "block"} {
    set count(all,$key) $copies
  } else {
    set count(all,$key) [expr {$count(bfr_top,$key) + $copies * $count(bfr_part,$key)}]
  }
}

puts [format "%-32s %10s %10s %12s" class bfr_part bfr_top "top+${copies}xpart"]
dict for {key text} $rows {
  puts [format "%-32s %10d %10d %12d" $text $count(bfr_part,$key) $count(bfr_top,$key) $count(all,$key)]
}
puts "bfr_part: [dict get $databases bfr_part]"
puts "bfr_top:  [dict get $databases bfr_top]"
foreach level {bfr_part bfr_top} {
  if {$clock_logic($level) > 0} {
    puts "$level: $clock_logic($level) logic cells take a clock net on an input and end the trace there"
  }
  if {$clock_delay($level) > 0} {
    puts "$level: $clock_delay($level) delay cells sit on clock nets"
  }
}
