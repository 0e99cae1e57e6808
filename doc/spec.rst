Aktaun-BFR specification
========================

Aktaun-BFR is the set-segmented BIER forwarding engine of one packet pipeline.
It takes a 64-bit header descriptor, splits it into one segment per present
set, runs the forwarding loop of RFC 8279, section 6.1, on each segment, and
emits one copy per neighbor on four 320-bit copy lanes. It is built in ASAP7
at 1.1 GHz (0.909 ns) as a top level ``bfr_top`` and four instances of the
hardened partition ``bfr_part``, ``u_part0`` (north) to ``u_part3``
(south), with 38 SRAM macros, memory BIST and full scan.

What is seen at the ports, the register map and the reset rules are in the
interface note (Interface of Aktaun-BFR). This document gives the
architecture behind them, the clocking, and the floorplan with its derived
sizes.

Data flow
---------

A descriptor enters at the west edge and leaves as copies at the east edge,
at both levels.

.. code-block:: text

   in_desc -> ingress -> segmenter -> store (2 x 256x256) -> segment register
              (west strip)                                      |
                        280-bit segment bus, one seg_valid per partition
                                                                |
              u_part0..3: input register -> slots -> loop C0..C4 -> copy register
                                                                |
   out_copyP <- output register / skid queue <- lane stage + adjacency (256x32)
              (east strip, lane P beside u_partP)

- The ingress checks each descriptor as it is accepted and counts the
  dropped ones. It keeps one working head per partition, holding the
  descriptor whose sets that partition works through, and a queue of
  ``DESC_ENTRIES`` (16) descriptors that some partition has not yet started.
  An idle partition's head loads straight from the accepting edge, so an
  accepted descriptor is worked on in the next cycle.
- Each head holds the store address ``(bsa + i) mod 512`` of its current set
  as a register. The head of the partition that holds a descriptor's lowest
  present set loads ``bsa`` itself. Every head counts the present sets
  below its partition's sets from its own registers in the cycle after it
  loads, and forms any other entry from those counts, so no count lies on
  the input port, queue or issue paths. A head whose entry is not yet
  formed is not offered to the segmenter.
- The segmenter emits one segment per cycle. In its cycle 0 it picks, in
  turn, one head that has a credit of its partition and sends that head's
  address to the store. The store samples it at the next edge, and the
  256-bit bit string lands in the segment register one edge later.
- The segment register drives a single 280-bit bus down the west strip to
  all four partitions, with one ``seg_valid`` per partition.
- Each partition returns a credit when a segment finishes (see Flow control).
- Each lane adds the adjacency word of its partition's copy and drives its
  copy lane.

Set s is served by partition ``s[1:0]`` in its bank ``s[3:2]``, so that
consecutive sets spread over the partitions.

Partition
---------

Slots and arbitration
~~~~~~~~~~~~~~~~~~~~~

A partition holds ``NUM_SLOTS`` segments in flight (7, the sizing
parameter, 4 to 7) and three more in its input queue. A slot holds the
residual bit string, ``ptr``, ``set``, its state and the lowest-set-bit
search of its own residual. The oldest segment of the input queue moves into a
free slot at the next edge.

The loop issues at most one iteration per cycle, so each set bank sees at
most one lookup per cycle. A slot whose first iteration is pending has
priority, and the other ready slots are served round-robin, so that a new
segment is never held behind running ones. A slot is ready when it is busy
and has no iteration in flight.

Loop pipeline
~~~~~~~~~~~~~

An iteration takes exactly five cycles, C0 to C4.

===== ===================================================================
Stage Work
===== ===================================================================
C0    slot select, mux of the selected slot's k and bank, register them
C1    map address k[7:2] to the bank's map macro, which samples at the end
C2    map output, field select by k[1:0], mask address nbr through the
      collar mux, mask macro samples at the end
C3    mask output into the bank's capture register, the slot's residual
      into the C4 residual register, k decoded into two 16-bit one-hot
      halves
C4    bank mux, copy C = R AND F, residual R' = R AND NOT (F OR bit k),
      slot write-back and copy register
===== ===================================================================

