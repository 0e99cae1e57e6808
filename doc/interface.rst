Interface of Aktaun-BFR
=======================

Aktaun-BFR takes 64-bit BIER header descriptors at its west edge and
delivers forwarding copies on four 320-bit copy lanes at its east edge. Tables
and memory BIST are reached through a 32-bit register port that runs on its
own clock. This note gives what is seen at the ports of ``bfr_top`` and of
the hardened partition ``bfr_part``, in enough detail to verify the design
from its ports.

All core-domain ports are sampled and change at the rising edge of
``clk_core`` (0.909 ns). Register-port signals belong to ``clk_reg``, which
is asynchronous to ``clk_core``. ``clk_reg`` may run at any frequency up to
100 MHz and may stop between requests.

Top-level ports
---------------

============== ===== ====== ======== ==========================================
Port           Dir   Width  Clock    Description
============== ===== ====== ======== ==========================================
clk_core       in    1      --       core clock, 1.1 GHz
rst_core_n     in    1      async    core reset, active low
clk_reg        in    1      --       register port clock, up to 100 MHz
rst_reg_n      in    1      async    register port reset, active low
in_valid       in    1      core     descriptor valid
in_ready       out   1      core     descriptor ready
in_desc        in    64     core     header descriptor
out_valid      out   4      core     copy valid, one bit per lane
out_ready      in    4      core     copy ready, one bit per lane
out_copy0..3   out   320    core     copy of lane 0 to 3
reg_req        in    1      reg      register request
reg_we         in    1      reg      write (1) or read (0)
reg_addr       in    16     reg      word address
reg_wdata      in    32     reg      write data
reg_ack        out   1      reg      register acknowledge
reg_rdata      out   32     reg      read data, valid while reg_ack is high
scan_en        in    1      core     scan shift enable
test_mode      in    1      --       test mode, static
scan_in        in    96     core     scan chain inputs
scan_out       out   96     core     scan chain outputs
============== ===== ====== ======== ==========================================

In functional use ``test_mode`` and ``scan_en`` are held low.

Formats
-------

Descriptor (``in_desc``), most significant field first:

========= ======= =============================================
Field     Bits    Meaning
========= ======= =============================================
spv       63:48   set-presence vector, bit s set means set s present
ptr       47:28   pointer, carried unchanged to every copy
bsa       27:19   store address of the first present set's bit string
ttl       18:11   time to live
bsl       10:7    bit string length code, 3 for 256 bits
reserved  6:0     must be zero
========= ======= =============================================

Copy lane word (``out_copyP``):

======== ======== ===================================================
Field    Bits     Meaning
======== ======== ===================================================
label    319:300  adjacency label of the neighbor
port     299:288  egress port of the neighbor
bits     287:32   bit string of the copy
ptr      31:12    descriptor pointer
set      11:8     set identifier
nbr      7:2      neighbor index within the set's bank
last     1        final transfer of the segment
null     0        transfer closes the segment and carries no copy
======== ======== ===================================================

A null transfer has ``bits``, ``nbr``, ``label`` and ``port`` equal to zero,
and ``last`` set.

Forwarding
----------

Descriptor checks
~~~~~~~~~~~~~~~~~

An accepted descriptor is dropped, with no segment and no copy, when any of
these holds. It is counted once, under the first cause in this order:

#. ``ttl`` is 0 or 1 (counter ``DROP_TTL``)
#. ``bsl`` is not 3 (counter ``DROP_BSL``)
#. ``reserved`` is not zero (counter ``DROP_RSVD``)
#. ``spv`` is zero (counter ``DROP_EMPTY``)

Segments
~~~~~~~~

A descriptor that passes the checks is split into one segment per set whose
``spv`` bit is set. The i-th present set (counting from 0) takes its 256-bit bit string from store entry ``(bsa + i) mod 512``.
Set ``s`` is served by partition ``s[1:0]`` in its bank ``s[3:2]``, and its
copies leave on lane ``s[1:0]``.

Forwarding loop
~~~~~~~~~~~~~~~

Each segment runs the loop of RFC 8279, section 6.1, on its own residual
bit string R, which starts as the segment's bits. One iteration does the
following, with bank b = ``set[3:2]`` of partition ``set[1:0]``:

#. k is the lowest set bit of R (bit 0 is the least significant bit of the
   256-bit string).
