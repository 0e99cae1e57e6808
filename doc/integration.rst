Integration notes
=================

Aktaun-BFR is delivered as the top level ``bfr_top`` with four instances of
the hardened partition ``bfr_part``, ``u_part0`` (north) to ``u_part3``
(south). These notes give chip integration what it needs beyond the
interface note (Interface of Aktaun-BFR), which describes the ports,
registers and resets in full.

Both levels pass sign-off on the databases of run MS7, a clean ``make
signoff RELEASE=1`` of one commit (SIGNOFF PASS at each level under the
release bars, the locked limits compared), which the views below come
from. Every figure that rests on the typical-only SRAM views (timing or
power) or on the partition's abstract is marked as an estimate.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into
``build/handoff/LEVEL/``, writes the list of views with their sizes and
checksums to ``build/handoff/views.txt``, and runs ``make handoff-check``.
The views come from each level's final database, which the final stage
writes after routing, the ECO and (at the top) the fix stage, in
``build/LEVEL/`` unless ``LEVEL_HANDOFF_BUILD`` names another build folder.

================================ ==============================================
View                             How it is made
================================ ==============================================
``LEVEL.gds``                    the final stage's layout, the top's with the
                                 partition's own cells placed in, each cell
                                 defined once
``LEVEL.v``                      the final stage's netlist, without tap, fill
                                 and decap cells
``LEVEL_pg.v``                   ``write_verilog -include_pwr_gnd`` on the
                                 final database, every instance kept for LVS
``LEVEL.lef``                    ``write_abstract_lef``, the partition's being
                                 the one that the top was built on
``LEVEL_{SS,TT,FF}.lib``         ``write_timing_model``, one session for each
                                 corner, without a driver on clocks or inputs,
                                 the top's from its shift constraints with
                                 every mode pin free, the partition's setup
                                 and hold values taken again with the derates
                                 as tables over the input slew
``LEVEL.spef``                   the final stage's extraction, read at every
                                 corner, since the kit's extraction rules hold
                                 one process corner
``LEVEL_{func,mbist,shift}.sdc`` ``write_sdc`` after the level's SDC in that
                                 mode, one session for each mode
``LEVEL_final_timing.txt``       the final stage's setup and hold at SS and FF
                                 in every mode
``LEVEL_scan_chains.txt``        ``make scan-lists-LEVEL`` on the final
                                 database (see Scan)
``bfr_top_block_chains.txt``     the partition chains that the top passes on
                                 between its own scan pins
``bfr_part_budgets.csv``         the partition's port delays, read from its
                                 three SDCs
================================ ==============================================

The partition's abstract and its three timing models are written by ``make
part`` from the routed database with its extraction and built clock tree.
Each timing model is written in a session of its own, because with several
corners loaded the fast model takes the slow clock-to-output delays. A
driving cell on a port would be counted into every arc, so the SDCs set
none while a model is written (``set_drive 0`` does not take one away).
``write_timing_model`` times the block without the SDC's derates and gives
each setup and hold check a single value, so the flow takes these values
again with the derates in place, at input slews of 10 to 320 ps, and writes
them as tables over the slew at the pin. The timing models carry the supply
pins as inputs without arcs.

The top's layout leaves the partition's cell empty in def2stream and then
copies in only the partition's own cells. Kit cells and vias that both
levels use are the top's, and they must match the partition's, so every
cell is defined once.

``make handoff-check`` reads every view back in a fresh session:

- each netlist, plain and with supplies, linked against its LEF, Liberty and
  scan chain list
- each extraction against its netlist
- each GDS against its LEF, and the top's against the partition's GDS
- the partition's budget table against its netlist and sign-off
  configuration
- both levels timed on their own views under each written SDC in every
  corner, and the top also flat on the partition's netlist and extraction,
  where the worst slack of the paths that end in the top and of those that
  enter a partition must agree within 15 ps (see below)

``make handoff-check-faults`` breaks one view at a time in copies of
``build/handoff`` and requires each check to fail on it, a kit cell of the
partition put twice in the top's layout among them.

