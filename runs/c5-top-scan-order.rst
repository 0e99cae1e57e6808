C5: the top's scan order by clock gate, built to the tree stage
===============================================================

Run C4 found that most hold cells on the top's scan links sit between flops
of different clock gates, because the top stitches its chains in bands
across the scan pin edge, and it modelled an order by clock gate (as the
partition's, run C3) with a second regroup by leaf net after the tree. C5
builds that change to the tree stage, to judge it before a full build.

What ran
--------

A clone of commit 1882e0e with the change below applied, its build folder
holding a copy of run MS6's partition build (so its views and content keys
are MS6's), ran ``make build/bfr_top/cts.odb THREADS=8`` from synthesis, at
the same thread count as MS6. ``make scan-links SCAN_LINKS_LEVEL=bfr_top``
(FF corner, func, placement estimate, two threads) then ran on the tree
stage databases of C5 and of MS6.

Results
-------

=============================================== ============ ============
Figure at the tree stage                        MS6          C5
=============================================== ============ ============
Setup at SS, func (``cts_modes.txt``)           +1.5 ps      +6.5 ps
Hold at FF, func                                +3.0 ps      +3.6 ps
Cell area (``cts_size.txt``)                    8,163.1 um2  8,050.1 um2
Hold cells in the level                         4,027        2,045
Hold cells on flop to flop scan links           2,116        473
Hold cells on functional paths                  1,852        1,563
Scan links across clock gates                   4,066        42
Leaf net changes along the chains               5,814        1,670
Scan wire, flop to flop                         68,726 um    59,051 um
=============================================== ============ ============

The order removes about 2,000 hold cells at the tree stage, close to run
C4's model, with setup and hold no worse. The hold cells left on scan links
lie mostly between copies of one clock gate (435), whose arrivals differ by
up to 51.8 ps. The later stages (route, ECO) were not run, so the routed
count and the sign-off figures are not known.

The change is not on the main line: release 1.0 (run MS6) and the clean
run MS7 use the flow without it, and taking it in means another full
``make signoff``. The change, as applied::

    diff --git a/flow/bfr_top/clock.tcl b/flow/bfr_top/clock.tcl
    index e336c6f..29208dc 100644
    --- a/flow/bfr_top/clock.tcl
    +++ b/flow/bfr_top/clock.tcl
    @@ -132,7 +132,12 @@ proc copy_clock_gates {port_gates} {
     
     # SCAN ORDER BY CLOCK NET
     # Within each chain the flops of one clock net follow one another, in the chain's order otherwise.
    -# The first flop stays first and the last stays last, so the chain's ends do not change.
    +# The first flop stays first and the last stays last, so the chain's ends do not change. The regroup
    +# keeps each chain's flops, so it helps only where the stitch has put a gate's flops in one chain, which
    +# the order by clock gate does (scan_order in the setup): on the band order, a chain reached 142 leaf
    +# nets and 19 gates on average (run C4).
    +# A buffer without an output net is one of the tree builder's dummy loads (54 on run C4's tree), and stays,
    +# so that the regroup can run again after the tree.
     proc remove_idle_buffers {} {
       set block [ord::get_db_block]
       set removed 0
    @@ -142,11 +147,9 @@ proc remove_idle_buffers {} {
         foreach inst [$block getInsts] {
           if {![is_buffer $inst]} continue
           set output [[$inst findITerm Y] getNet]
    -      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    +      if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
           odb::dbInst_destroy $inst
    -      if {$output ne "NULL"} {
    -        odb::dbNet_destroy $output
    -      }
    +      odb::dbNet_destroy $output
           incr removed
           set again 1
         }
    @@ -651,6 +654,9 @@ proc finish_tree {} {
       global block_clock_pins trunk_buffer out
       join_port_branches
       split_wide_leaves
    +  # The first regroup saw the free flops of a clock on one port net and the flops of each port register gate on
    +  # one gate net, which the tree has since split into leaves. The chains are regrouped by their leaf nets.
    +  regroup_scan_chains
       keep_port_nets
       set port_net [[[ord::get_db_block] findBTerm clk_core] getNet]
       set port_name [$port_net getName]
    diff --git a/flow/bfr_top/setup.tcl b/flow/bfr_top/setup.tcl
    index c55fe28..1555ff5 100644
    --- a/flow/bfr_top/setup.tcl
    +++ b/flow/bfr_top/setup.tcl
    @@ -12,4 +12,5 @@ set clock_min_layer M4
     # PLACEMENT
     set place_density 0.60
     set repair_passes 3
    +set scan_order clock_gate
     set case_ports {test_mode scan_en rst_core_n rst_reg_n}
