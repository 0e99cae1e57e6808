L2: a clock branch of its own for the port registers
=====================================================

Port skew has been mended after routing on every top build so far: 41.3 ps
(T9), 48.3 ps (T10, one fix round) and 74.8 ps (MS1) against 45.45 ps, each
time by clock edits of the fix stage. L2 designs the port registers' clock
in the tree stage instead. Every trial ran the tree stage alone
(``flow/cts.tcl`` with ``THREADS=4``) on the placed top of run MS2, whose
RTL is that of commit c5fdc48, and read the port registers' arrival there.

Where the spread came from
--------------------------

The 1,472 registers on port paths are the lanes' output registers (4 x 320,
named after their ports), the lanes' control registers (19 a lane: count,
pointers, ``cp_stall``, ``out_valid``) and 116 registers in the west strip
(ingress and ``in_ready``). On MS2's own tree database, read on the
placement estimate with a scratch script, they spread from 680.1 to 774.3
ps about a mean of 716.3 ps, a port skew of 58.0 ps before any routing::

    out_copy2   320  from 680.1 to 764.3 ps
    u_lane3      19  from 735.9 to 774.3 ps   (behind wide leaf buffers)
    u_ingress    70  from 704.6 to 759.0 ps

Two structures made it. The output registers sat behind copies of their
lane's clock gate, each copy with 1 to 12 flops, hung as sinks among the
12,000 queue flops of the east tree at whatever depth the tree builder gave
them, and a copy's delay follows its load. The control and ingress
registers sat on leaves of the same trees, some of them behind the extra
buffer that the tree stage puts on a wide leaf.

The change
----------

- In each strip the port registers leave the strip's root for port roots of
  their own: one for the clock gates above port registers and one for the
  free port registers. Each has its own tree, built while its input is open
  (the tree builder would otherwise take the input for one more sink and
  hang the whole branch on a leaf) and joined to the strip's root after.
- The branches are balanced with the others of their strip, and the free
  port registers, most of them behind inputs, are placed
  ``port_input_lead`` (20 ps) ahead of the output registers, which make most
  of the port registers' mean. An input then meets hold through its input
  buffer with a minimum input delay of 0.
- A port branch keeps one depth: when one of its leaves is wide, every leaf
  below it takes the split buffer.
- No macro clock pin joins a leaf of a port branch.
- The tree stage reports the port registers' arrival by group on the global
  route (``cts_clock_balance.txt``), as port skew is judged: each register
  against the mean of all of them.

Trials
------

Port skew is the largest distance from the mean. The tree stage's own
report is on the global route; the scratch script reads the placement
estimate of the written database. Slack is the tree stage's
``cts_modes.txt`` after its repairs.

===== ========================================== ========== ========== ============= ===========
Trial Port gates                                  Skew, GR   Skew, est. Setup SS func Hold FF func
===== ========================================== ========== ========== ============= ===========
MS2   copies of 1 to 12 flops, in the strip tree  --         58.0 ps    +18.4 ps      +6.2 ps
cts2  copies of 1 to 12 flops on port roots       --         63.5 ps    +18.0 ps      -7.1 ps
cts3  whole gates, own trees                      49.4 ps    56.3 ps    +0.7 ps       -12.5 ps
cts4  as cts3, port branch leaves of one depth    28.0 ps    29.7 ps    -2.4 ps       -14.2 ps
cts5  four copies of 80 flops, own trees          96.5 ps    --         --            --
cts6  as cts4, free port registers 20 ps ahead    20.2 ps    --         -0.4 ps       -2.1 ps
cts7  as cts6, copies of exactly 10 flops         68.1 ps    --         --            --
===== ========================================== ========== ========== ============= ===========

cts6's tree stage, on the global route::

    tree stage: 1472 port registers, mean 697.4 ps, from 677.2 to 717.5, port skew 20.2 ps
    tree stage:   u_lane0 control    19  mean  695.1  from  690.9 to  697.5 ps
    tree stage:   west strip        116  mean  691.5  from  681.3 to  703.4 ps
    tree stage:   out_copy3         320  mean  706.5  from  696.9 to  717.5 ps
    tree stage:   out_copy2         320  mean  691.2  from  677.2 to  704.1 ps

cts6 is the change as committed. In cts5 and cts7 the output registers
came out uneven again: behind four copies of 80 flops under trees of their
own (cts5), and behind equal copies of 10 flops with no width limit (cts7,
from 711.7 to 797.2 ps). Their trees were not read further.

With whole gates over their own trees, each gate's clock pin sits about
160 ps ahead of its flops, and the gate's enable from ``out_ready`` lost
that time: cts3 to cts6 read setup -0.4 to -2.4 ps at SS there after the
tree stage's repair, against +18.4 ps on MS2. The input hold misses of cts3
and cts4 (-15.2 ps at ``head_remain[8]``) came from the west strip's port
registers, which sat level with the output registers; the 20 ps lead of
cts6 took them to -2.9 ps before any route.

On the current RTL
------------------

A scratch build of the top from synthesis to the tree stage on the
scripts and RTL of commit 8e1b04c (the lane of run L1, the select kept as
its own module in synthesis), on MS2's partition views and with
``THREADS=4``, ran through synthesis, floorplan, grid, placement and the
tree stage without an error. Placement read setup +48.1 ps on its estimate
(MS2's top: +9.7 ps). The tree stage's own report on the global route::

    tree stage: 1472 port registers, mean 706.8 ps, from 669.1 to 744.1, port skew 37.7 ps
    tree stage:   west strip        116  mean  675.2  from  669.1 to  695.7 ps
    tree stage:   out_copy1         320  mean  727.4  from  712.8 to  744.1 ps
    tree stage:   out_copy2         320  mean  697.2  from  685.6 to  731.3 ps

After its repairs the tree stage met setup and hold in every mode
(``cts_modes.txt``: setup +11.7 ps at SS in func and +10.0 ps in mbist,
hold +5.2 ps at FF; MS2's tree stage read +18.4 and +6.2 ps). Port skew
is inside the 45.45 ps limit but not well inside it: on this
placement the west strip's branch came out 31 ps ahead of the mean, more
than the 20 ps lead, and two lanes' output registers 14 to 21 ps after it.
The branch balance works in 25 ps steps of one delay buffer, which is
coarse against a 45 ps limit; a finer last step is the next thing to try.

What was not run
----------------

No trial went past the tree stage, so none has a routed or extracted
figure, and the trials ran on c5fdc48's RTL, not on the lane of run L1. The
ECO's clock balance on extracted wires (``balance_routed_clock``) still
balances whole strips, not the port branches. The next clean build is the
test of this change.
