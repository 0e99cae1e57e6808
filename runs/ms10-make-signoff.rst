MS10: the partition of run B3's RTL in its frozen outline
=========================================================

A clean ``make signoff THREADS=8`` of commit b013646 failed the partition on
three figures that the pending list did not cover::

    bfr_part:goals:die_area_um2: 19070 (at most 18953)
    bfr_part:record:cell_area_um2: 4106.6, recorded as 3956.6 (within 79.1)
    bfr_part:record:timed_endpoints: 35852, recorded as 34151 (within 683)

The partition's floorplan took its core width from the synthesized cell
area of the current netlist, so the third input entry of run B3 (3,014 um2
of cells against 2,956 at the freeze) widened the die past the outline
frozen with the RTL. The record rows were run MS6's, of the in-order
design.

We ran the partition in steps in one clone with ``THREADS=8``, in an empty
build folder. Only the partition was run. The top was not laid out, since
its flow and sign-off run take longer than the time that was left.

Outline
-------

Commit 75d9642 takes the core width from the frozen netlist's 2,956 um2
of cells and the macros at 52%, so the RTL of run B3 now raises the
utilization and not the die::

    floorplan: cell area 3014.0 um2, macro area 6575.5 um2
    floorplan: core 189.108 x 96.930 um, die 191.268 x 99.090 um, utilization 52.3%

The floorplan check read 54.4% over the scan-swapped netlist (window 49 to
55%) and passed its other six items.

First layout, commit 75d9642
----------------------------

``make signoff`` built the partition in 75 minutes
(``final_modes.txt``: func SS setup +26.1 ps, FF hold +11.7 ps) and its
sign-off run (``-j 6``, beside the start of the top's flow) gave::

    FAIL  clocks       12 of 15 items passed
            fail slew/func/TT: 67.641 ps (at most 60), table_mask_bank[1]$_DFF_P_/CLK; 1 of 5192 pins over
    FAIL  record       19 of 21 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF FAIL bfr_part (not signed off): 28 passed; failed: clocks, record

The die goal passed (18,952.7 um2). The register over the slew limit was
placed 69 um from the leaf buffer that the tree builder gave it, while
every other register stood within 29.4 um of its own. The run was stopped
during the top's grid stage.

Second layout, commit 505aeaa
-----------------------------

The tree stage now moves a register farther from its leaf buffer than the
cluster diameter (30 um) to that buffer's input net, through a BUFx4
beside it. In this partition it found that one register. The partition
was built again from the tree stage::

    cts: table_mask_bank\[1\]$_DFF_P_/CLK 69.5 um from its leaf buffer, now below clknet_0_u_table.request_clk
    route_modes.txt    func SS setup +25.8   hold FF +9.4   (global route)
    eco_before.txt     func SS setup -34.1   (route extraction)
    final_modes.txt    func SS setup -50.5   tns -2581.2   hold FF +12.2

The sign-off run with ``--record`` (``-j 14``, alone) gave::

    PASS  clocks       15 of 15 items passed
    FAIL  slack        52 of 54 items passed
            fail setup/func/SS: -0.050817 ns (at least 0), rst_core_n to u_table.zero_copy_count[5]$_SDFFE_PN0P_/D; 81 of 11605 endpoints miss, by 2.607 ns in all
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bfr_part (not signed off): 28 passed; failed: slack

The worst paths run from the ``rst_core_n`` port (520 ps of input delay
after the port registers' mean clock arrival) through two buffer clones of
fanout 25 and 10 into the table counters and stage registers. The route's
extraction read them 34 ps short, and the ECO's two rounds did not repair
them. Their cause was not worked out in this run. The scan flush passed
(14 of 14 chains). The top's steps and the other own checks were not run.

====================== ======================= =======================
Figure                 First layout (75d9642)  Second layout (505aeaa)
====================== ======================= =======================
Die area               18,952.7 um2            18,952.7 um2
Setup SS               +25.7 ps                -50.8 ps, 81 endpoints
Hold FF                +11.7 ps                +12.2 ps
Worst register clock   67.6 ps at TT           within 60 ps
slew
Cell area              4,068 um2               4,081.7 um2
====================== ======================= =======================

The figures of the second layout are now in ``runs/signoff.csv``, and its
setup miss stands in ``signoff/pending``.
