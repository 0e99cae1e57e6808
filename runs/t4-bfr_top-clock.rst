T4: the top's clock tree rebuilt around gate copies and a partition trunk
==========================================================================

Run T3 left the top with about 900 ps of insertion delay at SS, 13,844 hold
buffers after the tree and the lanes' output clock gate enables 120 ps short
of setup at global route. Its clock stage showed three causes:

- The tree builder balanced the partitions' clock pins with the insertion
  delay of their timing view (260 to 384 ps) by putting chains of 14 and 20
  delay buffers (about 540 ps) above the top's own trees.
- Each lane clock gate drives 288 to 320 flops through a tree of its own, so
  the gate's clock pin ran about 300 ps ahead of the registers. The enable
  from ``out_ready``, whose budget counts from the registers' mean arrival,
  then had little more than 100 ps.
- Placement stitches scan chains by location, across the lanes' seven queue
  entries, so most scan links joined flops under different gates, and the
  hold repair had thousands of short links to mend.

The top's tree stage now takes its own steps from ``flow/bfr_top/clock.tcl``
around the shared stage:

- Before the tree, every clock gate is split into ICGx4 copies that drive at
  most 12 flops within 24 um directly. The tree builder (``-clk_nets``)
  builds no tree below them, so every copy sits one cell ahead of its flops.
- Each scan chain is reordered so that the flops of one clock net follow one
  another, with both ends of the chain kept.
- The partitions' clock pins leave the tree. After it, they are fed by a
  trunk of their own (the port, repeaters every 100 um down to the middle of
  the stack, a north and a south branch, and a buffer beside each pin). The
  top's root is then delayed until its registers' mean arrival meets the
  partitions' pins plus the view's mean clock path (322 ps).
- Leaf nets of the register clock that spread over 60 um get a buffer for
  each 30 um group, and each macro clock buffer moves to its macro's pin.

Trials
------

Each trial ran the tree stage on the placement of run T3 in a scratch
folder; figures are at SS on estimated wires. Trial C was stopped before its
repairs, and trial D after the tree, for the reason given.

===== ============================================== ============ ======================= ==============
Trial Tree                                           Hold buffers Setup after repairs ps  Note
===== ============================================== ============ ======================= ==============
T3    stock, partitions on the tree                  13,844       -45.5 (TNS -474)        run T3
A     gate copies of 24 flops with their own trees,  11,048       --                      gate clock pins
      partition trunk                                                                     560 to 658 ps
B     A with scan order by clock net                 5,771        -53.6 (TNS -3,076)      a copy 200 ps
                                                                                          ahead of mean
C     B with copies split by chain too               --           --                      stopped
D     gates inserted at the tree's leaves afterwards --           --                      6,339 copies,
                                                                                          stopped
E     copies of 12 flops driving them directly,      2,243        -23.0 (TNS -26)         220 pins over
      no trees below them                                                                 60 ps at TT
===== ============================================== ============ ======================= ==============

In trial E the gates' clock pins arrived at 672 to 703 ps (10th to 90th
percentile), their flops at 714 to 746 ps and the free flops at 710 to 760
ps, against 560 to 658, 651 to 749 and 707 to 757 ps in trial A. The clock
pin slews at TT (the sign-off limit is 60 ps) then led to ICGx4 copies, a
24 um bound on each group, and the wide-leaf and macro buffer fixes, after
which no clock pin was over 60 ps on estimated wires.

Run T4
------

With these steps in the flow (commit b1d4533), ``make top`` rebuilt the
top's placement (the SDC now gives the idle register port 2 ns in shift,
where 4.5 ns of a 5 ns cycle had left reg_req 32 ps short) and its tree
stage. From ``build/bfr_top/cts.log`` and ``cts_modes.txt``::

    clock: 1343 copies of 44 clock gates
    clock: 36 chains regrouped, scan links between clock nets 10649 before and 5798 after, 26 idle buffers removed
    clock: 15 buffers split wide leaf nets
    clock: top registers at 728.2 ps after 7 delay buffers, block registers at 721.5 ps (view 321.8 ps)

    func   SS setup    -15.7 tns      -16.5 hold     16.7 tns        0.0 ps
    func   FF setup    159.5 tns        0.0 hold    -42.9 tns     -561.2 ps