Run H2 ran both on the final top of run MS2. Every view was written and
read back. On the models that the top was built on, entries into the
partitions read up to 44.7 ps more optimistic than flat timing. With the
models written as above the worst slacks read between 12.8 ps more
pessimistic and 9.2 ps more optimistic. The 15 ps margin on them allows for
two limits that remain in the models:

- The partition's clock insertion is taken from an ideal edge at its clock
  pin. The top brings about 36 ps of slew there, so a capture inside reads
  about 8 ps early at SS.
- A clock-to-output arc holds the latest arrival of its output, which at
  SS lies 13 to 37 ps after the earliest. The hold of a path that leaves a
  partition reads up to 50 ps later on the models than flat at SS, and
  39.5 ps on the one with the least flat slack (16.2 ps), so flat timing
  is the reference for those paths.

Port by port, an input with a long wire inside the partition also reads
apart, because the model's pin carries the wire's capacitance and its
checks time the wire again: up to 57 ps pessimistic in setup and 54 ps
optimistic in hold on MS2's top, on pins with more than 58 ps of flat
slack.

On run MS7, whose top was built on these models, ``make handoff`` wrote
every view and ``make handoff-check`` passed every read-back. The top's
worst slacks on the partition's models read within 10.2 ps of flat timing
in every mode at SS, TT and FF (setup into a partition +30.1 ps on the
models, +32.5 ps flat, at SS). ``make handoff-check-faults`` on MS7's views
saw every broken view fail its check with the expected line.

Corners and modes
-----------------

=========== =================== ================================================
Corner      Supply, temperature Used for
=========== =================== ================================================
SS          0.63 V, 100 C       setup and hold in every mode, worst setup
TT          0.70 V, 25 C        power and static IR drop, clock pin slew (60 ps)
FF          0.77 V, 0 C         setup and hold in every mode, worst hold
=========== =================== ================================================

Supplies and temperatures are those of the kit's Liberty files. Slew,
capacitance and port skew are checked at every corner, with the extracted
parasitics. The SRAM macros have a typical view only (0.70 V, 25 C), which
is used at every corner with a 10% derate in place of the 5% on cells and
nets, so every timing figure through a macro is an estimate.

Each level has one SDC, which selects its mode from ``SIGNOFF_MODE``. The
written views hold one SDC for each mode.

======= ================ =========== ============ =========== ==================
Mode    ``test_mode``,   BIST enable ``core_clk`` ``reg_clk`` Use
        ``scan_en``
======= ================ =========== ============ =========== ==================
func    0                0           0.909 ns     10.0 ns     forwarding
mbist   0                1           0.909 ns     10.0 ns     March C-
shift   1                free        5.0 ns       5.0 ns      scan shift, resets
                                                              held at 1
======= ================ =========== ============ =========== ==================

- ``test_mode`` and ``scan_en`` are set by case analysis. The BIST enable is
  a register in the controller at the top and the port ``bist_en`` of the
  partition, held by case analysis in ``func`` and ``mbist`` and free in
  ``shift``, where its own transitions are timed.
- Uncertainty is 30 ps for setup and 8 ps for hold.
- Inputs are driven by a BUFx4 and outputs carry 5 fF. The top holds every
  net to the kit's slew limit of 320 ps.
- The constraints have no multicycle path. Their false paths cover only the
  scan ports outside ``shift`` and the hold checks of the reset pins and
  clock crossings. The reasons are given in the specification, section
  Clocks, resets and modes.

Clocks and resets
-----------------

============== ====== ========================= ==============================
Port           Level  Kind                      Period or minimum length
============== ====== ========================= ==============================
``clk_core``   both   ``core_clk``              0.909 ns, 5.0 ns in shift
``clk_reg``    top    ``reg_clk``, asynchronous 10.0 ns, 5.0 ns in shift
``rst_core_n`` both   reset, active low         4 rising edges of ``clk_core``
``rst_reg_n``  top    reset, active low         3 rising edges of ``clk_reg``
============== ====== ========================= ==============================

