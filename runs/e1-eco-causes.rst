E1: the ECO stage's known causes fixed in the shared scripts
============================================================

The misses that the top's fix stage mended on runs T9, MS1 and T10 came
from causes in ``flow/eco.tcl`` and the scripts it shares with the final
stage, which both levels run. E1 fixes them there (commits 7a6bc0a and
dddb933) and runs the partition's ECO and final stages again on a routed
block. That block is the route stage of a clean ``make signoff
THREADS=8`` of commit c5fdc48 in another clone (the reference build below):
its build folder was copied with its stage keys after the route stage,
and ``make build/bfr_part/eco.odb`` and ``make build/bfr_part/final.odb``
ran on the copy with ``THREADS=4``. The reference build went on through its
own ECO, final stage and sign-off run with the old scripts, which gives the
comparison.

Causes and fixes
----------------

**Modes read in one session.** ``read_sdc`` adds to what the mode before
left. ``read_routed_mode`` cleared the case values on the case ports only,
so the top's case value on the BIST enable register's output from mbist
stayed set in shift (run T9), and the scan ports' false paths of func and
mbist (``set_false_path -setup -from scan_in[*]``, and at the top
``-to scan_out[*]``) stayed in shift at both levels. A second leak came from
the port budgets: an SDC counts its port delays from the register nearest
the mean clock arrival (``at_mean_arrival``), and a mode read before the
parasitics picks that register on a tree without wires and keeps its port
delays beside the later ones. On the partition's tree database, with wires
estimated from placement, the three modes read in one session with the old
reader (the first mode before the estimate, as the ECO did) and in three
sessions of their own read, in ps:

================================= ============ =====================
Figure                            One session  Sessions of their own
================================= ============ =====================
func, setup at FF                 +179.6       +185.1
func, worst setup to an output    +46.0        +62.5
func, worst hold to an output     +51.6        +43.9
shift, setup from ``scan_in``     not timed    +2,244.6
================================= ============ =====================

The shared reader (``flow/routed.tcl``) now clears the case values on every
input port, on the BIST enable register's output and on the held test pins,
and every exception from an input or to an output, before each mode. The
ECO, fix and final stages read no mode before their parasitics. With both
changes the sequential session gave the separate sessions' figures in every
mode, to the tenth of a picosecond.

**Delay cells as repeaters.** The ECO freed HB1 to HB4 from its start, so
``repair_design`` could take them as repeaters (T8, MS1). They are now freed
only around ``repair_timing -hold`` and barred again after it.

