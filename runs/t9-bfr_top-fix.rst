T9: the top's last misses mended on the routed database
=======================================================

Run T8 ended with one setup miss of 3.5 ps at SS, six slew misses, a hold
miss of 4.2 ps at FF in shift that the flow's own final report did not
show, and port skew of 55.5 ps at SS against 45.45 ps. Each of these came
from the ECO itself or was out of its sight, and its script, ``flow/eco.tcl``,
is shared with the partition, whose ECO would then run again and change its
views. T9 adds a stage of the top's own after the ECO, ``flow/fix.tcl``
(commit 0badcc4), and runs it on T8's ECO database, as ``make -o
build/bfr_top/cts.odb -o build/bfr_top/route.odb -o
build/bfr_top/eco_rounds.odb top`` (T8's ``eco.odb`` renamed
``eco_rounds.odb``, the name the ECO's rounds now write). The partition is
RT8's, unchanged; its fix stage is off. T8's ECO had run on a newer
``flow/bfr_top/clock.tcl`` than its tree stage (the change touches only
procedures that the ECO calls), so the next ``make top`` after T9 runs the
top again from its tree stage.

The shift hold miss that the flow's report did not show
-------------------------------------------------------

Sign-off and flat timing read -4.2 ps at FF in shift on
``bist_en$_SDFFE_PN0P_/QN`` into ``u_store.u_mem1.u_macro/we_in``; T8's
``final_modes.txt`` read +7.7 ps. A session that read only the shift mode
on T8's final database and extraction read the same path at -4.16 ps. The
final stage reads func, mbist and shift one after another, and each mode's
SDC sets a case value on the BIST enable register's output in func and
mbist (the mode register) but not in shift; ``read_routed_mode`` clears
the case values on ports only. The value that mbist set (0) therefore
stayed on that pin in shift, every path from the register was off, and the
report read 11.9 ps better than the truth. The ECO's hold repair in shift
read the modes the same way, so it never saw that path either. The new
stage clears that pin before reading each mode. The final stage and the
ECO still read the modes as before, since a change to either script reruns
the partition's stages; on T9 a session that read each mode afresh on the
final database gave the final report's figures to the last digit.

The fix stage
-------------

It reads the ECO's database with its extraction and every mode afresh
(``fix_before.txt``)::

    func   SS setup     -3.5 tns       -3.5 hold     11.5 tns        0.0 ps
    func   FF setup    188.9 tns        0.0 hold      7.7 tns        0.0 ps
    func slew and capacitance violations: 6 0
    shift  FF setup    791.3 tns        0.0 hold     -4.2 tns       -4.2 ps

and mends each miss with the smallest edit it finds, checked in every mode
against floors of 3 ps of setup and hold at the edited cell
(``fix_edits.txt``)::

    swap    hold19264        HB2xp67 -> HB1xp67  func  setup at u_ingress.head_drop_q[3]$_SDFFE_PN0P_/D
    swap    wire20878        HB1xp67 -> BUFx2    func  slew
    swap    wire20880        HB1xp67 -> BUFx2    func  slew
    swap    wire20882        HB1xp67 -> BUFx2    func  slew
    swap    clkbuf_2_1_0_clock_east_root_net12725_regs  BUFx12 -> BUFx16f  port skew
    insert  port_skew_120883           -> BUFx12   port skew on clknet_5_10_0_clock_east_root_net12725
    swap    place8602        BUFx2 -> HB1xp67    shift hold at u_store.u_mem1.u_macro/we_in

- Setup: on the worst path to each setup miss, a delay cell steps down
  while the hold through it keeps the floor. The HB2 below ``input49``
  became an HB1: setup +21.8 ps, hold through it +24.8 ps at FF.
- Slew: a delay cell that drives a pin over the limit becomes a buffer.
  The six pins were on three chains of two HB1 cells each; the first cell
  of each chain drove both its own output net and the next cell's input
  over the limit, so three swaps cleared all six.
- Hold: on the worst path to each hold miss, the last buffer that drives
  that path alone steps up to a delay cell, while the setup through it
  keeps the floor; else a delay cell goes in at the path's last pin with
  setup to spare. ``place8602`` ahead of ``we_in`` became an HB1: +18.9 ps.
- Port skew: each port register later than the mean by more than 5 ps
  inside the limit has its clock path walked back to the port, and the
  net hop with the most wire delay is taken as the cause. A hop of 30 ps
  or more gets a buffer halfway between its driver and the late loads; a
  shorter one a stronger driver. The 33 late ``out_copy3`` registers sat
  behind ``clknet_5_10_0_clock_east_root_net12725``, whose wire from
  (356.9, 65.6) um to the leaf buffers at the die's south-east corner took
  47.8 ps at SS; eight ``u_lane3`` registers sat behind 29.0 ps of wire
  from ``clkbuf_2_1_0_clock_east_root_net12725_regs``.

Only the nets of the changed cells were routed again: 14 nets, 89 markers
in the router's first pass, none from the third. The first round took
about 20 minutes, most of it in detailed routing, which rereads the whole
top in its first pass however few nets are open.

The second round read the first round's extraction
(``fix_round2_before.txt``)::

    func   SS setup     13.6 tns        0.0 hold      9.9 tns        0.0 ps
    func   FF setup    189.1 tns        0.0 hold     -2.0 tns       -4.5 ps
    func slew and capacitance violations: 0 0

The clock edit made the ``out_copy3`` registers earlier, and four scan
links from them into ``u_lane3.g_entry[*].entry_q`` missed hold by up to
2.0 ps in every mode. The round put an HB1 at each of the four SI pins
(``fix_hold_*``), read on the estimate at +9.9 to +14.8 ps, and routed 8
nets with no marker. Clock edits are made only in a round that a later
round checks on extracted wires, so the second round makes none.

First trial, T9a
----------------

The first version of the stage had no driver step for short clock hops
and left the eight ``u_lane3`` registers as they were. On its first
round's extraction the port skew, measured as sign-off measures it (one
corner loaded, the mean midway between early and late, from the SDC's
helper), was 45.4 ps at SS against 45.45 ps, at
``u_lane3.write_select_q[1]``. In a session on that database, a BUFx16f in
place of the BUFx12 ahead of them brought them 7.5 ps earlier at SS, and a
BUFx24 5.5 ps, with setup unchanged and hold at SS 1.3 ps lower; the step was
added. T9a itself stopped at the end of its second round with
``Error: fix.tcl, 610 invalid command name "othing"``: the script had been
edited while the round ran, and OpenROAD reads its script as it goes. It
wrote no database; T9 ran from the start again on the new script.

