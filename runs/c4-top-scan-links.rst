C4: the top's scan links and their hold cells
==============================================

The top's tree stage splits each of its 44 clock gates into copies of at
most 12 flops within 24 um (1,148 copies), and each copy drives its flops
directly. The chains are stitched at placement in bands across the scan
pin edge, and the tree stage regroups each chain so that the flops of one
clock net follow one another. Run C2 counted 5,315 hold cells on MS2's
routed top, 3,276 of them ending at a scan input, on links between flops
of different clock nets that the regroup had left. We counted the hold cells
on the top's scan links by the clock nets of their two flops, as run C3
did for the partition, found why the regroup leaves them, and modelled
other orders on the same database.

All figures come from the top of run MS3 (a clean ``make signoff`` of
commit 5be9743), read in place and never written: the tree stage
database ``cts.odb`` and the route stage database ``route.odb`` with its
extraction ``route.spef``, with MS3's partition views. The checks are
those of commits e1a544f and ec48980 and ran with two threads, one
session at a time.

What ran
--------

- ``make scan-links SCAN_LINKS_LEVEL=bfr_top SCAN_LINKS_DB=.../cts.odb``
  (6 minutes), FF corner, func mode, placement estimate, as in run C3.
- The same on ``route.odb`` with ``SCAN_LINKS_SPEF=.../route.spef``
  (5 minutes).
- ``make scan-order-model SCAN_ORDER_DB=.../cts.odb``, and the same on
  MS3's partition tree stage to compare the model with run C3's build.

