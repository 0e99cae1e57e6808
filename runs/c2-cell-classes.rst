C2: cells by class, per level and stage
=======================================

The specification estimates about 24,000 cells for each partition and
16,000 for the top, about 112,000 in all. We counted the cells of every
stage of both levels by class, to see where the back end adds cells on
top of synthesis and what each added group does.

All figures come from the databases of one clean ``make signoff
THREADS=8`` run of commit c5fdc48 in a clone of its own, read in place
and never written. The counts were made with the checks below, from
commit d66f977 of this repository. The flow scripts that made the
databases are those of c5fdc48.

Classes
-------

``check/cell_classes.tcl`` (``make cell-classes PART_DB=... TOP_DB=...``)
prints one table for both levels and the whole design, which counts the
top once and the partition once for each of its instances in the top.
A synthesized netlist (``synth.v``) is first read into a database of its
own by ``check/netlist_db.tcl``. The class is taken from the master name:

- flops: DFF, SDFH, SDFL, DHL and DLL (scan flops and latches included),
- clock gates: ICG,
- delay cells: HB1 to HB4,
- buffers and inverters: BUF, INV and CKINV, split into clock and signal
  by whether the input net is a clock net,
- logic: the kit's combinational families by name,
- macros and partitions: the blocks that each level's setup names,
- tie cells, and taps, fillers and decaps, which are counted apart from
  the total.

A clock net is found by tracing from the ports of the level's
``create_clock`` commands through buffers, inverters, delay cells and
clock gate outputs, and it agrees with the timing engine's own clock
network (see the checks below). The tree builder's dummy loads have no
output net, so the input net decides, and they count with the clock
tree. Any master outside these lists stops the script.

``check/cells.tcl`` counts tie cells as logic, so its count is higher
than the total here by the tie cells.

Whole design
------------

``make cell-classes`` on the partition's final database and the top's
ECO round 1 database:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 18

   * - Class
     - bfr_part
     - bfr_top
     - top + 4 x bfr_part
   * - Flops
     - 4,909
     - 13,124
     - 32,760
   * - Logic
     - 13,863
     - 11,026
     - 66,478
   * - Buffers and inverters, signal
     - 5,352
     - 10,862
     - 32,270
   * - Delay cells
     - 4,954
     - 6,320
     - 26,136
   * - Buffers and inverters, clock
     - 742
     - 711
     - 3,679
   * - Clock gates
     - 42
     - 1,406
     - 1,574
   * - Total
     - 29,862
     - 43,449
     - 162,897
   * - Macros
     - 8
     - 6
     - 38
   * - Partitions
     - 0
     - 4
     - 4
   * - Tie cells
     - 0
     - 6
     - 6
   * - Taps, fillers, decaps
     - 241,410
     - 3,397,511
     - 4,363,151
   * - Estimate (specification)
     - 24,000
     - 16,000
     - 112,000

Synthesis gives 20,745 cells for the partition and 27,779 for the top,
110,759 in all, 1% under the estimate of 112,000, although the top alone
is 1.7 times its estimate of 16,000. The back end then adds 9,117 cells
to each partition (44%) and 15,670 to the top (56%), 52,138 in all,
which brings the design to 162,897. Hold delay chains are the largest
share in both levels (27,051 cells in all, 52% of what the back end
adds).

Partition by stage
------------------

