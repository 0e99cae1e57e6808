Integration notes
=================

Aktaun-BFR is delivered as the top level ``bfr_top`` with four instances of
the hardened partition ``bfr_part``. These notes give what chip integration
and the partition's own closure need beyond the interface note: the port
budgets of the partition, the power assumptions, scan, and the hand-off
views.

Partition port budgets
----------------------

The partition ``bfr_part`` is timed on its own against port budgets taken from
the top floorplan. Every budget counts from the mean arrival of ``core_clk``
at the partition's registers (``at_mean_arrival``), so that the top and the
partition meet at the same reference once the clock trees are built. The
clock period is 909 ps and the setup uncertainty 30 ps, which leaves 879 ps
for each path that crosses the boundary.

Estimates
~~~~~~~~~

The budgets rest on these estimates at the slow corner, from the kit's
Liberty at SS with the 5% derate and from the placed partition:

- clock to output of an LVT flop, about 60 ps, and its setup, about 25 ps
- a repeated M5 to M7 wire, about 0.6 ps per um
- the mask column, which every west or east port crosses on M6, about 55 um
  (the 33.25 um mask macro, the pin channel and the 14.63 um map macro)
- the fakeram setup of 50 ps with its 10% derate, 55 ps

The top floorplan gives the distances. The partitions are 99.09 um high with
5.4 um channels, so the stack is 412.6 um high. The segment register sits at
the store's pin edge, centred on the stack, and reaches the farthest
partition over two partition heights and a channel plus about 40 um across
the west strip, about 250 um in all. The BIST controller and the table path
can sit anywhere in the west strip and the north band, so their wires are
taken as the full stack height plus the same 40 um, about 450 um.

Split
~~~~~

For each interface we add the top's and the partition's estimates, and give
each side half of the slack that remains. The input delay is the top's part,
and the partition keeps the rest.

================ ================================= ====== ====== ======= ======
Interface        Ports                             Top    Part   Budget  Inside
================ ================================= ====== ====== ======= ======
segment          seg_valid, seg_data (in)          240    80     520     359
credit           seg_credit (out)                  255    95     520     359
copy             cp_valid, cp_data (out)           135    100    460     419
stall            cp_stall (in)                     80     60     450     429
tables, BIST     cfg_*, bist_* inputs, mode pins   350    100    560     319
tables, BIST     cfg_ack, cfg_rdata, bist_fail     355    95     570     309
reset            rst_core_n (in)                   330    165    520     359
scan             scan_in (in), scan_out (out)      2290   --     2500    2470
================ ================================= ====== ====== ======= ======

All figures are in ps. "Top" and "Part" are the estimates, "Budget" is the
input or output delay in the partition SDC, and "Inside" is what the
partition has left after the uncertainty (for outputs, from its clock edge to
the pin). Minimum delays are 0 ps at every port.

- The segment bus is the longest top wire of the functional paths. Its top
  estimate is the register's 60 ps, 150 ps of wire and 30 ps for the fanout
  to four partitions. Inside, the bus crosses the west column to the input
  register.
- The copy register drives the adjacency address through the collar and
  table muxes (about 60 ps) to the macro pins (55 ps setup) beside the
  partition, which matches the 325 ps that the architecture gives the whole
  path.
- The reset is synchronous inside the partition and fans out to every
  register, so it needs a tree of about 120 ps on top of the gate and setup.
- ``bist_en``, ``test_mode`` and ``scan_en`` take the table budget wherever
  no case analysis holds them.
- The scan budgets follow the top's 2 ns at its scan pins plus the wire
  from the north band to the farthest partition, and apply at the 5 ns
  shift clock.

Floorplan sizes
~~~~~~~~~~~~~~~

The partition core is as high as a column of two 64x256 mask macros (46.8 um
each) with a middle channel of at least four rows and the macro halos, and as
wide as the cell and macro area at 52% requires. With the synthesised cell
area of 2,466 um2 and 6,576 um2 of macros this gives a core of 179.4 by
96.9 um, and the die adds a 1.08 um margin on every side (181.5 by 99.1 um).
Rows are kept to the centre, between the halos of the two macro columns.

The top core is square. Its height is the stack (412.6 um), one channel and a
21.6 um north band, 439.6 um, and the die adds a 2.16 um margin (443.9 um a
side). Each strip beside the stack is 129.0 um wide.

The budgets rest on estimates and on a typical-only SRAM view, so they are
estimates too, to be checked by flat timing across both levels.

Power
-----

The static IR-drop limit of 3% of the supply per rail is shared as 0.75%
inside a partition and 2.25% at the top, because the drops of the two levels
add. The macro loads at full rate are 4 mW per 64x256, 1 mW per 64x28, 8 mW
per 256x256 and 2 mW per 256x32 macro.