``check/scan_links.tcl`` now takes ``LEVEL=bfr_top``. Links between two
copies of one gate are a class of their own ("copies of one gate"), the
free flops of each clock port form their own arrival group, and the
script also prints the leaf and gate changes along the chains and where
every hold cell (``hold*``) of the level ends: on a flop to flop scan
link, on other scan paths (scan ports and the partitions' scan inputs),
or on functional paths. One link has no hold path in func and is listed
apart: it starts at ``bist_en``, whose output func holds constant, and it
has no hold cell.

Hold cells on the scan links
----------------------------

Tree stage (times in ps, columns as in run C3)::

    class                   links padded  cells  skew med  skew max  gate med apart med slack med direct med
    same leaf net            7289      0      0       0.1       5.4       0.0       0.4      17.3      17.3
    other leaf, one gate      596     56     58       5.7      31.3       0.0      36.1      17.7      16.0
    copies of one gate        370     62     62       6.2      27.7      -0.0      38.7      26.6      22.2
    other leaf, both free     694    121    130       5.1      55.1       0.0      38.8      21.1      17.9
    across clock gates       4095   1960   1985       7.6      58.2      -0.0      40.3      17.9      10.5
    gated to free              18     15     18      25.9      44.6      -1.0     161.2      25.9      -1.8
    free to gated              19      5      5      21.9      29.6       2.5     164.7      39.6      34.5
    total                     13081   2219   2258

    scan_links: 36 chains of 13118 flops from scan flop to scan flop, on 1442 leaf nets, 1204 of them in more than one chain
    scan_links: leaf net changes along the chains 5793, at least 5073 in any order of each chain's flops
    scan_links: gate group changes along the chains 4132, at least 640 in any order of each chain's flops
    scan_links: 3766 hold cells in the level, 2258 on flop to flop scan links (60.0%), 68 on other scan paths (1.8%), 1440 on functional paths (38.2%), 0 on scan and functional paths (0.0%), 0 on nothing (0.0%)

Route stage, on the extraction::

    same leaf net            7289      0      0       0.2       4.6       0.0       0.7      16.5      16.5
    other leaf, one gate      596     78     81       5.8      35.7       0.0      33.6      17.0      14.6
    copies of one gate        370     71     71       5.9      25.2       0.0      36.0      25.0      19.2
    other leaf, both free     694    138    149       5.5      94.5       0.0      38.7      19.6      16.2
    across clock gates       4095   2113   2183       7.4      94.5      -0.0      38.3      21.0       9.9
    gated to free              18     15     18      34.8      55.5      32.3     146.4      13.7     -10.0
    free to gated              19      5      5      11.8      34.0     -28.8     157.2      41.4      37.9
    total                     13081   2420   2507

    scan_links: 5915 hold cells in the level, 2507 on flop to flop scan links (42.4%), 84 on other scan paths (1.4%), 3324 on functional paths (56.2%), 0 on scan and functional paths (0.0%), 0 on nothing (0.0%)

=================================== ============ ============
Hold cells (``hold*``)              Tree stage   Route stage
=================================== ============ ============
On flop to flop scan links          2,258        2,507
On other scan paths                 68           84
On functional paths                 1,440        3,324
All                                 3,766        5,915
=================================== ============ ============

Six in ten of the tree stage's hold cells sit on flop to flop scan links,
and 1,985 of those 2,258 on links between flops of two different clock
gates. The route stage's repair adds 2,149 cells, of which 249 go on scan
links and 1,884 on functional paths, so after routing the scan links
carry 42% of the level's hold cells. These are net counts between the
two databases.

Where the skew comes from
-------------------------

Below the tree, every flop is one copy or one leaf buffer away from a
tree leaf, so two flops on different leaves part about 40 ps above their
clock pins (median 36 to 40 ps for every class between leaves, but
about 160 ps between gated and free flops). The hold
check's derate of 0.95 and 1.05 on that unshared path gives about 4 ps of
skew. The copies of a gate spread further in arrival than the gates do:
the gate groups' median arrivals at FF lie between 360.9 ps
(``u_lane1.u_out_gate``) and 374.2 ps (``u_lane0.u_out_gate``), with the
1,138 free core flops at 364.2 ps, but the copies of one lane's entry gate
spread over about 20 ps (``u_lane1.g_entry[2]`` from 351.5 to 373.0 ps)
and up to 26 ps (``u_lane3.g_entry[0]``, 365.1 to 390.9 ps). The signed
median of the difference is zero, as links run both ways, while the skew
that hold sees is 7.6 ps at the median across gates and up to 58 ps.

Within a leaf the direct hold slack is 17.3 ps at the median. The tree
stage repairs to a margin of 10 ps, so a link takes a cell once its skew
passes about 7 ps, which half the links across gates do. Links between
copies of one gate or two free leaves see about the same skew, but have
more slack of their own (22.2 and 17.9 ps direct), and one in six takes a
cell. Why their data paths are slower was not traced.

Why the regroup leaves them
---------------------------

- **The chains keep the band order's flops.** The regroup moves flops
  only within a chain. Each of the core clock's 35 bands takes a 35th of
  its flops in order along the scan pin edge, a strip across the die, so
  one copy's 12 flops within 24 um fall into three or four chains on
  average: 1,204 of the 1,442 leaf nets have flops in more than one
  chain, and a chain reaches 142 leaf nets and 19 gate groups on average. No
  order of a chain's own flops gets below 5,073 leaf changes, against
  5,793 on the tree.
- **The groups follow in the order that the chain first reaches them.**
  Along a band, the next copy usually belongs to another gate, so the
  regroup leaves 4,132 gate changes where the same chains need only 640,
  and the 4,095 links across gates carry 88% of the scan links' hold
  cells.
- **The regroup runs before the tree.** It sees the free flops of a clock
  on one port net and the flops of each port register gate on one gate
  net. The tree then splits both into leaves: 694 links run between two
  leaves of the free tree (130 cells) and 596 between two leaves of one
  gate (58 cells).

The tree stage log reads the regroup as it saw the nets::

    clock: 1148 copies of 44 clock gates, 4 of them above port registers
    clock: 36 chains regrouped, scan links between clock nets 10309 before and 4502 after, 56 idle buffers removed

Other orders, modelled
----------------------

``check/scan_order_model.tcl`` traces the chains of a tree stage
database and orders them again in memory: the stitch's own procedures
(``gate_sequence`` and the procedures under it, taken from
``flow/scan_stitch.tcl``) and the regroup's rule, with each clock's
number of chains and the flops' locations on the tree. It classes the new
links with the procedures of ``check/scan_links.tcl``. "Ends" is the
distance from both ends of every chain to the nearest scan port, the
least that the port wires can be.

On MS3's partition, the order by clock gate gives 3,503 links within one
leaf and 41 across gates (or between gated and free flops), against
3,500 and 42 in run C3's build of that order, and 16.4 mm of flop to flop
wire and 3.9 mm of ends, against 16.4 mm and 3.9 mm of port to chain
end distance there. Run C3's cells
per link of each class before the change, applied to the modelled links,
give 82 hold cells, against the 79 that C3 built.

On the top's tree stage, the estimate applies the tree stage table's
cells per link of each class (for example 1,985 in 4,095 across gates)
to the modelled links:

================================================ ====== ====== ====== ====== ====== ======= ===== ==========
Order                                            Same   Other  Copies Free   Across Leaf    Wire  Hold cells
                                                 leaf   leaf,  of one leaves gates  changes mm    (estimate)
                                                        1 gate gate
================================================ ====== ====== ====== ====== ====== ======= ===== ==========
As built (band order, regroup before the tree)   7,289  596    370    695    4,132  5,793   68.4  2,258
As built, regrouped again by leaf after the tree 7,987  392    370    201    4,132  5,095   69.1  2,146
As built, regrouped by gate, then by leaf        7,986  392    3,835  201    668    5,096   118.9 1,047
By gate at the stitch, no regroup                8,637  373    3,518  510    44     4,445   40.8  743
By gate at the stitch, regroup as now            10,841 373    1,314  510    44     2,241   54.7  374
By gate at the stitch, regroup, again by leaf    11,444 126    1,314  154    44     1,638   58.3  283
================================================ ====== ====== ====== ====== ====== ======= ===== ==========

"Across gates" counts the links across clock gates and between gated and
free flops. The first row is the database itself (2,258 cells measured),
where the model counts the ``bist_en`` link among the free leaves. The
model's lines for the first and last rows, with the gated to free and
free to gated links apart and the ends in mm::

    order                                                 flops   same   leaf copies   free across g>free free>g leaves  gates    wire    ends
    as built                                              13118   7289    596    370    695   4095     18     19   5793   4132    68.4     8.1
    by gate at the stitch, regroup as now, again by leaf  13118  11444    126   1314    154     42      1      1   1638     44    58.3    19.9

A regroup alone, before or after the tree, cannot reach below about
1,000 cells, since the chains' flops stay as the bands gave them. The
order by clock gate at the stitch, which the partition uses since run C3,
puts each gate's flops in one or two chains. The tree stage then makes
copies of a gate over flops that follow one another, the regroup gathers
each copy's flops, and the links across gates fall from 4,132 to 44. A
second regroup after the tree gathers the free flops' leaves as well.
Flop to flop wire falls from 68.4 to 58.3 mm, while the least port wire
grows from 8.1 to 19.9 mm, since the chain ends no longer lie by the scan
pins.

The change (not built)
----------------------

The change is kept off the main line until a build of the top has judged it:

- ``set scan_order clock_gate`` in the top's setup, so the top stitches
  by clock gate as the partition does. ``flow/scan_stitch.tcl`` is not
  changed.
- ``finish_tree`` calls ``regroup_scan_chains`` again after the wide leaf
  split, before the clock is balanced.
- ``remove_idle_buffers`` leaves a buffer without an output net in place.
  The tree builder's dummy loads are such buffers (54 on MS3's tree, none
  on its placement), and the regroup after the tree would otherwise
  destroy them.

