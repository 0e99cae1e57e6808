RT6: a second slew pass in the partition's ECO
===============================================

Run RT5 left five pins over the 0.32 ns slew limit at SS at sign-off, the
worst ``_21612_/A`` at 0.350 ns. All five hang on nets that the ECO's own
slew repair had made: ``wire10414``, a BUFx2 that the ECO put on a long net,
did not exist in ``route.odb``. The ECO repairs on the extracted wires of the
routed block, and a net that the repair adds has no extracted wires, so the
repair saw the new buffer's net with no wire at all.

The ECO stage now repairs slew and capacitance once more after its timing
repairs, on the placement estimate of every net, and legalizes the new cells
around the locked old ones (commit 48a7ce8). The estimate on the global
route stopped with RSZ-0074 on nets whose incremental route did not reach
every pin, so the placement estimate was taken.

The second pass found nothing to repair in any of the three modes, each
reading as below in ``build/bfr_part/eco.log``::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
    ---------------------------------------------------------------------
            0 |     +0.0% |       0 |       0 |             0 |     31359
        final |     +0.0% |       0 |       0 |             0 |         0

and the routed partition came out as in RT5: the same 200 cells changed, the
same slacks (setup +8.9 ps at SS, hold +8.3 ps at FF), and the LEF and the
three timing views equal byte for byte. The five pins read, on the final
database::

    Pin          estimate ps   extracted ps
    _21612_/A    217.1         349.7
    _21136_/B    211.0         332.6
    _32793_/A2   142.8         330.2
    wire10417/Y  142.1         328.4
    _21615_/A    160.0         323.5

The estimate sees these nets at less than two thirds of their extracted
slew, so no margin on it reaches them. They need a pass on the extracted
wires after the ECO's route, as a stage of its own, which is the next step
for the partition. The sign-off command's full run on RT6 (SIGNOFF OPEN)
passes the same checks as on RT5 and lists the same two items.
