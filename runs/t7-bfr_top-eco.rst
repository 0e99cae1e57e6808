T7: the top's ECO on extracted wires, a denser supply mesh, the reset bound
===========================================================================

Run T6 left the top with hold misses on the ingress inputs, nine slew misses,
54 ps of port skew, a static drop of 3.44% (VDD) and 4.54% (VSS) against the
top's 2.25% share, one router marker, and an SDC whose reset bound in shift
broke the specification's 0.909 ns limit on every ``set_max_delay``. The early
sign-off in CI failed on that last one. T7 is ``make top`` on the partition
of run RT8, with the flow of commits 13b38c1, 651cfc9 and 555a4dd.

Reset bound
-----------

Bounded at 909 ps in shift, the reset pins reach 328 scan flops' functional
inputs there through the bypassed synchronisers, and on T6's final database
the worst missed by 231 ps::

    rst_core_n -> ... -> core_rdata[0]$_DFFE_PP_/D   1120.24 arrival   889.28 required   -230.96

Shift ignores those inputs and runs with both resets deasserted, so the SDC
now holds both pins at 1 in shift and bounds them at 909 ps in func and
mbist (commit 13b38c1). The early sign-off then passed sdc, constrained and
exceptions, and a clean clone's ``.ci/run`` passed. The scan flush drives
the resets high to match.

Clock balance on extracted wires
--------------------------------

