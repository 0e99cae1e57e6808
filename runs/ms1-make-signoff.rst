MS1: make signoff from a clean clone
=====================================

``make signoff THREADS=8`` was started on a fresh clone of commit 89df629
with an empty ``build/``, the first time the whole chain ran in one go. The
commit changes ``flow/signoff.sh`` only: the partition's sign-off run now
goes beside the top's flow on the cores that the flow leaves, and a
level's run is kept when the content of everything it reads is unchanged
since it last ended with a verdict, so that a stopped run goes on from
where it stopped. The flow scripts are those of runs RT8 and T9.

The first session ended during the top's sign-off run. The next one went
on from the same clone and build folder, moved to commit 420762e (which
adds the top's misses below to ``signoff/pending`` and changes no file
that a build stage reads, so every stage's content key held and nothing
was built again), and ran ``make signoff THREADS=8`` there: the
partition's sign-off run again (its key covers the pending list), the
top's in full, and then the own checks.

Partition
---------

The partition built to GDS and its views in 4,478 s, most of it in the
route stage and the ECO's two rounds (synthesis, floorplan and placement
took about 2 minutes). Its placed and tree databases are byte for byte
those of the last partition build in the working folder, which RT8 came
from; its routed database is not, and the ECO then went its own way::

    ECO round 1                cells changed   nets rerouted   markers
    RT8                        200             30,781          0
    MS1                        216             30,732          0

``final_modes.txt``::

    func   SS setup      9.5 tns        0.0 hold     18.1 tns        0.0 ps
    func   FF setup    126.0 tns        0.0 hold     10.7 tns        0.0 ps
    shift  SS setup   2155.1 tns        0.0 hold     18.1 tns        0.0 ps
    shift  FF setup   2318.6 tns        0.0 hold     10.7 tns        0.0 ps

mbist reads as func. Setup is met with 5.8 ps less than RT8 (+15.3 ps) and
hold with 0.1 ps more (RT8 +10.6 ps).

The partition's sign-off run (744 s, beside the top's flow on 6 cores)
gave SIGNOFF OPEN with 27 checks passed, as on RT8: slack (setup +9.5 ps
at SS, hold +10.7 ps at FF), electrical, clocks (port skew 35.1 ps), drc,
lvs, routing, ir (0.64%) and power (51.4 mW) among them, and ``record``
passed 20 of 20 items against the partition's rows in ``signoff.csv``. Open is gatesim alone, 20 of 24, with the four fault runs
that name a partition macro by path planting no fault, as on RT6 to RT8
(``tool:``). 29,870 cells are placed (RT8: 29,868).

Runs do not repeat exactly past the tree stage
----------------------------------------------

Two runs of the partition's route stage up to its global route and repair
(``grt.odb``), on MS1's tree database with the same scripts, wrote
databases that differ in 534 bytes. Their timing reports, cells,
locations, connections and routing guides, compared in full, are the
same. The same two runs with address space randomization off
(``setarch -R``) differed in the same way, and ``pin_access`` alone on the
tree database wrote the same database four times, with and without it.
The detailed routes of the RT8 build and MS1 differ in their pins' access
points (``_00000_`` ends at y = 18.243 um in one and 18.207 um in the
other), and the extraction and the ECO follow from there. The cause
inside the tool was not found. So a rebuild gives a partition within a
few picoseconds of the last one rather than the same one, and the flow's
margins have to cover that.

Top
---

The top's flow started on MS1's partition views, so it differs from T9
from placement on (placement's estimate: setup +6.6 ps, T9's build +5.3
ps). At the route stage's global route the estimate read setup -40.9 ps
at SS, TNS -2,886 ps (T8: -22.5 and -972 ps). After the ECO's first
round, on its extraction, setup read -46.3 ps at SS with 12 slew and 3
capacitance misses::

    out_ready[0] (in)                       1165.8
    input65/Y    (BUFx12f)                  1184.6
    place12123/Y (BUFx12f, 2 loads)         1215.2
    hold21372/Y  (HB4xp67)                  1362.4
    hold_pad20656, 20654, 20653 (HB1xp67)   1475.5
    u_lane0.count_q[1]/D                    1638.0   required 1591.7   -46.3