``make cell-classes`` with ``PART_DB`` set to each of the partition's
databases (the top's column is not used here):

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9

   * - Class
     - synth
     - place
     - cts
     - route
     - ECO round 1
     - ECO
     - final
   * - Flops
     - 4,909
     - 4,909
     - 4,909
     - 4,909
     - 4,909
     - 4,909
     - 4,909
   * - Logic
     - 13,849
     - 13,863
     - 13,863
     - 13,863
     - 13,863
     - 13,863
     - 13,863
   * - Buffers and inverters, signal
     - 1,945
     - 4,533
     - 4,645
     - 5,345
     - 5,349
     - 5,352
     - 5,352
   * - Delay cells
     - 0
     - 0
     - 3,329
     - 4,781
     - 4,954
     - 4,954
     - 4,954
   * - Buffers and inverters, clock
     - 0
     - 0
     - 742
     - 742
     - 742
     - 742
     - 742
   * - Clock gates
     - 42
     - 42
     - 42
     - 42
     - 42
     - 42
     - 42
   * - Total
     - 20,745
     - 23,347
     - 27,530
     - 29,682
     - 29,859
     - 29,862
     - 29,862
   * - Macros
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
   * - Tie cells
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Taps, fillers, decaps
     - 0
     - 1,664
     - 1,664
     - 242,019
     - 241,418
     - 241,410
     - 241,410

The 14 logic cells added at placement are the scan chains' output gates
(``scan_out_gate``). The tie cell of synthesis is gone after placement.

Top by stage
------------

``make cell-classes`` with ``TOP_DB`` set to each of the top's databases and
``PART_DB`` to the partition's final database:

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 10

   * - Class
     - synth
     - place
     - cts
     - route
     - ECO round 1
   * - Flops
     - 13,124
     - 13,124
     - 13,124
     - 13,124
     - 13,124
   * - Logic
     - 10,990
     - 11,026
     - 11,026
     - 11,026
     - 11,026
   * - Buffers and inverters, signal
     - 3,621
     - 9,483
     - 9,679
     - 10,861
     - 10,862
   * - Delay cells
     - 0
     - 0
     - 5,022
     - 5,292
     - 6,320
   * - Buffers and inverters, clock
     - 0
     - 0
     - 707
     - 708
     - 711
   * - Clock gates
     - 44
     - 44
     - 1,406
     - 1,406
     - 1,406
   * - Total
     - 27,779
     - 33,677
     - 40,964
     - 42,417
     - 43,449
   * - Macros
     - 6
     - 6
     - 6
     - 6
     - 6
   * - Partitions
     - 4
     - 4
     - 4
     - 4
     - 4
   * - Tie cells
     - 2
     - 6
     - 6
     - 6
     - 6
   * - Taps, fillers, decaps
     - 0
     - 14,105
     - 14,105
     - 3,400,613
     - 3,397,511
   * - Top + 4 x partition (final)
     - 147,227
     - 153,125
     - 160,412
     - 161,865
     - 162,897

Cells added to the partition
----------------------------

``make added-cells ADDED_LEVEL=bfr_part`` with ``ADDED_DB`` set to each
stage compares the instance names with those of the synthesized netlist.
Cells whose name is not in the netlist are added, and they are grouped by
the name that the tool gave them. For every added buffer and delay cell,
the root is the first driver above it that is not itself an added
repeater, and its sinks the first loads below it that are not. The span
is the half perimeter around the root and every sink of the root's net,
and the wire the routed length of all the nets that the repeaters cut it
into. Cells added, by stage:

::

    Prefix              place    cts  route  ECO 1    ECO  final  class at final
    hold                    -  3,441  5,008  5,178  5,178  5,178  4,950 delay, 228 buffer
    place               1,714  1,714  1,714  1,714  1,714  1,714  buffer
    load_slew             160    160    431    434    435    435  433 buffer, 2 delay
    input                 341    341    341    341    341    341  buffer
    output                331    331    331    331    331    331  buffer
    wire                   39     39    284    287    288    288  286 buffer, 2 delay
    fanout                  -      -     61     61     61     61  buffer
    clkbuf_leaf             -    367    367    367    367    367  clock
    clkbuf                  -    172    172    172    172    172  clock
    clkload                 -    157    157    157    157    157  clock
    delaybuf                -     33     33     33     33     33  clock
    macro_clock_buffer      -      8      8      8      8      8  clock
    branch_clock_buffer     -      4      4      4      4      4  clock
    clkbuf_regs             -      1      1      1      1      1  clock
    scan_out_gate          14     14     14     14     14     14  logic
    rebuffer                -      -      6      6      6      6  buffer
    split                   -      -      2      3      3      3  buffer
    wire_slew_buffer        -      -      -      -      1      1  buffer
    port case buffers       3      3      3      3      3      3  buffer (scan_en, test_mode, bist_en)
    all added           2,602  6,785  8,937  9,114  9,117  9,117

The partition's final database holds 9,117 cells more than synthesis
(29,862 against 20,745), and one synthesis cell (the tie cell) less.

The groups, on the final database, in the order of their size:

- **Hold delay chains, 5,178 cells** (``hold``, 57% of the added cells).
  The tree stage put in 3,441, the route stage 1,567 more and the ECO
  170. 3,454 of them end at a scan input (SI), 1,148 at logic, 390 at a
  flop's D and 115 at macro inputs (103 ``wd_in``, 12 ``addr_in``). 4,307
  hang from an SDFHx1 output, 384 from input ports (273 ``seg_data``, 57
  ``cfg_wdata``, 18 ``scan_in``). The nets are short: 4,348 of the cells
  sit on nets that span less than 50 um (median 6.3 um), with at most five
  cells on one net. Of the 3,436 cells between two flops, 3,428 sit
  between flops on different clock leaf nets. The scan links show the
  same: 2,966 of the 3,844 links between flops on different clock nets
  carry hold cells, and 10 of the 1,051 links within one clock net do::

      scan links from flop to flop:
         2966  other clock net, with repeaters
         1041  same clock net, direct
          878  other clock net, direct
           10  same clock net, with repeaters

  So these chains buy back the skew between clock leaves on short scan
  links, with the 8 ps hold uncertainty and the repair's own margin (10 ps
  at the tree stage, 15 ps at the route stage) on top.
