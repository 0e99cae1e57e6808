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

The top's flow started at 02:26 on these views. Its tree stage read the
same figures as MS6's to the tenth of a picosecond (``cts_modes.txt``:
func setup +1.5 ps at SS, hold +3.0 ps at FF). The route stage was running
when this record was written; with MS6's stage times the top's final stage
ends at about 05:05, and its sign-off run needs about 100 minutes more.
