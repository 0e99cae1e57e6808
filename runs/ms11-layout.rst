MS11: the registered partition reset, the held grant and the ingress flags
==========================================================================

Run MS10 left the partition 50.8 ps short of setup at SS on paths from
``rst_core_n``, and the top of the RTL of run B3 was not laid out. This run
lays out both levels of the mends below. It ran in one clone with
``THREADS=8``, stage by stage (``make part``, then ``make top``), and the
sign-off command was run by hand on each level, not through ``make
signoff``.

- Commit 3fffa10: the partition registers its reset port once and resets
  its other registers from that register (review row I13).
- Commit 297f8a1: a grant that a store table cycle holds keeps the first
  pick (review row I12). The latency run sweeps a store read across a
  descriptor's first cycle (commit 5abfbe8).
- Commits c58d4d5 and f3e9027: the descriptor checks reach the ingress
  queue's flags as data, not enables, and the flags leave out the 16-bit
  empty check (review row I11).
- Commits 4727cf1, 4672cfb and 7622974: fixes to the top's tree stage,
  which had not run since the far-register step of commit 505aeaa.

Partition
---------

``make part`` built the partition of commit 3fffa10 in 67 minutes::

    place_timing.txt   worst slack max +1.66
    cts_modes.txt      func SS setup +17.6   FF hold +5.0
    route_modes.txt    func SS setup +46.8   FF hold +3.2   (global route)
    eco_before.txt     func SS setup -16.8   tns -93.3      (route extraction)
    eco_round2_before  func SS setup -31.2   tns -92.5
    final_modes.txt    func SS setup +18.3   FF hold +10.3

The route's extraction read 63 ps less than the global route's estimate,
on paths from the segment and table inputs. The ECO's hold repair had put
an HB2 and an HB4 (about 95 and 60 ps at FF) on inputs such as
``cfg_wdata[14]`` and ``seg_data[192]``, whose hold slack at FF then read
+79 and +84 ps, and its second round repaired the setup that this cost.
Why the hold repair pads these inputs so far was not worked out.

The sign-off run with ``--record`` on commit 3fffa10 failed ``slack`` only
because the two pending rows of setup at SS had nothing left under them::

    fail pending/setup/func/SS: nothing fails under the pending row bfr_part:slack:setup/func/SS: remove the row
    SIGNOFF FAIL bfr_part (not signed off): 28 passed; failed: slack

With the rows removed and the figures recorded (commit c3055ed), the
sign-off run on commit 4727cf1's files, the same layout, gave::

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS bfr_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The floorplan check passed (utilization 54.4% after the scan swap, 14
chains of at most 371 flops), and the scan flush passed 14 of 14 chains on
the final database. The tree-stage changes of commits 4727cf1 and 4672cfb
leave the partition's steps as they were: its tree stage was run again and
wrote a database equal to the byte, so no later stage ran again.

============================ =================== ===================
Figure                       MS10                MS11
============================ =================== ===================
Setup SS, func and mbist     -50.8 ps, 81 paths  +18.6 ps
Hold FF                      +12.2 ps            +10.3 ps
Port skew (func, SS)         37.8 ps             22.1 ps
IR drop VDD, VSS             0.61%, 0.64%        0.61%, 0.64%
Cell area                    4,081.7 um2         4,048.8 um2
Synthesized cells            20,546              20,543
Sign-off run                 FAIL on slack       PASS, 30 checks
============================ =================== ===================

Top
---

The top's placement of commit c58d4d5 missed setup by 44.1 ps from
``in_desc[60]`` into the queue's write pointer, through the empty check of
``spv`` (three OR levels of 57 to 69 ps), ``keep``, the wait decision,
``allocate`` and the pointer's increment. Commit f3e9027 took the empty
check out of those paths, and the placement then read +2.1 ps with ideal
clocks.

The tree stage stopped three times before it ran through:

- EST-0104 (inconsistent parasitics state) at the first far-register
  buffer, because the top's finish step had estimated parasitics before
  the step's raw net edits. Commit 4727cf1 moved the step ahead of the
  finish step. It then moved 78 registers at the top, reset synchronisers
  among them.
