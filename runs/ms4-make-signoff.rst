MS4: make signoff of commit 92a992e, stopped after its partition
=================================================================

``make signoff THREADS=8`` of commit 92a992e ran in a fresh clone that
reaches the limits' locked copy, from 17:05 UTC. It was the first clean
build with the partition's chains in clock-gate order (run C3), the hold
buffers beside their loads (run E2) and the partition's models with the
derates and input slew tables (run H2). A ``make part`` of commit d82ba8c,
whose flow files are the same, had run synthesis, floorplan and grid in
the same clone and build folder a few minutes before, and ``make signoff``
kept those three stages by their content keys.

Partition
---------

The partition built to GDS and its views in 3,686 s (MS3: 4,764 s)::

    eco_before.txt          func SS setup  -17.6  hold FF +10.5   (route extraction)
    eco_round2_before.txt   func SS setup  -10.9  hold FF +12.2   (first round's extraction)
    final_modes.txt         func SS setup  +12.3  hold FF +12.1   (every mode)

Its first ECO round changed 31 cells and its second 5. The three timing
models took 3 to 3.5 minutes each (10 minutes in all), most of it in taking
the 1,432 setup and hold values again with the derates.

The partition's sign-off run failed two checks::

    FAIL  electrical   18 of 19 items passed, 358 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
    FAIL  record       19 of 20 items passed, 0 s
            fail cell_area_um2: 3947.4, recorded as 4148.4 (within 83)
    SIGNOFF FAIL bfr_part (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels

Everything else passed, the lock among them. The record's cell area is
MS3's, 4.8% above this build's, which run C3's order explains.

Cause and fix
-------------

The RTL leaves ``scan_in`` unread, so ``buffer_ports`` puts no buffer on it,
and the stitch connects the port straight to its chain's first flop. On
every earlier build the hold repair had put a delay cell on each of those
links (MS3: ``hold9302`` on ``scan_in[5]``). In the clock-gate order the
first flop of chain 5 needed none, and the port met the flop directly.
The stitch now puts a BUFx2 beside the first flop of any chain whose
port reaches it unbuffered (commit cd4baca). On the place stage of this
partition with the change, every ``scan_in`` port drives such a buffer, the
floorplan check passes (14 chains, longest 351 flops) and the flush passes
14 of 14 chains.

The top had reached its tree stage on this partition's views. Since the
partition changes with the fix, the run was stopped at 18:24, and run MS5
started from a fresh clone of commit cd4baca.

=============================== ============================
Figure                          Partition of MS4
=============================== ============================
Build, 8 threads                3,686 s
Placed cells                    26,521 (MS3: 29,248)
Cell area                       3,947.4 um2 (MS3: 4,148.4)
Setup at SS, every mode         +12.9 ps (sign-off run)
Hold at FF, every mode          +12.1 ps (sign-off run)
Port skew                       26.2 ps (limit 45.45)
IR drop                         0.64% (limit 0.75%)
Sign-off run                    FAIL: electrical, record
=============================== ============================
