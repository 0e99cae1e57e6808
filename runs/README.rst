Runs
====

==== ======================================================== ===== ====== ======= =========== ======== === ============= ======
Run  What                                                     Stage WNS ps TNS ps  Hold ps     Overflow DRC Cell area um2 Cells
==== ======================================================== ===== ====== ======= =========== ======== === ============= ======
R1   partition C0 and C4 before the fix, rough                place -211   --      --          --       --  --            14,129
R1   after the fix, 7 slots, rough                            place 0      0       --          --       --  --            17,848
B1   workload rate, bench                                     RTL   --     --      --          --       --  --            --
B2   workload rate, varied segment sizes, bench               RTL   --     --      --          --       --  --            --
B3   per-partition heads, three input entries, bench          RTL   --     --      --          --       --  --            --
B3   bfr_part, scratch flow on the RTL of commit 19cf84c      final +28.5  0       +11.1 (FF)  0        0   --            --
B3   bfr_top, scratch placement on the RTL of commit ed8085f  place -34.0  -826    +22.6       --       --  8,442         55,433
P2   bfr_part, 7 slots                                        place 0      0       +23         --       --  3,126         24,095
T1   bfr_top, first                                           place -38    -211    --          --       --  --            --
T1   bfr_top, counter fixed                                   place 0      0       +41         --       --  6,130         46,664
S1   bfr_part with scan                                       place 0      0       +7          --       --  3,490         23,837
S1   bfr_top with scan                                        place 0      0       +3          --       --  7,167         46,805
RT1  bfr_part, first routed pass                              final -22.2  -523    -5.0 (FF)   0        0   4,084         27,469
RT2  bfr_part, second routed pass                             final -1.7   -1.8    -0.5 (FF)   0        0   4,015         28,360
RT3  bfr_part, third routed pass                              final +6.7   0       -6.1 (FF)   0        0   4,062         --
RT4  bfr_part, ECO with a fanout limit, failed                final -233.2 -36,905 +8.1 (FF)   0        0   --            --
RT5  bfr_part, fanout limit at route, ECO, map grid           final +8.9   0       +8.3 (FF)   0        0   4,213         29,864
T2   bfr_top trial on RT3 views, tree and route stage         cts   -44.1  -371    -16.6 (FF)  --       --  --            --
T3   bfr_top on RT5 views, stopped in route hold repair       route -120.2 -8,434  -94.2 (FF)  0        --  --            54,181
RT6  bfr_part, ECO with a second slew pass, as RT5            final +8.9   0       +8.3 (FF)   0        0   4,213         29,864
T4   bfr_top, gate copies, partition trunk, no hold repair    final -81.1  -1,568  -233.0 (FF) 0        198 --            41,019
RT7  bfr_part, ECO in two rounds                              final +18.5  0       +8.9 (FF)   0        0   4,213         29,867
T5   bfr_top, west and east trees, hold repair at route       final -0.4   -0.4    -42.3 (SS)  0        1   --            41,838
T6   bfr_top, T5 with each root's branches balanced first     final +31.8  0       -21.7 (SS)  0        1   --            41,428
RT8  bfr_part, ECO buffers along wire-bound nets              final +15.3  0       +10.6 (FF)  0        0   4,213         29,868
T7   bfr_top, ECO on extracted wires, denser M8 and M9        final -20.9  -58.7   +4.2 (FF)   0        0   --            43,260
T8   bfr_top, slew limit on the design, hold padding in ECO   final -3.5   -3.5    +7.7 (FF)   0        0   --            43,773
T9a  bfr_top, first fix stage, stopped in its second round    fix   +13.6  0       -2.0 (FF)   0        0   --            --
T9   bfr_top, fix stage on T8's ECO database                  final +13.6  0       +3.0 (FF)   0        0   --            43,778
MS1  bfr_part, make signoff from a clean clone                final +9.5   0       +10.7 (FF)  0        0   4,213         29,870
MS1  bfr_top, same run                                        final -19.6  -382.5  +6.3 (FF)   0        0   --            44,326
T10  bfr_top, register-only entry enables, on MS1's partition final +10.8  0       +8.4 (FF)   0        0   --            --
L1   lane out_ready next state, proof and depth               RTL   --     --      --          --       --  --            --
MS2  bfr_part, make signoff from a clean clone of c5fdc48     final -11.4  -26.2   +9.2 (FF)   0        0   4,213         --
MS2  bfr_top, same run, to its final database                 final +10.7  0       +7.7 (FF)   0        20  --            --
E1   bfr_part, ECO causes fixed, changed nets routed alone    final +13.4  0       +12.0 (FF)  0        0   4,213         --
G1   gate-level fault selection, partition netlists of MS2    gates --     --      --          --       --  --            --
G1   the same bench on the top's netlists of MS2              gates --     --      --          --       --  --            --
L2   top port registers' own clock branch, on MS2's placement cts   -0.4   -0.4    -2.1 (FF)   --       --  --            --
C2   cells by class, MS2's part final, top ECO round 1        count --     --      --          --       --  --            162,897
C3   bfr_part, scan chains by location as before, 4 threads   cts   +16.5  0       -0.4 (FF)   --       --  3,989         27,452
C3   bfr_part, scan chains by clock gate                      cts   +16.2  0       +0.5 (FF)   --       --  3,814         25,042
H2   hand-off views of MS2's top, flat timing                 final -15.2  -69.4   +5.8 (FF)   --       --  --            --
MS3  bfr_part, make signoff from a clean clone of 5be9743     final +16.1  0       +12.0 (FF)  0        0   4,148         --
MS3  bfr_top, same run, to its final database                 final +34.4  0       +9.9 (FF)   0        0   --            --
E2   bfr_part, MS3's route, hold buffers beside their loads   final +13.5  0       +12.1 (FF)  0        0   --            --
MS4  bfr_part, make signoff of 92a992e, stopped after it      final +12.3  0       +12.1 (FF)  0        0   3,947         26,521
MS5  bfr_part, make signoff of cd4baca, stopped after it      final -5.6   -10.2   +12.0 (FF)  0        0   --            --
MS6  bfr_part, make signoff of c4d3736, resumed on db2f21a    final +17.5  0       +12.0 (FF)  0        0   3,957         26,568
MS6  bfr_top, same run, resumed on d1e339a, SIGNOFF PASS      final +27.2  0       +12.0 (FF)  0        0   8,380         45,353
MS7  bfr_part, clean make signoff RELEASE=1 of 709348c        final +17.5  0       +12.0 (FF)  0        0   3,957         26,568
MS7  bfr_top, same run, SIGNOFF PASS, release 1.0             final +23.3  0       +12.0 (FF)  0        0   8,367         45,087
C4   bfr_top, scan links on MS3's tree stage, band order      cts   +13.6  0       +6.5 (FF)   --       --  --            --
C5   bfr_top, scan order by clock gate, on MS6's partition    cts   +6.5   0       +3.6 (FF)   --       --  8,050         --
D1   bfr_top placement twice from MS7's grid, 8 threads       place +5.7   0       +24.0 (SS)  --       --  7,307         47,818
MS8  bfr_part, trial commit 0ff6869 (C5 order, D1 fix)        final +17.5  0       +12.0 (FF)  0        0   3,957         26,568
MS8  bfr_top, same run, all checks pass but record (area)     final +33.8  0       +12.0 (FF)  0        0   8,202         42,867
MS9  bfr_part, layout for commit 67e9bb3, sign-off passed     final +17.0  0       +12.0 (FF)  0        0   3,957         26,568
MS9  bfr_top, same run, route stage (before the ECO)          route +21.5  0       -13.5 (FF)  0        0   --            --
MS9  bfr_top, same run, after the ECO's first round           eco   +21.2  0       +9.1 (FF)   0        0   --            --
MS9  bfr_top, same run, SIGNOFF FAIL on throughput goal only  final +29.6  0       +12.0 (FF)  0        0   8,538         46,470
MS10 bfr_part, B3's RTL in the frozen outline, first tree     final +25.7  0       +11.7 (FF)  0        0   4,068         --
MS10 bfr_part, far-register leaf buffer, sign-off run         final -50.8  -2,607  +12.2 (FF)  0        0   4,082         --
MS11 bfr_part, reset registered at the port, SIGNOFF PASS     final +18.6  0       +10.3 (FF)  0        0   4,049         26,295
MS11 bfr_top, placement of the RTL of commit c58d4d5          place -44.1  -488    +22.3       --       --  --            --
MS11 bfr_top, placement of the RTL of commit f3e9027          place +2.1   0       +22.3       --       --  --            --
MS11 bfr_top, same run, tree stage (commit 7622974)           cts   -38.5  -132    +3.5 (FF)   --       --  --            --
MS11 bfr_top, same run, route stage, repaired global route    route -40.0  -1,153  +10.0       --       --  9,748         64,807
MS11 bfr_top, same run, route extraction before the ECO       route -11.9  -11.9   -46.2 (SS)  0        0   --            --
MS11 bfr_top, same run, ECO's second round, extracted         eco   -28.4  -681.7  +12.0 (FF)  0        0   --            --
MS12 bfr_part, RTL of MS11 again, SIGNOFF PASS                final +18.6  0       +10.3 (FF)  0        0   4,049         --
MS12 bfr_top, commit 749fd84, tree stage, stopped             cts   -52.3  -18,223 +2.1 (FF)   --       --  9,450         63,124
MS12 bfr_top, commit 96cdfae, tree stage                      cts   -40.4  -464    +7.8 (FF)   --       --  --            --
MS12 bfr_top, same run, route stage, repaired global route    route -12.4  -46.4   +9.7 (FF)   0        --  9,710         64,574
==== ======================================================== ===== ====== ======= =========== ======== === ============= ======