Each slot searches its own residual, so the search runs in the cycle after
the write-back, ahead of C0, and C0 only selects. The residual of a slot does
not change while its iteration is in flight, so it is read in C3 and reaches
C4 by a register. The slot writes back at the edge that ends C4, and its
search and C0 in the next cycle see the new residual, so an uncontended slot
issues again five cycles after its last issue. Five ready slots fill the loop
and give one copy per cycle. The other slots hold the next segments, so a
finishing segment is replaced without a gap.

Only C2 runs macro to macro: map clock-to-output (about 240 ps at the slow
corner with the 10% derate on its typical view), a 4:1 select of 7 bits, the
collar mux, wire, and the mask macro's setup. It leaves over 400 ps.

Table operations
~~~~~~~~~~~~~~~~

A table request on ``cfg_*`` takes one C0 issue cycle, in which no slot
issues. It travels down the pipeline in that slot's place and uses the map
macro in the C1 position or the mask macro in the C2 position, so it never
meets a lookup on a macro. Read data are captured in the map capture register
(28 bits, loaded only for BIST and table reads) or in the bank's mask capture
register. A 256-bit mask entry is written from a 224-bit staging register and
word 7.

Copy stall
~~~~~~~~~~

The partition registers ``cp_stall``. While that register is high, C0 issues
nothing, every stage register, capture register and slot holds, no macro is
enabled, and ``cp_valid`` is low. The macros hold their outputs while not
enabled, so the loop resumes exactly where it stopped. Segment loading into
free slots goes on during a stall.

Flow control
------------

No combinational ready crosses a partition boundary. ``out_ready`` is the one
port that feeds logic directly: it enables the lane's output register and
queue read, as a valid/ready receiver expects.

Segment credits
~~~~~~~~~~~~~~~

The top holds ``NUM_SLOTS + INPUT_ENTRIES`` credits per partition (10). A
credit is returned when a segment finishes, at the edge its last transfer is
loaded into the copy register. Returning it when the segment leaves the input
queue would overwrite the queue once all slots were full, so the credit
follows the slot.

The input queue refills a freed slot at the next edge, while the returned
credit brings the next segment five edges after the slot frees. Segments
often finish within a few cycles of each other. A single input register then
left the partition with four busy slots, all in flight, for a cycle at such a
burst (3.99 copies per cycle at seven slots). Segments of random size also
finish in bursts, and with two entries seven of nine random draws of the
workload lost copies in about 2,100 cycles (run B3). Three entries lost
none.
Each entry loads straight from ``seg_data`` behind its own clock gate, whose
enable depends on registered state only.

Partition heads
~~~~~~~~~~~~~~~

Each partition has its own head in the ingress, so a partition with less
work goes on to later descriptors while the busiest one catches up. Every
accepted descriptor is written into the queue entry at the write pointer,
and the pointer moves on only when some partition must wait for the
descriptor, which then keeps one waiting flag per partition. Each partition
prefetches the oldest entry flagged for it into a next register, found by a
search round the ring from the oldest entry, and clears the flag. Entries
are released in order once every flag is clear. A head that frees, because
it was empty or issues its last set, loads its next register, or the
descriptor accepted at that edge when nothing is prefetched or queued for
its partition. The search, the queue enables and the prefetch depend on
registered state and the port handshake only, and the head's load is a
two-way select. The waiting flags, the write pointer and the count are
formed for both outcomes of the descriptor checks, and the checks select
between them last, so the checks and the wait decision run side by side
after the input delay. The count of kept entries also tells whether the
oldest entry is in use.

A partition can therefore run ahead of the busiest one by at most the
queue's 16 descriptors. With segments of random size the imbalance between
partitions is a random walk that grows with the length of the stream, so
the queue is sized on streams of 400 descriptors of 16 sets, about 9,500
cycles each. Sixteen entries gave exactly four copies per cycle on three
such streams, eight entries 3.999 to 4.000 and four entries 3.989 to 3.997
(run B3). A longer stream of random sizes will still find an empty cycle
now and then. A stream whose descriptors load the partitions unevenly on
average stays below four copies per cycle at any depth (figures in the
interface note, Throughput and latency).

The heads are served in turn from the partition after the last one
served, among those with a credit, so a head waits at most three cycles.
In a store table cycle no head is issued, and the turn moves to the head
that was granted, so it is served first in the next cycle. A descriptor's
first head then loses that one cycle alone, and heads offered later never
overtake it.
The head's address is already a register, and the issue path to the store
is the grant and a four-way select.

Lane skid queue
~~~~~~~~~~~~~~~

