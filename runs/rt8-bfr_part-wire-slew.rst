RT8: a buffer along wire-bound nets in the partition's last ECO round
======================================================================

Run RT7 left one pin over the 0.32 ns slew limit at SS, ``_21615_/A`` on
``net3533``. Its driver, a BUFx6f, has 45 ps of slew at its own output, and
the pin 140 um away reads 323 ps on the first round's extraction, so the slew
is the wire's. ``repair_design`` counted the pin in the second round and
changed nothing there (``eco_round2.log`` of RT7)::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 5 nets.
    ...
    [INFO RSZ-0034] Found 1 slew violations.

The last ECO round now runs ``report_check_types -max_slew`` at SS with the
limit lowered to 90% after ``repair_design``, and gives each input pin still
over it a BUFx4f of its own halfway between its driver and the pin (commit
651cfc9). The route stage and the first round are unchanged and reproduced
RT7's first round (200 cells changed). In RT8 the second round read, in
``eco_round2_wire_slew.txt``::

    _21615_/A                             288.00  323.47  -35.47 (VIOLATED)

and split that one net (``eco: 1 nets split for slew along the wire``, five
cells changed in all). The route ended with no marker.

========================== ============== ==============
Sign-off                   RT7            RT8
========================== ============== ==============
Setup at SS                +18.5 ps       +15.3 ps
Hold at FF                 +8.9 ps        +10.6 ps
Slew misses at SS          1, 0.325 ns    none
Static IR drop, VDD, VSS   0.61%, 0.64%   0.61%, 0.64%
Placed cells               29,867         29,868
Verdict                    OPEN           OPEN
Open checks                electrical,    gatesim
                           gatesim
========================== ============== ==============

The sign-off command's full run on RT8 (``build/signoff/bfr_part_rt8``)
failed electrical only on its pending row, which no longer had anything to
cover. With the row removed, a run of ``electrical`` alone passed 19 of 19
items, and a second full run (``build/signoff/bfr_part``) gave SIGNOFF OPEN
with 28 checks passed and gatesim alone open. The other 27 checks passed, ``record`` among them against
``runs/signoff.csv`` of run RT5. The gate-level fault runs that name a
partition macro still plant no fault (``tool:``, tried again on signoff
1.6d). The scan flush on RT8's final database passed 14 of 14 chains.

The partition's Liberty views changed in their area line and its abstract
in a few shapes, so the top was built again on them (run T7).