No stage of the top was built with it. The procedures of the changed
``flow/bfr_top/clock.tcl`` were sourced once into an OpenROAD session
that read MS3's ``cts.odb`` and wrote nothing, and ``regroup_scan_chains``
was called on it once::

    clock: 36 chains regrouped, scan links between clock nets 5793 before and 5095 after, 2282 idle buffers removed

The leaf changes match the model's second row, and the 54 dummy loads
were still there afterwards. The 2,282 buffers removed are mostly the
hold cells of the links that moved, left without loads on that database.
At the call in the flow, before the hold repair, only the placement's
buffers on scan nets can be left so.

Checks
------

On MS3's partition tree database (``make scan-links`` with the
partition's default level, 4 minutes) the changed check prints run C3's
table before the change in every figure, with an empty row for copies of
one gate, and places the hold cells as run C3 counted them::

    scan_links: 14 chains of 4909 flops from scan flop to scan flop, on 441 leaf nets, 373 of them in more than one chain
    scan_links: 3669 hold cells in the level, 2465 on flop to flop scan links (67.2%), 15 on other scan paths (0.4%), 1189 on functional paths (32.4%), 0 on scan and functional paths (0.0%), 0 on nothing (0.0%)

``make scan-links`` stopped with an error on each bad input:

- a copy of MS3's top tree database, in this clone's build folder, with
  the scan input of ``u_lane2.bist_fail$_SDFFE_PP0P_`` disconnected
  (``scan_links: u_lane2.bist_fail$_SDFFE_PP0P_/SI is not connected``), and
  ``make scan-order-model`` on the same copy with the same message,
- the partition's tree database with ``SCAN_LINKS_LEVEL=bfr_top``
  (``holds bfr_part, not bfr_top``),
- an extraction that does not exist (make: ``No rule to make target``,
  and run directly: ``scan_links: no extraction ...``).

Not checked and weaknesses
--------------------------

- The change was not built. Placement, the tree, its hold repair, routing
  and sign-off on the new order are unknown, and the cell counts above
  are estimates at the present order's cells per class, which the
  partition's case matched within 3 cells.
- The model uses the flops' locations on the tree, where the stitch sees
  those of global placement, and it does not pair chains with ports. The
  port wires of the new order (at least 19.9 mm) will need repeaters and
  may take hold cells of their own on ``scan_in`` nets. Their cost, and
  shift setup, were not measured.
- The stitch's 2-opt runs over the top's 1,138 free core flops in one
  group, about three times the partition's largest. Its run time at the
  place stage was not measured, though the model ran all its orders in
  about 40 seconds.
- The check reads func at FF, as run C3 did. Mbist and shift were not
  read. The route stage was read on its own extraction, not on the final
  database, and the ECO's hold cells were not counted.
- Links between copies of one gate keep one cell in six after the change
  (about 220 of the 283 estimated). Ordering the copies of a gate by
  their clock arrival, latest first, would turn their skew in hold's
  favour, but needs the arrivals, which only the built tree gives, and
  was not modelled.
- The reason the links between copies and between free leaves have more
  slack than those across gates was not traced.
