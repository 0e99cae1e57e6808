C1: the project's own checks, each seen to fail
===============================================

Each own check was run on the current build and once on a bad input made for
it. The bad inputs were made in scratch folders and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - Check
     - Passes on
     - Bad input
     - Result on the bad input
   * - ``check/floorplan.tcl``
     - placed partition: aspect 1.92, 53.9%, 8 macros facing the centre, 704 pins on their edges, 14 chains of at most 345
     - macro ``u_bank0.u_mask.u_macro`` turned to R0, facing the west edge
     - FAIL on macro orientation, exit 1
   * - ``make ci-place-faults``
     - constraints, macros and supplies of the partition in every mode
     - one fault each: unmatched SDC name, port without delay, unclocked register, macro overlap, macro outside the core, macro off grid, supply pin off its net
     - every one fails ci-place
   * - ``check/scan_flush.sh``
     - all 14 partition chains and all 92 top chains
     - partition chain ``scan3`` cut (``make scan-flush-cut-bfr_part``)
     - FAIL, 113 of 113 checked bits wrong
   * - ``check/xprop.sh``
     - synthesized top and partition netlists: in_ready, out_valid and reg_ack known for 400 cycles after reset
     - the core reset cut from the netlist
     - FAIL, 400 unknown samples in 400 cycles
   * - ``check/vt_share.tcl``
     - 0.0% SLVT per level and overall
     - every LVT cell of the partition swapped for SLVT
     - FAIL, 91.2% in the partition, 66.7% overall
   * - ``check/cells.tcl``
     - 22,065 cells per partition, 32,525 at the top, 120,785 in all, 38 macros
     - one 64x28 macro deleted from the partition
     - FAIL, 34 macros in all
   * - ``check/flat_timing.tcl`` (second session)
     - both levels' netlists and extractions in one analysis, every mode at SS and FF
     - the top netlist without ``u_part3``, and the partition extraction without one net (``make flat-timing-fault``, on the top's placed netlist and the partition of run RT3)
     - FAIL on each, with its own reason
   * - ``flow/scan_trace.tcl`` (second session)
     - 14 partition chains of at most 351 flops and 36 top chains traced in the databases
     - one SI pin disconnected, a branch to two scan loads, a chain over 400 flops
     - FAIL on each, naming the chain

The four-state run covers the synthesized netlists before scan with all
inputs at 0, so it sees no traffic, BIST or scan. Icarus 13 does not take the
partition RTL (non-constant array indices), so only the netlist run counts.
