B3: one working head per partition
==================================

Run B2 left the workload at 4.2955 copies per ns against at least 4.4. The
segmenter took segments in descriptor and set order and waited for a credit
of the head set's partition, so the busiest partition set the pace and the
others ran dry. Deeper partition input queues, tried in B2 with the same
segmenter, reached 4.3867 at eight entries.

This run tried the other remedy: each partition gets its own working head
in the ingress, fed from a queue of descriptors that some partition has not
yet started, and the segmenter serves the heads in turn among those with a
credit (specification, sections Partition heads and Segment credits). The
final RTL is that of this run's commit. The bench figures below come from the
bench run of the sign-off command on the top; the other streams were made by
a scratch variant of the case generator (not committed) and run on the same
bench build with ``+cases=``, one seed each.

First trial, two input entries
------------------------------

A first version, with 16 queue entries, the partition's two input entries
and each head's address formed as it loaded, read::

    phase 2 window: edges 42133 to 44278, 8579 copies, 4.000 copies per cycle
    FIGURE copies_per_ns 4.3999

One copy short of 8,580. A trace showed a single empty cycle on lane 3 at
edge 43468, with the queue full and partition 3 holding a credit. Partition
3 had sat at zero credits, got four back within two cycles as four segments
finished, and its slots ran dry before the refills arrived, which is the
burst that B1 sized the input queue for, now from random sizes. Neither 32
queue entries nor serving the head with the most credits first removed it.
A third input entry did.

The design review of the change (third review, H1 and H4) then moved the
queue search into a prefetch register per partition and the count of
present sets into the cycle after a head loads, and the scratch placement
below took the descriptor checks off ``in_ready``'s input path. On that
final RTL (commit of this record's last change):

==================================== ================ ================
Workload draw (110 descriptors)      2 input entries  3 input entries
==================================== ================ ================
bench case                           4.4004           4.4004
eight other seeds of the generator   4.3965 to 4.4004 4.4004 on each
==================================== ================ ================

Seven of the nine draws lost copies with two entries. The design keeps three
(``INPUT_ENTRIES``, ten credits per partition).

Queue depth
-----------

A partition can run ahead of the busiest one by the queue's depth, and the
imbalance of random sizes grows with the stream. On the 110-descriptor
draws four entries were enough, so three streams of 400 descriptors of 16
sets with 4 to 8 copies at random (about 9,200 to 9,500 cycles each, final RTL) set the depth:

============== ================ ==================
Queue entries  copies per cycle copies lost
============== ================ ==================
2              3.976 to 3.992   72 to 238
4              3.989 to 3.997   24 to 111
8              3.999 to 4.000   0, 0 and 7
16             4.000            0 on each stream
============== ================ ==================

``DESC_ENTRIES`` is 16. A longer stream of random sizes will still find an
empty cycle now and then, which the documents state.

Streams of other kinds
----------------------

Every stream holds ``in_valid`` and every ``out_ready`` high, maps every bit
to a neighbour whose mask holds exactly its group of four, and gives each
segment n copies. The window opens 150 cycles after the first copy and
closes at the last acceptance, as in the workload run.

======================================= ====== ================ ================
Sets in each descriptor                 n      in-order design  this design
======================================= ====== ================ ================
all 16                                  4 to 8 3.921            4.000
                                        random
all 16                                  4, 8   4.000            4.000
all 16                                  12, 16 not run          4.000
one in each partition, bank at random   4      3.990            4.000
one in each partition, bank at random   8      4.000            4.000
one in each partition, bank at random   12, 16 not run          4.000
two in each partition, banks at random  4      3.968            4.000
two in each partition, banks at random  8      4.000            4.000
two in each partition, banks at random  12, 16 not run          4.000
any non-zero spv at random              4      3.414            3.940
any non-zero spv at random              8      3.536            4.000
a single set at random                  4      2.973            3.666
a single set at random                  8      3.158            3.772
======================================= ====== ================ ================

Every 4.000 in the last column is exact, no copy lost in the window.
The streams of 12 and 16 copies use 16 groups of the string, so their table
load takes longer and those runs had the watchdog raised to 400 us. Random
``spv`` and single sets load the partitions unevenly, and a partition can
lead by at most 16 descriptors, so they stay short of four copies per cycle
at any of the depths above.

Bench and mutants
-----------------

The bench run of the sign-off command on the top with this RTL and the
bench as it stood failed two items, both sized for the two-descriptor
ingress: the mbist run's check that a run started with descriptors in the
ingress takes longer than from an idle engine (dropped descriptors no longer
hold a place), and the stalls run's third phase, which ran out of
descriptors before the fourth lane's stall. The bench now fills the queue
with sixteen-set descriptors before that BIST start, and the stalls run has
the traffic for its four stalls, a check that with one lane stopped the
other lanes run dry and ``in_ready`` falls with 26 to 37 descriptors
waiting, and a round in which descriptors without a set on the stopped
partition pass while it holds 14.

``signoff run ... --only lock,design,bench,mutants,coverage`` on commit
f592d5e with that bench, the top's column on the final RTL (the same
survivors as on f592d5e):

