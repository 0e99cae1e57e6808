C3: scan chains ordered by clock gate
=====================================

The partition's tree stage puts about 3,500 delay cells into every
partition to meet hold, and run C2 found most of them on scan links
between flops on different clock nets. The chains were stitched by
location after global placement, in bands across the scan pin edge, and
neighbouring flops in the partition often sit behind different clock
gates. We counted the hold cells on the scan links by the clock nets of
their two flops, traced the skew behind them, and changed the stitch so
that each clock gate's flops follow one another in a chain.

Both builds ran in one clone from synthesis through the tree stage
(``make build/bfr_part/cts.odb THREADS=4``): the unchanged flow of commit
5be9743 (before), and the flow with the new order of commit 2729844
(after). Synthesis gave the same netlist in both (same checksum of
``synth.v``). The clean ``make signoff`` of the same commit that ran
beside them uses 8 threads, so its databases were not compared.

Hold cells on the scan links
----------------------------

``make scan-links`` (``check/scan_links.tcl``, commit 9ca4553) traces every
scan input back through repeaters to the flop before it, counts the hold
repair's cells (``hold*``) on the link, and classes the link by the clock
nets of its two flops. A flop's gate is the clock gate that its leaf net
traces up to through buffers, or none (free) for a flop on the root tree.
Slack and skew are read at FF in ``func`` on the placement estimate, from
each link's own hold path. Skew is the capture clock's arrival less the
launch clock's after the reconvergence credit. "Apart" is the launch
clock's delay below the point where the two clock paths part, and
"direct" the slack less the delay of the link's hold cells, so roughly the
slack the link would have without them.

Before, on the tree database (times in ps)::

    class                   links padded  cells  skew med  skew max  gate med apart med slack med direct med
    same leaf net            1044      0      0       0.2       1.8       0.0       0.6      22.0      22.0
    other leaf, one gate      313     11     11       5.1      11.7       0.0      31.2      16.9      16.2
    other leaf, both free      97      8      8       4.6      12.3       0.0      26.4      21.5      20.2
    across clock gates       3244   2250   2288      14.8      38.8      -0.0     101.2      27.5       8.4
    gated to free              98     84    104      37.0      50.0      11.3     151.7      15.1     -11.5
    free to gated              99     54     54      11.7      30.2     -10.8     165.0      30.1      14.4
    total                    4895   2407   2465

Two thirds of the 4,895 links ran between flops of two different clock
gates, and 2,250 of those 3,244 links carried hold cells. Of the 2,480
hold cells that end at a scan input, 2,465 sit on these links and 15
behind the ``scan_in`` ports.

Where the skew comes from
-------------------------

- **Timing derate on the unshared clock path.** The constraints derate
  early paths by 0.95 and late ones by 1.05, and the hold check takes the
  launch clock early and the capture clock late. Two flops behind
  different gates share only the top of the tree, and their clock paths
  part about 100 ps above the flops (median 101.2 ps), so the derate alone
  gives about 10 ps of skew. Within one leaf the paths part at the leaf
  (0.6 ps), and the skew is 0.2 ps.
- **Insertion delay of each gate's tree.** The tree builder gives every
  gate's output net a tree of its own. At FF the gate groups' median
  clock arrival spreads from 159.8 ps (``g_residual_slice[7]``) to 183.5
  ps (``u_table.g_staging[3]``), with the 335 free flops at 181.5 ps,
  later than 37 of the 42 gates. This adds to the derate on links across
  gates (skew median 14.8 ps, up to 38.8 ps), and most of all from gated
  to free flops (37.0 ps).

A direct link within one leaf has 22.0 ps of hold slack at FF (median).
The tree stage repairs hold to a margin of 10 ps, so a link can take about
12 ps of skew before it needs a cell, which most links across gates
exceed.

The change
----------

The stitch knows each flop's gate from the netlist, since the flops behind
one clock gate share its output net until the tree is built. With
``scan_order`` set to ``clock_gate`` in the partition's setup:

- each gate's flops (and the free flops, as one more group) are put in
  one path, in strips across the group's extent, which 2-opt then
  untangles with both ends kept,
- the groups follow one another, each next group the one whose end lies
  nearest, starting from the middle of the scan ports,
- the sequence is cut into as many chains of equal length as the clock
  has scan ports, and the chains meet the ports in the order of their
  centres, as before.

