MS7: clean make signoff RELEASE=1 of commit 709348c (in progress)
=================================================================

``make signoff THREADS=8 RELEASE=1`` of commit 709348c started at 01:26 UTC
on 2026-12-28 in a fresh clone under the project's parent folder, so that
the lock check compares, with an empty build folder. Its flow and
configuration are those of run MS6's release run (commit 55269cc); the
commits between change only records and documents. It is the clean build
of one commit that MS6, resumed on later commits, is not.

Partition
---------

The partition built in 3,810 s (synthesis at 01:26, final stage at 02:17,
views at 02:25)::

    final_modes.txt         func SS setup +17.5  hold FF +12.0   (every mode; shift setup +2,134.2)

Its final netlist and DEF equal MS6's to the byte, and so do its synthesis
netlist and its SS timing model; its extraction differs only in its date
line. Its sign-off run beside the top's flow passed under the release bars,
with its figures compared with MS6's rows::

    PASS  signoff_bfr_part   665 s  SIGNOFF PASS bfr_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Top
---

The top's flow started at 02:26 on these views. Its synthesis netlist,
floorplan and grid databases equal MS6's to the byte, and its placement
stage's timing report is MS6's, but its tree stage is not MS6's: the
west tree's branch arrivals on the global route differ by up to 1.6 ps
(``cts_clock_balance.txt``: branch ``clkbuf_0_clock_west_root_net12300``
at 424.1 ps against 422.5 ps), and the tree stage's reports differ from
there, though ``cts_modes.txt`` reads the same to the tenth of a
picosecond (func setup +1.5 ps at SS, hold +3.0 ps at FF). The placement
databases differ in content while their reports agree; which step gives
the difference was not traced.

The route stage ended at 03:46 with no router marker, a little apart from
MS6's::

    route_modes.txt   MS7  func SS setup +34.9  hold SS +11.0  hold FF +10.0   (global route estimate)
                      MS6  func SS setup +35.1  hold SS +17.2  hold FF +10.0
    eco_before.txt    MS7  func SS setup +34.4  hold FF -46.9  (route extraction, 0 slew pins over)
                      MS6  func SS setup +27.8  hold FF -35.6  (3 slew pins over)

The ECO's first round read setup -7.3 ps at SS and hold +10.9 ps at FF on
its extraction (MS6: -6.5 and +11.5 ps); the second round changed 25 cells
and routed 54 nets with no marker, and the fix stage made no edit in
either round. The final stage wrote the top at about 05:00::

    final_modes.txt         func SS setup +23.3  hold FF +12.0   (every mode; shift setup +686.3)

The top built in 8,923 s (MS6's top: about 2 h 38 min over two sessions).
Its sign-off run under the release bars started at about 05:00 and could
not end before the session's end; a later session resumes the run on the
same commit (``make signoff THREADS=8 RELEASE=1`` in the same clone), with
both levels' flows and the partition's sign-off run kept by their content
keys.