- **Placement repeaters, 1,714 cells** (``place``). Timing-driven global
  placement runs ``repair_design`` in each of its two timing iterations
  and keeps the buffers (``GPL-0101 ... keep resizer changes at: 1`` in
  ``place.log``). 1,239 of them sit on
  nets with fewer than 8 loads, 1,410 on nets that span 50 to 200 um
  (median 81 um), and 780 hang from an SDFHx1 output, the weakest scan
  flop. The largest groups are on the 256-wide select and enable nets
  (``_15876_``, 16 cells, 259 loads, 106 um span and 577 um of wire;
  ``c3_slot[3]`` and ``c3_slot[4]``, 12 cells each, 259 loads, 152 um
  span, about 1,050 um of wire).
- **Mode nets and the other wide nets, 784 cells** (``load_slew`` 435,
  ``wire`` 288, ``fanout`` 61). 363 of them are on ``scan_en`` (4,909
  loads, 246 um span, 6.2 mm of wire in 365 nets) and 17 on ``bist_en``.
  Of the rest, 141 sit on logic nets of 64 loads or more (``_08782_`` and
  ``_08794_``, 256 loads, 28 cells each) and 263 on nets with fewer
  loads. Placement's repair put in 199 of them
  (``Inserted 199 buffers in 11 nets``), the route stage 577 under the
  fanout limit of 64 that it has set since run RT4, and the ECO 8.
- **Clock tree, 742 cells.** The tree builder's 367 leaf and 173 branch
  buffers, its 33 delay buffers on ``clk_core`` ahead of 27 clock gates
  and its 157 dummy loads (``clkload``) that balance 38 nets, and 12
  buffers of the flow's own for the macro clock pins and wide branches.
- **Port buffers, 675 cells.** One buffer on each input (341, median 61
  um from port to flop) and each output (331), and one for each of the
  three case-held inputs.
- **Others, 23 cells**: 14 scan output gates, 6 ``rebuffer`` and 3
  ``split`` cells of setup repair, and one ``wire_slew_buffer`` of the
  ECO.

Cells added to the top
----------------------

``make added-cells ADDED_LEVEL=bfr_top``, on the same terms as for the
partition::

    Prefix                       place     cts   route   ECO 1  class at ECO 1
    hold                             -   5,031   5,315   6,087  23 buffer, 6,064 delay
    place                        3,900   3,899   3,899   3,899  buffer
    output                       1,374   1,374   1,374   1,374  buffer
    *_copy                           -   1,362   1,362   1,362  gate
    load_slew                      151     237     851     851  buffer
    wire                           263     361     724     729  723 buffer, 4 delay, 2 clock
    clkbuf_leaf                      -     453     453     453  clock
    hold_pad                         -       -       -     252  delay
    input                          174     174     174     174  buffer
    fanout                           -       -     169     169  buffer
    clkload                          -     108     108     108  clock
    clkbuf                           -      75      75      75  clock
    clock buffers of the flow        -      67      68      71  clock
    scan_out_gate                   36      36      36      36  logic
    rebuffer                         -       6      28      28  buffer
    tie cells                        6       6       6       6  tie
    port case buffers                4       4       4       4  buffer
    clkbuf_regs                      -       2       2       2  clock
    all added                    5,908  13,195  14,648  15,680


The groups, on the routed database:

- **Hold delay chains, 5,315 cells** (``hold``). 3,276 of them end at a
  scan input, 689 at a flop's D, 670 at logic and 199 at macro inputs.
  3,811 hang from an SDFHx1 output, 641 from the partitions' ``cp_data``
  outputs and 210 from input ports (114 ``in_desc``, 94 ``scan_in``).
  Almost all sit on short nets (5,162 under 50 um, median 3.7 um). As in
  the partition, the scan links that carry them run between flops on
  different clock nets::

      scan links from flop to flop:
         6754  same clock net, direct
         3185  other clock net, direct
         3142  other clock net, with repeaters
            1  same clock net, with repeaters

  The tree stage orders each chain's flops by clock net (``flow/bfr_top/
  clock.tcl``), so 6,755 links stay within one net, but the 1,524 clock
  nets of the scan flops (gate copies and leaves) still leave 6,327 links
  between nets, and half of them need hold cells. The 641 cells behind
  ``cp_data`` come from the hold repair of the tree and route stages, on
  paths from the partitions' outputs into the lanes.
