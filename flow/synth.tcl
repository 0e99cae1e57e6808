yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source flow/platform.tcl
source flow/$level/setup.tcl

# LIBRARIES
# The SS view sets the drive strengths that abc sizes against.
set libs [kit_libs SS]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro [concat $macros $block_macros] {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
}

# ELABORATION
# Every RAM is a macro behind a wrapper, so register arrays stay flops. An inferred memory can
# also carry write ports on several gated clocks, which memory_map refuses.
set slang_args [list --top $design --ignore-assertions --no-implicit-memories]
foreach macro [concat $macros $block_macros] {
  lappend slang_args --blackboxed-module $macro
}
foreach block $blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args --best-effort-hierarchy {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# BIST COLLARS
# Each collar has its own command and compare registers. Their inputs are equal across collars, so
# they are kept from being merged into one register that would drive every macro.
set collar_registers {cmd_*_q read_q read_data_q compare_q expect_q}
foreach register $collar_registers {
  setattr -set keep 1 "bfr_collar*/c:\$driver\$$register"
}

# A late select (the lanes' out_ready) is optimized and mapped on its own, so that neither opt_dff nor
# abc moves its select input into the logic around it. Every other module is flattened here.
setattr -mod -set keep_hierarchy 1 bfr_late_select*
flatten

# GENERIC SYNTHESIS
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc
opt -purge

# Keep each flop under the name of the register it implements.
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [seq_lib SS] {*}$dont_use_args
opt

setundef -zero

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PS) {*}$liberty_args {*}$dont_use_args

setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# REPORTS
foreach macro $macros {
  lappend liberty_args -liberty [macro_lib $macro]
}
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

# Cell counts leave out buffers and ties, as the size limit does.
proc count_cells {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}
set counts [list \
  cells     [count_cells {t:*_ASAP7_75t_*}] \
  flops     [count_cells {t:DFF* t:ASYNC_DFF* t:SDF* t:DHLx* t:DLLx*}] \
  gates     [count_cells {t:ICG*}] \
  buffers   [count_cells {t:BUFx* t:HB*}] \
  ties      [count_cells {t:TIE*}] \
  macros    [count_cells {t:fakeram7_* t:bfr_part}]]
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set handle [open $out/synth_cells.txt w]
dict for {name value} $counts {
  puts $handle [format "%-12s %d" $name $value]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# A hardened block is linked by name alone, and its parameters are already built into it, so the
# parameter lists that elaboration leaves on its instances are dropped.
if {[llength $blocks]} {
  set handle [open $out/synth.v]
  set netlist [read $handle]
  close $handle
  foreach block $blocks {
    regsub -all "\n  $block #\\(\n(?:    \\.\[^\n\]*\n)*  \\) " $netlist "\n  $block " netlist
  }
  set handle [open $out/synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
