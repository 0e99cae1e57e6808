MS12: the ingress checks selected last
======================================

Run MS11's top missed setup at SS on paths from ``in_desc`` through the
descriptor checks, ``keep``, the wait decision and ``allocate`` into the
ingress queue's count, write pointer and used flags::

    cts_modes.txt    func SS setup -38.5   tns -131.8
    fix_before.txt   func SS setup -28.4   tns -681.7   (ECO's second round, extracted)

The checks (two OR4 levels and an inverter on ``in_desc``) and the wait
decision (the descriptor's sets, the head's free state and ``issue_part``)
ran one after the other ahead of the queue's registers, about 385 ps of
logic after the 380 ps input budget. The fix stage steps only delay
cells, so it could not close them.

RTL change
----------

Commit 749fd84 forms the waiting flags, the write pointer and the count
for both outcomes of the checks and lets the checks select last, through
``bfr_late_select``, which synthesis keeps as the final mux. The wait
decision no longer takes the checks. The count of kept entries replaces
the used flags. A loading head's first-entry flag is formed from the next
register and from the input descriptor apart, selected by the registered
``next_valid_q``. ``yosys sat -prove`` showed the nibble form of that
flag equal to the old lowest-bit form for every ``spv``, and the proof
failed on a broken variant. The proof is not part of the flow.

The top bench passed 16 of 16 runs with the figures of the README (4.4004
copies per ns, first copy 11 cycles, 12 at worst in the store-read sweep,
loop 5, March C- in 5,239 cycles). The mutant check drew a new survivor
on the first-entry flag of partition 2 from bank 3, which no latency run
measured, since the run's descriptors had their lowest set in partitions
0 and 3 alone. Commit 4058442 measures every set alone, and a descriptor
of set 14 then gave its first copy 13 cycles after its accept on the
mutant bench against 12 allowed.

Layout
------

The partition's RTL is unchanged since run MS11, and ``make part
THREADS=8`` built it again from an empty build folder.
The partition came out as in run MS11 (``final_modes.txt``: func SS
setup +18.3 ps, FF hold +10.3 ps), and its sign-off run (``-j 6``, beside
the top's flow) gave SIGNOFF PASS with 30 checks, its ``record`` check
21 of 21 against run MS11's figures.

First top, commit 749fd84
-------------------------

The top synthesized to 34,622 cells. Placement repaired its ideal-clock
setup from -69.2 ps (``u_ingress.write_q[2]``) to +6.2 ps, and the tree
stage read::

    cts_modes.txt   func  SS setup -52.3  tns -18223.1  hold +18.9
                    mbist SS setup -48.1  tns -15051.4  hold +16.6
                    func  FF                            hold  +2.1

The worst paths now start at ``in_valid``::

    in_valid (in)  1109.9  (380 ps budget after the port registers' mean clock, 715 ps late-derated)
    input64/Y      1135.2  BUFx12f, then 45 ps of wire
    _38281_/Y      1223.1  NAND2 (push)
    OA211, OR3, NOR2, OR3, OR2, XNOR2       1467.6  the wait decision merged into write_q + 1
    AND2, AO21, AND2                         1527.8  the checks' select and the reset
    u_ingress.write_q[3]/CLK 618.5 ps (early-derated), slack -48.1

Synthesis had folded ``wanted ? write_q + 1 : write_q`` into an
increment whose carry-in is ``wanted``, so the wait decision ran through
the whole carry chain, and the count had the same form. The queue's
entries took ``push`` as their write enable, 720 flops behind
``in_valid`` (``u_ingress.entry_q[394]``, -38.9 ps). The capture clock of
the west strip's registers lies about 97 ps before the late-derated
launch reference, as in run MS11, since 5% OCV on about 680 ps of
insertion delay has no common path to remove with an input port.

The run was stopped at its route stage, since no later stage repairs
logic depth on these paths.

Second top, commit 96cdfae
--------------------------

Commit 96cdfae selects the wait decision through ``bfr_late_select``
between the sums and the held values, inside the checks' select, and
writes the free entry at the write pointer in every cycle unless the
queue is full, so the entries' enables depend on registered state alone.
The bench passed 16 of 16 runs with the same figures, coverage and
mutants passed (four survivors, those of run M2), and the top
synthesized to 34,563 cells. ``.ci/run`` with an empty ``HOME`` from a
clean clone of commit 749fd84 passed in 1,756 s beside the top's flow.

Placement repaired its ideal-clock setup from -93.1 ps (a lane's
``read_select_q``) to +6.2 ps. The tree stage read::

    cts_modes.txt   func  SS setup -40.4  tns -463.7  hold +13.8
                    mbist SS setup -40.4  tns -485.4  hold +15.0
                    func  FF                          hold  +7.8
    port registers  mean 707.6 ps, from 674.5 to 726.9, port skew 33.1 ps

The TNS fell from -18.2 ns to -0.46 ns. In the stage's path report the
ingress inputs now pass (``in_desc[53]`` to ``u_ingress.write_q[3]``
+24.2 ps, ``out_ready[0]`` to ``u_lane0.u_out_gate`` +20.8 ps), and the
worst path runs from the core reset synchroniser ``u_rst_core.sync_q``
in the west strip to ``u_lane3.read_select_q[0]`` in the east strip
(-40.4 ps), the reset's fanout across the die. Its cause was not worked
out further before this record was written.

The route stage repaired the global route, with no overflow, to::

    route_modes.txt  func/mbist SS setup -12.4  tns -46.4  hold +12.9
                     FF                                    hold  +9.7

The worst endpoints there are ``u_lane3.read_select_q[0]`` on the core
reset (-12.4 ps), ``u_ingress.g_part[3].head_addr_ok_q`` from ``in_desc``
(-5.4 ps) and ``in_ready`` (-1.1 ps). Run MS11 read -40.0 ps (TNS
-1.15 ns) at the same point. The stage holds 64,574 cells at the top
(cell area 9,710 um2).

The detailed route's extraction, before the ECO, read::

    eco_before.txt  func/mbist SS setup -1.2  tns -1.2  hold -24.0
                    FF                                  hold  -9.9
                    slew and capacitance 0 over

Not run in MS12
---------------

The work landed while the second top was in its ECO's first round, so
the top's ECO, fix and final stages, its sign-off run, flat timing,
the hand-off views, the top's scan flush and floorplan check, the
four-state run, the SLVT share and the cell counts on the final
databases had not run. The top's
setup at SS stays in ``signoff/pending`` with the tree stage's figure.