- **Placement repeaters, 3,899 cells** (``place``). These sit on long
  wires across the 444 um die: 1,618 of them on nets that span more than
  200 um (456 over 500 um). 974 lead to the ``out_copy`` ports, 787 to
  the partitions' ``seg_data`` inputs, 293 to macro write data, and 2,113
  hang from synthesis inverters (``INVx4``, ``INVx1``) that drive those
  nets. The largest groups are on ``core_rst_n`` and on the lanes'
  320-wide enable nets (``make added-cells`` on the routed database)::

      18 core_rst_n from buffer _27292_ to 279 loads, span 621.2 um, wire 1515.1 um, 21 nets
      15 _18563_ from logic _30434_ to 320 loads, span 137.5 um, wire 942.5 um, 16 nets
      15 _16213_ from logic _27308_ to 315 loads, span 123.3 um, wire 972.9 um, 16 nets
      14 _17381_ from logic _28864_ to 312 loads, span 132.5 um, wire 1035.9 um, 15 nets
      13 _19744_ from logic _32003_ to 323 loads, span 129.1 um, wire 964.8 um, 14 nets

- **Mode nets and the other wide nets, 1,742 cells** (``load_slew``,
  ``wire``, ``fanout``). 977 of them are on ``scan_en`` (13,122 loads, 866
  um span, 979 nets), 83 on ``test_mode`` (1,450 loads) and 22 on the
  BIST enable register's output (717 loads). Placement put in 414 of
  them, the tree stage 182 and the route stage, with its fanout limit of
  64, 1,146. The ``wire`` group also holds 145 repeaters on the
  ``scan_in`` ports and 59 behind the partitions' ``scan_out`` pins.
- **Clock gate copies, 1,362 cells** (``*_copy``). The tree stage copies
  a clock gate, as an ICGx4, for every group of at most 12 of its flops,
  so that a gate drives its flops directly (runs T3 and T4).
- **Clock tree, 708 cells.** 453 leaf and 77 branch buffers of the tree
  builder, 108 dummy loads, 68 buffers of the flow's own that split wide
  leaves, delay the west and east trees and feed the partitions' clock
  pins, and 2 ``wire`` repeaters of the repair on a clock net.
- **Port buffers, 1,552 cells.** One buffer on each output (1,374, of
  which 1,280 on the ``out_copy`` ports, median span 97 um) and input
  (174), and one for each of the four case-held inputs.