Each lane has a lane stage (copy register and adjacency read), an output
register at the head, and a skid queue. With the queue empty, the lane stage
goes straight into the output register, so the queue adds no cycle.
The queue entry at the write pointer loads every copy in the lane stage,
queued or not, so that the entries' clock gate enables depend on registered
state only and not on ``out_ready``; a copy that goes straight to the output
register leaves the pointer where it is, so that entry is written again
before it is read. This costs one entry load per copy while the queue is
empty.

The stall loop is counted from the edge d at which the lane's ``cp_stall``
register rises:

- Edge d+1: the partition's stall register rises. The copy register still
  loads at d+1, because its stall register was low in cycle d.
- Edge d+2: the copy register loads no transfer.
- Transfers loaded at d and d+1 reach the lane stage at d+1 and d+2 and the
  queue at d+2 and d+3, and the one already in the lane stage at d enters at
  d+1. At most three transfers therefore enter the queue after d.

On release at edge r, the first new transfer is in the copy register at r+2,
the lane stage at r+3 and the output register at r+4. The queue must feed the
output register at r+1, r+2 and r+3, so it needs three entries at the release.

We stall when the queue count reaches 4 and release when it is 3 or less.
The depth is 4 + 3 = 7 entries of 320 bits per lane. With ``out_ready`` high,
the queue stays empty and the lane never stalls its partition.

Memories
--------

================ ===== ========== ==========================================
Macro            Count Where      Use
================ ===== ========== ==========================================
fakeram7_256x256 2     west strip bit-string store, 512 entries
fakeram7_256x32  4     east strip adjacency, one per lane, entry {bank, nbr}
fakeram7_64x28   16    partitions map, one per set
fakeram7_64x256  16    partitions forwarding bit masks, one per set
================ ===== ========== ==========================================

Every macro sits behind a wrapper and a collar. The collar's BIST mux sits at
the macro pins, in the cycle that forms the address, and every macro output
is captured by a flop that the BIST compare reads:

- Map: the 28-bit map capture register.
- Mask: the bank's capture register, shared with C4.
- Store: the segment register, shared by both store macros.
- Adjacency: a 32-bit capture register, also used by table reads.

The kit ships no behavioural model of the 64x256 and 64x28 macros and only
a typical Liberty view of all four, so the project has its own models (with
a stuck-at cell for the BIST fault tests) and derates the macros by 10%.
Figures that rest on these views are estimates.

Memory BIST
-----------

The March C- controller sits in the west strip. A start closes ingress,
waits until the descriptor queue and every head are empty, every credit
is home and every lane is empty, and then runs March C-: ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0)
⇕(r0), one operation per cycle over 256 addresses, with all-zero and all-one
data. ⇑ runs the addresses from 0 to 255 and ⇓ from 255 to 0. The command (mode, valid, write, address, data bit, clear) is broadcast
on a registered bus to the store collars, to the partitions' ``bist_*``
ports and, through the north band, to the adjacency collars. Each collar
registers the command once, so every macro sees the same sequence a fixed
number of cycles later. The 64-deep macros act on the addresses below 64 and
so see a complete March C- of their own.

The two store macros share the segment register as capture, so they are
tested in two passes: the first with store macro 0 and all other macros, the
second with store macro 1 and the map, mask and adjacency macros again.

Cycle count: 10 operations x 256 addresses = 2,560 cycles a pass, two passes
5,120, plus the command and compare pipelines (at most 30 cycles), against
the limit of 20,000 core cycles. An idle engine measures 5,141 cycles.

The BIST enable is one register in the controller. It drives the collar
muxes without further registers, so that the SDC can hold it by case
analysis: 0 in ``func`` and 1 in ``mbist``.

Register port
-------------

The register port runs on ``clk_reg`` at 100 MHz, asynchronous to the core.

- ``reg_req`` is registered under ``rst_reg_n`` together with address, data
  and direction, so a request never reaches the core while the register
  domain is in reset.
- The registered request level is synchronised into the core. The held
  address and data cross as qualified data, stable while the request is
  high.
- The core's done level returns through a synchroniser. ``reg_ack`` is a
  register that rises on the synchronised done and falls only after
  ``reg_req`` has fallen. A new request is taken only when the synchronised
  done is low.
- Read data are held in the core while done is high and captured by the
  register domain when the synchronised done rises.