**Hold buffers ahead of setup-critical loads.** In OpenROAD's
``RepairHold::repairEndHold`` the loads of a path driver that have hold
slack under the margin are all moved behind one new buffer, and the setup
test takes ``mergeInto`` of their slacks, which keeps the *maximum* setup
slack among them. A buffer then goes in when one load has the room, at the
cost of the others (T10: an HB4 behind a five-load input buffer on
``out_ready[1]``, -109.3 ps). After the insertion the journal backs the
buffer out only when the mode's worst setup slack gets worse and falls
under the margin, so a load may sink to anywhere above the design's worst
path. And each mode's repair sees only its own setup: in shift the period
is 5 ns. A test on the partition's tree database with a 25 ps setup margin
(func's worst path +20.3 ps) showed the second effect on single-load
buffers: the repair in func added HB4 cells that left nine loads at +20.4 to
+24.7 ps, under its own margin and above the design's worst path. The same
test showed that ``Inserted N hold buffers`` undercounts, since the
journal's back-out resets the counter: func's repair logged 17 and had
added 536 cells. The check therefore counts the new cells itself.

The ECO now checks every buffer that its hold repair adds against the
setup slack of each of its loads, the worst over every mode and both
corners. A load under the setup margin goes back to the buffer's input net,
a buffer left without loads is removed, and the repair runs again (at most
three passes) with those input nets marked do-not-touch, so that it pads
further along the path. On the test above the check took back nine loads
and removed the nine buffers, and its second pass added nine buffers and
took none back. On E1's routed block the first round added 171 HB4 hold
buffers and the check took none back (no load under 10 ps in any mode).
Keeping hold repair off such nets beforehand was not chosen, since it
needs every pin's slack in every mode before the repair, where the check
after it reads only the new buffers' loads.

**No setup or hold repair in the last round.** The reference build left the
first round at setup -7.9 ps at SS on its extraction and ended at -11.4 ps,
since its second round repairs slew alone. The last round now reads each
mode after its slew repair and splits, and repairs setup where it is under
10 ps and hold where it is under 12 ps, hold with the check above::

    eco: func after the slew repairs, setup -16.9 ps (-16.9 at the start), hold 9.6 ps (9.6)
    eco: hold pass 1, 2 buffers added, loads taken back on 0 nets
    eco: func before routing, setup 13.4 ps, hold 12.0 ps

**Steps repeated in the fix stage.** Mode figures, cell and net states,
legalization of changed cells, removal of the changed nets' wires, marker
counts and fill are now in ``flow/eco_steps.tcl``, and both stages route
through ``flow/route_changes.sh``. ``flow/fix.tcl`` went from 814 to 667
lines; its logic is otherwise unchanged. ``flow/route.mk`` stamps the new
files into the ECO and fix keys, with ``flow/report.tcl``, which the ECO
sources and its key had left out.

**Every wire routed again.** Each round now removes the wires of the nets
on new, resized or moved cells and of every net whose pins changed, and
routes those alone. The first attempt of this stalled as RT4 had. The
router stopped in its first iteration on ``[ERROR DRT-1231] Pin
c4_residual\[200\]$_DFF_P_/SE does not have access point``, the stage
removed that net's wire and routed again in the same session, and the
markers went 2,128, 1,041, 1,005 and 995 after iterations 0 to 3, mostly
shorts and end-of-line spacing on M2 to M6, with no sign of falling
further. To find where, the database was written just before routing
(388 nets without wires) and routed in a new session with that net's wire
removed: 1,210, 123, 87 and 7 after the same iterations. The 7 were all on
M3, each between a rerouted net and the VDD or VSS grid. The same block,
nets and router thus reached a clean route from a new session and stalled
in the session that had stopped, so the stall comes from running
``detailed_route`` again after its error in one session. The routing
therefore runs in sessions of its own: the repair session writes
``PREFIX_unrouted.odb``, and ``flow/route_changes.sh`` runs
``flow/route_changes.tcl``, which on DRT-1231 records the net and ends
with status 3, and the next session removes that wire as well. In the ECO
that followed, the second session went 1,210, 123, 87, 7, 6, 6 and 0. No
full reroute is kept as a fallback. The DRT-1231 pin belongs to a flop with
no changed cell within 2 um in its row or the rows beside it, and
``pin_access`` alone gives it an access point, so why the router found
none is not known.

Results
-------

Against the reference build, from each run's ``eco_before.txt``,
``eco_round2_before.txt``, counts and ``final_modes.txt`` (setup at SS and
hold at FF, worst over the modes)::

    Point                                 Reference (c5fdc48)      E1
    routed block, extracted               -18.3 / +0.4             -18.3 / +0.4
      slew and capacitance misses         4 / 0                    4 / 0
    round 1: cells changed                187                      187
      nets routed                         30,810                   388
      router markers, antenna             0, 0                     0, 0
    round 1, extracted                    -7.9 / +10.4             -16.9 / +9.6
      setup TNS at SS                     -11.4                    -61.0
      slew and capacitance misses         0 / 0                    0 / 0
    round 2: cells changed                3                        7
      nets routed                         31,194                   17
      router markers, antenna             0, 0                     0, 0
    final                                 -11.4 / +9.2             +13.4 / +12.0
      setup TNS at SS                     -26.2                    0.0

E1's final report (``final_modes.txt``)::

    func   SS setup     13.4 tns        0.0 hold     18.6 tns        0.0 ps
    func   FF setup    137.9 tns        0.0 hold     12.0 tns        0.0 ps
    shift  SS setup   2163.4 tns        0.0 hold     18.1 tns        0.0 ps
    shift  FF setup   2322.1 tns        0.0 hold     12.0 tns        0.0 ps

mbist reads as func. The reference build's sign-off run failed slack on
that miss (``fail setup/func/SS: -0.011359 ns``, hold +9.2 ps).

The sign-off command's timing, electrical, clock and routing checks on
E1's final database (``signoff run signoff/bfr_part.toml -j 4 --only
slack,electrical,clocks,routing -D build=<copy>/build/bfr_part``) passed
every item and read the flow's own figures::

    PASS  electrical   19 of 19 items passed, 339 s
    PASS  slack        54 of 54 items passed, 339 s
    PASS  routing      6 of 6 items passed, 359 s
    PASS  clocks       15 of 15 items passed, 660 s
    figures: wire_length_um=4.4665e+05 period_ns=0.909 setup_slack_ns=0.013432 hold_slack_ns=0.012018