#. The map entry ``MAP[b][k/4]`` is read, and its field ``j = k mod 4``
   (entry bits 7j+6 to 7j) gives ``valid`` (bit 7j+6) and ``nbr`` (bits 7j+5
   to 7j).
#. If ``valid`` is set, F is the mask entry ``MASK[b][nbr]``. Otherwise F is
   zero.
#. The copy bits are C = R AND F, and the new residual is
   R' = R AND NOT (F OR bit k).
#. If C is not zero, a copy with ``bits`` = C and this ``nbr`` is sent, with
   ``last`` set when R' is zero. If C is zero and R' is zero, a null transfer
   is sent. Otherwise nothing is sent.
#. An iteration that sends no copy is counted: in ``INVALID`` when the field
   was not valid, else in ``ZERO_COPY``.

The loop ends when R' is zero, so every segment ends with exactly one
transfer marked ``last``. Clearing bit k ends the loop even when a mask lacks
its own bit, and an invalid field clears only bit k. A segment whose bit
string is zero sends one null transfer and counts nothing.

Each copy carries the segment's ``ptr`` and ``set``. The lane adds the
adjacency word ``ADJ[p][{set[3:2], nbr}]`` of its partition p as ``label``
(bits 31:12 of the entry) and ``port`` (bits 11:0).

Order
~~~~~

- The transfers of one segment leave in iteration order, that is in
  increasing order of k, and the transfer marked ``last`` is the final one.
- Segments on one lane may interleave. There is no order between lanes.
- Every transfer is delivered exactly once.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

- Each partition issues one iteration per cycle. A segment alone in its
  partition sends one copy every 5 cycles, and a partition with five or more
  segments in flight sends one copy per cycle.
- Four copies per cycle (4.4 copies per ns) is the engine's ceiling, one
  per lane. With ``in_valid`` and every ``out_ready`` held high, it is
  reached when every descriptor has the same number of sets in each
  partition and every segment carries the same number of copies, four or
  more, and, on streams of up to 400 descriptors, when every descriptor has
  all 16 sets and its segments carry 4 to 8 copies at random. A partition can run ahead of the busiest one by at
  most 16 descriptors, so streams that load the partitions unevenly fall
  short. Descriptors with a random non-zero ``spv`` and four copies a
  segment give about 3.94 copies per cycle, and descriptors of a single set
  3.67 to 3.77 (run B3).
- With ``out_ready`` high, the first transfer of a descriptor's first segment
  is valid at ``out_valid`` 11 cycles after the edge that accepted the
  descriptor (12 at most), provided its partition has a free slot and the
  segment's first iteration sends a transfer, and no set of an earlier
  descriptor waits to be issued. This holds while other segments are in
  flight on other banks.

Ingress handshake
~~~~~~~~~~~~~~~~~

A descriptor is accepted at a rising edge of ``clk_core`` where ``in_valid``
and ``in_ready`` are both high. ``in_ready`` is driven by a register, gated
by the core reset, and does not depend on ``in_valid`` in the same cycle. The ingress accepts one
descriptor per cycle while the partitions keep up, and holds up to 16
descriptors that a partition has not yet started. ``in_ready`` is low while
the core is in reset, while a BIST run is pending or active, and while those
16 places are taken. It is formed one edge ahead and counts every accepted
descriptor as taking a place, so it can also be low for a cycle with one
place free.

Egress handshake
~~~~~~~~~~~~~~~~

Each lane p transfers a copy at a rising edge where ``out_valid[p]`` and
``out_ready[p]`` are both high. Once raised, ``out_valid[p]`` and
``out_copyP`` stay unchanged until the transfer. ``out_ready[p]`` may change
in any cycle, with or without ``out_valid[p]``, and is read in the same cycle
(it is not delayed by a register). While ``out_ready[p]`` is low the lane's
partition eventually stops its loop, and no transfer is lost or repeated.
Once that partition holds ten segments, its sets wait in the ingress. When
the ingress has no place left, ``in_ready`` stays low and the other lanes
run dry.
When ``out_ready[p]`` returns high after a long stall, the lane sends one
copy per cycle without a gap for as long as copies are waiting.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase request/acknowledge handshake in the
``clk_reg`` domain.

#. The master drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` is high.
#. ``reg_ack`` rises once the access has taken effect. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The master lowers ``reg_req``.
#. ``reg_ack`` falls. The master raises ``reg_req`` again only after it has
   seen ``reg_ack`` low.