The minimum lengths are those of the interface note, section Resets, which
also gives what each reset clears. Both reset pins of the top are
asynchronous, and each is synchronised in its own domain. Only the
synchronised core reset enters the partitions, where it acts
synchronously. In ``func`` and ``mbist`` each reset pin is bounded by 909 ps
from the pin and has no hold check. Under ``test_mode`` the synchronisers
pass the pins straight through.

The two clocks cross only through synchronisers or data qualified by them,
and each direction is bounded by one core period (909 ps) with no hold
check. The partition runs on ``core_clk`` alone.

Every port budget counts from the mean arrival of ``core_clk`` (or
``reg_clk``) at the level's registers, so the top and the partition meet at
the same reference once the clock trees are built. The port registers must
lie within 5% of the period (45.45 ps) of that mean. Run MS7 read 26.3 ps
at SS at the top, with no clock edit after routing, and 37.8 ps in the
partition.

Pins
----

Signals use M6 on the west and east edges and M7 on the north edge. Each
group of pins is spread evenly over its span of the edge.

Outlines
~~~~~~~~

The partition core is as high as a column of two 64x256 mask macros (46.8 um
each) with a middle channel of at least four rows and the macro halos, and as
wide as the frozen netlist's cell and macro area at 52% requires. With its
2,956 um2 of cells and 6,575 um2 of macros this gives a core of 189.1 by
96.9 um, and the die adds a 1.08 um margin on every side (191.3 by 99.1 um).
The outline stays fixed after the RTL freeze, and the RTL of run B3 fills
it to 52.3%. Rows are kept to the centre, between the halos of the two macro
columns.

The top core is square. Its height is the stack of four partitions and three
5.4 um channels (412.6 um), one channel and a 21.6 um north band, 439.6 um,
and the die adds a 2.16 um margin (443.9 um a side, run T1). Each strip
beside the stack is about 124 um wide.

Top level
~~~~~~~~~

============== ========================================= ========= ==========
Interface      Ports                                     Edge      Budget
============== ========================================= ========= ==========
ingress        ``in_valid``, ``in_ready``,               west, M6  380 ps in,
               ``in_desc[63:0]``                                   450 ps out
egress, lane p ``out_valid[p]``, ``out_ready[p]``,       east, M6  380 ps in,
               ``out_copyP[319:0]``                                450 ps out
register port  ``reg_req``, ``reg_we``,                  north, M7 4.5 ns
               ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
               ``reg_ack``, ``reg_rdata[31:0]``
clocks, resets ``clk_reg``, ``rst_reg_n``, ``clk_core``, north, M7 see Clocks
               ``rst_core_n``                                      and resets
test controls  ``test_mode``, ``scan_en``                north, M7 2.0 ns
scan           ``scan_in[91:0]``, ``scan_out[91:0]``     north, M7 2.0 ns
supplies       VDD, VSS                                  M9        --
============== ========================================= ========= ==========

- The ingress pins take 120 um centred on the stack, from north to south
  ``in_valid``, ``in_ready`` and ``in_desc`` from bit 0 to bit 63.
- The pins of lane p lie beside partition p, from north to south
  ``out_valid[p]``, ``out_ready[p]`` and ``out_copyP`` from bit 0 to bit
  319.
- On the north edge the register port takes 5% to 40% of the edge from the
  west, in name order. Clocks, resets and test controls take 46% to 54%, from
  west to east in the order of the table. The scan pins take 60% to 95%,
  ``scan_in`` 0 to 91 and then ``scan_out`` 0 to 91.
- The supplies are M9 straps over the die, fed by bumps (see Power).

Budgets are input and output delays from the mean clock arrival, with
minimum delays of 0. The register port takes the scan pins' 2.0 ns in
``shift``, where it is idle.

Partition
~~~~~~~~~

============== ============================================== ===========
Interface      Ports                                          Edge, layer
============== ============================================== ===========
test           ``scan_in[13:0]``, ``scan_out[13:0]``,         west, M6
               ``scan_en``, ``test_mode``