This is the mechanism already listed for the ECO's hold repair: a chain of
delay cells behind a buffer that drives two loads, put in for the hold of
one and costing the setup of the other.

The ECO's second round changed 19 cells and left setup at -51.8 ps, TNS
-474.0 ps, with 10 slew and one capacitance miss (``fix_before.txt``). The
fix stage then made 12 edits in its first round: ``hold21372`` stepped
from HB4 down to HB1 (the path above, now met), five HB1 cells that the
ECO's second round had used as repeaters, as on T8, became BUFx2 for slew, a clock buffer was put in for port skew and three delay
cells went in for hold. Its router left 22 markers after 20 nets; the
second round's route of 6 nets ended with none. The second round made 3
edits, one of which, ``place8820`` from BUFx3 to HB1 for hold at
``u_lane0.u_adj.u_macro/addr_in[1]``, drives its pin at 361.7 ps against
the 320 ps limit: the stage checks a hold edit against the setup and hold
floors only, not the slew limit, and no later round reads it.

The top built in 12,571 s. ``final_modes.txt``::

    func   SS setup    -19.6 tns     -382.5 hold     27.3 tns        0.0 ps
    func   FF setup    163.8 tns        0.0 hold      6.3 tns        0.0 ps
    shift  SS setup    695.8 tns        0.0 hold     27.3 tns        0.0 ps
    shift  FF setup    800.3 tns        0.0 hold      6.3 tns        0.0 ps

Every setup miss left is one path family, which the fix stage cannot mend
since no delay cell is on it: ``out_ready[1]`` through ``input66``, an OR2,
an AO21, five buffers in a row from the setup repair and a NOR2 to the
enables of about 50 clock gate copies of lane 1's entries (worst
``u_lane1.g_entry[3].u_gate.u_icg_copy12/ENA``, -19.5 ps). On T9 the same
family was the top's worst path at +13.5 ps, so it moves by some 30 ps
between builds and needs a change of its own: fewer or nearer gate copies
on that enable, or the enable's logic placed by the port.

================================ =============== ===============
Final, extracted                 Run T9          Run MS1
================================ =============== ===============
Partition setup at SS            +15.3 ps (RT8)  +9.5 ps
Partition hold at FF             +10.6 ps (RT8)  +10.7 ps
Top setup at SS                  +13.6 ps        -19.6 ps
Top hold at FF, every mode       +3.0 ps         +6.3 ps
Top slew misses at SS            0               1
Router markers                   0               0
================================ =============== ===============

In the sign-off runs of MS1 the ``lock`` check was not applicable, since
the command found no lock beside the clone's folder, so MS1 did not
compare the configured limits with the locked ones; the runs in the
project's own checkout do.

Sign-off runs
-------------

``build/signoff/summary.txt`` of the second ``make signoff``::

    PASS  build_bfr_part                   1 s
    FAIL  signoff_bfr_part                 0 s  kept from its last run: SIGNOFF OPEN bfr_part (not signed off): 27 passed; open: gatesim
    PASS  build_bfr_top                    4 s
    FAIL  signoff_bfr_top                  0 s  kept from its last run: SIGNOFF FAIL bfr_top (not signed off): 24 passed; failed: clocks, record; open: gatesim, slack, electrical, levels

The partition's run on commit 420762e took 784 s with the same result as
the first (SIGNOFF OPEN, 27 passed, gatesim 20 of 24, ``tool:``). The
top's full run took 6,404 s at ``-j 14`` and ended SIGNOFF FAIL, with 24
checks passed: size, structure, equiv, design, bench, rtl, coverage,
mutants, crossings, placement, macros, grid, routing, power (264.6 mW),
ir (1.37% VSS, 1.17% VDD), drc, lvs, corners, parasitics, sdc,
constrained, exceptions, goals and faults. Open on their pending rows:

