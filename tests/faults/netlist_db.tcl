source flow/load.tcl

read_physical
read_timing SS
read_verilog $out/synth.v
link_design $design
write_db $out/final.odb
