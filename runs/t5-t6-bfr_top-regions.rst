T5 and T6: the top's clock in a west and an east tree
=====================================================

Run T4 built one tree over the whole top. Its root nets ran from the clock
port down the middle of the die, across the partitions, whose M1 to M6 are
closed, and the global route took them round the stack: about 215 ps of
detour at SS on the first net alone. The top's clock path was then mostly
wire and the partitions' mostly cells, so the two were balanced at SS and
the top ran about 200 ps late at FF, where the partitions' copies into the
lanes missed hold by up to 233 ps.

The top's tree stage now splits the core clock's loads (flops and clock gate
copies, after the gates are copied) by the side of the stack they lie on.
Each side gets a root beside the partitions in its own strip (BUFx12f, a
cell outside the tree builder's list, which skips a net driven by one of its
own buffers: CTS-0105), fed from the port by BUFx12 repeaters about every
100 um along the north band and down the strip. The feeds are built before
the tree, so that the net left on the port is short: a first trial that
built them after the tree left the tree builder's wire buffers on the port
net, straight across the partitions again, with the top's registers at
1,194 ps on the route. The tree builder then builds one tree below each
root. The balance against the partitions is one procedure for the tree and
route stages, and adds delay buffers at each tree's root or at each
partition pin, whichever is earlier than the latest group.

Trial
-----

On T4's placement (scratch folder, RT6 views), from
``cts_clock_balance.txt``::

    tree stage: east tree, 11993 registers at 589.5 ps on the route, 5 delay buffers, about 722.1 ps after
    tree stage: west tree, 1108 registers at 427.4 ps on the route, 12 delay buffers, about 736.1 ps after
    tree stage: u_part0/clk_core 391.9 ps on the route, 1 delay buffers, registers at about 759.8 ps

The partitions, with their trunk and the view's mean clock path, are now
the latest group, and the top's registers meet them at about 730 ps where
T4 put them at 942 to 954 ps.

Run T5
------

``make bfr_top-route`` on RT7's views and the commits up to 9f0307f (the
grid now stops a halo short of each partition, and the reset pins take the
mode's core period). From ``cts_clock_balance.txt`` and ``cts_modes.txt``::

    tree stage: east tree, 11983 registers at 586.9 ps on the route, 4 delay buffers, about 693.8 ps after
    tree stage: west tree, 1104 registers at 427.0 ps on the route, 11 delay buffers, about 710.2 ps after
    tree stage: u_part0/clk_core 380.7 ps on the route, 0 delay buffers, registers at about 704.1 ps

    func   SS setup     16.2 tns        0.0 hold    -19.1 tns      -90.2 ps
    func   FF setup    192.7 tns        0.0 hold    -15.6 tns      -60.0 ps
    shift  SS setup    678.6 tns        0.0 hold    -61.4 tns     -603.4 ps

The route stage's own global route then read, in
``route_clock_balance.txt``::

    first global route: east tree, 11983 registers at 690.2 ps on the route, 1 delay buffers, about 715.8 ps after
    first global route: west tree, 1104 registers at 710.8 ps on the route, 1 delay buffers, about 736.4 ps after
    first global route: u_part0/clk_core 388.4 ps on the route, 1 delay buffers, registers at about 757.7 ps
    first global route: u_part2/clk_core 400.0 ps on the route, 0 delay buffers, registers at about 723.4 ps

The route and the tree stage's route now agree within about 20 ps on the
partitions. Each group below the latest gets at least one delay buffer
(about 25 to 35 ps) even when its gap is smaller, so the groups end up to
42 ps apart; a threshold of half a buffer's delay would keep them closer.

After the balance, the route stage repairs setup and slew on the global
route and, for the first time at the top, hold. Its first attempt gave the
hold repair all four delay cells at once, and misses of under 20 ps at FF on
the ingress inputs took HB4 cells at the port buffers, about 110 ps each at
SS, so the ingress paths lost 151 ps of setup (``route_modes.txt``)::

    func   SS setup   -151.0 tns    -1441.2 hold     19.9 tns        0.0 ps