The reference build's full run read setup -11.359 ps and hold +9.158 ps,
with a wire length of 4.4669e+05 um.

The fix stage, which only the top runs, was tried on the partition's ECO
database as a test of its shared steps, in a folder of its own. With its
floors it made no edit, and its ``fix_before.txt`` read the final report's
figures in every mode. With the hold floor raised to 14 ps in a copy of the
script, it made 113 edits, routed 223 nets in one session and left no
marker (``fix: 0 DRC markers, 0 antenna violations``).

Run times
---------

================================= ================== ==================
Step                              Reference, 8 thr.  E1, 4 threads
================================= ================== ==================
ECO round 1 with its extraction   26.5 min           27.6 min
Round 1 repairs                   --                 5.3 min
Round 1 route, stopped by 1231    --                 8.4 min
Round 1 route, new session        --                 13.6 min
ECO round 2 with its extraction   24.0 min           18.0 min
Round 2 route of 17 nets          --                 12.5 min
Final stage                       2.0 min            2.1 min
Sign-off, four checks             --                 11 min
================================= ================== ==================

Routing a few nets still costs the router's fixed work: pin access over the
whole block (3.3 min) and two iterations that sweep the whole die (about 4
min each at 4 threads), so 17 nets took 12.5 minutes.

Weaknesses and what was not run
-------------------------------

- The top was not built. Its BIST enable case value and its ``out_ready``
  hold buffers were checked only by reading, and the fix stage only on the
  partition as above, with no port-skew step (one round) and no DRT-1231.
  The next top build runs its ECO and fix stages again.
- The hold buffer check took nothing back on E1's block, so its take-back
  ran only in the test on the tree database.
- After the first round, setup read 9 ps worse than the reference build's
  full reroute (-16.9 against -7.9 ps at the same endpoint,
  ``slot_busy[0]``). The 388 nets routed around the kept wires may be
  longer; this was not measured per net. The last round mended it on
  estimates for its new nets (3 cells resized), and the final extraction
  confirmed +13.4 ps.
- The stall's diagnosis compares the stalled session with a new one on the
  same database. A replay of the stop and the same-session retry was
  started and stopped in its retry's first iteration, to keep within the
  memory share, and the router's state kept between calls was inferred, not
  read in its source.
- The tree and route stages (``flow/cts.tcl``, ``flow/route.tcl``,
  ``flow/bfr_top/route.tcl``) still read modes with readers of their own,
  one after another and the first before the parasitics, since a change
  there rebuilds every stage. Their ``cts_modes.txt`` and
  ``route_modes.txt`` may not match sessions of their own.
- The mode reader clears the case values on ports, on the BIST enable
  register's output and on the held test pins, and exceptions that start at
  an input or end at an output. A mode-dependent case value on another
  inner pin, or an exception between inner pins or clocks, would still
  carry over; the two SDCs have none today.
- The partition's views, abstract and picture were not written again, and
  its sign-off run covered four checks only (no DRC, LVS, IR drop or
  record), so the README's table of results still gives run RT8's
  partition.
- E1 ran on commit dddb933. Commit 5095ac4, made after the run, changes a
  comment and the copy of the router report in a first round that changes
  no cell, a branch that E1 did not take; it changes the ECO stage's key,
  so a ``make`` in the same folder runs the ECO again.

Full sign-off run on E1's partition
-----------------------------------

The sign-off command then ran in full on E1's database from the main
checkout (bench and SRAM models of commit 6ced22d, with the fault selection
of run G1), once plain and once with ``--record``, which wrote the
partition's rows of ``runs/signoff.csv``::

    SIGNOFF PASS bfr_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bfr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +13.4 ps at SS and hold +12.0 ps at FF in every mode,
port skew 35.0 ps, clock slew 38.5 ps, IR drop 0.61% on VDD and 0.64% on
VSS against 0.75%, 51.4 mW, 100% of lines and 98.9% of branches, mutants
30 of 30 and 19 of 20 in control, gatesim 24 of 24. A first full run from
the checkout's empty build folder failed the faults check, whose scan
flush reads ``build/bfr_part/place.odb`` in the project, not the database
that ``-D build=`` names; with E1's build folder copied there it passed.
E1's partition is therefore signed off as a database. It is not the product
of one ``make signoff``: its route stage is MS2's on the scripts of c5fdc48,
its ECO ran on the scripts of dddb933, and the synthesis of a later commit
(the lane's late select) changes the partition's netlist for the next
build.
