T8: the nets into the blocks held to the slew limit, hold kept off the ingress setup paths
=========================================================================================

Run T7 missed setup by 20.9 ps at SS on the ingress inputs, broke the slew
limit on 55 pins behind the ECO's split buffers, and flat timing read a hold
miss of 3.1 ps at FF on a partition output that the top alone read at
+21.8 ps. T8 is ``make top`` on the partition of run RT8, from the
floorplan on, with the flow of commit 5749489 up to the routed database.
Its first ECO ran with ``flow/bfr_top/clock.tcl`` of commit 231e65b and
was stopped before its second round; the ECO and final stages then ran
again with commit d697746, as ``make -o build/bfr_top/cts.odb -o
build/bfr_top/route.odb top``, since the two commits change only procedures
that the ECO calls and the tree stage's key covers that file. The next
``make`` therefore runs the tree stage again, which does the same as in
this run.

Slew limit on the design
------------------------

The partitions' timing views give their input pins no slew limit, and the
top's SDC set none of its own, so repair never looked at the nets into the
blocks. On T7's first ECO round, once its split step had lowered the
design's limit, ``eco_round2_wire_slew.txt`` read::

    u_part3/scan_in[9]                    288.00 3027.17 -2739.17 (VIOLATED)

The SDC now sets the kit's own limit, 320 ps (the Liberty files'
``default_max_transition``), on the design (commit 5749489). The early
sign-off run on the synthesized netlist passed sdc (33 of 33), constrained
and exceptions with it. Placement's first repair then found 753 slew and 58
capacitance violations and 593 long wires, and added 2,610 buffers in 774
nets.

Port nets and the ingress hold
------------------------------

Hold repair tries each driver of a failing path from its start, and backs a
delay out if the design's worst setup slack falls at all. In shift the core
clock runs at 5 ns, so on T7 a port net took a 129 ps HB4 for a short
branch into ``u_ingress.tail_desc_q``, and the ingress setup paths behind
the same port buffer missed by 20.9 ps in func. Each functional input's net
from its port to its input buffer is now dont_touch from the tree stage on
(118 nets; ``in_desc[11]``, which nothing reads, has no buffer).

That alone left the short paths unrepaired: after the tree, T8 read
-16.3 ps at FF on ``u_ingress.tail_desc_q[54]``, since the next driver on
the path is the input buffer, which the ingress setup paths share, and the
endpoints have setup paths of their own through the same AO21. The ECO's
first round now pads each such path on its first cell input, after the
port net, whose own setup slack keeps 60 ps, one HB1 at a time, up to 20 ps
of hold (commit 231e65b). On T8's tree database this took
``tail_desc_q[54]`` from -16.3 to +20.5 ps with three HB1 cells ahead of
its AO21, and 53 cells in all.

Hold behind the partitions
--------------------------

Flat timing of RT8 and T7 read ``u_part0/cp_data[22]`` into
``u_lane0.lane_word[22]`` at -3.1 ps at FF, where the top read +21.8 ps on
the partition's view: the view's clock-to-output is about 25 ps longer
than the same path in the flat netlist. The view writes one delay for each
arc, and a view written without derates came out the same to the last
digit, so the derates are not the cause; the cause is not found. The ECO's
first round pads every path from a partition output to 30 ps of hold, in
the same way as the inputs. On T8's tree database that was 866 endpoints
and 1,109 HB1 cells.

First ECO, stopped
------------------

From ``cts_modes.txt`` and ``route_modes.txt`` (func; mbist reads the
same), and the first ECO round's ``eco_before.txt`` on the route's
extraction::

    tree      func   SS setup      8.4 tns        0.0 hold    -10.2 tns      -19.4 ps
    route     func   SS setup    -22.5 tns     -972.2 hold     23.2 tns        0.0 ps
    extracted func   SS setup     18.6 tns        0.0 hold    -22.1 tns      -59.0 ps
    extracted func   FF setup    191.8 tns        0.0 hold    -24.0 tns     -761.0 ps
    func slew and capacitance violations: 2 0

