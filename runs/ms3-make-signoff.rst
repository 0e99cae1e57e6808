MS3: make signoff from a clean clone of commit 5be9743
======================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 5be9743, with
empty build folders, from 14:33 UTC. It is the first clean build of the
lane's late select (run L1), the port registers' clock branch (run L2) and
the ECO with its known causes fixed (run E1). Nothing in the clone was
edited while it ran. The clone stood where the limits' locked copy is not
reachable, so the sign-off command's ``lock`` check was not applicable in
its runs; the record run below, from a clone that reaches it, passed it.

Partition
---------

The partition built to GDS and its views in 4,764 s (MS2: 6,135 s). The
route stage took 39 minutes and the two ECO rounds 26, with 77 and 16 nets
routed again instead of every net::

    route_modes.txt         func SS setup  +45.4  hold FF  +9.6   (global route estimate)
    eco_before.txt          func SS setup   +3.6  hold FF  +1.6   (route extraction)
    eco_round2_before.txt   func SS setup -125.3  hold FF +12.2   (first round's extraction)
    final_modes.txt         func SS setup  +16.1  hold FF +12.0   (every mode)

The first round's hold repair cost 128.9 ps of setup on ``seg_data[268]``,
which the second round repaired before routing (+16.3 ps). Run E2 traces
that to a delay cell placed halfway along a long wire and moves such cells
beside their loads.

The partition's sign-off run beside the top's flow (900 s) passed every
check but ``record``, whose wire length differed from run E1's row by 2.8%::

    FAIL  record       19 of 20 items passed
          fail wire_length_um: 4.3417e+05, recorded as 4.4665e+05 (within 8.93e+03)
    SIGNOFF FAIL bfr_part (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

``signoff run --record signoff/bfr_part.toml`` on the same build folder, from
a clone of commit 0a2d653 (the same configuration, bench and limits, with
the SDC change of run H2, which leaves the sign-off modes as they were),
wrote the partition's rows in ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 284 s
    PASS  gatesim      24 of 24 items passed, 525 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

So the partition of a clean build passes sign-off once its own figures are
recorded: setup +16.1 ps at SS, hold +12.0 ps at FF, 4,148.4 um2 of cells,
51.2 mW.

Top
---

The top's flow started at 15:52 on MS3's partition views. Its tree stage
met setup (+13.6 ps) and hold (+6.5 ps at FF) after its repairs, with the
port registers at 633.5 to 678.9 ps about a mean of 649.5 ps on the global
route (``cts_clock_balance.txt``). The route stage took 70 minutes, 47 of
them in the repairs on the global route, and ended with no router marker::

    route_modes.txt         func SS setup  +3.9  hold FF  +9.7   (global route estimate)
    eco_before.txt          func SS setup  +2.9  hold FF -26.4   (route extraction)

On the route's extraction the port registers spread from 625.2 to 704.5 ps
about a mean of 637.5 ps over every core register, 67.0 ps from it: the
west strip's free port registers (``u_ingress``, the ingress head) came out
about 40 ps behind the lanes' output registers, which the global route had
put 8 ps apart. The ECO's first round moved the strips as wholes (east tree
+151 ps, west +74 ps, to the partitions' 772.8 ps), added 1,022 hold
buffers and changed 2,270 cells. On its extraction the west port registers
lay 749.5 to 784.0 ps and the output registers up to 825.0 ps (lane 2's
output clock leaves) about a mean of 785.8 ps, 39.2 ps from it, inside the
limit of 45.45 ps but not by much. Setup read -60.4 ps at SS there, which
the second round repaired to +34.4 ps before routing. This round ran the
ECO of commit 5be9743, without run E2's fix.

The second round changed 23 cells and routed 47 nets with no router
marker. The fix stage read setup +34.4 ps and hold +9.9 ps on its
extraction and made no edit in either round, since every register on a
port path lay inside its own port skew window (mean 785.8 ps, limit
40.5 ps after its 5 ps margin). The final stage wrote the top at 19:08::

    final_modes.txt         func SS setup +34.4  hold FF +9.9   (every mode; shift setup +699.4)

The top's flow took 11,958 s (MS2: 17,116 s). Its sign-off run was not
started by ``make signoff``: the run was stopped at 19:12, since its top
stands on the partition models that run H2 found up to 44.7 ps optimistic
and run MS5 had begun with the corrected ones.

The figures of port skew here come from a script of the session's own on
the databases, with each register's late arrival at SS in func; the
sign-off command takes the mean of early and late.

Top sign-off run, in part
-------------------------

``signoff run -j 6 signoff/bfr_top.toml`` with every check but ``drc``,
``bench``, ``coverage``, ``mutants`` and ``record`` ran on MS3's top from
a clone of commit 41702f9 that reaches the lock, from 19:13. When these
records were written it had reported::

    PASS  lock, size, structure, equiv, design, rtl, gatesim (24 of 24), grid, crossings, lvs,
          placement, macros, parasitics, corners, power
    FAIL  electrical   19 of 20 items passed, 3160 s
            fail pending/slew/*: nothing fails under the pending row bfr_top:electrical:slew/*: remove the row
    FAIL  slack        60 of 61 items passed, 3161 s
            fail pending/setup/*: nothing fails under the pending row bfr_top:slack:setup/*: remove the row

So setup, hold and slew meet the limits on MS3's top in every mode and
corner as the sign-off command reads them, and the two rows of MS1 are
removed. Later the run also reported::

    FAIL  clocks       24 of 25 items passed, 4362 s
            fail pending/port_skew/*: nothing fails under the pending row bfr_top:clocks:port_skew/*: remove the row
    PASS  constrained, exceptions, sdc

so port skew is inside its limit on this top at every corner, with no clock
edit after routing, and MS1's port skew row is removed as well. The run
ended at 20:47::

    PASS  ir           2 of 2 items passed, 4809 s
    PASS  routing      6 of 6 items passed, 5577 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row bfr_top:levels: remove the row
    PASS  faults       4 of 4 items passed, 250 s
    SIGNOFF FAIL bfr_top (not signed off): 21 passed; failed: slack, clocks, electrical, levels, goals;
            not applicable: antenna; not run: bench, coverage, mutants, frozen, drc, rebuilt, record

``levels`` read the partition's record run of MS3 as SIGNOFF PASS, so its
row goes too. ``goals`` failed only because the bench figures that it
compares come from the ``bench`` check, which this run left out. Every
failure of the run is thus a pending row with nothing under it or a check
left out. The run's figures:

============================== ============================
Figure                         MS3's top
============================== ============================
Setup at SS, every mode        +34.4 ps
Hold, every mode and corner    +9.9 ps
Port skew                      37.4 ps (limit 45.45)
Clock latency, slew            738.1 ps, 30.8 ps
IR drop                        1.17% VDD, 1.38% VSS (limit 2.25%)
Power                          266.8 mW
Placed cells                   45,427
============================== ============================

Not run on this top: ``drc`` (most of a top run's time), ``bench``,
``coverage``, ``mutants`` (which CI runs on the RTL) and ``record``.

Flat timing
-----------

``make flat-timing`` on MS3's two final databases (each level's netlist and
extraction, one session per mode and corner) then read::

    mode   corner     setup   setup TNS      hold    hold TNS
    func   SS           5.2         0.0      -0.5        -0.5
    func   FF         205.9         0.0       2.3         0.0
    Flat minus the top's own figures: setup -29.2 ps at SS, hold -28.9 ps at SS and -7.6 ps at FF
    FAIL func SS: hold slack -0.5 ps, TNS -0.5 ps   (mbist and shift the same)

Setup meets flat timing by 5.2 ps, 29.2 ps less than the top read on the
old partition models, which run H2 has since corrected. The one hold miss
is ``u_part1/cp_data[241]`` into ``u_lane1.lane_word[241]`` at SS, a path out
of a partition, where a model's clock-to-output arc carries the latest
arrival, a limit that the corrected models keep (run H2). The ECO padded
such paths to 30 ps of hold on the models, which left this one at -0.5 ps
flat. It now pads them to 45 ps (commit c3f425a), which MS6's ECO will be
the first to run. The top stands on the partition models that run H2
found optimistic, so flat timing, which was not run on it, may still miss.
