MS9: the top laid out again with the register-port and ingress mends
=====================================================================

MS9 builds both levels from an empty build folder in a fresh clone under
the project's parent folder, with ``THREADS=8``, to lay out the top's RTL
of commit 67e9bb3 (the register core leaves an access whose request falls,
keeps a flag per table until its own acknowledge, decodes 0x?902 to 0x?FFF
as mapping to nothing and issues the counters during a BIST run; the lanes
acknowledge on four lines; ``in_ready`` is gated by a copy of the core reset
synchroniser). The flow and its settings are release 1.0's (run MS7); the
partition's RTL is unchanged.

The run is made in steps in one clone: ``make part`` on commit 897b787 (the
head before the mends), then ``make top`` on commit 98254a2, then ``make
signoff THREADS=8 RELEASE=1`` on the head of that time, which keeps both
flows by their content keys and runs both sign-off runs and the own checks.
Commits between 897b787 and the head change no partition input, and those
between 98254a2 and the head change no input of the top's flow (RTL,
constraints, flow scripts and settings).

This machine runs the flow about half as fast as the one of runs MS7 and
MS8: the partition took 2 h 3 min (MS7: 64 min, with bench and mutant runs
of the new tests beside it for part of the time), and the top's first
detailed-route pass 23.6 minutes (MS7: 21 minutes for the whole detailed
route).

Partition
---------

The partition built from 20:29 to 22:32 UTC on 2026-12-28::

    final_modes.txt         func SS setup +17.5  hold FF +12.0   (every mode; shift setup +2,134.2)

A sign-off run of it beside the top's flow (``-j 6``, in a clone of the
head of 22:41, not kept by ``make signoff`` since the head has moved since)
passed every check, with the bench of the new tests and 24 of 24 gate-level
runs::

    SIGNOFF PASS bfr_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    record       21 of 21 items passed

Its setup (+16.974 ps at SS), hold (+12.038 ps at FF), cell area (3,956.57
um2) and wire length (440,047 um) equal run MS6's recorded rows, so the
partition repeats MS6's and MS7's layout.

Top
---

The top's synthesis gives 28,295 cells (28,253 logic cells, MS7: 28,136),
13,138 flops. Its flow started at 22:32::

    place_timing.txt        worst setup +3.25 ps, hold +23.37 ps (placement estimate)
    cts_modes.txt           func SS setup -5.5  hold FF +5.5      (MS7: +1.5 and +3.0)
    route_modes.txt         func SS setup +9.9  hold FF +9.6      (global route, MS7: +34.9 and +10.0)

The tree stage's worst setup path is ``out_ready[0]`` to the lane's output
clock gate enable (``u_lane0.u_out_gate.u_icg``), the two-cell path of run
L1, which the route stage repaired. At the tree stage the port registers
read 32.7 ps of port skew on the global route.

The route stage's detailed route ended with no violation after 23.6
minutes for its first pass (17,377 violations), 19 minutes for its second
(2,814), and shorter passes to zero, at 01:30. Its extraction::

    eco_before.txt    MS9  func SS setup +21.5  hold SS -1.5  hold FF -13.5  (route extraction, 0 slew pins over)
                      MS7  func SS setup +34.4                hold FF -46.9

Router markers and antenna violations: 0 and 0. The ECO's first round
started at 01:37 and changed 2,404 cells and 4,643 nets (MS7: 1,947 and
3,577). Its detailed route stopped in its third pass::

    [ERROR DRT-1231] Pin u_lane2.g_entry\[3\].entry_q\[44\]$_DFF_P_/SI does not have access point
    eco: route attempt 1 stopped on pins without access; the next removes the wires of _05686_

The route step then removed that net's wires and started the detailed route
again over the whole die (3,120 violations after its first pass, at 02:56),
as ``flow/route_changes.sh`` does for this error. The first attempt had
taken about 40 minutes. The second stopped in the same way at about 03:10,
on another scan input::

    [ERROR DRT-1231] Pin out_copy1\[52\]$_DFF_P_/SI does not have access point

and a third attempt began over the whole die again. Each attempt learns of
one such pin only when the router reaches it, and costs a whole sweep (20
to 40 minutes on this machine); run MS7's ECO met no such pin. On the
round's unrouted database (``eco_unrouted.odb``) both flops are SDFHx1, and
an ECO hold delay cell stands beside each: ``hold18772`` (HB2xp67) abuts
``out_copy1[52]`` at its pin-side edge in the same row, and ``hold20480``
and ``hold20481`` (HB4xp67) sit in the rows above and below
``u_lane2.g_entry[3].entry_q[44]``. That these cells block the SI pins'
access is likely but was not checked with the router.

The third attempt routed with no violation at about 03:44. The round's
extraction met setup and hold in every mode, where MS7's first round read
setup -7.3 ps::

    eco_round2_before.txt   func  SS setup +27.9  hold FF +11.4
                            mbist SS setup +21.2  hold FF +11.4
                            shift SS setup +695.0 hold FF +9.1   (0 slew or capacitance pins over)

The ECO's second round started at 03:45.

State at this record
--------------------

- The top's second ECO round was running when the session ended; the fix
  and final stages, both sign-off runs under
  ``make signoff RELEASE=1``, the own checks and ``make handoff`` had not
  run when this record was written. The top's sign-off run is expected to
  end with the throughput goal open (``signoff/pending``), so ``make
  signoff`` cannot end PASS under the release bars on this head.
- The top's figures above come from the flow's own reports, not from the
  sign-off command.
