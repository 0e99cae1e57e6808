MS2: make signoff from a clean clone of commit c5fdc48
======================================================

``make signoff THREADS=8`` ran in a fresh clone of commit c5fdc48 on a
machine with empty build folders, starting at 07:46 UTC. It is the measure
that the README's figures should come from, and it tells whether the flow
of runs T10 and MS1 repeats. Nothing in the clone was edited while it ran.

Partition
---------

The partition built to GDS and its views in 6,135 s. Its ECO went its own
way again: the first round repaired setup on the route stage's extraction
(-18.3 ps at SS) and rerouted all 30,810 nets for 187 changed cells, which
left -7.9 ps on the new wires, and the second round does not repair setup::

    eco_before.txt          func SS setup  -18.3  hold FF  +0.4
    eco_round2_before.txt   func SS setup   -7.9  hold FF +10.4
    final_modes.txt         func SS setup  -11.4  tns -26.2  hold FF +9.2

The worst path runs from ``c4_k_high[1]`` through ``hold10536``, an HB4
hold buffer of 152.5 ps that drives three loads, to ``slot_busy[0]``. That
is the hold repair's setup guard at work (it keeps the best setup slack of
the loads that it moves), one of the causes that run E1 then fixed.

The partition's sign-off run (1,007 s beside the top's flow) gave SIGNOFF
FAIL with 26 checks passed::

    FAIL  slack        52 of 54 items passed
          fail setup/func/SS: -0.011359 ns (at least 0), c4_k_high[1]$_DFF_P_/QN to slot_busy[0]$_SDFFE_PN0P_/D;
          5 of 11038 endpoints miss, by 0.0262 ns in all
    OPEN  gatesim      20 of 24 items passed
    FAIL  record       19 of 20 items passed
          fail setup_slack_ns: -0.011359, recorded as 0.008902 (within 0.0182)

Hold (+9.2 ps at FF), electrical, clocks, DRC, LVS, routing, IR and power
passed. The gate-level fault runs were open under the old bench; on the same
netlists with the bench of run G1 they pass, 24 of 24.

Three builds of the same partition scripts now read setup +15.3 ps (RT8),
+9.5 ps (MS1) and -11.4 ps (MS2) at SS. The spread is the ECO's, whose first
round repairs on one set of wires and routes every net again, and whose last
round repairs nothing. Run E1 took MS2's routed partition through the fixed
ECO and ended at +13.4 ps.

Top
---

The top's flow started at 09:27 on MS2's partition views and wrote its
final database at about 14:15, in about 4 h 50 min at 8 threads. The route
stage ended with no router marker, and its extraction read setup +16.3 ps
at SS and hold -43.4 ps at SS and -30.1 ps at FF before the ECO. The ECO
put 181 delay cells on 96 input paths for hold and rerouted every net in
each round (43,615 nets for 1,032 changed cells, then 45,573 for 10), and
its first round's hold repair left setup at -99.3 ps at SS behind HB4
cells on ingress inputs, as on T10. The fix stage stepped those cells down
in its first round (15 edits, among them a port-skew step on
``clock_east_repeater12805``) and made none in its second::

    fix_counts.txt          edits 15  cells_changed 8  nets_rerouted 16  drc_markers 20
    fix_round2_counts.txt   edits 0   cells_changed 0  nets_rerouted 0   drc_markers 20
    final_modes.txt         func SS setup +10.7  hold FF +7.7; mbist as func with hold FF +9.5;
                            shift setup +698.0, hold FF +9.5

Timing is met in every mode, T10's figures again (+10.8 and +8.4 ps), but
the fix stage's route of its 16 nets left 20 router markers, which the
sign-off command's routing and DRC checks would judge. The top's sign-off
run, the own checks and flat timing start after the final stage and need
about two more hours, which this session did not have; they are not
recorded here.

Summary
-------

=============================== ============================ =================================
Item                            Partition                    Top
=============================== ============================ =================================
Build, 8 threads                6,135 s                      about 17,300 s
Setup at SS, final report       -11.4 ps (E1 after: +13.4)   +10.7 ps
Hold at FF, final report        +9.2 ps (E1 after: +12.0)    +7.7 ps
Router markers                  0                            20 (fix stage, first round)
Sign-off run                    FAIL: slack, record          not reached
=============================== ============================ =================================
