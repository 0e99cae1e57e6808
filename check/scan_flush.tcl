# Run as: openroad -no_init -exit check/scan_flush.tcl with LEVEL, DB, WORK, BLOCK_WORK and THREADS set; CUT=CHAIN
# cuts that chain in the written netlist only. check/scan_flush.sh runs it after the trace, and the simulation.
set level $::env(LEVEL)
set work $::env(WORK)
set block_work $::env(BLOCK_WORK)
set cut [expr {[info exists ::env(CUT)] ? $::env(CUT) : ""}]
set ::env(OUT) [file dirname $::env(DB)]
source flow/load.tcl

read_timing SS
read_db $::env(DB)
read_constraints shift
set block [ord::get_db_block]

# CHAINS
# The level's own chains as traced in DB, then those of each hardened block, from the block's own flush, as its
# scan ports reach the level's pins.
proc read_chains {file} {
  if {![file exists $file]} {
    error "scan_flush: no chain order list $file"
  }
  set chains {}
  set handle [open $file]
  set current ""
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[lindex $line 0] eq "chain"} {
      lassign $line keyword name clock scan_in scan_out length parity
      set current $name
      dict set chains $name [dict create clock $clock scan_in $scan_in scan_out $scan_out length $length parity $parity flops {}]
    } elseif {$current eq ""} {
      error "scan_flush: flop before the first chain in $file"
    } else {
      dict with chains $current {
        lappend flops [string trim $line]
      }
    }
  }
  close $handle
  dict for {name chain} $chains {
    if {[llength [dict get $chain flops]] != [dict get $chain length]} {
      error "scan_flush: chain $name in $file lists [llength [dict get $chain flops]] flops for [dict get $chain length]"
    }
  }
  return $chains
}

proc port_index {name} {
  if {![regexp {\[(\d+)\]$} $name -> index]} {
    error "scan_flush: $name is no bit of a bus"
  }
  return $index
}

# A port's net, followed through buffers, as far as one load that is not a buffer.
proc reach {net direction} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set terms {}
    foreach term [$net getITerms] {
      if {($direction eq "down" && [$term isInputSignal]) || ($direction eq "up" && [$term isOutputSignal])} {
        lappend terms $term
      }
    }
    if {[llength $terms] != 1} {
      return [list $net $terms]
    }
    set inst [[lindex $terms 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list $net $terms]
    }
    set net [[$inst findITerm [expr {$direction eq "down" ? "Y" : "A"}]] getNet]
  }
  error "scan_flush: buffer chain deeper than 64 cells"
}

set chains {}
dict for {name chain} [read_chains $work/scan_chains.txt] {
  dict set chain flops [lmap flop [dict get $chain flops] {list "" $flop}]
  dict set chains $name $chain
}
set block_netlists {}
set block_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $blocks} continue
  set flush [string map [list % $master] $block_work]
  set block_netlist $flush/netlist.v
  if {![file exists $block_netlist]} {
    error "scan_flush: no netlist of block $master at $block_netlist; run its own flush first"
  }
  dict set block_netlists $master $block_netlist
  set handle [open $flush/masters.txt]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set block_masters $name 1
  }
  close $handle
  set instance [string map {\\ ""} [$inst getName]]
  dict for {name chain} [read_chains $flush/scan_chains.txt] {
    set ports {}
    foreach side {scan_in scan_out} direction {up down} {
      set net [[$inst findITerm [dict get $chain $side]] getNet]
      lassign [reach $net $direction] net terms
      if {[llength [$net getBTerms]] != 1 || [llength $terms] > 1} {
        error "scan_flush: $instance/[dict get $chain $side] does not reach one port"
      }
      lappend ports [[lindex [$net getBTerms] 0] getName]
    }
    dict set chain scan_in [lindex $ports 0]
    dict set chain scan_out [lindex $ports 1]
    dict set chain flops [lmap flop [dict get $chain flops] {list $instance $flop}]
    dict set chains $instance/$name $chain
  }
}

# CUT
# The chosen chain loses the link into its middle flop, in the written netlist only.
if {$cut ne ""} {
  if {![dict exists $chains $cut]} {
    error "scan_flush: no chain $cut to cut"
  }
  set flops [dict get $chains $cut flops]
  lassign [lindex $flops [expr {[llength $flops] / 2}]] instance flop
  if {$instance ne ""} {
    error "scan_flush: cut a chain of this level, not of block $instance"
  }
  set target [$block findInst [string map {\[ \\\[ \] \\\]} $flop]]
  if {$target eq "NULL"} {
    set target [$block findInst $flop]
  }
  if {$target eq "NULL"} {
    error "scan_flush: no flop $flop"
  }
  [$target findITerm SI] disconnect
  puts "scan_flush: chain $cut cut at the scan input of $flop"
}

