# Run as: sta -no_init -exit -threads 4 check/ready_depth.tcl, with NETLIST, REPORT and MAX_CELLS optional.
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/bfr_top/synth.v"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/ready_depth.txt"}]
set max_cells [expr {[info exists ::env(MAX_CELLS)] ? $::env(MAX_CELLS) : 2}]
set key ready_depth.bfr_top

proc verdict {ok text} {
  global key
  set pending 0
  if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
      if {[lindex [split $line] 0] eq $key} {
        set pending 1
      }
    }
    close $handle
  }
  if {$ok} {
    puts [format "PASS     %-34s %s" $key $text]
  } elseif {$pending} {
    puts [format "PENDING  %-34s %s" $key $text]
  } else {
    puts [format "FAIL     %-34s %s" $key $text]
    exit 1
  }
  exit 0
}

if {![file exists $netlist]} {
  verdict 0 "missing $netlist"
}

# LIBRARIES AND NETLIST
# The partitions stay black boxes: out_ready never enters them.
source flow/platform.tcl
foreach lib [kit_libs SS] {
  read_liberty $lib
}
foreach macro {fakeram7_256x256 fakeram7_256x32} {
  read_liberty [macro_lib $macro]
}
read_verilog $netlist
link_design bfr_top

# CONSTRAINTS
# Only the egress budget matters here. The depth is counted in cells, so no wire or derate is set.
create_clock -name core_clk -period 909 [get_ports clk_core]
set_input_delay 380 -clock core_clk [get_ports out_ready*]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PATHS FROM EACH OUT_READY
# Up to 100 distinct paths to each endpoint are walked, and the cells between the port and the endpoint's own
# cell are counted, buffers and inverters included. Each endpoint is reported with its deepest path.
file mkdir [file dirname $report]
set handle [open $report w]
set endpoints 0
set deepest 0
set deepest_text ""
for {set port 0} {$port < 4} {incr port} {
  set worst [dict create]
  set path_ends [find_timing_paths -from [get_ports "out_ready\[$port\]"] -group_path_count 1000000 \
    -endpoint_path_count 100 -unique_paths_to_endpoint]
  foreach path_end $path_ends {
    set cells {}
    set previous ""
    foreach pin [lreverse [[$path_end path] pins]] {
      set instance [$pin instance]
      if {$instance eq "NULL" || $instance eq ""} {
        continue
      }
      set name [get_full_name $instance]
      if {$name ne $previous} {
        lappend cells [get_property $instance ref_name]
        set previous $name
      }
    }
    set cells [lrange $cells 0 end-1]
    set endpoint [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $endpoint] || [llength $cells] > [llength [lindex [dict get $worst $endpoint] 0]]} {
      dict set worst $endpoint [list $cells $slack]
    }
  }
  if {[dict size $worst] == 0} {
    close $handle
    verdict 0 "no path from out_ready\[$port\] in $netlist"
  }
  dict for {endpoint entry} $worst {
    lassign $entry cells slack
    set depth [llength $cells]
    puts $handle [format "out_ready\[%d\] %-48s %2d cells  slack %6.1f ps  %s" $port $endpoint $depth $slack \
      [join $cells " "]]
    if {$depth > $deepest} {
      set deepest $depth
      set deepest_text "out_ready\[$port\] to $endpoint"
    }
  }
  incr endpoints [dict size $worst]
}
close $handle

# VERDICT
set text "$endpoints endpoints, at most $deepest cells from out_ready (limit $max_cells) at $deepest_text; see $report"
verdict [expr {$deepest <= $max_cells}] $text