- ``clock: no arrival at u_rst_core.sync_q$_DFF_PN0_/CLK`` in the finish
  step. Commit 4672cfb keeps the far-register step to levels without a
  finish step, as the top's tree places its registers itself; the error
  stayed.
- A probe that caught the error found the register on
  ``clonenet_1_clock_west_port_free_net13021``, driven by
  ``clone_1_clock_west_port_free13022`` with its input open. The tree
  builder had cloned the west port branch's buffer (1,046 port registers)
  while its input was left open for the build, and the join after the
  build reconnected only the original. Commit 7622974 joins every clone
  too.

One attempt on commit 4727cf1 with the RTL of commit c58d4d5 passed the
tree stage and read setup -145.3 ps at SS there, on the same ingress paths
and with the ingress registers clocked about 90 ps ahead of the port
registers' mean arrival. That run was stopped for the RTL of commit
f3e9027.

With commit 7622974 the tree stage ran through::

    clock: clone_1_clock_west_port_free13022, a copy of clock_west_port_free13022, joins its root
    cts_modes.txt                     func SS setup -38.5   tns -131.8   FF hold +3.5
    global_route_repaired_timing.txt  wns max -39.99  tns max -1152.99  worst slack min 10.00

The worst paths run from ``in_desc[0]`` through the descriptor checks
(OR4, OR4, INV, about 110 ps), ``keep``, the wait decision and
``allocate`` into ``u_ingress.count_q``, ``write_q`` and ``used_q``, about
385 ps of logic after the 380 ps input budget, and the route stage's
repair also lists ``u_part3/rst_core_n``, the core reset from the west
strip's synchroniser to the southern partition. The global route holds
64,807 cells at the top (cell area 9,748 um2). The detailed route ended
with no DRC marker or antenna violation, and its extraction read::

    eco_before.txt  func SS setup -11.9 tns -11.9  hold -46.2 tns -4369.6
    eco_before.txt  func FF setup 129.2            hold -30.4 tns -6622.9

The ECO's first round ended its setup repair at -2.5 ps on its own timing
(``u_ingress.g_part[1].waiting_q[2]``), then added 1,339 hold buffers and
rerouted 4,921 nets; its route hit DRT-1231 (a pin without an access
point) once and went on after the retry. The second round started at
setup -30.1 ps (TNS -827 ps) and hold +11.9 ps at SS, and its reroute's
extraction (``fix_before.txt``) read::

    func/mbist SS  setup -28.4  tns -681.7  hold +28.3
    FF                                      hold +12.0
    slew and capacitance 0 over, 0 DRC markers, 0 antenna violations

The worst path runs from ``in_desc[0]`` through OR4x1, OR4x2, INV and
AND2x4 into the wait decision and ``u_ingress.count_q[3]`` (-28.35 ps),
and the waiting flags follow at about -22.6 ps behind rebuffer chains.
The ingress registers' clocks arrive about 100 ps ahead of the mean
launch reference (762.8 ps). The fix stage steps only delay cells, so it
could not close these paths.

The first round's reading also showed ``u_part3/rst_core_n`` at -21.6 ps.
Yosys merges ``u_rst_ready`` into ``u_rst_core``, so the core reset
synchroniser is a port register, and the tree stage hung it behind seven
of the west port branch's delay buffers (about 180 ps). Commit 211453b
lets the fix stage take the last of those buffers out while the register
stays within the port skew frame, which read +4.4 ps on the first round's
database and +17.3 ps in the fix stage's first round.

The machine that held the run was replaced while the fix stage ran, so
the fix and final stages never finished and no database of this top
survives. The top has had no sign-off run. The ingress paths led to the
RTL change laid out in run MS12.

Not run in MS11: the top's fix and final stages, the top's sign-off run,
flat timing, the hand-off views, the top's scan flush and floorplan
check, the four-state run, the SLVT share and the cell counts on the
final databases. ``.ci/run`` with an empty
``HOME`` from a clean clone of commit 6f50b05 passed in about 12 minutes.