``reg_rdata`` is zero while ``reg_ack`` is low and with the acknowledge of
every write. A write to a read-only register is acknowledged and ignored.

An ordinary access completes within 12 ``clk_reg`` cycles, from the
``clk_reg`` edge that samples ``reg_req`` high to the edge at which
``reg_ack`` rises. A table access during a BIST run waits until the run is
done, and an access to a partition's tables or counters waits while that
lane's ``out_ready`` holds the partition's loop stopped. An address that maps to
nothing reads as zero, ignores writes, and is acknowledged.

Address map
~~~~~~~~~~~

Addresses are 16-bit word addresses. Each word is 32 bits.

=============== ================ ==== =========== ==================================
Address         Name             Acc  Reset       Description
=============== ================ ==== =========== ==================================
0x0000          ID               R    0x42465231  constant
0x0001          BIST_CTRL        W    --          BIST start, reads as zero
0x0002          BIST_STATUS      R    0x00000000  BIST busy, done and any fail
0x0003          BIST_FAIL_PART   R    0x00000000  fail flag of each partition macro
0x0004          BIST_FAIL_TOP    R    0x00000000  fail flag of each top macro
0x0005          BIST_CYCLES      R    0x00000000  core cycles of the last run
0x0008          DROP_TTL         R    0x00000000  descriptors dropped for ttl
0x0009          DROP_BSL         R    0x00000000  descriptors dropped for bsl
0x000A          DROP_RSVD        R    0x00000000  descriptors dropped for reserved bits
0x000B          DROP_EMPTY       R    0x00000000  descriptors dropped for an empty spv
0x000C          DESC_COUNT       R    0x00000000  descriptors accepted
0x1000-0x1FFF   STORE            RW   not reset   bit-string store, see below
0x2000-0x23FF   ADJ              RW   not reset   adjacency tables, see below
0x4000-0x7FFF   PART             RW   see below   partition p at 0x4000 + 0x1000 p
=============== ================ ==== =========== ==================================

Reset values are those after a core reset, which also ends a BIST run in
progress. A register-port reset leaves every register and table as it is.
Counters are 32 bits, wrap and ignore writes.

Fields of the BIST registers:

============== ======= ====== ===== ==============================================
Register       Bits    Field  Reset Meaning
============== ======= ====== ===== ==============================================
BIST_CTRL      0       start  --    1 starts a run, see Memory BIST, 0 does nothing
BIST_CTRL      31:1    --     --    ignored
BIST_STATUS    0       busy   0     high from the start until done, drain included
BIST_STATUS    1       done   0     set when a run ends, cleared by the next start
BIST_STATUS    2       fail   0     OR of every flag in BIST_FAIL_PART and
                                    BIST_FAIL_TOP
BIST_STATUS    31:3    --     0     read as zero
BIST_FAIL_PART 31:0    flags  0     one flag per partition macro, see Memory BIST
BIST_FAIL_TOP  5:0     flags  0     one flag per top macro, see Memory BIST
BIST_FAIL_TOP  31:6    --     0     read as zero
BIST_CYCLES    31:0    cycles 0     counts up from the start during a run, then
                                    holds its value until the next start
============== ======= ====== ===== ==============================================

Table spaces:

================ ================================ ===============================
Space            Address bits                     Entry
================ ================================ ===============================
STORE            [11:3] entry (0-511), [2:0] word 256-bit bit string, word w holds
                                                  bits 32w+31 to 32w
ADJ              [9:8] partition, [7:0] entry     32 bits, label 31:12, port 11:0
                 ``{bank, nbr}``
PART + 0x000     [10:9] bank, [8:3] nbr, [2:0]    256-bit mask, words as in STORE
                 word
PART + 0x800     [7:6] bank, [5:0] k/4            28-bit map entry, bits 31:28
                                                  read as zero
PART + 0x900     INVALID                          counter, iterations with an
                                                  invalid map field, reset 0
PART + 0x901     ZERO_COPY                        counter, iterations whose copy
                                                  bits were zero, reset 0
================ ================================ ===============================

Other addresses of a partition's space map to nothing.

A 256-bit entry (STORE and mask) is written through a staging register of
its space. Writes to words 0 to 6 load the staging register. A write to word
7 writes the entry named by its address with word 7 and the seven staged
words. The staging register is shared by all entries of its space, and it is
not cleared by any reset or BIST run. A read of any word reads that word from
the table.

Tables are not initialised by reset and must be written before traffic.