- The request can fall before done only on a register-domain reset. The
  core then leaves the access in any state. An access still waiting behind
  a BIST run is cancelled, and one already issued completes in its table
  without an acknowledge.
- Each table (the store, each lane's adjacency table, each partition) takes
  one access at a time. The core keeps a flag per table from issue to that
  table's acknowledge, issues nothing to a table whose flag is set, and
  takes only the acknowledge of the table it is waiting for. The lanes
  acknowledge on four lines through the north band for this reason. A BIST
  start waits until every flag is clear, so a left access never meets the
  March.
- The counters of a partition are read through its loop but are no table,
  so they are issued during a BIST run. Addresses 0x?902 to 0x?FFF of a
  partition's space are decoded in the core as mapping to nothing and
  answer at once.

Clocks, resets and modes
------------------------

=========== =========== ============= =========== ==========
SDC clock   Top port    Partition     func, mbist shift
=========== =========== ============= =========== ==========
core_clk    clk_core    clk_core      0.909 ns    5.0 ns
reg_clk     clk_reg     (none)        10.0 ns     5.0 ns
=========== =========== ============= =========== ==========

- Uncertainty is 30 ps for setup and 8 ps for hold. Derates are 5% on cells
  and nets, early and late, and 10% on the fakeram macros.
- Core and register clocks are asynchronous. Every crossing goes through a
  synchroniser or is qualified by one, and is bounded by a maximum delay of
  one core period.
- Modes are ``func``, ``mbist`` and ``shift``. ``test_mode`` and
  ``scan_en`` are 0 in ``func`` and ``mbist`` and 1 in ``shift``.
- BIST is timed as its own mode, ``mbist``, with the core clock at
  0.909 ns as in ``func``. No functional or March path of a collar or of
  the BIST controller is cut by a false path or a multicycle path. The
  constraints have no multicycle path, and their false paths cover only
  the scan ports outside ``shift`` and the hold checks of the reset pins
  and clock crossings.
- The collar paths through the macro edge are timed in ``mbist`` like any
  other. On the final databases of run MS7 (``make macro-edge-bfr_part`` on
  MS6's partition, which MS7's equals to the byte, and ``make
  macro-edge-bfr_top``, worst over each macro type's pins, estimates since
  the macros' views are typical only):

  ============ ============================= =========== =========== ==========
  Macro type   Path                          Setup at SS Hold at SS  Hold at FF
  ============ ============================= =========== =========== ==========
  64x28 (map)  collar register to macro pin  +447.1 ps   +86.6 ps    +17.2 ps
  64x28 (map)  macro output to capture       +241.8 ps   +163.2 ps   +168.3 ps
  64x256       collar register to macro pin  +95.5 ps    +101.8 ps   +15.8 ps
  64x256       macro output to capture       +390.9 ps   +173.2 ps   +170.6 ps
  256x256      collar register to macro pin  +59.5 ps    +68.3 ps    +12.4 ps
  256x256      macro output to capture       +324.7 ps   +243.3 ps   +217.6 ps
  256x32       collar register to macro pin  +439.4 ps   +79.8 ps    +12.8 ps
  256x32       macro output to capture       +291.0 ps   +212.7 ps   +192.9 ps
  ============ ============================= =========== =========== ==========

  The map (64x28) and mask (64x256) macros sit in the partition, the store
  (256x256) and adjacency (256x32) macros at the top.
- The case value on the BIST enable register leaves the enable's own
  transitions untimed in ``func`` and ``mbist``. They are timed in
  ``shift`` at 5.0 ns. Each happens while the engine is drained and no
  table access or March command reaches the macros. This follows from the
  controller's sequence and is not checked by a bench assertion.
- ``rst_core_n`` and ``rst_reg_n`` are synchronised in their own domains by
  a wrapper with asynchronous assertion. Only the synchronised core reset
  enters the partitions, where it acts synchronously. Each partition
  registers it once at its port and resets its other registers from that
  register, so the reset has a whole cycle to reach registers across the
  partition. A partition therefore enters and leaves reset one edge after
  the top's logic. Nothing is lost at the release, because the top's
  outputs to the partitions stay idle until the top's first edge out of
  reset, and the partitions sample them from the next edge. Under
  ``test_mode``
  the synchronisers pass the pin straight through.
- Both reset pins are bounded by 909 ps from the pin in ``func`` and
  ``mbist``. Scan shift runs with both resets deasserted, so ``shift`` holds
  them at 1 and leaves their paths to the scan flops' functional inputs
  untimed. Timed there, those paths missed 909 ps by up to 231 ps on run
  T6's layout.
- Minimum reset lengths are 4 ``clk_core`` edges and 3 ``clk_reg`` edges.
  The core reset must clear the two-stage synchroniser and one synchronous
  reset edge in every register. The register-domain reset must clear the
  request register, and the core must see the request fall, at most three
  core cycles later, well inside one ``clk_reg`` cycle. The core leaves an
  access on that fall in every state, so a table held by a stopped lane
  does not lengthen the reset.
- ``in_ready`` is its register ANDed with a second copy of the core reset
  synchroniser (``u_rst_ready``), placed beside the port, so that it falls
  with ``rst_core_n`` and no descriptor is accepted at the first edge of a
  reset. The copy may release one cycle apart from the main synchroniser,
  which only holds ``in_ready`` low one cycle longer.
- Clock gates use a wrapper around the kit's ICG cell, with its test enable
  on ``test_mode``. Slot, capture, stage and queue registers are gated.

Each level's clock tree is built from BUFx4, BUFx8 and BUFx12 cells in
leaf clusters of at most 12 sinks within 30 um, to hold the register clock
pins under the kit's slew limit at SS. The SRAM clock pins leave the tree
before it is built and each gets a leaf buffer of its own beside the
nearest register leaf after it, because the tree builder would otherwise
clock them well ahead of the registers. In the routed partition (run RT5)
the registers see 162 to 444 ps of insertion delay, the longest behind the
slot clock gates, and the timing view gives the top 260 to 384 ps at SS
from the clock pin.

At the top, the tree is built in these steps (runs T4 and T5):

- Each clock gate is split into ICGx4 copies, one for every group of at most
  12 of its flops within 24 um, and each copy drives its group directly. The
  tree builder builds no tree below the copies, so every gate sits one cell
  ahead of its flops and the enables keep most of the cycle. A single gate
  over 300 flops had its clock pin about 300 ps ahead of the registers.
- Each scan chain is reordered so that the flops of one clock net follow one
  another, which keeps most scan links between flops of equal arrival.
- The core clock's loads are split by the side of the stack they lie on. Each
  side gets a tree of its own, rooted beside the partitions in its strip and
  fed from the port by BUFx12 repeaters about every 100 um, along the north
  band and down the strip. No clock net then crosses a partition. A single
  tree over the die had its root nets across the partitions, whose M1 to M6
  are closed, and the route took them round the stack (run T4).
- The partitions' clock pins leave the tree and are fed afterwards by a trunk
  of their own: from the port west and south to the middle of the stack with
  a repeater about every 100 um, a north and a south branch, and a buffer
  beside each pin. Their registers follow the view's mean clock path
  (323 ps at SS in run RT7) later.
- The tree builder gives the free flops below each root a tree of their own
  beside the clock gates' tree. These two branches are balanced first, then
  the two trees and the partitions, on a global route, in the tree stage
  and again on the route stage's own global route. Delay buffers go ahead
  of each branch, tree root or partition pin that is more than half a
  buffer's delay early. In run T6 every group lay between 704 and 737 ps at
  SS on the route.
- The global route's estimate does not hold once the wires are extracted:
  on T6 the east tree came out 77 ps earlier than estimated and the west
  33 ps. The ECO's first round therefore measures the two trees and the
  partition pins again on the extracted wires and adds delay buffers at a
  tree's root, or at a partition pin that is a whole buffer's delay early.
  In run T7 both trees and all four partitions then lay between 769 and
  778 ps at SS.
- The port registers must lie within 5% of the period (45.45 ps) of the
  mean clock arrival at every corner. After the ECO, the top's fix stage
  walks the clock path of each port register more than 40.45 ps after the
  mean (5 ps inside the limit; registers as early are not handled) back to
  the port and takes the net hop with the most wire delay as the cause: a hop of 30 ps or more gets a clock buffer halfway between its
  driver and the late loads, a shorter one a stronger driver. In run T9 the
  33 latest egress registers sat behind 47.8 ps of wire to the die's
  south-east corner and eight lane registers behind 29.0 ps; port skew went
  from 55.5 to 41.3 ps at SS.

Register leaf nets that spread over 60 um get a buffer for each 30 um group,
and the SRAM clock buffers stand at their macros' pins, so that every clock
pin stays under the 60 ps slew limit at TT.

Scan
----

Full scan is inserted by the project's own script, which swaps flops for
SDFH cells and stitches chains by location. At the top the tree stage then
reorders each chain by clock net (see the clock trees above). Chains hold at
most 400 flops, stay inside one level and one clock, and never end on a
synchroniser's first stage. Scan outputs are gated by ``test_mode``.

The chain counts keep about 10% margin over 400 flops a chain. A partition
had 4,818 flops at the first synthesis, which need 13 chains, so K = 14; with
the third input entry it has 5,192, at most 371 a chain. The top had 13,066
flops of its own and 36 chains. The partition heads bring it to about
14,180 flops on ``core_clk`` and 84 on ``reg_clk``, which need 36 chains and
one, so it has 39 and one, 40 in all, and with the partitions' 56 chains
N = 96 pins on the north edge.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle about twice as wide as tall. Its macro area is
4 x 33.25 x 46.8 + 4 x 14.63 x 6.0 = 6,575 um2. The core is as high as a
column of two mask macros with a middle channel of four rows and the halos,
96.9 um, and as wide as 52% utilization of the frozen netlist's cells and the
macros needs. Those cells take 2,956 um2, so the core is 189.1 x 96.9 um
(aspect 1.95) and the die adds a 1.08 um margin on every side, 18,953 um2.
The outline stays fixed after the freeze, so a later change of the cell
area moves the utilization. The RTL of run B3 synthesizes to 3,014 um2 of
cells, 52.3%. The scan swap then raises the cell area by about 12%.

- The four mask macros stand in two columns near the west and east edges. The
  west pair is mirrored (MY) so that every pin edge faces the central logic.
- Each map macro sits beside its mask macro's pin edge.
- Slots, search and copy logic fill the centre.
- Segment, table, BIST, scan, clock and reset pins enter on M6 at the west
  edge and cross the west column over the macros. Copy pins leave on M6 at
  the east edge.
- The partition routes on M1 to M6, and its supply pins are M6 straps.

Top
~~~

The partitions stack north to south with plain channels of at most 12 um.

- The west strip holds ingress, segmenter, BIST controller and the two store
  macros, mirrored so that their pins face east and centred on the stack, so
  that the segment register drives the 280-bit bus at most about two
  partition heights in one cycle.
- The east strip holds each lane beside its partition, with its adjacency
  macro facing west.
- A north band above the stack holds the register port, the scan pins and
  the registered path that carries table and BIST traffic from the west strip
  to the east strip, since the partitions block M1 to M6 and M7 runs north to
  south.
- Four partitions of 99.1 um and three channels of 5.4 um make a stack of
  412.6 um. A 21.6 um north band and a channel above the stack give a core
  of 439.6 um, and the core is square, so each strip beside the stack of
  partitions about 190 um wide is about 125 um wide. The die is 443.9 um on
  a side.
- Signal routing goes up to M7. M8 and M9 carry the power mesh over the whole
  die.

The static IR-drop limit of 3% per rail is shared as 0.75% inside a partition
and 2.25% at the top, since the drops of the two levels add.

Sizes
-----

The estimates are 24,000 cells per partition and 16,000 for the top. The lane
skid queues add 4 x 7 x 320 flops to the top, so the top is expected well
above its estimate.

``NUM_SLOTS`` was set from synthesis. Six slots with one input register
synthesized to 16,700 cells and missed the workload rate (3.93 copies per
cycle). Seven slots with two input entries reach four copies per cycle in the
workload's equal-size phase and synthesize to 20,746 cells (4,909 flops), the nearest to the 24,000-cell
estimate within the range, so ``NUM_SLOTS`` is 7.

The partition heads (section Partition heads) add the 16-entry descriptor
queue, four heads and four next registers to the top, and the third input
entry adds 280 flops to each partition. Synthesis of the RTL of run B3
gives the partition 20,546 cells (5,192 flops) and the top 34,552 cells
(14,253 flops), against 20,660 and 28,134 in the table below.

Corrected size
~~~~~~~~~~~~~~

Synthesis stays near the estimate, and the back end adds cells that the
estimate leaves out. The counts below are those of run MS7 (a clean ``make
signoff`` of commit 709348c), by ``make cell-classes`` on its synthesized
netlists and its final databases; taps, fillers and decaps are left out,
and "in all" counts the partition four times.

=================================== ========= ========= ========= ========= =========
Class                               bfr_part  bfr_part  bfr_top   bfr_top   in all
                                    synth.    final     synth.    final     final
=================================== ========= ========= ========= ========= =========
Flops, scan flops and latches       4,909     4,909     13,124    13,124    32,760
Logic                               13,787    13,801    11,199    11,235    66,439
Buffers and inverters, signal       1,922     5,149     3,767     10,783    31,379
Delay cells                         0         1,960     0         7,836     15,676
Buffers and inverters, clock        0         707       0         898       3,726
Clock gates                         42        42        44        1,211     1,379
Total                               20,660    26,568    28,134    45,087    151,359
=================================== ========= ========= ========= ========= =========

The corrected planned size is therefore about 151,500 standard cells with
the 38 macros: 26,600 for each partition and 45,100 to 45,400 for the top
(run MS6's top had 45,353, MS7's 45,087). Synthesis
gives 110,774 against the estimate of 112,000; the rest is:

- Delay cells for hold: on scan links between flops of different clock
  leaves (the top's chains still follow placement, not the clock gates;
  with the partition's order, run C5 had about 2,000 fewer at the top's
  tree stage), on paths
  out of a partition, which the top keeps 45 ps from a hold miss on the
  partition's models because flat timing read their hold up to 28.9 ps
  lower (run MS3), and on ports with short minimum input delays.
- Signal buffers: port buffers, repeaters on the top's long wires across a
  439.6 um core, and slew repair.
- The clock trees, and at the top the copies of each clock gate for groups
  of at most 12 nearby flops (``flow/bfr_top/clock.tcl``), so that every
  gate is one cell ahead of its flops.

No function was cut and no cell was added to reach a count.

RTL freeze
----------

The RTL was frozen at commit 576ced2.
At the freeze the bench covers 100% of the RTL's lines and 99.6% of its
branches at the top (98.9% in the partition's configuration), as the
sign-off command measures them. The one branch not taken is the scan bypass
of the reset synchroniser (``test_mode`` high), which only the scan flush
simulation drives. Coverage runs in CI from the freeze on.

The partition outline at the freeze is a core of 189.1 x 96.9 um (die
191.3 x 99.1 um), at 52.0% utilization of the synthesized cells and the
macros. Later changes keep that outline. A later RTL change must give its
reason in its commit message: a report, a review finding or a failing test.

Changes after the freeze:

- The lane queue entries' clock gate enables no longer depend on
  ``out_ready`` (``rtl/top/bfr_lane.sv``). Reason: run MS1's top missed
  setup by 19.6 ps at SS on ``out_ready[1]`` through five buffers to about
  50 clock gate copies of lane 1's entries, and run T9 met the same path by
  only 13.5 ps. The partition's RTL and outline are unchanged.
- In each lane, ``out_ready`` only selects between next states formed from
  registers for each of its values, in kit cells that synthesis keeps
  last (``rtl/top/bfr_late_select.sv``). Reason: the same path family read
  +13.5 ps (T9), -19.6 ps (MS1) and +3.8 ps (T10) on builds of the same
  scripts, and ``out_ready`` still ran up to seven cells deep. It is now
  two cells deep to every endpoint. The lane's cycle behaviour is unchanged,
  which ``check/lane_equiv.sh`` proves against the lane before it
  (run L1).
- The register core's table handshake, the BIST start condition, the
  core's decode of a partition's unmapped addresses, and the gating of
  ``in_ready`` by a copy of the core reset synchroniser (commit 67e9bb3).
  Reason: faults against the interface note's reset and register rules.
- Each partition has its own head in the ingress, fed from a queue of 16
  descriptors, and the segmenter serves the heads in turn
  (``rtl/top/bfr_ingress.sv``, ``rtl/top/bfr_segmenter.sv``). The partition
  input queue holds three segments (``INPUT_ENTRIES``), so the partition's
  RTL changed too. Reason: the workload run with random segment sizes read
  4.2955 copies per ns against at least 4.4 (run B2); it now reads 4.4004
  (run B3).