Final figures
-------------

From ``final_modes.txt`` (a session that read each mode afresh on the final
database read the same)::

    func   SS setup     13.6 tns        0.0 hold      9.9 tns        0.0 ps
    func   FF setup    189.1 tns        0.0 hold      3.0 tns        0.0 ps
    shift  SS setup    627.2 tns        0.0 hold     14.7 tns        0.0 ps
    shift  FF setup    791.3 tns        0.0 hold      3.0 tns        0.0 ps

mbist reads as func. The worst hold is +3.02 ps at FF on
``u_lane3.g_entry[2].entry_q[316]$_DFF_P_/SI``, another scan link from an
``out_copy3`` register, which the second round read at the floor and left.
No pin is over the slew or capacitance limit. Port skew on the final
clock tree, measured as above: 41.3 ps at SS, 34.9 ps at TT and 30.3 ps
at FF, latest ``u_lane0.read_select_q[4]``, none of the 1,472 port
registers over 45.45 ps (T8: 55.5, 51.0 and 47.6 ps).

================================ =============== ===============
Final, extracted                 Run T8          Run T9
================================ =============== ===============
Setup at SS, func                -3.5 ps         +13.6 ps
Hold at SS, func                 +11.5 ps        +9.9 ps
Hold at FF, every mode           -4.2 ps (shift) +3.0 ps
Slew misses at SS                6               0
Port skew at SS                  55.5 ps         41.3 ps
Router markers                   0               0
================================ =============== ===============

T8's hold at FF in shift is the sign-off command's and flat timing's; its
own final report read +7.7 ps, for the reason above.

Own checks and flat timing
--------------------------

On T9's final database (``build/checks_t9``): the scan flush passed 92 of
92 chains (36 chains of the top's 13,118 flops, longest 373), SLVT is
1.2% of the top's cells and 0.7% in all, and the cell check counts 43,778
placed cells at the top and 163,250 in all, with the 38 macros. Flat
timing of RT8 and T9 (``build/flat/summary.txt``), every mode at SS and FF
in sessions of their own::

    mode   corner     setup   setup TNS      hold    hold TNS unconstrained  inputs
    func   SS          18.7         0.0       7.4         0.0             0  complete
    func   FF         187.0         0.0       3.0         0.0             0  complete
    shift  SS         638.1         0.0       7.9         0.0             0  complete
    shift  FF         791.3         0.0       3.0         0.0             0  complete

mbist reads as func. Setup and hold are met in every mode (T8: hold
-4.2 ps at FF in shift); flat hold at FF equals the top's own +3.0 ps, and
flat setup at SS is 5.1 ps better than the top's.

Sign-off run
------------

``signoff run -j 11 --record --out build/signoff/bfr_top_t9
signoff/bfr_top.toml`` on T9 (about 105 minutes), with the own checks,
flat timing and a picture beside it. The pending rows for slack, clocks and
electrical were taken out before the run, since the fix stage's own
figures and a port-skew measure in the sign-off command's manner met them.

- Passed, 28: lock, size, structure, equiv, design, bench, rtl, coverage,
  placement, mutants, grid, lvs, power, drc, crossings, parasitics,
  electrical, slack, corners, macros, ir, clocks, constrained, exceptions,
  sdc, routing, goals and faults.
- slack (60 of 60): setup +13.5 ps at SS on ``out_ready[1]`` into the
  lane 1 gate copy ``u_icg_copy3/ENA``, hold +3.0 ps at FF on the scan link
  ``u_lane3.g_entry[1].entry_q[317]`` to ``g_entry[2].entry_q[316]/SI``,
  in every mode.
- clocks (24 of 24): port skew 41.3 ps at SS, 34.9 ps at TT and 30.3 ps at
  FF against 45.45 ps, latest ``u_lane0.read_select_q[4]``; clock pin slew
  37.7 ps at TT against 60 ps.
- electrical (19 of 19): no pin over, worst slew 0.309 ns at SS on
  ``_36326_/B2``.
- ir: 1.17% on VDD and 1.37% on VSS against 2.25%; power 264.6 mW.
- gatesim: 14 of 24, the ten fault runs that name a macro by path, as on
  T8 (``tool:``).
- levels: open, since the partition's run on RT8 is SIGNOFF OPEN on the
  same tool item.
- record wrote 19 figures, the top's rows in ``runs/signoff.csv`` in place
  of T8's.

The verdict is SIGNOFF OPEN, with 28 checks passed and gatesim and levels
open (T8: SIGNOFF FAIL). The pending row for flat timing was taken out
after the flat run above passed.