The route stage's global route (0 overflow, 844 mm) then read::

    u_part3/cfg_wdata[16] (bfr_part)     1384.19 1636.82 -252.64 (VIOLATED)
    u_lane2.lane_word[230]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  818.86  526.21 -292.65 (VIOLATED)

Setup into the partitions and hold out of them failed together, so the top's
registers were about 250 ps later than the partitions' on the route, where
the estimate had them level. The root nets of the top's tree run from the
clock port down the die's middle, across the partitions, whose M1 to M6 are
closed; a global route of the first of them (port to the tree's first wire
buffer, 130 um apart) took 191 um of M4 and 126 um of M5 round the stack
and put 215 ps on it at SS. The estimate draws that net straight.

The balance is therefore measured on a global route (commit 1d271e9): once
in the tree stage, with a global route of its own, and in the route stage
after each of its full global routes, where the gap is closed with delay
buffers in an incremental route (``route_clock_balance.txt``). The tree
stage's route had the top's registers at 736 ps and the route stage's at
942 ps, so the route stage's own measurement is the one that counts::

    first global route: top registers 941.9 ps on the route, 0 delay buffers at the root
    first global route: u_part0/clk_core 478.6 ps on the route, 6 delay buffers, registers at about 953.4 ps
    first global route: u_part3/clk_core 453.6 ps on the route, 7 delay buffers, registers at about 954.2 ps

The tree stage of commit 1d271e9 then gave, from ``cts_modes.txt`` (estimate)::

    func   SS setup     -1.1 tns       -1.1 hold     12.6 tns        0.0 ps
    func   FF setup    167.1 tns        0.0 hold     -6.1 tns      -49.4 ps
    shift  SS setup    136.0 tns        0.0 hold     12.7 tns        0.0 ps

===================== ========== ===============
After the tree        Run T3     Run T4, 1d271e9
===================== ========== ===============
Setup at SS, func     -45.5 ps   -1.1 ps
Setup TNS, func       -473.9 ps  -1.1 ps
Hold at FF            -8.8 ps    -6.1 ps
Hold TNS at FF        -939.3 ps  -49.4 ps
Setup at SS, shift    -32.4 ps   +136.0 ps
===================== ========== ===============

The top's latency is about 950 ps on the route: the partitions' registers
sit the trunk and the view's 322 ps behind the clock port, and the top's
registers behind the detoured root nets. A tree whose root nets stay in the
west and east strips and the north band, and never cross a partition, would
take out the detour; it is not built yet.

Route stage
-----------

After the balance and the setup and slew repairs, from ``route_modes.txt``
(global route estimate)::

    func   SS setup    -30.7 tns    -1828.9 hold   -110.7 tns    -2165.0 ps
    func   FF setup    137.0 tns        0.0 hold   -205.2 tns  -105633.2 ps
    shift  SS setup   -252.1 tns   -51926.0 hold    -22.1 tns     -109.1 ps
    shift  FF setup    117.7 tns        0.0 hold    -48.7 tns    -1772.5 ps

Three kinds of miss remain, each with its cause:

- Hold from the partitions' copy outputs into the lanes' stage registers
  (``u_part1`` to ``u_lane1.lane_word[39]``, -105 ps at SS, -205 ps at FF on
  4,320 endpoints). The balance matches the partitions' mean clock path
  (322 ps) with the top's mean register arrival; the copy register sits
  nearer the view's shortest path (260 ps), and at FF the top's detoured root
  nets, mostly wire, stay slow while the partitions' cells speed up. The
  repair on this estimate had not finished its first iteration after 11
  minutes, as in run T3, so this pass leaves hold unrepaired
  (commit ec9b1bf).
- Setup in shift from ``rst_core_n`` (-259 ps). In shift ``test_mode`` takes
  the reset pin past its synchroniser to every register, and the SDC bounds
  the pin by one core period of 909 ps in every mode, where the shift
  period is 5 ns. The bound should be one period of the mode's core clock.
- Setup at SS in func, -30.7 ps, on the lane gate copies' enables.