# NETLIST
file mkdir $work
set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock]} {
    dict set physical [[$inst getMaster] getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $work/netlist.v
set masters $block_masters
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  dict set masters [$master getName] 1
}
set handle [open $work/masters.txt w]
puts $handle [join [lsort [dict keys $masters]] "\n"]
close $handle
set handle [open $work/blocks.txt w]
puts $handle [join [dict values $block_netlists] "\n"]
close $handle

# TESTBENCH
# Every clock runs at once; test_mode, scan_en and the resets are high and every other input is low.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set widths {}
set directions {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set base $name
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  dict set directions $base [$port getIoType]
  set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
  dict set widths $base [expr {max($width, $bit + 1)}]
}

set max_length 0
dict for {name chain} $chains {
  set max_length [expr {max($max_length, [dict get $chain length])}]
}
set cycles [expr {$max_length + 16 + 96}]

set handle [open $work/bench.sv w]
puts $handle "`timescale 1ns/1ps"
puts $handle "module scan_flush_bench;"
dict for {base width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {[dict get $directions $base] eq "INPUT" && [string match rst_* $base]} {
    puts $handle "  logic $range$base = '1;"
  } elseif {[dict get $directions $base] eq "INPUT" && $base ni $clock_ports} {
    puts $handle "  logic $range$base = '0;"
  } else {
    puts $handle "  wire $range$base;"
  }
}
puts $handle "  logic clock = 1'b0;"
foreach port $clock_ports {
  puts $handle "  assign $port = clock;"
}
puts $handle ""
puts $handle "  $design dut ("
set connections {}
dict for {base width} $widths {
  lappend connections "    .$base\($base\)"
}
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle ""

# Each chain takes a 16-bit marker of its own and then 0011 repeated, so a chain that is too long
# or too short, or that reaches another pin, shows at scan_out.
set count [dict size $chains]
set names {}
set ins {}
set outs {}
set lengths {}
set parities {}
dict for {name chain} $chains {
  lappend names "\"$name\""
  lappend ins [port_index [dict get $chain scan_in]]
  lappend outs [port_index [dict get $chain scan_out]]
  lappend lengths [dict get $chain length]
  lappend parities [dict get $chain parity]
}
puts $handle "  localparam int CHAINS = $count;"
puts $handle "  localparam int CYCLES = $cycles;"
puts $handle "  string chain_name \[CHAINS\] = '{[join $names {, }]};"
puts $handle "  int scan_in_bit \[CHAINS\] = '{[join $ins {, }]};"
puts $handle "  int scan_out_bit \[CHAINS\] = '{[join $outs {, }]};"
puts $handle "  int chain_length \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "  bit chain_parity \[CHAINS\] = '{[join $parities {, }]};"
puts $handle {
  function automatic bit pattern(int chain, int cycle);
    logic [15:0] marker;
    marker = {4'b1101, 8'(chain), 4'b0110};
    if (cycle < 16) begin
      return marker[15 - cycle];
    end
    return ((cycle - 16) % 4) >= 2;
  endfunction

  int errors [CHAINS];
  int first_error [CHAINS];
  int failed;
  int gate_errors;

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    foreach (errors[chain]) begin
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      foreach (errors[chain]) begin
        scan_in[scan_in_bit[chain]] = pattern(chain, cycle);
      end
      #4;
      foreach (errors[chain]) begin
        if (cycle >= chain_length[chain]) begin
          if (scan_out[scan_out_bit[chain]] !== (pattern(chain, cycle - chain_length[chain]) ^ chain_parity[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
      end
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // GATED OUTPUTS
    // With test_mode low every scan output must sit at 0 while the chains go on shifting.
    test_mode = 1'b0;
    gate_errors = 0;
    for (int cycle = 0; cycle < 8; cycle++) begin
      foreach (errors[chain]) begin
        scan_in[scan_in_bit[chain]] = pattern(chain, cycle);
      end
      #4;
      if (scan_out !== '0) begin
        gate_errors++;
      end
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    failed = 0;
    foreach (errors[chain]) begin
      if (errors[chain] == 0) begin
        $display("scan_flush: PASS %s, %0d flops, %0d bits seen at scan_out[%0d]", chain_name[chain],
                 chain_length[chain], CYCLES - chain_length[chain], scan_out_bit[chain]);
      end else begin
        $display("scan_flush: FAIL %s, %0d flops, %0d of %0d bits wrong at scan_out[%0d], first at cycle %0d",
                 chain_name[chain], chain_length[chain], errors[chain], CYCLES - chain_length[chain],
                 scan_out_bit[chain], first_error[chain]);
        failed++;
      end
    end
    if (gate_errors == 0) begin
      $display("scan_flush: PASS every scan output low with test_mode low");
    end else begin
      $display("scan_flush: FAIL scan outputs not low with test_mode low in %0d of 8 cycles", gate_errors);
      failed++;
    end
    if (failed == 0) begin
      $display("scan_flush: verdict PASS, %0d chains", CHAINS);
    end else begin
      $display("scan_flush: verdict FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end
endmodule}
close $handle
puts "scan_flush: $count chains, netlist and bench in $work"