- **Others, 70 cells**: 36 scan output gates, 6 tie cells that
  replace the 2 of synthesis, and the setup repair's ``rebuffer``
  (28, mostly on the lanes' ``out_load`` nets).

The ECO's first round (``eco_round1.odb``) adds 1,032 cells, as its log
reads::

    [INFO RSZ-0032] Inserted 763 hold buffers.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
    extracted route: west tree, 1106 registers at 732.0 ps, 1 delay buffers, 755.7 ps after
    extracted route: east tree, 11989 registers at 697.5 ps, 2 delay buffers, 747.3 ps after
    extracted route: 71 endpoints under 30 ps of hold, 71 padded with 71 delay cells
    extracted route: 123 endpoints under 20 ps of hold, 96 padded with 181 delay cells
    eco: round 1, 1032 cells moved, resized or added, 43615 wires removed for rerouting

They are 772 hold cells of the repair on extracted wires (12 ps margin),
252 hold pads (``hold_pad``) behind the partitions' outputs (30 ps) and
the functional inputs (20 ps), 5 slew repeaters and 3 clock delay
buffers. This brings the hold chains and pads of the top to 6,339 cells.

Cells that look like they serve no function
-------------------------------------------

Every group above has a reason in the flow, but some of them are there
for a reason that a different order, constraint or placement would
remove. This is a reading of the counts and of the flow scripts. None of
the changes below was tried, and no cell was timed on its own.

- **Hold chains on scan links between clock nets**, about 3,450 cells in
  each partition (13,800 in the four) and 3,313 at the top. A link
  within one clock net needed a hold cell 10 times in 1,051 in the
  partition and once in 6,755 at the top, so these cells buy back the
  skew that the chain order puts across clock leaves. The partition's
  chains are stitched by location before the tree is built, and its 454
  clock nets of scan flops would let a chain order by clock net (as the
  top's tree stage makes) change net at most about 470 times instead of
  3,844. They serve the shift path alone, although the SI hold check is
  timed in every mode.
- **Hold cells on the partition's segment inputs**, 273 in each
  partition (1,092 in the four). They come from a minimum input delay of
  0 at the mean clock arrival on ``seg_data``, which counts the top's
  launching flop and wire as nothing. At the top the same nets run up to
  several hundred microns and carry 787 placement repeaters, so the real
  minimum delay is well above 0. Flat timing of both netlists
  (``check/flat_timing.tcl``) could tell how many of them a path needs.
- **Dummy loads of the tree builder**, 157 in each partition (628 in the
  four) and 108 at the top. They have no output and only load their nets
  to balance the tree.
- **Repeaters on wires that the placement made long.** In the partition,
  1,239 of the placement's 1,714 repeaters sit on nets of fewer than 8
  loads that span 50 to 200 um in a block of 191 by 99 um, and 780 hang
  from an SDFHx1. A stronger flop, or its loads placed nearer, would do
  without many of them. At the top, 974 repeaters lead to the
  ``out_copy`` ports and 787 to the partitions' ``seg_data`` pins over up
  to 630 um. Those wires are set by where the floorplan puts the ports and
  the partitions, and each repeater drives a real load.

The mode nets' trees (363 cells on ``scan_en`` in each partition, 977 at
the top) carry a signal that is constant in function mode and slow in
shift, but every net has to meet the slew limit, so they are needed as
the limits stand. The clock gate copies, the port buffers and the
placement's repeaters on the 256- and 320-wide enable nets do work that
the design needs.

Checks of the scripts
---------------------

- The clock trace against the timing engine: on the partition's final
  database and on the top's tree database, after reading the func
  constraints at SS, every cell output that the trace puts on a clock net
  is a clock pin to ``sta::is_clock`` and the reverse (627 outputs in the
  partition, 2,005 at the top, none on one side only). The query was a
  scratch script and is not kept.
- Every master of the three LEFs that the flow reads (L, SL and R, 636
  masters) falls into a class.
- Bad inputs, each in a scratch folder:

  - the partition's placed database with one extra instance of
    ``DFFHQNx1_ASAP7_75t_SRAM`` (the kit's SRAM flavour, which the flow
    does not read), as ``PART_DB``. The error is raised in
    ``check/cell_class.tcl`` line 31, and the tool names the end of the
    loop that called it::

        Error: cell_classes.tcl, 53 cell_class: unknown master DFFHQNx1_ASAP7_75t_SRAM
        make: *** [flow/checks.mk:36: cell-classes] Error 1

    and the same database as ``ADDED_DB``::

        Error: added_cells.tcl, 49 cell_class: unknown master DFFHQNx1_ASAP7_75t_SRAM
        make: *** [flow/checks.mk:42: added-cells] Error 1

  - the top's tree database as ``PART_DB`` (``check/cell_classes.tcl``
    line 34)::

        Error: cell_classes.tcl, 53 cell_classes: .../bfr_top/cts.odb holds bfr_top, not bfr_part

  - a database path that does not exist stops make before the script
    (``No rule to make target``). The script run without make stops at
    line 28 with ``cell_classes: no database /nonexistent.odb for
    bfr_part`` and exit status 1.

Not measured
------------

- The top's ECO second round, fix stage and final databases (``eco_rounds.odb``, ``eco.odb``, ``final.odb``) had not been written when this record was closed, so the top's figures stop at its first ECO round (``eco_round1.odb``). The group readings of the top are made on its routed database.
- Whether each hold chain is still needed. The readings above come from
  the structure of the netlist (where a chain sits, which clock nets its
  flops are on), not from a timing run without the chain. The chain order
  by clock net, a minimum input delay above 0 on ``seg_data`` and flat
  timing of the interface were not tried.
- The routed length of a net before the stages that route it: the
  ``wire`` figures of ``make added-cells`` read 0.0 on the placed and
  tree databases, and span is the only length there.
- The clock trace was compared with the timing engine in func mode only,
  on the partition's final and the top's tree database.
- The 4 buffers of the top's synthesis that are gone after placement
  were not traced; the 2 tie cells are replaced by the 6 of the tie
  repair (``u_rst_core*``, ``u_rst_reg*``).
