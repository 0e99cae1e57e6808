E2: hold buffers beside their loads
===================================

The partition of run MS3 (``make signoff THREADS=8`` of commit 5be9743)
met setup by 3.6 ps at SS before its first ECO round, and read -125.3 ps
(TNS -318.0 ps) on the extraction of that round's route. The second
round's setup repair took it back to +16.3 ps before routing and the final
stage read +16.1 ps, so the partition met timing, but only because a later
round repaired what the first one broke. The top showed the same on MS2's
routed top taken through the current ECO in a scratch build: +16.3 ps
before the first round, -89.7 ps after it.

Cause
-----

The worst path after MS3's first round, read from ``eco_round1.odb`` with
its extraction::

    Startpoint: seg_data[268] (input port clocked by core_clk)
    Endpoint: u_slots.entry_word[548]$_DFF_P_
         8.7   31.8   16.3  909.0 v seg_data[268] (in)
        13.3  237.3  216.3 1125.4 v hold10284/Y (HB4xp67_ASAP7_75t_R)
         0.7   19.4   73.3 1198.6 v input247/Y (BUFx2_ASAP7_75t_L)
         1.2   42.2  113.9 1312.5 v hold10285/Y (HB4xp67_ASAP7_75t_R)
                            -124.8   slack (VIOLATED)

The port is at x = 0 um and its input buffer ``input247`` at x = 122 um,
on the inner side of the west macro column. The hold repair placed
``hold10284`` at x = 61 um, between driver and load, so a delay cell drove
half the wire to the input buffer, and its 216 ps came to light only on
the routed extraction. A probe session of the same repair on the routed
database placed a buffer on the same net at the same point (a BUFx2 in its
first pass, with 11.9 fF of estimated wire), whose load then read +137.9 ps
of setup slack, so the setup check that follows each hold pass (run E1)
kept it. How the cell became an HB4xp67 in the round itself was not traced.
The hold miss behind it was small: ``u_slots.entry_word[268]`` read +9.6 ps
of hold at FF against the repair's 12 ps margin, and two HB4xp67 cells went
onto the shared input path.

On the top the worst path after the first round was ``in_valid`` into
``u_ingress.tail_desc_q[19]``, with an HB4xp67 at 273.2 ps driving 7.7 fF
from the input buffer's location to the hold pad cells at the register.

Fix
---

After each hold pass, ``flow/eco.tcl`` moves every new buffer to the middle
of its loads before the setup check, from the last buffer of a chain back
to the first. The long wire then stays on the driver that had it before
the repair, and the delay cell drives a short net, where an estimate
without extraction costs little. The detailed placement at the end of the round legalizes the
buffers from there.

Run
---

MS3's partition from its route stage (its build folder copied with the
stage keys) through ``make build/bfr_part/eco.odb`` and ``final.odb`` with
``THREADS=4``, with the new ``flow/eco.tcl`` and otherwise commit
10a83ec. The same path after the first round::

        23.7   67.6   42.8  935.5 v seg_data[268] (in)
         0.6   32.4  132.8 1068.4 v hold10284/Y (HB4xp67_ASAP7_75t_R)
         1.0   11.5   29.2 1097.6 v input247/Y (BUFx2_ASAP7_75t_L)
         1.3   43.3  112.8 1210.4 v hold10285/Y (HB4xp67_ASAP7_75t_R)
                            -22.8   slack (VIOLATED)

``hold10284`` now sits at x = 122.1 um beside the input buffer, and the
port's own driver takes the wire.

============================================ =========== ===========
Figure (ps, setup at SS, hold at FF)         MS3         E2
============================================ =========== ===========
First round, cells changed, nets routed      36, 77      36, 77
Setup after the first round's route          -125.3      -23.3
TNS after the first round's route            -318.0      -34.1
Second round, cells changed, nets routed     8, 16       3, 6
Final setup, every mode                      +16.1       +13.5
Final hold, every mode                       +12.0       +12.1
Router markers, antenna violations           0, 0        0, 0
============================================ =========== ===========

MS3 ran at 8 threads and E2 at 4, so the two finals differ in routing as
well as in the fix.

Open
----

- The repair still spends two HB4xp67 cells, about 245 ps at SS, on a
  2.4 ps hold miss, and the first round still loses 23.3 ps that the second
  round repairs. The choice of delay cell is OpenROAD's; we have not found
  a setting that makes it take a smaller one.
- The fix has run on the partition only. The top's ECO and fix stages have
  not run with it.
