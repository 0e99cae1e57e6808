set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift}} {
  error "bfr_part.sdc: unknown mode $mode"
}

# CORE CLOCK
set core_period [dict get {func 909 mbist 909 shift 5000} $mode]
create_clock -name core_clk -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
  # The BIST enable is a mode level: collars take the functional path in func and the March path in mbist.
  set_case_analysis [expr {$mode eq "mbist"}] [get_ports bist_en]
}

# BOUNDARY
set_load 5 [all_outputs]
# The ports get the outside driver, except in the session that writes a timing view, where the driver would
# be counted into every arc of the view. A set_drive 0 there leaves a driving cell in place (run H2).
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# SEGMENT INTERFACE
set_input_delay {*}$core -max 520 [get_ports {seg_valid seg_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {seg_valid seg_data[*]}]
set_output_delay {*}$core -max 520 [get_ports seg_credit]
set_output_delay {*}$core -min 0 [get_ports seg_credit]

# COPY INTERFACE
set_output_delay {*}$core -max 460 [get_ports {cp_valid cp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cp_valid cp_data[*]}]
set_input_delay {*}$core -max 450 [get_ports cp_stall]
set_input_delay {*}$core -min 0 [get_ports cp_stall]

# TABLE AND BIST INTERFACE
set command_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] bist_en bist_valid bist_we bist_addr[*] bist_data bist_clear}]
set_input_delay {*}$core -max 560 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max 570 [get_ports {cfg_ack cfg_rdata[*] bist_fail[*]}]
set_output_delay {*}$core -min 0 [get_ports {cfg_ack cfg_rdata[*] bist_fail[*]}]

# RESET
set_input_delay {*}$core -max 570 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# TEST INTERFACE
set_input_delay {*}$core -max 560 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# The kit's SDFH keeps one setup check on SI that scan enable does not condition. Outside shift, scan_en
# holds every flop on D and the scan inputs feed SI pins alone, so their setup counts in shift only.
# Hold is the same in every mode and stays. The timing view keeps the check for the top's shift mode.
if {$mode ne "shift" && ![info exists ::env(TIMING_VIEW)]} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}
