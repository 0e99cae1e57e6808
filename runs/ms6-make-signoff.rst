MS6: make signoff of commit c4d3736, resumed on commits db2f21a and d1e339a
============================================================================

``make signoff THREADS=8`` of commit c4d3736 started in a fresh clone that
reaches the limits' locked copy, with empty build folders, at 19:23 UTC.
It carries every change since MS3: the partition's chains in clock-gate
order (run C3), hold buffers beside their loads (run E2), the partition's
models with derates and input slew tables (run H2), a buffer on every scan
input (run MS4) and a last ECO round that repairs setup to 25 ps (run MS5).

When the last-round margin was found to stop OpenROAD in buffer removal
(run MS5), the run was stopped once its partition's route stage had ended,
and ``make signoff`` was started again in the same clone at 19:56 on commit
db2f21a (the flow of commit 95667cb, with records after it). The stages up
to the route stage kept their results by their content keys, which that
commit leaves unchanged, and the partition's ECO ran from its start on the
new ``flow/eco.tcl``. The route stage's extraction read as MS5's to the
tenth of a picosecond (setup -3.7 ps at SS, hold -0.1 ps at FF), as the
same flow at the same thread count should.

The partition's ECO then ran as the repeat of MS5's last round in run MS5
had, and its final stage read::

    final_modes.txt         func SS setup +17.5  hold FF +12.0   (every mode; shift setup +2,134.2)

The partition built in 1,641 s after the restart (its route stage had run
before it). Its sign-off run beside the top's flow failed only ``record``,
against MS3's rows (cell area 3,956.6 um2 against 4,148.4, within 83)::

    SIGNOFF FAIL bfr_part (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

``signoff run --record signoff/bfr_part.toml`` on the same build folder,
from a clone of commit 7d92f82 (the same configuration, bench and limits),
wrote the partition's rows in ``runs/signoff.csv``::

    SIGNOFF PASS bfr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=============================== ==========================================
Figure                          Partition of MS6
=============================== ==========================================
Setup at SS, every mode         +17.0 ps
Hold at FF, every mode          +12.0 ps
Port skew                       37.8 ps (limit 45.45)
IR drop                         0.61% VDD, 0.64% VSS (limit 0.75%)
Power                           51.2 mW
Placed cells, cell area         26,568, 3,956.6 um2 (MS3: 29,248, 4,148.4)
=============================== ==========================================

The top's tree stage met setup (+1.5 ps at SS) and hold (+2.3 ps at FF)
after its repairs, on the corrected partition models. Its route stage ended
at 21:41 with no router marker::

    route_modes.txt         func SS setup +35.1  hold FF +10.0   (global route estimate)

The run was stopped by the end of a session in the top's ECO stage. It
was started again in the same clone at 21:51 on commit d1e339a, which adds
only the ECO's 45 ps hold margin on paths out of a partition (commit
c3f425a) and records. That changes ``flow/eco.tcl``, so the partition's ECO
ran again from its start: it wrote the same final database to the byte
(the final stage and the views were kept by their content keys), and the
partition built in 1,069 s. Its sign-off run beside the top's flow compared
its figures with the rows recorded above and passed::

    PASS  signoff_bfr_part   701 s  SIGNOFF PASS bfr_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Top ECO, fix and final stages
-----------------------------

The top kept its tree and route stages. Its ECO ran from 22:10 on the route
stage's extraction::

    eco_before.txt          func SS setup +27.8  hold FF -35.6   (route extraction, 3 slew pins over)

The first round balanced the strips' trees to the partitions (east tree
from 663.9 ps to 764.6 ps, west from 735.7 to 760.2 ps, partitions at
750.5 to 754.8 ps), padded 923 endpoints behind partition outputs to 45 ps
of hold with 1,334 delay cells and 53 more to 20 ps with 79, and added 790
hold buffers beside their loads (run E2). It changed 2,217 cells and routed
3,980 nets with no router marker. On its extraction setup read -6.5 ps at
SS (MS3, without run E2's fix: -60.4 ps) and hold +11.5 ps at FF. The second
round repaired setup to +27.2 ps before routing, changed 19 cells and
routed 38 nets with no marker. The fix stage made no edit in either round:
every port register lay inside its window (mean 767.9 ps, limit 40.5 ps).
The final stage wrote the top at 23:20::

    final_modes.txt         func SS setup +27.2  hold FF +12.0   (every mode; shift setup +691.1)

The top's flow took 4,259 s from the restart (ECO 54 minutes, fix 10,
final 6). With its earlier stages (synthesis to route, 20:13 to 21:41),
the top's flow took about 2 h 38 min (MS3: 3 h 19 min).

Top sign-off
------------

``make signoff`` then started the top's sign-off run, which could not pass:
the pending row ``bfr_top:record:setup_slack_ns`` and the rows of run T9 in
``runs/signoff.csv`` stood for a build before. It was stopped at 23:21,
the row was removed (commit b3b696a), and ``signoff run --record -j 14
signoff/bfr_top.toml`` ran on the same build folder from a clone of that
commit that reaches the lock, from 23:21 to 01:00::

    PASS  drc          3 of 3 items passed, 1456 s
    PASS  lvs          7 of 7 items passed, 1953 s
    PASS  ir           2 of 2 items passed, 3791 s
    PASS  slack        60 of 60 items passed, 3967 s
    PASS  clocks       24 of 24 items passed, 4781 s
    PASS  routing      6 of 6 items passed, 5563 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

