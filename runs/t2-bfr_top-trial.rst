T2: first top clock tree and route stage, on trial partition views
===================================================================

The top was taken through its clock tree and route stage on views written
from the routed partition of run RT3, in a build folder of its own, to find
the top's faults before the partition of run RT5 was ready. Its figures are
no sign-off figures.

Clock tree. The stage stopped at the SRAMs' clock pins::

    Error: cts.tcl, 130 cts: no register leaf of clk_core for u_lane0.u_adj.u_macro

The tree builder's clock net repair had put two wire buffers
(``wire12494``, ``wire12493``) between the ``clk_core`` port and the tree,
and the trace from each register leaf back to its root stopped below them.
The trace now passes through any buffer, and the six SRAM clock pins found
leaves 4 to 48 um away.

With the partitions' clock pins on the tree, the builder balanced them with
the insertion delay of their views (260 to 385 ps at SS) by a chain of 18
delay buffers, about 480 ps, at the root of the register tree. Measured on
the built tree at SS (mean of the rising arrivals):

============================ ======= ========
Clock pins                   Count   Mean ps
============================ ======= ========
lane registers               10,411  821
store registers              322     826
other top registers          2,340   776
partition clock pins         4       422
============================ ======= ========

The partitions' registers then sit at about 745 ps, within about 65 ps of
the top's. A second tree with the partitions' pins taken off the tree and
fed again from the port (``repair_clock_nets``) put them at 108 to 420 ps and
the top's registers at about 350 ps, which leaves the south partition's
registers some 350 ps late against the east lanes. That variant was
dropped.

Route stage. After global route, 3,358 endpoints missed hold by up to
84 ps, nearly all scan links between the lanes' clock-gated queue entries::

    0 | 0 | 0 | 0 | +0.0% | -83.948 | -13555.631 | u_lane3.g_entry[1].entry_q[3]$_DFF_P_/SI

The first hold pass, which frees only the two smallest delay cells, had not
finished its first iteration after 45 minutes, and the trial was stopped.
The top now has its own route script in which all four delay cells are free
from the first pass (``flow/bfr_top/route.tcl``).

Not reached: detailed routing, ECO, final views and any sign-off check.