- slack, 58 of 60: setup -19.6 ps at SS in func and mbist, on
  ``out_ready[1]`` to ``u_lane1.g_entry[3].u_gate.u_icg_copy12/ENA``, 53
  of 29,722 endpoints, 380.9 ps in all; hold +6.3 ps at FF. The flow's
  final report read the same worst setup slack.
- electrical, 16 of 19: ``place8820/Y`` at 361.7 ps against 320 ps at SS
  in each mode; TT and FF are under the limit.
- gatesim, 14 of 24 (``tool:``), and levels (the partition's run is OPEN).

Failed, with no pending row at the time of the run:

- clocks, 18 of 24: port skew 74.8 ps at SS, 60.5 ps at TT and 51.2 ps at
  FF against 45.45 ps in func and mbist, at ``u_lane0.count_q[1]`` and 18
  other port registers of lane 0. The fix stage's first round had found
  these 19 registers 47.6 ps after the mean behind
  ``clknet_2_3_0_clock_east_root_net12720_regs``, whose wire to two leaf
  buffers took 41.6 ps, and put a BUFx12 halfway along it
  (``port_skew_121427``). On the first round's extraction the registers
  read 72.9 ps after the mean, 27 ps later than before; the second round
  makes no clock edit and did not read them again. On run T9 the same
  kind of split, on a 47.8 ps wire, had made 33 registers earlier. The
  flow's final report does not measure port skew, so the pending rows
  written before the run did not cover it.
- record, 20 of 21: setup slack -19.6 ps against the +13.5 ps of run T9
  that ``runs/signoff.csv`` keeps, since the README's figures stay T9's.

Both are now rows in ``signoff/pending`` with their figures.

Own checks
----------

The rest of ``summary.txt``::

    PASS  scan_lists                      86 s
    PASS  scan_flush_bfr_part             42 s  scan_flush: verdict PASS, 14 of 14 chains of bfr_part flushed
    PASS  scan_flush_bfr_top             291 s  scan_flush: verdict PASS, 92 of 92 chains of bfr_top flushed
    PASS  xprop                           24 s
    PASS  vt_share                        33 s
    PASS  cells                           35 s
    PASS  floorplan_bfr_part               2 s
    PASS  floorplan_bfr_top                3 s
    FAIL  flat_timing                    133 s
    make signoff: NOT SIGNED OFF, see the lines above

Flat timing (``build/flat/summary.txt``), both levels' final netlists and
extractions in one analysis::

    mode   corner     setup   setup TNS      hold    hold TNS
    func   SS         -13.6      -168.3      16.1         0.0
    func   FF         162.7         0.0       4.5         0.0
    shift  SS         695.8         0.0      16.1         0.0
    shift  FF         800.3         0.0       4.5         0.0

mbist reads as func. Against the top's own final report, flat setup at SS
is 6.0 ps better and hold at FF 1.8 ps worse; the check fails on the setup
miss at SS in func and mbist, the same ``out_ready[1]`` family.

So MS1 has run ``make signoff`` end to end from a clean clone: both levels
to GDS, both sign-off runs in full, and every own check, with these
misses: the top's setup (-19.6 ps), one slew pin, port skew (74.8 ps) and
the record row, and at both levels the gate-level fault runs (``tool:``).

Changes that follow from MS1
----------------------------

- The lane queue entries' clock gate enables now come from registers
  alone, not from ``out_ready`` (commit bef5e36, an RTL change after the
  freeze with MS1 as its reason). In every lane the entries were the
  worst ``out_ready`` endpoints (+29 to +43 ps in lanes 0, 2 and 3 on MS1).
- The fix stage takes back a setup or hold edit whose net reads within
  80 ps of the slew limit (commit 3c2270d): ``place8820``'s net read
  281.3 ps before it was routed again.
- The fix stage's second round judges each port skew edit of the first on
  extracted wires and takes it back where its registers came later
  (commit 5765dd2). On MS1's first fix round the harness took
  ``port_skew_121427`` out (72.9 ps against 47.6 ps before it).

Run T10 takes the top through the flow with these changes on MS1's
partition.
