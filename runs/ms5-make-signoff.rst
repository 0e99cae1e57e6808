MS5: make signoff of commit cd4baca, stopped after its partition
=================================================================

``make signoff THREADS=8`` of commit cd4baca (run MS4 with a buffer on
every scan input) ran in a fresh clone from 18:24 UTC. Its partition built
to GDS and views, with every ``scan_in`` port on a buffer, and missed setup
at the final stage::

    eco_before.txt          func SS setup  -3.7  hold FF  -0.1   (route extraction)
    eco_round2_before.txt   func SS setup  -3.2  hold FF +12.0   (first round's extraction)
    eco_round2.log          func before routing, setup 12.2 ps, hold 12.0 ps
    final_modes.txt         func SS setup  -5.6  tns -10.2  hold FF +12.0

The last round repaired setup with two cells (one sized up, one swapped to
SLVT) and routed their six nets again, which cost the path 17.8 ps::

    Startpoint: c4_k_low[7]$_DFF_P_
    Endpoint: slot_busy[4]$_SDFFE_PN0P_
        12   37.2   63.6   58.9  572.2 v place4355/Y (BUFx6f_ASAP7_75t_L)
         8   11.9   64.7  152.0  724.3 v _21747_/Y (OA211x2_ASAP7_75t_SL)
                              -5.6   slack (VIOLATED)

The last round's edits have no round after them to read their routed
wires. The earlier clean builds lost 0.2 ps (MS3) and 0.1 ps (MS4) there,
this one 17.8 ps. The last round now repairs setup to 25 ps instead of
10 ps (commit c4d3736), and the run was stopped at 19:23, while its top
was being placed, for run MS6 from a fresh clone of that commit.

The last round of MS5's partition was then run again from its first
round's database with that margin, in a copy of its build folder at
4 threads. OpenROAD stopped in the setup repair::

    [WARNING RSZ-0075] makeBufferedNet failed for driver slot_residual\[1289\]$_DFF_P_/QN
    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     6# rsz::UnbufferMove::doMove(sta::Path const*, float)

With buffer removal left out of that repair (``-skip_buffer_removal``,
commit 95667cb) the round ran through:

=================================== =========== ===========
Last round (ps, SS setup, FF hold)  MS5         Again
=================================== =========== ===========
Before the round's repairs          -3.2        -3.2
Before routing                      +12.2       +27.7
Cells changed, nets routed          2, 6        32, 120
Final setup, every mode             -5.6        +17.5
Final hold, every mode              +12.0       +12.0
Router markers                      0           0
=================================== =========== ===========

MS6 took up this change at its ECO stage (see its record).
