set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift}} {
  error "bfr_top.sdc: unknown mode $mode"
}

# CLOCKS
set core_period [dict get {func 909 mbist 909 shift 5000} $mode]
set reg_period [dict get {func 10000 mbist 10000 shift 5000} $mode]
create_clock -name core_clk -period $core_period [get_ports clk_core]
create_clock -name reg_clk -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram views are typical only, so they carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# MODE
set test_level [expr {$mode eq "shift"}]
# Scan control is a static level in each mode: off in func and mbist, shifting in shift.
set_case_analysis $test_level [get_ports test_mode]
# Scan enable follows test_mode, so capture is timed in func and mbist and shift alone in shift.
set_case_analysis $test_level [get_ports scan_en]
if {$mode ne "shift"} {
  # The BIST enable register holds the mode: 0 in func, 1 in mbist. Its flop has only an
  # inverted output, so QN is held at the inverse.
  set_case_analysis [expr {$mode ne "mbist"}] [get_pins -of_objects [get_cells {bist_en$*}] -filter "direction == output"]
}

# BOUNDARY
set_load 5 [all_outputs]
# The partitions' timing views give their input pins no slew limit, so the nets into the blocks were
# left unrepaired: run T7 read up to 3.0 ns at u_part3/scan_in[9] once its ECO lowered the design's
# limit. The kit's own limit of 320 ps is set on the design, which holds those pins to it as well.
set_max_transition 320 [current_design]
# The ports get the outside driver, except in the session that writes a timing view, where the driver would
# be counted into every arc of the view. A set_drive 0 there leaves a driving cell in place (run H2).
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_reg}]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# INGRESS AND EGRESS
set core_inputs [get_ports {in_valid in_desc[*] out_ready[*]}]
set_input_delay {*}$core -max 380 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {in_ready out_valid[*] out_copy0[*] out_copy1[*] out_copy2[*] out_copy3[*]}]
set_output_delay {*}$core -max 450 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER PORT
# In shift the register clock runs at 5 ns and the port is idle, so its pins take the scan pins' budget
# there instead of 4.5 ns, which would leave 0.5 ns of a 5 ns cycle.
set reg_budget [dict get {func 4500 mbist 4500 shift 2000} $mode]
set_input_delay {*}$reg -max $reg_budget [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max $reg_budget [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# TEST PORTS
# The register clock's flops shift on the last chain, so its scan pins are timed on reg_clk.
set scan_chains [llength [get_ports {scan_in[*]}]]
set reg_chain [expr {$scan_chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set index 0} {$index < $scan_chains} {incr index} {
  if {$index != $reg_chain} {
    lappend core_scan_in "scan_in\[$index\]"
    lappend core_scan_out "scan_out\[$index\]"
  }
}
set_input_delay {*}$core -max 2000 [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat test_mode scan_en $core_scan_in]]
set_output_delay {*}$core -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg -max 2000 [get_ports "scan_in\[$reg_chain\]"]
set_input_delay {*}$reg -min 0 [get_ports "scan_in\[$reg_chain\]"]
set_output_delay {*}$reg -max 2000 [get_ports "scan_out\[$reg_chain\]"]
set_output_delay {*}$reg -min 0 [get_ports "scan_out\[$reg_chain\]"]
# The kit's SDFH keeps one setup check on SI that scan enable does not condition. Outside shift, scan_en
# holds every flop on D and the scan inputs feed SI pins alone, so their setup counts in shift only.
# Hold is the same in every mode and stays.
# Outside shift, test_mode holds every scan output low through its gate, at the top and inside each
# partition. The partition's timing view has no logic function and keeps its scan_out arcs, so they are
# cut here. The scan flush check drives test_mode low and sees every scan output at 0.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# RESETS
# Both resets are asynchronous pins that only their synchronisers sample, so each is bounded by
# one core period from the pin instead of an input delay, and has no hold check.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency 909 -from [get_ports rst_core_n]
  set_false_path -hold -from [get_ports rst_core_n]
  set_max_delay -ignore_clock_latency 909 -from [get_ports rst_reg_n]
  set_false_path -hold -from [get_ports rst_reg_n]
} else {
  # Scan shift runs with both resets deasserted. test_mode takes each pin past its synchroniser,
  # and the reset then reaches only the functional inputs of scan flops that shift ignores.
  set_case_analysis 1 [get_ports rst_core_n]
  set_case_analysis 1 [get_ports rst_reg_n]
}

# CLOCK CROSSINGS
# The register port crosses to the core through synchronisers and held qualified data, and back
# the same way. Each direction is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency 909 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
