RT7: the partition's ECO in two rounds
======================================

Runs RT5 and RT6 left five pins over the 0.32 ns slew limit at SS, on nets
that the ECO's own repair adds. While the ECO runs, those nets have no
extracted wires, and their placement estimate reads about two thirds of
their extracted slew (run RT6).

The ECO stage now runs twice (commit 1ca4272). The first round is the ECO
of RT6 without its estimate pass: it repairs timing and electrical rules on
the routed block's extraction and routes the block again from its guides.
The first round's database is then extracted, and the second round repairs
slew and capacitance alone on that extraction and routes again. A round that
changes no cell keeps its wires. The first round reproduced RT6 (200 cells
changed). The second read, in ``eco_round2_before.txt``::

    func   SS setup      8.9 tns        0.0 hold     20.5 tns        0.0 ps
    func slew and capacitance violations: 5 0

and from ``eco_round2.log``::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 5 nets.

The passes in mbist and shift then each counted one more violation and
changed nothing. The second route ended with no marker, and ``make
bfr_part-abstract`` took 40 minutes from the routed database.

========================== ============== ==============
Sign-off (full run)        RT6            RT7
========================== ============== ==============
Setup at SS                +8.9 ps        +18.5 ps
Hold at FF                 +8.3 ps        +8.9 ps
Slew misses at SS          5, worst 0.350 1, 0.325 ns
Verdict                    OPEN           OPEN
Open checks                electrical,    electrical,
                           gatesim        gatesim
========================== ============== ==============

The pin left over is ``_21615_/A`` (0.3249 ns against 0.32), on ``net3533``:
a BUFx6f at (58, 70) um drives two NAND2 inputs about 96 um east and 42 um
south, 39 fF of wire in all. The second round did not change that driver,
and its slew is mostly the wire's, so a larger driver alone does not cure it.
A buffer part way along the net, or a slew margin in the second round that
makes the repair split wire-bound nets, is the next step; it would also
rebuild the top, whose run T5 was already placed on RT7's views, so it is
not in this pass.

The sign-off command's full run on RT7 (``build/signoff/bfr_part_rt7``)
again gives SIGNOFF OPEN with 27 checks passed. The two open items are the
slew miss above and the gate-level fault runs, in which the command plants
no fault (``tool:``, tried again on signoff 1.6d with the same result). Its
``record`` check passed against ``runs/signoff.csv`` of run RT5.
