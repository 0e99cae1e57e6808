# MACROS AND BLOCKS
# The macros and hardened blocks that each level's setup names.
proc setup_lists {} {
  set found [dict create macro {} block {}]
  foreach level {bfr_part bfr_top} {
    set setup [interp create]
    $setup eval [list source flow/$level/setup.tcl]
    dict lappend found macro {*}[$setup eval {set macros}]
    dict lappend found block {*}[$setup eval {set blocks}]
    interp delete $setup
  }
  return $found
}
set known_blocks [setup_lists]

# CELL CLASSES
# A class by master name: flop, gate, delay, buffer, logic, tie, physical, macro or block. An unknown master
# is an error, so that no cell falls into a class unseen.
proc master_class {master} {
  global known_blocks
  set name [$master getName]
  if {[$master isBlock]} {
    foreach class {macro block} {
      if {$name in [dict get $known_blocks $class]} {
        return $class
      }
    }
    error "cell_class: unknown macro $name"
  }
  if {![regexp {^(.+)_ASAP7_75t_(L|SL|R)$} $name -> family]} {
    error "cell_class: unknown master $name"
  }
  switch -regexp -- $family {
    {^(DFF|ASYNC_DFF|SDF|DHL|DLL)} { return flop }
    {^ICG} { return gate }
    {^HB[1-4]xp67$} { return delay }
    {^(BUF|INV|CKINV)} { return buffer }
    {^(TIEHI|TIELO)x} { return tie }
    {^(TAPCELL|FILLER|DECAP)} { return physical }
    {^(A2O1A1I|A2O1A1O1I|O2A1O1I|AND|AO|AOI|FA|HA|MAJ|MAJI|NAND|NOR|OA|OAI|OR|XNOR|XOR)[0-9x]} { return logic }
  }
  error "cell_class: unknown master $name"
}

# CLOCK NETS
# The clock ports are those of the level's create_clock commands. The clock is followed from them through
# buffers, inverters, delay cells and clock gate outputs, and stops at flops, macros, blocks and logic.
proc clock_ports {level} {
  set path flow/$level/$level.sdc
  if {![file exists $path]} {
    error "cell_class: no constraints $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set ports [lmap {line port} [regexp -all -inline -line {^\s*create_clock\s.*\[get_ports\s+(\w+)\]} $text] {set port}]
  if {[llength $ports] == 0} {
    error "cell_class: no create_clock on a port in $path"
  }
  return $ports
}

# Returns a dict of clock nets by name, and counts in the caller's logic_on_clock the logic cells that a clock
# net feeds.
proc clock_nets {block ports} {
  upvar logic_on_clock logic_on_clock
  set logic_on_clock 0
  set found [dict create]
  set queue {}
  foreach port $ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "cell_class: no clock port $port in [$block getName]"
    }
    lappend queue [$term getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set class [master_class [$inst getMaster]]
      if {$class eq "gate" && [[$term getMTerm] getName] ne "CLK"} continue
      if {$class eq "logic"} {
        incr logic_on_clock
      }
      if {$class ni {buffer delay gate}} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# The class of an instance, with buffers and inverters split by whether they sit on a clock net. The input
# decides, since the tree builder's dummy loads have no output net.
proc on_clock {inst clocks} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $clocks [[$term getNet] getName]]} {
      return 1
    }
  }
  return 0
}

proc inst_class {inst clocks} {
  set class [master_class [$inst getMaster]]
  if {$class eq "buffer" && [on_clock $inst $clocks]} {
    return clock_buffer
  }
  return $class
}