The top's supply sources model each bump as its pad footprint on the M9
straps rather than as a point. We assume bumps of each rail on a 50 um pitch
with a 16 um pad. The partition's supply pins are its M6 straps, which the
top joins from M7.

The partition's static drop, with the workload's power at TT (51.4 mW) and
the macro loads above, is 0.61% on VDD and 0.64% on VSS (run RT5), both at
a map macro. The map macros' M5 straps are twice as dense as the mask
macros' for that reason. The top's bump sources are generated from its grid
by ``make bump-sources`` into ``signoff/bfr_top_sources.toml``, 81 bumps per
rail.

At the top, M9 is 0.4 ohm a square, so the drop is set by how many straps of
each rail a pad covers and how far current runs on M8 to reach a pad column.
With each rail on M8 every 21.6 um and on M9 every 10.8 um, a 16 um pad
covered one or two straps of its rail, and run T6 read 3.44% on VDD and
4.54% on VSS at the partitions' centres, where 51.4 mW each enters through
their M6 pins. Both layers now repeat each rail every 5.4 um, so a pad covers
three straps. A trial analysis of T6's layout with only the grid replaced,
in OpenROAD's static solver with the same loads and pad sources, read 1.17%
on VDD and 1.37% on VSS.

Scan
----

Each partition has 14 scan chains and the top 92 scan pins, of which 56 carry
the partitions' chains (partition p on pins 14p to 14p + 13). The top's own
flops are on pins 56 to 90 (``core_clk``) and 91 (``reg_clk``). The RTL ties
``scan_out`` low, and the flow's stitch replaces the tie with each chain's
end gated by ``test_mode``. The hand-off chain lists are traced in each
level's final database by ``make scan-lists-LEVEL`` into
``build/LEVEL/handoff/scan_chains.txt``. Each chain line gives the name,
clock, scan pins, length and inversion parity (every SDFH stage inverts), and
the flops follow from ``scan_in`` to ``scan_out``. The flush check traces the
database that it simulates in the same way.

The reset synchronisers' flops have an asynchronous reset and no scan twin,
and the synchronisers' first stages are kept out of the chains, so these six
flops of the top are not scanned.

Hand-off views
--------------

``make part`` builds the partition to GDS and writes its abstract
(``bfr_part.lef``) and one timing model per corner (SS, TT and FF) from the
routed database with its extracted parasitics and built clock tree. Each
timing model is written in a session of its own, because with several
corners loaded the fast model takes the slow clock-to-output delays. The
models are written without a driving cell on the clock port, which would
otherwise be counted into every arc.

Each level's ``build/LEVEL/`` then holds ``final.odb``, ``final.gds``,
``final.v`` (the netlist without physical-only cells), ``final.def`` and
``final.spef`` (one extraction, read at every corner). The SDC of each level
is ``flow/LEVEL/LEVEL.sdc``, which selects its mode from ``SIGNOFF_MODE``.

``make handoff`` gathers the views that an integrator needs into
``build/handoff/LEVEL/`` for both levels and then runs ``make
handoff-check``, which reads every view back in a fresh session.

================================ ==============================================
View                             How it is made
================================ ==============================================
``LEVEL.gds``                    the final stage's layout; the top's holds the
                                 partition's layout, merged in by the final
                                 stage
``LEVEL.v``                      the final stage's netlist, without tap, fill
                                 and decap cells
``LEVEL_pg.v``                   ``write_verilog -include_pwr_gnd`` on the
                                 final database, every instance kept for LVS
``LEVEL.lef``                    ``write_abstract_lef``; the partition's is the
                                 one that the top was built on
``LEVEL_{SS,TT,FF}.lib``         ``write_timing_model``, one session for each
                                 corner, without a driver on clocks or inputs;
                                 the top's from its shift constraints with
                                 every mode pin free
``LEVEL.spef``                   the final stage's extraction, read at every
                                 corner, since the kit's rules hold one
``LEVEL_{func,mbist,shift}.sdc`` ``write_sdc`` after the level's SDC in that
                                 mode, one session for each mode
``LEVEL_final_timing.txt``       the final stage's setup and hold figures
``LEVEL_scan_chains.txt``        ``make scan-lists-LEVEL``
``bfr_top_block_chains.txt``     the partition chains that the top passes on
                                 between its own scan pins
``bfr_part_budgets.csv``         the partition's port delays, read from its
                                 three SDCs
================================ ==============================================

The timing models carry the supply pins as inputs without arcs. The checks
and their margins are in ``check/handoff_*``.

``make handoff-check-faults`` breaks one view at a time in copies of
``build/handoff`` and requires each check to fail on it.
