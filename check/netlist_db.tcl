# Run as: openroad -no_init -exit check/netlist_db.tcl, with LEVEL, NETLIST and DB set.
# A hardened block's LEF is taken from the netlist's build folder, as build/BLOCK/BLOCK.lef beside build/LEVEL.
set level $::env(LEVEL)
set netlist $::env(NETLIST)
source flow/platform.tcl
source flow/$level/setup.tcl

if {![file exists $netlist]} {
  error "netlist_db: no netlist $netlist"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
set build [file dirname [file dirname $netlist]]
foreach block $blocks {
  read_lef $build/$block/$block.lef
}

# Synthesis output carries no Liberty view here, and none is needed to count it.
suppress_message ORD 2011
read_verilog $netlist
link_design $design
write_db $::env(DB)
puts "netlist_db: $netlist as $::env(DB), [llength [[ord::get_db_block] getInsts]] instances"