BIST           ``bist_*``                                     west, M6
tables         ``cfg_*``                                      west, M6
clock, reset   ``clk_core``, ``rst_core_n``                   west, M6
segment        ``seg_credit``, ``seg_valid``,                 west, M6
               ``seg_data[279:0]``
copy           ``cp_stall``, ``cp_valid``, ``cp_data[287:0]`` east, M6
supplies       VDD, VSS                                       M6 straps
============== ============================================== ===========

Each edge's pins fill 1% to 99% of it. They follow one another from north
to south in the order of the table and of each row (``bist_*`` and
``cfg_*`` in name order), and every bus runs from bit 0 at the north. Their
budgets are given under Partition port budgets. The west pins cross the
west macro column on M6. The partition routes on M1 to M6, so the top
routes over it on M7 and above.

Partition port budgets
----------------------

The partition ``bfr_part`` is timed on its own against port budgets taken from
the top floorplan. The clock period is 909 ps and the setup uncertainty
30 ps, which leaves 879 ps for each path that crosses the boundary.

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
reset            rst_core_n (in)                   330    60     570     309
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
- The partition's reset port drives a single register, which resets every
  other register of the partition one edge later. Inside, the port path is
  an input buffer, a short wire and that register's setup.
- ``bist_en``, ``test_mode`` and ``scan_en`` take the table budget wherever
  no case analysis holds them.
- The scan budgets follow the top's 2 ns at its scan pins plus the wire
  from the north band to the farthest partition, and apply at the 5 ns
  shift clock.

The budgets rest on estimates and on the typical-only SRAM view, so they
are estimates too. Flat timing across both levels' final netlists and
extractions checks them: on run MS7 (``make flat-timing``) it read setup
+21.3 ps at SS and hold +12.0 ps at FF in func and mbist (+17.9 ps at
SS), and setup +686.3 ps and hold +12.0 ps in shift, an estimate for the
same reason.

Power
-----

The power figures are those of the sign-off command's power check: the
final netlist with its extraction, at TT in ``func``, on the sustained
stream of the bench's workload run at 0.909 ns. Every macro instance adds a
fixed load at full rate: 4 mW per 64x256, 1 mW per 64x28, 8 mW per 256x256
and 2 mW per 256x32 macro. The top counts each partition at its own run's
power. Because the figures rest on these loads and on the typical-only SRAM
views, and the top's on the partition's abstract as well, all of them are
estimates.

======= ================== ======================================
Mode    bfr_part (run MS7) bfr_top with its partitions (run MS7)
======= ================== ======================================
func    51.2 mW            266.9 mW
mbist   no figure          no figure
shift   no figure          no figure
======= ================== ======================================

No run gives a power or IR-drop figure in ``mbist`` or ``shift``, and none
at SS or FF.

The static IR-drop limit of 3% of the supply per rail is shared between the
levels, because their drops add. The drops below are at the ``func`` power
above, so they are estimates too.

========== ======= ======= ======= =====
Level      Share   VDD     VSS     Run
========== ======= ======= ======= =====
bfr_part   0.75%   0.61%   0.64%   MS7
bfr_top    2.25%   1.17%   1.38%   MS7
both       3%      1.78%   2.02%   --
========== ======= ======= ======= =====

The partition's supply pins are its M6 straps, which the top joins from M7.
At the top, M8 and M9 each carry every rail every 5.4 um. The top's sources
model each bump as its 16 um pad footprint on the M9 straps, with the bumps
of each rail assumed on a 50 um pitch. ``make bump-sources`` generates them
from the grid, 81 bumps per rail.

Scan
----

============= ====== ============ ====================== ==========
Level         Chains Clock        Scan pins              Longest
============= ====== ============ ====================== ==========
bfr_part      14     ``core_clk`` 0 to 13                351 flops
bfr_top, own  35     ``core_clk`` 56 to 90               373 flops
bfr_top, own  1      ``reg_clk``  91                     --
partitions    56     ``core_clk`` partition p on 14p to  351 flops
                                  14p + 13