The chain limits are unchanged. Every chain stays on one clock
(``core_clk``, the partition's only clock), the 14 chains hold 350 or 351
flops (at most 400), and the partition has no synchroniser (no flop is
left out in ``scan_excluded.txt``), so no chain can end on one. The top
keeps its band order.

The gate groups are large and lie across each other: the seven slots'
``residual_clk`` groups of 256 flops each span about 95 by 65 um over the
same area, since the placer puts equal bits of the seven slots together.
A path through one group is therefore longer than a path through its
neighbours by location. Within the groups, strips alone gave 20.4 mm of
flop to flop distance on the placed flops of the build before, and 2-opt
brought it to 16.1 mm, against 8.3 mm for the whole band order.

Before and after
----------------

The "strips" column is a first build of the same change without 2-opt,
kept for its wire length. Cell classes are from ``make cell-classes``,
links from ``make scan-links``, timing from ``cts_modes.txt`` (worst
slack, ps) and area from ``cts_size.txt``, all on the tree database.

============================================= ========== ========== ==========
Figure                                        Before     Strips     After
============================================= ========== ========== ==========
Flops                                         4,909      4,909      4,909
Logic                                         13,801     13,801     13,801
Buffers and inverters, signal                 4,472      4,481      4,481
Delay cells                                   3,519      1,097      1,102
Buffers and inverters, clock                  709        705        707
Clock gates                                   42         42         42
Total cells                                   27,452     25,035     25,042
Hold cells (``make added-cells``)             3,669      1,252      1,255
Hold cells on flop to flop scan links         2,465      70         79
Scan links with hold cells                    2,407      69         78
Links within one leaf net                     1,044      3,182      3,500
Links across clock gates or gated to free     3,441      42         42
Stitch length at global placement, um         8,539      20,614     16,326
Flop to flop distance at the tree stage, um   8,344      20,696     16,446
Scan port to chain end distance, um           2,392      4,086      3,899
Legalized HPWL at the tree stage, mm          366.6      375.9      371.9
func setup SS                                 +21.9      +15.7      +19.2
func hold FF                                  +1.4       -1.4       +1.3
mbist setup SS                                +16.5      +16.4      +16.2
mbist hold FF                                 -0.4       -0.5       +0.5
shift setup SS                                +3,331.9   +2,208.5   +2,208.6
shift hold FF                                 +10.1      +10.2      +10.2
Cell area, um2                                3,989.4    3,813.6    3,814.1
Utilization                                   57.7%      56.7%      56.7%
============================================= ========== ========== ==========

The order removes 2,386 of the 2,465 hold cells on scan links and 2,410
cells in all (9% of the partition's cells at this stage), 175 um2 of cell
area and one point of utilization. The remaining 79 cells sit on 17 of the 40
links across gates (where a gate's group ends or a chain is cut), on 49
links between two leaves of one gate and on 12 between two leaves of the
free tree. Hold at FF is met in every mode after,
where the build before left mbist at -0.4 ps (TNS -0.5 ps). The strips-only
build left func at -1.4 ps on an input path (``u_slots.entry_word[417]``),
which the route stage's repair would see again.

Setup at SS in func reads 2.7 ps lower in ``cts_modes.txt``. The same mode
read again at the end of the stage (``cts_timing.txt``) gives 16.50 ps
before and 16.22 ps after, both on the ``cfg_rdata`` output budget, and the
worst register to register path improves from 27.6 to 28.7 ps. The
largest move is on ``rst_core_n`` to ``c3_slot[2]``, 38.2 ps before and
22.5 ps after. Shift setup falls by 1.1 ns at SS, because the chain ends
are no longer beside the scan pins, and keeps 2.2 ns.

The after build ran on the stitch script before a variable in it was
renamed. Built again from 2729844, the place stage wrote a database equal
byte for byte to that build's, so make left its tree stage in place.

Checks
------

``make check-floorplan-bfr_part`` on the after build::

    PASS     floorplan.bfr_part.chains          14 chains, longest 351 flops (at most 400)
    floorplan check of bfr_part: passed

and the other six floorplan targets passed as well. The scan flush on the
tree database (``LEVEL=bfr_part DB=build/bfr_part/cts.odb
check/scan_flush.sh``, as the sign-off flow calls it on the final
database)::

    scan_trace: 14 chains of 4909 flops, longest 351, 113 buffers and delay cells on the links, 0 block chains passed through, list in build/bfr_part/scan_flush_cts/scan_chains.txt
    scan_flush: verdict PASS, 14 of 14 chains of bfr_part flushed

``make scan-links`` stopped with an error on three bad inputs: the after
database with the scan input of ``mask_data[950]`` disconnected
(``scan_links: mask_data\[950\]$_DFF_P_/SI is not connected``), the top's
tree database (``holds bfr_top, not bfr_part``) and a database path that
does not exist (make: ``No rule to make target``).

Not checked and weaknesses
--------------------------

- Only the tree stage was built. Routing, the route stage's hold repair
  (15 ps margin), the ECO and sign-off were not run on the new order, so
  their figures and the routed scan wire are unknown.
- The scan wire nearly doubles (10.7 to 20.3 mm from port to port, with
  the port wires) and HPWL grows by 1.4%. The added wire loads the flops'
  outputs, most of them SDFHx1, and its effect on routing congestion was
  not measured.
- The order depends on global placement, which puts the groups across
  each other. A placement that grouped each gate's flops would shorten
  the paths, and it was not tried.
- One build a side at one thread count. The figures can move with
  placement noise, as the two reads of func setup show.
- ``flow/scan_stitch.tcl`` is shared with the top, so the top's place
  stage key changes and the stage will run again. The top takes the band
  order as before (its setup sets no ``scan_order``), but the top was not
  rebuilt.
- ``make scan-links`` reads func at FF on the placement estimate, was run
  on the partition alone, and takes about 6 minutes. The delay of a link's
  hold cells is the difference of arrivals at the link's ends, the smaller
  of rise and fall, so the direct slack is an estimate, and no hold cell
  was removed to time a link without it.
- The tree stage's hold margin is also applied to scan links, which need
  it less than the paths it was set for (the macros' FF views and the
  level boundary). Links whose direct slack lies between 0 and 10 ps were
  padded for the margin alone. This was not changed.