The route stage's setup miss is on ``out_ready`` into the lanes' clock gate
enables, which the global route's estimate reads worse than extraction (T7:
-58.3 ps at the route stage, +5.1 ps extracted). Extracted, setup is
+18.6 ps (T7: +5.1 ps), and 2 pins break the slew limit (T7: 11). The
balance added two delay buffers at the east root (674.1 to 723.6 ps), and
the padding put 342 cells behind the partitions' outputs and 84 behind the
inputs.

The second round's ``eco_round2_before.txt`` then read::

    func   SS setup    -18.3 tns      -18.3 hold      9.1 tns        0.0 ps
    shift  FF setup    790.5 tns        0.0 hold     -4.9 tns       -4.9 ps

The setup miss is ``in_desc[63]`` into ``u_ingress.head_drop_q[3]``
through three of the padding's HB1 cells on the input of NAND2 ``_38340_``,
87, 32 and 37 ps extracted, the first behind the 85 ps slew of the input
buffer's long net::

    42.22 1152.63 v input59/Y (BUFx2_ASAP7_75t_L)
    87.28 1239.91 v hold_pad20077/Y (HB1xp67_ASAP7_75t_R)
    32.33 1272.25 v hold_pad20076/Y (HB1xp67_ASAP7_75t_R)
    37.31 1309.56 v hold_pad20075/Y (HB1xp67_ASAP7_75t_R)
                  -18.31   slack (VIOLATED)

The padding checked 60 ps of setup at that input before each cell, but the
new cells' nets have no extracted wire while the ECO runs, so the check
read them short. The second round repairs no setup or hold, so the run was
stopped there, the floor raised to 150 ps (commit d697746), and the ECO run
again on the same routed database. The hold miss of 4.9 ps at FF in shift
is left by the first round's reroute; a session of its own on the same
database and extraction did not show it (worst hold in shift +4.6 ps at
FF), and it was not traced further.

The ECO again
-------------

The balance and the padding came out as before (the same routed database):
342 cells behind the partitions' outputs, and 85 behind the inputs on 58
of the 66 endpoints under 20 ps, with ``u_lane0.count_q[1]`` left at
19.1 ps. The first round changed 1,211 cells and routed with no marker.
The second round's ``eco_round2_before.txt`` read::

    func   SS setup    -12.8 tns      -12.8 hold     10.6 tns        0.0 ps
    shift  FF setup    791.2 tns        0.0 hold     -4.7 tns       -4.7 ps
    func slew and capacitance violations: 8 3

The setup miss is still on ``u_ingress.head_drop_q[3]``, now from
``in_desc[54]`` through an HB2 (73 ps at SS) that the round's own hold
repair put below the input buffer ``input49``, ahead of both its loads::

    27.42 1139.77 v input49/Y (BUFx2_ASAP7_75t_L)
    73.48 1213.25 v hold19264/Y (HB2xp67_ASAP7_75t_R)
    22.37 1235.62 ^ _34827_/Y (NAND2x1_ASAP7_75t_L)
                  -12.78   slack (VIOLATED)

The padding had left every input path at 20 ps of hold or more; the round's
setup repair then sped up the head-drop logic, and the hold repair took
both loads of ``input49`` once both were under its 12 ps margin. The hold
repair's setup test takes the best setup slack of the loads it moves, so
the tail branch's room let the delay onto the head-drop path too. The
second round repairs neither setup nor hold, so the miss stands in the
final database.

The second round changed 14 cells, split no net for slew along the wire
(no pin was over 288 ps once its repair had run), and routed with no
marker. The route reran every signal wire from its guides, and the final
extraction read setup 9.3 ps better on the same path.

Slew
----

Six pins are over the limit on the final extraction, worst ``wire20879/A``
at 0.452 ns (T7: 55 pins, worst 1.036 ns). They are six HB1xp67 delay
cells that the ECO's ``repair_design`` used as repeaters, in two chains
from about (319, 380) to (263, 314) um: the ECO frees the kit's delay cells
for hold repair at its start, so its slew repair may pick them too, and a
delay cell does not drive 80 um of wire. The delay cells should be free
only while hold is repaired; that is a change to ``flow/eco.tcl``, which
the partition's ECO shares, so it waits for the next partition run.