The tree and route stages balance the trees against the partitions on a
global route. On T6's extraction the east tree's 11,983 registers sat at
652 ps and the west tree's 1,104 at 700 ps, against about 730 ps inside the
partitions (pin arrival plus the view's mean clock path), although the
global route had put every group within 10 ps. Port budgets count from the
mean arrival, which the east tree dominates, so the west strip's ingress
registers were about 45 ps late: hold missed on the ingress inputs, and port
skew read 54 ps.

The ECO's first round now measures the same groups on the extracted wires
and adds BUFx4 delay buffers at a tree's root, or at a partition pin that is
a whole buffer's delay early (commit 555a4dd). In T7, from
``eco_clock_balance.txt``::

    extracted route: east tree, 12007 registers at 670.5 ps, 4 delay buffers, 770.7 ps after
    extracted route: west tree, 1102 registers at 745.0 ps, 1 delay buffers, 768.9 ps after
    extracted route: u_part3/clk_core, registers at 778.1 ps, 0 delay buffers, 778.1 ps after

The first round then repaired setup at 4 endpoints and hold at 792
endpoints with 405 delay cells, most of them scan links that sat under the
ECO's 12 ps hold margin, and its route ended with no marker.

Slew on the second round
------------------------

The top's ECO runs in two rounds, like the partition's, so that the second
repairs slew on wires that the first round's delay cells have. Before it,
``eco_round2_before.txt`` read::

    func   SS setup     -8.3 tns      -13.1 hold     28.0 tns        0.0 ps
    func   FF setup    188.9 tns        0.0 hold      5.3 tns        0.0 ps
    func slew and capacitance violations: 14 1

The step that splits wire-bound nets lowers the design's slew limit to 90%
to find them. That limit reached the partitions' input pins too, which have
no limit of their own in the views, and 579 of them were over it:
``seg_data`` pins at up to 0.59 ns, and ``scan_in`` pins at up to 3.0 ns
behind delay cells that the first round put at the scan ports in shift. The
step split 492 nets, and the second round changed 506 cells.

The split step's limit should have been each pin's own. The buffered pins
were real problems all the same, which the sign-off command does not see,
since the views give the partitions' inputs no slew limit. The second
route ended with no marker.

The split made the top's judged slew worse. A midpoint over a partition is
legalised into the nearest channel, so a scan input that runs from its port
buffer on the north edge to a partition's west edge now has a buffer in the
middle of the stack, and the first half of the net is still about 320 um
long. On T7's final extraction 55 pins are over 0.32 ns at SS, 42 of them
split buffers' inputs, worst ``wire_slew_buffer19753/A`` at 1.04 ns behind
the BUFx6f ``input158`` (T6: 9 pins, worst 0.357 ns). The long nets from
the north band and the west strip into the partitions need buffering along
their route before the tree is built, where setup and hold repair still see
the new cells; the ECO's split should take only pins whose own limit they
break, and place its buffer where a row is free along the route.

Supply mesh and store macros
----------------------------

Each rail now repeats every 5.4 um on M8 and M9, where it repeated every
21.6 um on M8 and 10.8 um on M9 (``doc/integration.rst`` gives the
analysis). A trial on T6's layout with only the grid replaced read 1.17% on
VDD and 1.37% on VSS, against 3.44% and 4.54%; the bump sources were
generated again from the new grid. The two store macros stand two halos
apart, and the route stage ended with no marker where T6 had one at their
shared edge.

Final figures
-------------

From ``cts_modes.txt``, ``route_modes.txt`` and ``final_modes.txt`` (func;
mbist reads the same)::

    tree      func   SS setup     -1.0 tns       -1.0 hold     -1.5 tns       -1.5 ps
    route     func   SS setup    -58.3 tns     -142.9 hold     24.3 tns        0.0 ps
    final     func   SS setup    -20.9 tns      -58.7 hold     27.3 tns        0.0 ps
    final     func   FF setup    189.1 tns        0.0 hold      9.3 tns        0.0 ps
    final     shift  FF setup    805.6 tns        0.0 hold      4.2 tns        0.0 ps

================================ =============== ===============
Final, extracted                 Run T6          Run T7
================================ =============== ===============
Setup at SS, func                +31.8 ps        -20.9 ps
Setup TNS at SS, func            0               -58.7 ps
Hold at SS, func                 -21.7 ps        +27.3 ps
Hold at FF, func                 -17.6 ps        +9.3 ps
Hold at FF, shift                -13.2 ps        +4.2 ps
Router markers                   1               0
Top cells (final, cell check)    41,428          43,260
Flat setup at SS                 -10.4 ps        -25.6 ps
Flat hold at FF                  -13.2 ps        -3.1 ps
================================ =============== ===============

The worst setup path runs from ``in_desc[15]`` through a HB4xp67 (129 ps at
SS) that hold repair put on the port net, then the drop checks, into
``u_ingress.head_drop_q[0]``::

    380.0 1160.3 v input external delay
    129.0 1300.1 v hold19033/Y (HB4xp67_ASAP7_75t_R)
     37.0 1527.9 ^ _34785_/Y (AND3x1_ASAP7_75t_SL)
                 1509.2   data required time
                  -20.9   slack (VIOLATED)

The same port net reaches ``u_ingress.tail_desc_q`` through only its input
buffer, and that short path is the one that needs the delay. Port budgets
count from the mean register arrival, and the clock paths that the port
reference and the ingress register do not share take about 75 ps at SS in
the 5% derates, so the input's 380 ps leaves about 390 ps for the logic.
The next step is a hold delay on the short branch alone.

The scan flush passed 92 of 92 chains on T7's final database, SLVT is 1.4%
of the top's cells and 0.7% in all, and the cell check counts 162,732
placed cells and 38 macros. Flat timing (``build/flat/summary.txt``) reads
setup 4.7 ps and hold up to 19.7 ps worse than the top alone; its hold miss
is ``u_part0/cp_data[22]`` into ``u_lane0.lane_word[22]`` at FF.

Sign-off run
------------

``signoff run signoff/bfr_top.toml -j 8`` on T7 (``build/signoff/bfr_top_t7``),
alone on the machine apart from the own checks:

- Passed: lock, size, structure, design, equiv, bench, coverage, rtl,
  placement, mutants, grid, lvs, power, parasitics, corners, macros,
  exceptions, constrained and sdc (33 of 33; T6 failed it on the reset
  bound). Hold passes in every mode and corner.
- clocks and ir passed every item but their pending rows from T6, which
  had nothing left to cover and are removed: port skew is within 45.5 ps in
  func and mbist (T6: 54.1 ps), and the static drop is 1.17% on VDD
  (8.2 mV) and 1.37% on VSS (9.6 mV) against the top's 2.25% (T6: 3.44% and
  4.54%).
- crossings failed on the shift entry for the reset pins, which now match
  nothing since shift holds them at 1. The entry is removed (commit
  4c7d6e3), and a run of crossings alone then passed 10 of 10.
- slack fails on setup, -20.6 ps at SS in func and mbist on 5 endpoints,
  as above, and electrical on 55 slew misses at SS (42 at TT and FF).
- gatesim fails in the fault runs that name a macro, as on T4 and T6
  (``tool:``).
- drc (on 405 of the die's 2,025 windows), routing, goals and faults
  pass. levels failed on the partition's report of that time, which still
  carried its stale electrical row, and record because ``runs/signoff.csv``
  has no row for the top, since no top run has taken ``--record`` yet.

The verdict was SIGNOFF FAIL with 23 checks passed. crossings, clocks and
ir failed on configuration alone, which is corrected; the next full run
has to show them, levels and record again. slack, electrical and gatesim
stay open.
