M2: surviving mutants of the partition heads' RTL
=================================================

The sign-off command's mutant draws on the RTL of commit f1d07ee left four
survivors at the top and one in the partition. Each was worked through
against the specification and the interface note. None of them changes an
outcome, an order, a counter, a BIST result or a cycle count that the
documents give, so the bench is unchanged and no new test was added.

.. list-table::
   :header-rows: 1

   * - No.
     - Change
     - Outcome
   * - 18 (top)
     - ``ingress_idle`` stuck at 1 in the BIST drain's idle condition (``rtl/top/bfr_top.sv``)
     - not caught: the March can start one cycle early while the queue releases entries whose sets have all been issued, and no document gives that cycle
   * - 104 (partition)
     - ``read_q == e`` stuck at 0 in the input queue's entry enables (``rtl/part/bfr_slots.sv``)
     - not caught: it needs a segment sent on a credit in the cycle of its own pulse, which the credit rule forbids
   * - 10 (top)
     - one slot residual clock gate clocked on the inverted clock
     - not caught, as in run M1: the residual loads half a cycle early while no reader selects the slot
   * - 91 (top)
     - ``busy_q`` stuck at 0 in the register core's start condition
     - not caught: only a start write taken in the last busy cycle differs, and the ports cannot place a write in a given core cycle
   * - 100 (top)
     - the store's ``table_req`` inverted as the load condition of its write registers
     - not caught, as in run M1: the register core holds the loaded values from its idle state on, so every edge loads the same word

Engine idle term (18)
---------------------

The specification (Memory BIST) has the drain wait until the descriptor
queue and every head are empty, every credit is home and every lane is
empty. With every credit home, some head issues within three cycles of a load
and takes a credit, before the drain's four idle cycles in a row are over,
so the mutant only sees a queue whose entries every partition has already
prefetched. Those entries leave in order, one per cycle, once the oldest
is clear. A case in a scratch copy of the bench (not committed) builds
one. A run from the idle engine zeroes the tables, so every segment is a
single null transfer. Lane 0 is held low, and 21 descriptors of set 0 go
in, then descriptors of sets 1 to 3 until the queue is full (37 accepted).
The start write comes next, and lane 0 is released 100 cycles later.
Partition 0 prefetches its last descriptor, and the fifteen entries behind
it leave one per cycle, the last one edge after the lanes report empty::

    edge 6695 drain: ingress_idle 0 used 0001 heads 0000 credits_home 1 lanes_idle 1 tables_idle 1 quiet 0
    edge 6696 drain: ingress_idle 1 used 0000 heads 0000 credits_home 1 lanes_idle 1 tables_idle 1 quiet 0

``BIST_CYCLES`` read 5,328 on the design and 5,327 with the mutation.
Variants with other sets behind the last descriptor of set 0, or with one
descriptor of set 0 more or fewer, gave the same one cycle or none. The
interface note (Memory BIST) says that the drain adds the time the traffic
in flight needs, and no document gives the cycle at which the queue
releases its last entry, so a check on that cycle would test the RTL's own
timing. A probe of all twelve bench runs at seed 1 found no drain cycle in
which the ingress held anything while credits, lanes and tables were idle.

The mbist run's check that a run started with descriptors in the ingress
takes longer than the run from the idle engine passes on this mutant too,
since the transfers still in flight set the drain's length. It does not
single out the ingress term.

Input queue enable (104)
------------------------

The clause matters only when all three input entries are held, the oldest
moves into a slot, and a segment arrives at that edge. The slot frees at
the edge before, as its segment's last transfer is loaded and its
``seg_credit`` pulse is raised, and the other six slots are busy. The six
slots and three entries hold nine credits, and the pulse's credit is the
tenth, so that arrival would be sent on a credit in the cycle of its own
pulse. The interface note (Partition ports, Segment credits) lets a credit
be used from the cycle after its pulse, and the top's segmenter brings the
next segment five edges after the slot frees (specification, Segment
credits). The probe saw three held entries with the oldest moving into a
slot 3,107 times over the twelve runs at seed 1, never with an arrival.

Older survivors (10, 91, 100)
-----------------------------

``bfr_clock_gate``, ``bfr_slots`` and ``bfr_store`` are unchanged since run
M1, and the register core still loads address, direction and data only in
its idle state, so the reasoning of M1 for 10 and 100 holds. For 91 the
interface note (Memory BIST) now says that a second start up to and
including the cycle before done rises is ignored, and the mutant starts a
new run from a write taken in that last busy cycle. A write taken one
cycle later starts a run on the design as well. The request crosses a
synchroniser and the note bounds an access only in ``clk_reg`` cycles, so
no traffic at the ports places a start write in a known core cycle, and
the two cases look alike there.

Counts
------

Both levels were run with ``signoff run signoff/bfr_top.toml --only
bench,mutants -j 4`` and ``signoff run signoff/bfr_part.toml --only
bench,mutants -j 4`` on commit f1d07ee, each with an ``--out`` of its own.

=========================== ================ ================ ================ ================
Item                        bfr_top before   bfr_top after    bfr_part before  bfr_part after
=========================== ================ ================ ================ ================
bench                       16 of 16         16 of 16         15 of 15         15 of 15
mutants, all                28 of 30         28 of 30         30 of 30         30 of 30
mutants, control            18 of 20         18 of 20         19 of 20         19 of 20
bench time                  80 s             100 s            135 s            168 s
mutants time                419 s            534 s            250 s            312 s
=========================== ================ ================ ================ ================

The two columns of each level come from the same bench and RTL, run twice.
Coverage and gate-level simulation were not run.