======================== ===================== =====================
Item                     bfr_top               bfr_part
======================== ===================== =====================
bench                    16 of 16              15 of 15
coverage, lines          100%                  100%
coverage, branches       99.667%               98.889%
mutants, all             28 of 30              30 of 30
mutants, control         18 of 20              18 of 20
======================== ===================== =====================

Before the passing round, ``allocate`` with its condition stuck at 1 (a
place taken by every accepted descriptor) survived; the round fails it at
the 14th passing descriptor. Two new survivors remain, each worked through
against the specification and a probe of all twelve bench runs at three
seeds:

- ``ingress_idle`` stuck at 1 in the BIST controller's idle condition. The
  March waits for four idle cycles in a row. With every credit home, an
  offered head issues at the next edge and takes a credit. A descriptor
  accepted into an empty ingress is offered in the next cycle by the head
  of its lowest present set, and any other held descriptor sits behind a
  set issued a few cycles before, whose credit is not yet back. So the
  ingress never holds a descriptor for four cycles with every credit home.
  The probe's longest such spell was one cycle. Not caught.
- ``read_q == e`` stuck at 0 in the partition's input queue enables. It
  matters only when all three entries are held and a segment arrives as the
  oldest moves into a slot. With ten credits, three held entries mean seven
  busy slots and no credit left, and a returned credit brings a segment
  five edges after its slot frees, by when the oldest has moved. The probe
  never saw an arrival with three entries held. Not caught. The interface
  note now states that a returned credit can be used from the cycle after
  its pulse.

The older survivors (top 10, 91 and 100, partition 90) are those of run M1.

Scratch layout
--------------

The flow was run in a scratch build, outside any release: the partition to
its final stage on this RTL, and the top to placement on commit ed8085f's.
The figures are the flow's own stage reports, not the sign-off command's.

- Partition final stage: setup +28.5 ps at SS and hold +11.1 ps at FF in
  func and mbist (MS9: +17.0 and +12.0 from sign-off), no router marker or
  antenna violation. Core 190.3 x 96.9 um, 1.2 um wider than MS9's. The
  partition scan chains hold at most 371 flops.
- Top, first attempt: placement stopped in scan stitching, "scan_stitch:
  37 chains needed, 36 scan ports free", since the top's own flops grew
  to 14,219 on ``core_clk``. The top now has 40 chains of its own (39 of
  at most 365 flops and the ``reg_clk`` chain of 84), N = 96.
- Top, second attempt (commit 2e031d1): setup -35.4 ps from ``in_desc``
  into ``in_ready_q`` and -6.9 ps into a head's store entry. Commit
  ed8085f took the descriptor checks off ``in_ready`` and registered the
  counts of present sets.
- Top, third attempt (ed8085f): internal paths of ``core_clk`` met, worst
  +5.9 ps into a next register, but the input paths from ``in_desc`` into
  the queue's waiting flags still miss by 34.0 ps (TNS -826 ps), through
  the descriptor checks, the wait decision and ``allocate`` with its
  fan-out to the flags, the write pointer and the count. Hold +22.6 ps,
  SLVT share 0.5%, utilization 47.5%.

That input miss is open. The flow's later stages were not run on it. One
fix that keeps the first-copy latency takes the descriptor checks off the
allocation: every accepted descriptor with a set on a busy partition takes
an entry, and a registered dropped flag per entry hides its waiting flags
from the prefetch search. Tried in the working tree, it failed the mbist
run's check that the ingress holds descriptors at a BIST start ("only 49
transfers outstanding as the run started"), since dropped descriptors then
take places that the interface note gives to descriptors a partition has
not started. It was not kept. A fix must either state that behaviour in the
interface note and test it, or release a dropped descriptor's place in the
cycle after it is taken.

Not run here: the flow past placement at the top, sign-off of either level,
gate-level simulation, equivalence and the fault runs of the sign-off
configuration. The partition's RTL changed (one more
input entry), so both levels need a new ``make signoff``; until then the
release databases are those of run MS9, of the in-order design.