Final figures
-------------

From ``final_modes.txt``::

    func   SS setup     -3.5 tns       -3.5 hold     11.5 tns        0.0 ps
    func   FF setup    188.9 tns        0.0 hold      7.7 tns        0.0 ps
    shift  SS setup    626.4 tns        0.0 hold     16.6 tns        0.0 ps
    shift  FF setup    791.3 tns        0.0 hold      7.7 tns        0.0 ps

mbist reads as func. The one setup miss is the path above,
``in_desc[54]`` through ``hold19264`` into ``u_ingress.head_drop_q[3]``.

================================ =============== ===============
Final, extracted                 Run T7          Run T8
================================ =============== ===============
Setup at SS, func                -20.9 ps        -3.5 ps
Setup TNS at SS, func            -58.7 ps        -3.5 ps
Hold at SS, func                 +27.3 ps        +11.5 ps
Hold at FF, func                 +9.3 ps         +7.7 ps
Hold at FF, shift                +4.2 ps         +7.7 ps
Slew misses at SS                55              6
Router markers                   0               0
Top cells (final, cell check)    43,260          43,773
Flat setup at SS                 -25.6 ps        +1.6 ps
Flat hold at FF                  -3.1 ps         -4.2 ps (shift)
================================ =============== ===============

The scan flush passed 92 of 92 chains on T8's final database, SLVT is 1.2%
of the top's cells and 0.7% in all, and the cell check counts 163,245
placed cells and 38 macros. Flat timing (``build/flat/summary.txt``) meets
setup in every mode (+1.6 ps at SS) and hold in func and mbist (+3.3 ps at
FF), and misses hold by 4.2 ps at FF in shift on ``bist_en$_SDFFE_PN0P_``
into ``u_store.u_mem1.u_macro``, a path of the top alone, 11.9 ps worse than
the top's own report in that mode; that gap is not explained yet. The
partition-output path that missed on T7 (``u_part0/cp_data[22]``) now meets,
behind the padding.

Sign-off run
------------

``signoff run signoff/bfr_top.toml --record`` on T8
(``build/signoff/bfr_top_t8``, about 100 minutes), alone on the machine
apart from the own checks, a picture and a CI run from a clean clone:

- Passed: lock, size, structure, equiv, design, bench, rtl, coverage,
  mutants, lvs, placement, grid, crossings, drc, macros, power, ir,
  parasitics, corners, exceptions, constrained and sdc (33 of 33, with the
  new slew limit).
  routing (6 of 6), goals and faults (4 of 4) pass too.
- slack: setup -3.7 ps at SS in func and mbist on the one ingress endpoint
  above, and hold -4.2 ps at FF in shift on ``bist_en$_SDFFE_PN0P_/QN`` into
  ``u_store.u_mem1.u_macro/we_in``. The flow's final report read hold in
  shift at +7.7 ps at worst, and flat timing read this very path at
  -4.2 ps, so the flow's report of the top is the one that differs; why is
  not found yet. Open under the slack row.
- electrical: the six slew misses above, at SS in every mode; open.
- clocks failed on port skew, which had no pending row: 55.5 ps at SS in
  func and mbist against 45.45 ps, 33 of 1,472 port registers over, the
  latest ``out_copy3[318]`` at 0.737 ns against a mean of 0.681 ns (TT
  51.0 ps, FF 47.6 ps). T7 passed it. The row is added now.
- gatesim: the fault runs that name a macro, as before (``tool:``).
- levels is open, since the partition's run on RT8 is SIGNOFF OPEN
  (gatesim, ``tool:``), under its row.
- record wrote 19 figures, the top's first row in ``runs/signoff.csv``.

The verdict was SIGNOFF FAIL with 25 checks passed: failed clocks (port
skew, without a pending row at the time; the row is now in
``signoff/pending``); open gatesim, slack, electrical and levels.