=============================== ==========================================
Figure                          Top of MS6
=============================== ==========================================
Setup at SS, every mode         +27.2 ps
Hold at FF, every mode          +12.0 ps
Port skew, core_clk             25.3 ps at SS, 23.3 at TT, 22.6 at FF
                                (limit 45.45 ps), no clock edit after
                                routing
Clock slew at TT                30.5 ps (limit 60)
Slew, capacitance               worst 287.6 ps (limit 320), 11.5 fF
IR drop                         1.17% VDD, 1.38% VSS (limit 2.25%)
Power                           266.9 mW at TT in func, with the
                                partitions at 51.2 mW each (estimate)
DRC, LVS, routing               deck clean (258 rules), LVS clean, no
                                open, short or rule violation
Gate-level simulation           24 of 24
Cells, sign-off size check      28,094 (buffers and ties aside)
=============================== ==========================================

Cells by class on MS6's final databases (``make cell-classes``): 26,568 in
the partition and 45,353 at the top, 151,625 in all with the partition four
times; synthesis gave 20,660 and 28,134 (110,774 in all). The specification,
section Sizes, gives the classes.

Hand-off views
--------------

``make handoff CHECK_JOBS=1`` in the same clone wrote every view from
MS6's final databases and read each back, from 23:23 to about 00:05::

    handoff-check: PASS timing bfr_top: worst slack of the paths that end in the top and that enter a
      partition, on the partition's models, within -10.2 ps of flat timing in 3 modes at SS, TT and FF,
      margin 15.0 ps
    handoff-check: PASS, summary in build/handoff/check/summary.txt

``make handoff-check-faults CHECK_JOBS=1`` then broke one view at a time
in copies of the views and saw each check fail with its expected line::

    handoff-check-faults: every broken view fails its check

Flat timing of the whole design on the hand-off views read setup +28.2 ps
at SS and hold +12.0 ps at FF in func and mbist (+18.8 ps at SS), and in
shift setup +691.1 ps and hold +12.0 ps. MS3's hold miss of -0.5 ps at SS
on a path out of a partition is gone with the 45 ps margin. The
macro-edge slacks of all four macro types on MS6 are in the specification,
section Clocks, resets and modes.

Release run
-----------

After the top's rows were committed (commit 55269cc), ``make signoff
THREADS=8 RELEASE=1`` ran again in the same clone from 01:01, which holds
both levels to the sign-off command's release bars. Both levels' flows
were kept by their content keys (1 s and 6 s).
Its summary (``build/signoff/summary.txt``)::

    make signoff: commit 55269cc (0 files changed since), 8 threads, release 1, 2026-12-28 01:01 UTC
    PASS  build_bfr_part                   1 s
    PASS  build_bfr_top                    6 s
    PASS  signoff_bfr_part               723 s  SIGNOFF PASS bfr_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  signoff_bfr_top               6012 s  SIGNOFF PASS bfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  scan_lists                      69 s
    PASS  scan_flush_bfr_part             31 s  scan_flush: verdict PASS, 14 of 14 chains of bfr_part flushed
    PASS  scan_flush_bfr_top             236 s  scan_flush: verdict PASS, 92 of 92 chains of bfr_top flushed
    PASS  xprop                           18 s
    PASS  vt_share                        24 s
    PASS  cells                           26 s
    PASS  floorplan_bfr_part               1 s
    PASS  floorplan_bfr_top                3 s
    PASS  flat_timing                     89 s
    make signoff: PASS

Both sign-off runs ran with ``--release`` and compared their figures with
the rows of ``runs/signoff.csv`` (``record``: 21 of 21 items at the top).
The own checks read, on MS6's final databases:

- SLVT share 0.4% in the partition, 0.2% at the top, 0.4% in all (limit 32%),
- 26,568 placed cells in the partition, 45,359 at the top, 151,631 in all
  (estimate 112,000), 38 macros,
- 14 chains of at most 351 flops in the partition, 36 of at most 373 at
  the top, every chain flushed,
- flat timing (``make flat-timing``): setup +28.2 ps at SS and hold
  +12.0 ps at FF in func and mbist (+18.5 ps at SS), setup +691.1 ps and
  hold +12.0 ps in shift (+22.7 ps at SS), within 5.1 ps of the top's own
  figures.

The cell check counts tie cells with the logic, so its top count is 6
above ``make cell-classes``.

Repeatability
-------------

Run MS7, a clean ``make signoff THREADS=8 RELEASE=1`` of commit 709348c in
a fresh clone (flow files as MS6's last), built the partition in 3,810 s
with a final netlist and DEF equal to MS6's to the byte and the same
timing views. Its extraction differs from MS6's only in the date line;
its GDS has the same size and differs in 976 bytes, which fits the date
fields of its structures but was not examined further.