============= ====== ============ ====================== ==========

Chain counts and lengths are those of the scan chain trace on the final
databases of run MS7, against a limit of 400 flops; the trace counted 624
buffers and delay cells on the partition's scan links and 4,116 on the
top's. Run S1 gave the
``reg_clk`` chain 84 flops at placement. No chain crosses a level or a
clock. The scan flush passed 14 of 14 chains in the partition and 92 of 92
at the top (``make scan-flush-bfr_part scan-flush-bfr_top``, in run MS7's
``make signoff``).

Shift runs in mode ``shift`` with ``test_mode`` and ``scan_en`` high, both
resets deasserted and both clocks at 5.0 ns (200 MHz). The top's scan pins
are timed against ``core_clk``, except pin 91 against ``reg_clk``. In
``func`` and ``mbist`` both controls are low, and ``test_mode`` gates every
``scan_out`` low at both levels. ``test_mode`` also holds the clock gates
open and takes the reset pins past their synchronisers.

The flow's stitch replaces the RTL's tied ``scan_out`` with each chain's end
gated by ``test_mode``. The hand-off chain lists are traced in each level's
final database by ``make scan-lists-LEVEL`` and delivered as
``build/handoff/LEVEL/LEVEL_scan_chains.txt``. Each chain line gives the
name, clock, scan pins, length and inversion parity (every SDFH stage
inverts), and the flops follow from ``scan_in`` to ``scan_out``. The flush
check traces the database that it simulates in the same way.

Six flops of the top are not scanned: the four reset synchroniser flops,
which have an asynchronous reset and no scan twin, and two synchroniser
first stages, which are kept out of the chains (run S1).

Memory BIST
-----------

The register map and the run sequence are in the interface note, sections
Address map and Memory BIST. A run is started over the register port and
runs March C- on all 38 macros at the core clock, timed as mode ``mbist``.
Note that a run leaves every table zero, so tables are written again after
it.

A run took 5,175 core cycles from the start write to done, the drain
included, in the bench's ``mbist`` run, against the limit of 20,000. At
0.909 ns that is about 4.7 us.

Cell counts
-----------

============ ========== ============ ========== ===========================
Level        Estimate   Synthesized  Placed     Runs
============ ========== ============ ========== ===========================
bfr_part     24,000     20,660       26,568     ``make cell-classes``, MS7
bfr_top      16,000     28,134       45,087     ``make cell-classes``, MS7
in all       112,000    110,774      151,359    MS7, with 38 macros
============ ========== ============ ========== ===========================

The counts leave out taps, fillers, decaps and tie cells, and "in all"
counts the partition four times. Synthesis gives about the estimate; the
back end adds delay cells for hold, signal buffers, the clock trees and
the top's clock gate copies. The specification, section Sizes, gives the
counts by class and the corrected planned size of about 151,500 cells.

Open items
----------

- The top does not repeat exactly between builds: placement's mirroring
  step flips a few flops differently from session to session (run D1), so
  MS6's and MS7's tops differ from placement on (top setup +27.2 ps and
  +23.0 ps at SS). The partition repeated to the byte.
- The partition's models still take an ideal clock edge at their clock pin,
  the latest arrival in their clock-to-output arcs and the wire inside at
  their input pins as a lumped load (run H2). The top keeps every path out
  of a partition 45 ps from a hold miss on them, and the hand-off check's
  15 ps margin on the worst slacks holds them to flat timing (MS7: within
  10.2 ps).
- Cell counts are above the estimates (see Cell counts). The top's scan
  chains still follow placement; in clock-gate order its tree stage had
  about 2,000 fewer hold cells (run C5, built to the tree stage only, not
  in the delivered flow).
- No run gives power or IR drop in ``mbist`` or ``shift``, or at SS or FF.
- Mutants survive, one in the partition's control logic (run E1) and three
  at the top (run M1).
