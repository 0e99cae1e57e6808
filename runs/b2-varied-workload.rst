B2: workload rate with segment sizes that vary within a descriptor
==================================================================

Run B1's workload gave every partition the same work from each descriptor:
one set per partition, and one copy count for all four segments of a
descriptor. The interface note claimed four copies per cycle for any mix of
four or more copies a segment spread evenly over the partitions, and that
workload did not test the claim.

The workload run now measures a stream of descriptors with all 16 sets,
whose segments carry 4 to 8 copies at random (6.18 on average), one offered
in every cycle and every ``out_ready`` high. Every set bit maps to a
neighbour whose mask holds exactly that bit's group of four, so every
iteration sends one copy. The strings use the eight groups of word 7, so the
tables load in 506 register writes. An equal-size phase runs ahead of it.
On the RTL of commit 67e9bb3 (bench run of the sign-off command, 16 of 16
items passed)::

    FIGURE balanced_copies_per_ns 4.4004
    FIGURE copies_per_ns 4.2955

====================================== ============== ================
Stream                                 copies_per_ns  copies per cycle
====================================== ============== ================
equal sizes within a descriptor        4.4004         4.0004
4 to 8 copies at random, 16 sets       4.2955         3.905
====================================== ============== ================

Cause: the segmenter issues segments in descriptor and set order and waits
for a credit of the head segment's partition. A partition whose segments
carry less work drains and runs dry while the segmenter waits for the
busiest partition. Nine credits per partition cover the bursts of
equal-sized segments only. The same strings spread over all eight words of
the string, over full tables, gave the same two figures, so the word-7
strings do not change the rate. A first draw of the same kind of stream over
full tables (3,925 register writes, 291 us of simulated time) read 4.3204,
with other random sizes.

Four copies per cycle is the engine's ceiling, one per lane, so any empty
lane cycle in the window falls below 4.4 copies per ns. Deeper queues
shorten the idle spells of a partition but do not remove them on random
sizes, since the imbalance between partitions grows without bound over a
long stream. A trial in scratch copies of the same commit, with only
``INPUT_ENTRIES`` changed (bench run of the sign-off command, each entry 280
flops in every partition, NUM_SLOTS + INPUT_ENTRIES credits):

============= ======= ============== =========================
Input entries Credits copies_per_ns  Bench
============= ======= ============== =========================
2 (design)    9       4.2955         16 of 16 items passed
4             11      4.3517         ``stalls`` failed
8             15      4.3867         16 of 16 items passed
============= ======= ============== =========================

With four entries the ``stalls`` run failed on a gap in a lane after a long
stall, which the trial did not trace. Six more entries per partition (6,720
flops in all) still left 0.3% of the lane cycles empty. No design change was
made. The target stands as missed in
``signoff/pending`` and in the README, and the interface note gives both
figures. The RTL of the register-port and ingress mends (commit 67e9bb3)
does not touch the segmenter or the partitions.
