Runs
====

=== ======================================================== ===== ====== ======= =========== ======== === ============= ======
Run What                                                     Stage WNS ps TNS ps  Hold ps     Overflow DRC Cell area um2 Cells
=== ======================================================== ===== ====== ======= =========== ======== === ============= ======
R1  partition C0 and C4 before the fix, rough                place -211   --      --          --       --  --            14,129
R1  after the fix, 7 slots, rough                            place 0      0       --          --       --  --            17,848
B1  workload rate, bench                                     RTL   --     --      --          --       --  --            --
P2  bfr_part, 7 slots                                        place 0      0       +23         --       --  3,126         24,095
T1  bfr_top, first                                           place -38    -211    --          --       --  --            --
T1  bfr_top, counter fixed                                   place 0      0       +41         --       --  6,130         46,664
S1  bfr_part with scan                                       place 0      0       +7          --       --  3,490         23,837
S1  bfr_top with scan                                        place 0      0       +3          --       --  7,167         46,805
RT1 bfr_part, first routed pass                              final -22.2  -523    -5.0 (FF)   0        0   4,084         27,469
RT2 bfr_part, second routed pass                             final -1.7   -1.8    -0.5 (FF)   0        0   4,015         28,360
RT3 bfr_part, third routed pass                              final +6.7   0       -6.1 (FF)   0        0   4,062         --
RT4 bfr_part, ECO with a fanout limit, failed                final -233.2 -36,905 +8.1 (FF)   0        0   --            --
RT5 bfr_part, fanout limit at route, ECO, map grid           final +8.9   0       +8.3 (FF)   0        0   4,213         29,864
T2  bfr_top trial on RT3 views, tree and route stage         cts   -44.1  -371    -16.6 (FF)  --       --  --            --
T3  bfr_top on RT5 views, stopped in route hold repair       route -120.2 -8,434  -94.2 (FF)  0        --  --            54,181
RT6 bfr_part, ECO with a second slew pass, as RT5            final +8.9   0       +8.3 (FF)   0        0   4,213         29,864
T4  bfr_top, gate copies, partition trunk, no hold repair    final -81.1  -1,568  -233.0 (FF) 0        198 --            41,019
RT7 bfr_part, ECO in two rounds                              final +18.5  0       +8.9 (FF)   0        0   4,213         29,867
T5  bfr_top, west and east trees, hold repair at route       final -0.4   -0.4    -42.3 (SS)  0        1   --            41,838
T6  bfr_top, T5 with each root's branches balanced first     final +31.8  0       -21.7 (SS)  0        1   --            41,428
RT8 bfr_part, ECO buffers along wire-bound nets              final +15.3  0       +10.6 (FF)  0        0   4,213         29,868
T7  bfr_top, ECO on extracted wires, denser M8 and M9        final -20.9  -58.7   +4.2 (FF)   0        0   --            43,260
T8  bfr_top, slew limit on the design, hold padding in ECO   final -3.5   -3.5    +7.7 (FF)   0        0   --            43,773
T9a bfr_top, first fix stage, stopped in its second round    fix   +13.6  0       -2.0 (FF)   0        0   --            --
T9  bfr_top, fix stage on T8's ECO database                  final +13.6  0       +3.0 (FF)   0        0   --            43,778
MS1 bfr_part, make signoff from a clean clone                final +9.5   0       +10.7 (FF)  0        0   4,213         29,870
MS1 bfr_top, same run                                        final -19.6  -382.5  +6.3 (FF)   0        0   --            44,326
T10 bfr_top, register-only entry enables, on MS1's partition final +10.8  0       +8.4 (FF)   0        0   --            --
E1  bfr_part, ECO causes fixed, changed nets routed alone    final +13.4  0       +12.0 (FF)  --       0   --            --
=== ======================================================== ===== ====== ======= =========== ======== === ============= ======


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
come from its ``final_modes.txt``, and so do E1's. Records: ``r1``, ``b1``, ``p2``, ``t1``, ``s1``, ``rt1``
to ``rt8``, ``t2``, ``t3``, ``t4``, ``t5-t6``, ``t7``, ``t8``, ``t9`` (with
T9a), ``ms1`` (make signoff), ``t10``, ``e1``, ``m1`` (surviving mutants) and ``c1`` (own checks). The ECO's second slew pass of run RT6
found nothing, so the partition came out as in RT5.

Pictures: ``bfr_top_final.png`` (``make picture-final-bfr_top``, run T9),
``bfr_part_final.png`` (``make picture-final-bfr_part``, run RT8),
and the placed levels of run S1, ``bfr_part_place.png`` and
``bfr_top_place.png`` (``make picture-bfr_part``, ``make picture-bfr_top``).

``signoff.csv`` holds the main figures of the partition's full sign-off run,
written by ``signoff run signoff/bfr_part.toml --record`` on run RT5. Its
verdict was SIGNOFF OPEN: every check passed but ``electrical`` and
``gatesim``, both listed in ``signoff/pending``. The full run on RT7 passed
its ``record`` check against these figures, with the same two checks open.
The top's rows were written by ``signoff run signoff/bfr_top.toml
--record`` on run T8 (SIGNOFF FAIL, see ``t8-bfr_top-slew-hold.rst``).