That attempt was stopped in detailed routing. As in the tree stage, the two
smallest delay cells now go first (commit 9d9ff36), and the route stage read::

    func   SS setup    -42.3 tns     -298.8 hold     19.9 tns        0.0 ps
    func   FF setup    172.8 tns        0.0 hold      9.8 tns        0.0 ps
    shift  SS setup    668.8 tns        0.0 hold     -2.2 tns       -2.3 ps

The detailed router ended its 20th iteration with one marker (T4: 198),
a metal spacing on M4 where the two store macros abut, between
``u_store.u_mem0.rdata[0]`` and ``u_store.u_mem1``. The M6 markers at the
partitions' west pins are gone with the grid's halo. The top's ECO stage is
not run (``bfr_top_ECO = no``).

Final figures, extracted (``final_modes.txt``)::

    func   SS setup     -0.4 tns       -0.4 hold    -42.3 tns     -206.5 ps
    func   FF setup    197.8 tns        0.0 hold    -35.8 tns     -432.5 ps
    shift  SS setup    665.0 tns        0.0 hold    -81.3 tns    -1789.6 ps
    shift  FF setup    777.3 tns        0.0 hold    -50.0 tns    -3107.8 ps

The hold misses left are of two kinds, and neither is on the partitions'
copy paths of T4:

- Inside each tree. The tree builder gives the free flops below a root a
  tree of their own beside the clock gates' tree (``clkbuf_regs_0_`` and
  ``clkbuf_0_...``), and balances the two only roughly. In the east tree 560
  free flops (``adj_rdata``, ``lane_bist_addr``, the lanes' table handshake)
  arrived at 520 to 560 ps against about 700 ps for the gated flops, and in
  the west tree the free flops came about 60 ps late. The worst miss,
  ``u_lane1.table_ack`` to ``adj_ack``, is launched at 471.7 ps in the east
  tree and captured at 770.5 ps in the west tree's free branch.
- The ingress inputs. Their budgets count from the mean register arrival,
  and with about 700 ps of non-common clock path the 5% derates take about
  70 ps of hold at SS, so the repair puts delay cells on the port buffers,
  where the setup paths behind them pay twice that at SS.

================================ =============== ===============
Final, extracted                 Run T4          Run T5
================================ =============== ===============
Setup at SS, func                -81.1 ps        -0.4 ps
Setup TNS at SS, func            -1,568 ps       -0.4 ps
Hold at FF, func                 -233.0 ps       -35.8 ps
Hold TNS at FF, func             -151,831 ps     -432.5 ps
Setup at SS, shift               -178.6 ps       +665.0 ps
Hold at SS, shift                --              -81.3 ps
Router markers                   198             1
Top cells (final, cell check)    41,019          41,838
================================ =============== ===============

With RT7's partitions the cell check counts 161,306 placed cells in all and
38 macros, and SLVT is 0.7% of them (1.4% at the top). The top's scan flush
now compiles, since the inserted clock buffers name their nets apart, and
passes 92 of 92 chains on T5's final database.

Run T6: branches balanced first
-------------------------------

The balance now starts below each root (commit 02c26a7). Each root drives a
free-flop branch and a gate branch, and the earlier of the two gets delay
buffers until the means meet. Only then are the trees and the partitions
balanced, and a group is delayed only while it is more than half a
buffer's delay (25 ps) early. ``make bfr_top-route`` and ``bfr_top-final``
reran from the tree stage, on T5's placement. From ``cts_clock_balance.txt``::

    tree stage: east branch clkbuf_regs_0_, 568 registers at 475.5 ps on the route, 5 delay buffers, about 605.0 ps after
    tree stage: east branch clkbuf_0_clock_east_root_net12027, 11415 registers at 592.4 ps on the route, 0 delay buffers, about 592.4 ps after
    tree stage: west branch clkbuf_regs_1_, 600 registers at 455.1 ps on the route, 0 delay buffers, about 455.1 ps after
    tree stage: west branch clkbuf_0_clock_west_root_net12026, 504 registers at 393.5 ps on the route, 2 delay buffers, about 445.3 ps after

On the route stage's global route every group lay between 704 and 737 ps
(``route_clock_balance.txt``), and the stages read:

=========================== ============ ============ ============
func, ps                    After tree   Global route Final
=========================== ============ ============ ============
Setup at SS                 +18.2        -12.9        +31.8
Hold at SS                  +6.9         +23.0        -21.7
Hold at FF                  -0.8         +9.9         -17.6
Hold TNS at FF              -0.8         0            -641.4
Hold at SS, shift           +23.3        +27.4        -10.2
=========================== ============ ============ ============

The router again ended at 20 iterations with the one M4 marker where the
store macros abut. The extracted hold misses are on the ingress inputs
(``in_desc`` into ``u_ingress.tail_desc_q`` and ``head_ptr``, -21.7 ps at SS,
80 paths at FF) and one scan link in shift (``lanes_fail[1]``, -10.2 ps).
The global route read them as met with 10 ps of margin, so the extraction
takes up to 32 ps of hold from these short input paths. They need a repair
on the extracted wires, which is what the partition's ECO does and which the
top does not run yet. The placed cells are 41,428 at the top and 160,896 in
all, 0.6% SLVT.

The sign-off command's run on T5 was ended by the kernel's out-of-memory
killer (one of its processes at 29 GB) while T6's route stage ran beside it,
after 13 checks; its structure and crossings findings (``in_desc[11]``, ttl
bit 0, unread, and the scan inputs passed to the partitions) were answered
in ``signoff/bfr_top.toml``. The run on T6 ran alone.

Sign-off run on T6
------------------

``signoff run signoff/bfr_top.toml -j 6`` ran on T6 with nothing else
beside it (``build/signoff/bfr_top``). After 100 minutes its routing,
levels, goals, faults and record checks had not yet reported, and this
record was written without them, so the run gives no verdict here. The layout checks that failed on T4
pass: DRC on the whole GDS (405 windows), LVS, grid, placement and macros.
Setup passes in every mode at every corner. The failures, each in
``signoff/pending``:

- ``slack``: hold -22.4 ps at SS, -19.5 ps at TT and -17.7 ps at FF, on 29,
  52 and 81 endpoints, all ingress inputs (``in_valid``, ``in_desc``) into
  ``u_ingress.tail_desc_q`` and ``head_ptr``.
- ``electrical``: 9 slew misses at SS, worst 0.357 ns at ``place9154/Y``.
- ``clocks``: port skew 54.1 ps at SS against 45.5 ps, 117 of 1,472 port
  registers over.
- ``sdc``: the reset pins' 5 ns bound in shift (commit 9f0307f) is over the
  command's 0.909 ns for every ``set_max_delay``. The bound must go back to
  0.909 ns, and the route stage must then repair setup in shift too, where
  T4 missed it by 178.6 ps on the reset paths.
- ``ir``: static drop 3.44% on VDD and 4.54% on VSS against the top's
  2.25% share, worst at the partitions' centres, where the top's M7 straps
  feed the partitions' M6 pins. Its cause is not analysed yet, and T4's run
  never reached this check.
- ``gatesim``: the fault runs in which the command plants no fault
  (``tool:``).

Flat timing
-----------

The flat timing script on RT7 and T6, with its six sessions run one after
another to stay clear of the sign-off run's memory, read setup -10.4 ps at
SS in func and mbist (``out_ready[1]`` into a lane clock gate copy), hold
-10.2 ps at SS and -13.2 ps at FF (``adj_rdata[31]`` to ``lanes_fail[1]``,
and ingress inputs). With the inserted clock buffers' nets now named apart,
the SPEF reader gave no warning and every driver was annotated (T4: 560
warnings and 36 partly unannotated drivers).