Table access against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table access takes one lookup slot of its table and is ordered with the
lookups there. A lookup that comes before the access sees the old contents
and one that comes after it sees the new. For the map and mask tables, the
lookups are the loop iterations in issue order, so a segment in flight may
use the old entry for earlier iterations and the new entry for later ones.
For the store, the lookup is a segment's read of its bit string, and for the
adjacency tables it is a copy's arrival at its lane. An access to an
adjacency table stops its partition's loop for a few cycles, so that no copy
arrives at the lane while the access is made. Software that needs every
copy of a descriptor to see one version of a table changes the table only
while no descriptor using the entry is in flight.

Memory BIST
-----------

Writing 1 to bit 0 of ``BIST_CTRL`` starts a run, unless one is already busy.
The start sets busy, clears done and every fail flag, and restarts
``BIST_CYCLES``. A run then does the following:

#. ``in_ready`` falls and stays low until the run is done. Descriptors
   already accepted are forwarded in full, and the run waits until every
   segment has finished and every lane has delivered its copies. This needs
   ``out_ready`` to be high for the lanes that hold copies.
#. March C- runs on all 38 macros at the core clock: the four 64x28 map and
   four 64x256 mask macros of each partition, the four 256x32 adjacency
   macros, and the two 256x256 store macros. Two passes are made, because
   the two store macros share one capture register. The first pass tests
   store macro 0 and all other macros, and the second tests store macro 1
   and the map, mask and adjacency macros again.
#. ``BIST_STATUS`` shows done and any fail, ``BIST_CYCLES`` holds the core
   cycles from the start write to done, and ``in_ready`` is released.

From an idle engine a run takes 5,120 core cycles of March operations and at
most 30 more for the command and compare pipelines, within the limit of
20,000. A drain before it adds the time the traffic in flight needs. A March C- pass
leaves every table zero, so the tables must be written again after a run.

Register accesses during a run:

- The register port makes one access at a time, so a start write and a
  table access never overlap. A table access ahead of the start write has
  taken effect and been acknowledged before the start is made, also when it
  waited for a stopped lane. A table access that a register-port reset
  dropped completes before the March begins.
- A table access requested while a run is busy, the drain included, waits in the
  core with ``reg_ack`` low until done, and is then made on the tables as
  the run left them. A read then returns zero from a macro without a fault.
- ``ID``, the BIST registers and addresses that map to nothing answer at
  once, and so do the counters, unless their lane holds the partition's
  loop stopped during the drain.
- A second start while a run is busy, up to and including the cycle before
  done rises, is acknowledged like any write and ignored. The run in
  progress goes on, and its fail flags, ``BIST_CYCLES`` and done are left as
  they are.

A fail flag is set when any read of its macro returned a wrong value, and is
held until the next start or a core reset. A core reset during a run leaves
the tables as the March left them.

Macro instances and their fail flags, for test and hand-off (p is the
partition and lane, b the bank):

======================================= ======== ===================== ======================
Instance                                Macro    Holds                 Fail flag
======================================= ======== ===================== ======================
u_store.u_mem0.u_macro                  256x256  store entries 0-255   BIST_FAIL_TOP[0]
u_store.u_mem1.u_macro                  256x256  store entries 256-511 BIST_FAIL_TOP[1]
u_lane{p}.u_adj.u_macro                 256x32   adjacency of lane p   BIST_FAIL_TOP[2+p]
u_part{p}.u_bank{b}.u_mask.u_macro      64x256   masks of bank b       BIST_FAIL_PART[8p+b]
u_part{p}.u_bank{b}.u_map.u_macro       64x28    map of bank b         BIST_FAIL_PART[8p+4+b]
======================================= ======== ===================== ======================

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low, and each is
synchronised in its own domain. Each has a minimum length:

=========== ======================================= ==================================
Reset       Minimum low time                        Clears
=========== ======================================= ==================================
rst_core_n  4 rising edges of ``clk_core``          ingress, segments, slots, lanes,
                                                    counters, BIST, core side of the
                                                    register port
rst_reg_n   3 rising edges of ``clk_reg``           register-port request, ack and
                                                    read data
=========== ======================================= ==================================

A core reset alone:

- ``in_ready`` is low from the moment ``rst_core_n`` falls, so no
  descriptor is accepted at the next ``clk_core`` edge. Every ``out_valid``
  is low from that edge, and copies in flight are lost.
