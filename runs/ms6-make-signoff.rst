MS6: make signoff of commit c4d3736, resumed on commit db2f21a
==============================================================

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

The run was in the top's ECO stage when the session's records were
written. Its checkout stays on db2f21a; commit c3f425a, which
widens the ECO's hold margin on paths out of a partition (run MS3's flat
timing), reaches it when the run is resumed, and its top's ECO then runs
from its start. The next
session resumes it in the same clone and build folder.