Figures of RT4 to RT7 come from each run's ``final_modes.txt`` (setup at
SS, hold at FF unless marked, every mode); RT5's cell area and count are the
sign-off command's (no fill, decap or tap), and RT7's count is the cell
check's. T2 gives the figures after its clock tree, T3 those after the route
stage's setup repair at global route, with the placed cells of its clock
tree database. T4 to T6 come from their ``final_modes.txt`` and
``route_counts.txt``, with the placed cells of the final database (cell
check, no tap or fill). RT8, T7, T8 and T9 come from their ``final_modes.txt``, with
the top's hold the worst of every mode (FF) and RT8's area from the
sign-off command; T8's final report read hold in shift 11.9 ps better than
the sign-off command and flat timing (-4.2 ps), for the reason in ``t9``.
T9a's figures are its second round's ``fix_round2_before.txt``, the
extraction of its first round. MS1's figures come from its
``final_modes.txt``, the area and cells from the sign-off command. T10's
come from its ``final_modes.txt``, and so do E1's. C3's come from the tree stage's
``cts_modes.txt`` and ``cts_size.txt``, with the cells of ``make cell-classes``, and C4's from the
``cts_modes.txt`` of MS3's top. H2's are flat
timing's on MS2's top in every mode (``make handoff-check``). MS9's partition row is its sign-off run's, its top rows the route extraction's ``eco_before.txt``, the first ECO round's ``eco_round2_before.txt`` and the sign-off run's, with the cells of ``make cell-classes``. MS10's rows are its two sign-off runs'. MS11's partition row is its sign-off run's, and its top rows are the ``place_timing.txt``, ``cts_modes.txt``, ``global_route_repaired_timing.txt``, ``eco_before.txt`` and ``fix_before.txt`` of the stages named, with the cells of ``global_route_repaired_size.txt``; its fix and final stages never finished. MS12's partition row is its sign-off run's, and its top rows are the ``cts_modes.txt`` and ``cts_size.txt`` of each tree stage and the second top's ``route_modes.txt`` and ``global_route_repaired_size.txt`` (record ``ms12``). MS8's top row is its ``final_modes.txt``, with the cells of ``make
cell-classes`` (its global route read -37.6 ps, TNS -65.6 ps). D1's come from
MS7's ``place_timing.txt`` and ``place_size.txt``, which both of its runs
repeated. Records: ``r1``, ``b1``, ``b2`` (workload rate on varied segment sizes), ``p2``, ``t1``, ``s1``, ``rt1``
to ``rt8``, ``t2``, ``t3``, ``t4``, ``t5-t6``, ``t7``, ``t8``, ``t9`` (with
T9a), ``ms1`` (make signoff), ``t10``, ``ms2`` (make signoff of c5fdc48), ``ms3`` (make signoff of 5be9743), ``ms4`` (make signoff of 92a992e, stopped after its partition), ``ms5`` (make signoff of cd4baca, stopped after its partition), ``ms6`` (make signoff of c4d3736, resumed on db2f21a and d1e339a: both levels SIGNOFF PASS, hand-off views, release run), ``ms7`` (clean make signoff RELEASE=1 of 709348c: both levels SIGNOFF PASS, hand-off views, release 1.0), ``c5`` (the top's scan order by clock gate, to the tree stage), ``d1`` (the top's placement step that does not repeat), ``ms8`` (trial of C5's order and D1's fix), ``ms9`` (the top laid out with the register-port and ingress mends, in progress), ``ms10`` (the partition of run B3's RTL in its frozen outline), ``ms11`` (the registered partition reset, the held grant and the ingress flags), ``ms12`` (the ingress checks selected last), ``e1`` (the ECO's causes), ``g1`` (gate-level fault selection), ``l2`` (the
port registers' clock branch), ``c2`` (cells by class), ``c3`` (scan order by clock gate), ``c4`` (the top's scan links and their order), ``e2`` (hold buffers beside their loads), ``h2`` (hand-off views and their read-back on
MS2's top), ``m1`` and ``m2`` (surviving mutants), ``c1`` (own
checks) and ``l1`` (the lane's ``out_ready`` paths). The ECO's second slew pass of run RT6
found nothing, so the partition came out as in RT5.

Pictures: ``bfr_top_final.png`` (``make picture-final-bfr_top``, run MS9),
``bfr_part_final.png`` (``make picture-final-bfr_part``, run MS6),
and the placed levels of run S1, ``bfr_part_place.png`` and
``bfr_top_place.png`` (``make picture-bfr_part``, ``make picture-bfr_top``).
The routed top shows signal layers M2 to M7: the four partitions
``u_part0`` (north) to ``u_part3`` stacked in the middle, the west strip
with the two bit-string store macros, the east strip with the four lanes
beside their partitions, and the north band with the register port and scan
pins.

``signoff.csv`` holds the main figures of each level's sign-off run,
written by ``signoff run --record``. They were first written on runs RT5
(partition) and T8 (top). The partition's rows are run MS11's (see
``ms11``). The top's are run MS6's
(SIGNOFF PASS, see ``ms6``), except the bench figures, written again with
``--only bench`` on the RTL of commit f592d5e and its bench (run B3). A
``make signoff`` compares its figures with them in the ``record`` check.
The top's layout figures are of the in-order design, so the first layout
of run B3's RTL at the top is expected to differ from them by more than
the check allows (the top synthesizes to about 22% more cells).

Cell counts are above the estimates from the lanes' skid queues (run T1),
the top's clock gate copies (run T4) and hold delay cells; the
specification, section Sizes, gives MS7's counts by class.

CI from clean clones
--------------------

The bench figures of the README come from commit 1cb8792, and ``make ci``
from a clean clone of it reproduced them and passed in about 9 minutes.
``.ci/run`` from a clean clone of commit 15a1855 (run T9, with the fix
stage in the flow) passed in about 9 minutes, and from one of commit
1879dab (with the lane change of commit bef5e36) in about 12 minutes, with
the same bench figures. On the RTL of run B3, ``.ci/run`` with an empty
``HOME`` from a clean clone of commit ed8085f passed in about 19 minutes
beside a scratch placement run, with the README's bench figures (4.4004
copies per ns); later commits change documents only. ``.ci/run`` with an
empty ``HOME`` from a clean clone of commit 6f50b05 (run MS11's RTL)
passed in about 12 minutes beside the top's route stage.

Known causes in the flow
------------------------

The causes that run T9's fix stage mended on its routed database (modes
read one after another in one session, delay cells free to the slew repair,
the hold repair's setup test on the best of its loads, and a last ECO round
that repaired neither setup nor hold) are fixed at their causes in
``flow/eco.tcl`` and the shared reader ``flow/routed.tcl`` (run E1), and
hold buffers move beside their loads (run E2). The fix stage made no edit
on MS3, MS6 or MS7. Two limits of the fix stage stand, unused on those runs: it
checks a clock edit only in its next round, on extracted wires, and its
port-skew step moves registers that are late against the mean, not early
ones.