- ``in_ready`` rises within 4 ``clk_core`` cycles after ``rst_core_n``
  rises. A descriptor offered from the first such cycle is accepted.
- A register request in progress is held, with ``reg_ack`` low, and is
  completed after the core leaves reset. A request whose access had taken
  effect before the core reset is either acknowledged, possibly while the
  core is still in reset, or made again after the reset, so a request caught
  by a core reset can take effect twice. It is made again only when the
  access took effect less than one ``clk_reg`` cycle before the reset or, in
  a partition's space, at the first ``clk_core`` edge after ``rst_core_n``
  falls, since the partitions enter reset one edge after the rest of the
  core. The
  staging registers keep their contents.
- Tables keep their contents. A BIST run in progress is abandoned.

A register-port reset alone:

- ``reg_ack`` and ``reg_rdata`` are low from the first ``clk_reg`` edge
  after ``rst_reg_n`` falls until it rises, and the request in progress is
  dropped. If it is still waiting in the core (behind
  a BIST run), it is cancelled and never takes effect. If the core has begun
  it, it completes in the core but is not acknowledged, also when it is a
  table access held by a stopped lane.
- A request raised in the first ``clk_reg`` cycle after ``rst_reg_n`` rises
  is served normally. An access to the same table as a dropped one (the
  store, a lane's adjacency table, or a partition's tables and counters)
  waits until the dropped one has completed.
- Forwarding is not disturbed.

Both resets together clear both domains. Tables keep their contents in every
case.

Partition ports
---------------

``bfr_part`` runs on ``clk_core`` alone. Its ``rst_core_n`` is the
synchronised core reset. It is registered at the port and acts
synchronously from that register, one edge after it is sampled. Every input drives a register
directly and every output comes from a register, except ``bist_en`` and
``test_mode``, which are static mode levels.

============ ===== ===== ===================================================
Port         Dir   Width Description
============ ===== ===== ===================================================
clk_core     in    1     core clock
rst_core_n   in    1     synchronous reset, active low
seg_valid    in    1     segment valid
seg_data     in    280   segment: bits 279:24, ptr 23:4, set 3:0
seg_credit   out   1     one-cycle pulse, one credit returned
cp_valid     out   1     partition copy valid
cp_data      out   288   copy: bits 287:32, ptr 31:12, set 11:8, nbr 7:2,
                         last 1, null 0
cp_stall     in    1     stop the loop
cfg_req      in    1     one-cycle table request
cfg_we       in    1     write
cfg_addr     in    12    partition table address (PART space)
cfg_wdata    in    32    write data
cfg_ack      out   1     one-cycle acknowledge, once per request
cfg_rdata    out   32    read data, valid with cfg_ack
bist_en      in    1     BIST mode
bist_valid   in    1     March operation valid
bist_we      in    1     March write
bist_addr    in    8     March address
bist_data    in    1     March data background bit
bist_clear   in    1     clear the fail flags of March reads issued three or
                         more cycles earlier
bist_fail    out   8     fail flags: bit b mask of bank b, bit 4+b map of bank b
scan_en      in    1     scan shift enable
test_mode    in    1     test mode
scan_in      in    14    scan chain inputs
scan_out     out   14    scan chain outputs
============ ===== ===== ===================================================

Segment credits
~~~~~~~~~~~~~~~

A segment may be sent only against a credit. After reset the sender holds
10 credits, one for each of the 7 slots and the 3 entries of the input queue.
The partition returns a credit with a ``seg_credit`` pulse when a segment has
finished, that is when its last transfer is loaded into the copy register and
its slot is free. A returned credit can be used from the cycle after its
pulse. The input queue holds segments while the slots are full and refills a
freed slot at the next edge.

Copy stall
~~~~~~~~~~

``cp_valid`` and ``cp_data`` change only at rising edges. The partition
registers ``cp_stall`` and, while that register is high, holds its loop in
place and keeps ``cp_valid`` low. At most two transfers leave after the edge
at which ``cp_stall`` rises. No transfer leaves before the second edge after
``cp_stall`` falls, and the loop then resumes where it stopped. Segment
loading continues during a stall.

Table requests
~~~~~~~~~~~~~~

``cfg_req`` is high for one cycle, with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` valid in that cycle. The partition answers with exactly one
``cfg_ack`` pulse, and ``cfg_rdata`` is valid in that cycle. No new request
is made before the acknowledge. The request takes one issue cycle of the loop
and follows the order given in Table access against traffic.
