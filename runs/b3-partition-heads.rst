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
present sets into the cycle after a head loads. On that final RTL:

==================================== ================ ================
Workload draw (110 descriptors)      2 input entries  3 input entries
==================================== ================ ================
bench case                           4.4004           4.4004
eight other seeds of the generator   4.3978 to 4.4004 4.4004 on each
==================================== ================ ================

Six of the nine draws lost copies with two entries. The design keeps three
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
2              3.978 to 3.992   77 to 220
4              3.989 to 3.998   20 to 111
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
any non-zero spv at random              4      3.414            3.941
any non-zero spv at random              8      3.536            4.000
a single set at random                  4      2.973            3.662
a single set at random                  8      3.158            3.760
======================================= ====== ================ ================

Every 4.000 in the last column is exact, no copy lost in the window.
The streams of 12 and 16 copies use 16 groups of the string, so their table
load takes longer and those runs had the watchdog raised to 400 us. Random
``spv`` and single sets load the partitions unevenly, and a partition can
lead by at most 16 descriptors, so they stay short of four copies per cycle
at any of the depths above.

The bench run of the sign-off command on the top with this RTL and the
bench as it stood failed two items, both sized for the two-descriptor
ingress: the mbist run's check that a run started with descriptors in the
ingress takes longer than from an idle engine (dropped descriptors no longer
hold a place), and the stalls run's third phase, which ran out of
descriptors before the fourth lane's stall. The bench was brought in line
with the new specification in the same commit; its figures are in the
README.

Not run here: the layout. The partition's RTL changed (one more input
entry), so both levels need a new ``make signoff``; until then the release
databases are those of run MS9, of the in-order design.