Detailed routing then fell from 17,715 markers to 198 by its 20th
iteration and stayed near 200 (shorts, spacing and end-of-line on M6) up to
its 44th, while each iteration grew to 5 or 6 minutes::

    [INFO DRT-0199]   Number of violations = 198.
    Viol/Layer          M4     M6
    Metal Spacing        1     35
    Short                0    117
    eolKeepOut           0     45

That run was stopped at its 44th iteration, and the stage now stops the
router at its 20th (commit 8a46ac3).

Next: keep the root nets of the top's tree off the partitions (buffers at
waypoints in the strips and channels, where a straight net would cross a
partition, so that the top's clock path is cells like the partitions'),
balance against the partitions' copy and segment registers rather than the
view's mean, repair hold once those two paths agree at both corners, and
bound the reset pin by the mode's core period.

Final database
--------------

The rerun with the router stopped at 20 iterations ended with 198 markers
(shorts, spacing and end-of-line on M6 where the top's wires meet the
partitions' west pins beside the top's M6 supply straps) and no antenna
violation. From ``final_modes.txt``, on the extraction::

    func   SS setup    -81.1 tns    -1567.6 hold   -135.9 tns   -14661.2 ps
    func   FF setup    140.7 tns        0.0 hold   -233.0 tns  -151831.0 ps
    shift  SS setup   -178.6 tns   -24715.1 hold   -135.9 tns   -11776.6 ps

The worst setup path runs into ``u_part3/cfg_wdata[9]``, the worst hold
path into ``u_lane2.lane_word[230]``, and the worst slew is 0.648 ns at
``wire12029/A``, the first root clock buffer, whose input net from the
port is the one the route takes round the partitions.

Flat timing across both levels (``make flat-timing``) reads setup
-225.0 ps at SS in func (TNS -98,704), hold -221.7 ps at SS and -285.3 ps
at FF, 52 to 144 ps worse than the top alone. It also fails on 560 SPEF
reader warnings and 36 partly annotated drivers: the clock buffers that
``flow/bfr_top/clock.tcl`` inserts give their nets the buffer's own name
(``block_clock_delay16578``), so a node such as
``block_clock_delay16578:18`` reads as a pin of the instance. The nets need
names of their own.

Own checks on the final databases of RT6 and T4: 160,475 placed cells in
all (partitions 29,864 each, top 41,019; estimate 112,000), 38 macros,
SLVT 0.8% in all and 1.7% at the top, 36 top chains of at most 373 flops
traced from the final database.

Sign-off run
------------

The sign-off command's run on T4 was started in two parts, everything but
``drc`` (``build/signoff/bfr_top``) and ``drc`` alone
(``build/signoff/bfr_top_drc``). The ``drc`` part finished (34 minutes, the
deck on 405 of 2,025 windows)::

    FAIL  drc          3 of 5 items passed, 2015 s
            fail rule/M6.AUX.3: 118 of 'M6 may not bend' at (126.19, 219.58) in bfr_top, ... and 115 more
            fail rule/M6.S.1: 20 of 'Min. vertical spacing between M6 : 32nm' at (126.16, 193.86) in bfr_top, ... and 17 more

Every marker lies at x = 126.2 um, the partitions' west edge, where the
top's wires meet the partitions' M6 pins. The other part was ended
unfinished after 32 minutes to land this pass. The checks it had finished
by then::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 106 s
    FAIL  gatesim      7 of 13 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 305 s
    PASS  placement    4 of 4 items passed, 734 s
    FAIL  lvs          6 of 7 items passed, 1253 s
            fail shorts: 2 shorts: VDD to cfg_ack[1] to cfg_rdata[112] to cfg_rdata[26], net9171 to net9227
    PASS  grid         7 of 7 items passed, 1470 s

The gate-level misses are the six fault runs, on both netlists, that name a
macro by path: the top's macros are renamed by the command's flattening as
the partition's are, and no fault is planted. The two LVS shorts are router
markers of the M6 kind above. Not finished, so not judged in this pass:
equiv, rtl, structure, crossings, macros, routing, power, ir, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels,
goals, faults and record.

The partition's own flush passes on RT6 (14 of 14 chains). The top's flush
on T4 does not compile, for the same duplicate names that the flat timing
meets.
