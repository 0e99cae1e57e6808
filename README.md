# Aktaun-BFR

Aktaun-BFR is the set-segmented BIER forwarding engine of one packet pipeline
of a provider router ASIC, built in ASAP7 at 1.1 GHz. A 64-bit header
descriptor enters at the west edge, the top level `bfr_top` splits it into
one segment per present set, four hardened partitions `bfr_part` run the
forwarding loop of RFC 8279 on their sets, and the east strip adds port and
label and drives four 320-bit copy lanes. It has 38 SRAM macros, a March C-
memory BIST controller behind a register port on its own clock, and full scan.

![Routed top](runs/bfr_top_final.png)

The routed top `bfr_top` of run MS9, with the four partitions stacked in the
middle between the west strip (bit-string store) and the east strip (lanes).

## Status

**Not signed off.** The RTL is run B3's (a head per partition in the
ingress, three partition input entries, 4.4004 copies per ns in the RTL
bench) with four mends (records `runs/ms11-layout.rst` and
`runs/ms12-layout.rst`):

- Each partition registers its reset port and resets its other registers
  from that register, an edge later (review row I13). Run MS10 had missed
  setup at SS by 50.8 ps on the reset's fanout.
- A grant that a store table cycle holds keeps the first pick, so a store
  read that meets a descriptor's first cycle costs it one cycle, 12 at
  most, where it cost up to 15 (review row I12). The latency run sweeps
  such a read over 48 delays.
- The ingress queue's waiting flags, write pointer and count are formed
  for both outcomes of the wait decision and of the descriptor checks,
  which select last, and the queue's entries are written on registered
  state alone (review row I11, commits 749fd84 and 96cdfae).

Run MS12 built the partition with `make part` and started the top with
`make top`, both at 8 threads.
The partition (its RTL unchanged since run MS11) signs off: SIGNOFF PASS,
30 checks, setup +18.6 ps at SS and hold +10.3 ps at FF, its `record`
check 21 of 21 against run MS11's figures. The top of commit 96cdfae
reached its tree stage with setup -40.4 ps at SS (TNS -0.46 ns), where
the ingress inputs now pass and the worst path is the core reset from
`u_rst_core` in the west strip to `u_lane3` in the east strip. Its
repaired global route read -12.4 ps (TNS -46.4 ps, no overflow; run MS11
read -40.0 ps there). The work landed while that top was in its detailed
route, so **no layout of the
landed RTL has finished at the top**, and the top has had no sign-off
run, nor have flat timing and the top's own checks. The last layout that
finished at both levels is release 1.1 (run MS9, commit d8f404d), of the
in-order design.

Release 1.0 (run MS7, commit 709348c) was signed off: a clean
`make signoff THREADS=8 RELEASE=1` ended with `make signoff: PASS`, both
levels SIGNOFF PASS under the release bars (record
`runs/ms7-make-signoff.rst`). The throughput workload of varied segment
sizes came later (run B2), and release 1.0 misses it as well.

## Targets

Partition figures come from run MS11 (the layout of commit 3fffa10,
sign-off run on commit 4727cf1's files), which run MS12 repeated, and
function figures from commit 96cdfae's RTL. No top of this RTL has
finished, so the top's and the flat figures are still run MS9's (commit
d8f404d, the in-order RTL) unless the row names another source.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Copies per ns, sustained workload | at least 4.4 | 4.4004 with 4 to 8 copies a segment at random (RTL of run B3, not yet laid out); 4.2955 on MS9's RTL (run B2) | sign-off `bench` | met in RTL; MS9 missed |
| First copy after accept | at most 12 cycles | 11 on an idle engine; 12 at worst with a store read swept across the accept (15 before commit 297f8a1) | sign-off `bench`, `goals` | met in RTL |
| Loop iteration | at most 5 cycles | 5 | sign-off `bench`, `goals` | met |
| March C- on all 38 macros, with drain | at most 20,000 cycles | 5,239 (run B3; 5,175 on MS9's RTL) | bench `mbist` | met |
| Every macro passes BIST at 1.1 GHz, a fault found on its own macro | all | all, in the RTL bench and on both levels' final netlists (24 of 24 gate-level runs each, every fault run on its own macro's flag alone) | sign-off `bench`, `gatesim` | met |
| Coverage of the RTL | 90% of lines and branches | 100% lines, 99.7% branches (top, commit 96cdfae); 100% and 98.9% (partition, commit f3e9027) | sign-off `coverage` | met |
| Mutants caught | 26 of 30, 14 of 20 in control | top 28 and 18 (commit 96cdfae), partition 30 and 19 (commit 4727cf1) | sign-off `mutants` | met |
| Partition setup at SS, extracted, 5% OCV, every mode | slack at least 0 | +18.6 ps (run MS11); -50.8 ps on the reset fanout in run MS10 | sign-off `slack` | met |
| Partition hold at FF, every mode | slack at least 0 | +10.3 ps (run MS11) | sign-off `slack` | met |
| Partition slew, capacitance, DRC, LVS, routing | limits, clean | none over, deck clean, LVS clean, 0 router markers | sign-off `electrical`, `drc`, `lvs`, `routing` | met |
| Partition static IR drop | 0.75% of the supply (its share of 3%) | 0.61% VDD, 0.64% VSS at 51.5 mW (run MS11) | sign-off `ir`, `power` | met |
| Partition port skew | 5% of the period (45.45 ps) | 22.1 ps (run MS11) | sign-off `clocks` | met |
| Top setup at SS, extracted, every mode | slack at least 0 | +29.6 ps (func and mbist), +695.0 ps (shift) (run MS9) | sign-off `slack` | met on MS9; MS12's top not finished |
| Top hold at SS and FF, every mode | slack at least 0 | +12.0 ps at FF, +26.1 ps at SS (run MS9) | sign-off `slack`, final stage report (SS) | met on MS9; MS12's top not finished |
| Top slew, capacitance | Liberty and SDC limits (0.32 ns) | worst 286.3 ps, 11.4 fF (run MS9) | sign-off `electrical` | met on MS9; MS12's top not finished |
| Top DRC, LVS, routing | clean | deck clean on the GDS with the partitions merged, LVS clean, no open, short or rule violation (run MS9) | sign-off `drc`, `lvs`, `routing` | met on MS9; MS12's top not finished |
| Top static IR drop | 2.25% of the supply (its share of 3%) | 1.18% VDD, 1.39% VSS at 269.1 mW (estimate) (run MS9) | sign-off `ir`, `power` | met on MS9; MS12's top not finished |
| Top port skew | 5% of the period (45.45 ps) | 38.4 ps at SS, no clock edit after routing (run MS9) | sign-off `clocks` | met on MS9; MS12's top not finished |
| Flat timing across both levels, extracted | slack at least 0 | setup +29.3 ps at SS, hold +12.0 ps at FF (+15.6 at SS) in func and mbist, shift +695.0 and +12.0 ps; the top's timing on the partition's models within 13.6 ps of it (run MS9) | `make flat-timing`, `make handoff-check` | met on MS9; MS12's top not finished |
| Partition cells, synthesized | about 24,000 | 20,543 (commit 3fffa10), 20,661 on MS9's RTL (NUM_SLOTS = 7, the maximum) | synthesis | nearest in range |
| Top cells, synthesized | about 16,000 | 34,563 (commit 96cdfae), 28,295 on MS9's RTL | synthesis | above, skid queues and partition heads |
| Cells placed in all | about 112,000 | 152,742 on MS9 (partitions 26,568 each, top 46,470), 38 macros; corrected size in the specification, section Sizes | `make cell-classes` | above |
| Partition utilization at RTL freeze | 52% | 52% of synthesized cells and macros at the freeze; the RTL of run B3 fills the same outline to 52.3% (54.4% after the scan swap, runs MS10 and MS11) | floorplan log, floorplan check | met |
| Partition outline | about 2:1, die at most 18,953 um2 | 189.1 x 96.9 um core (1.95), die 18,952.7 um2 (runs MS10 and MS11) | floorplan check, sign-off `goals` | met |
| Top outline, channels | square, at most 12 um | 439.6 um square core, 5.4 um channels | floorplan check | met |
| Scan chains | at most 400 flops, none across levels | 14 per partition of at most 371 (run MS11); 36 at the top of at most 373 (run MS9); traced in the final databases | `make handoff` (scan lists) | met |
| SLVT share | at most 32% | 0.4% in all, 0.2% at the top, 0.4% in the partition | SLVT check | met |
| Partition sign-off run | SIGNOFF PASS | SIGNOFF PASS, 30 checks (runs MS11 and MS12) | `signoff run` (MS11, MS12) | met |
| Top sign-off run | SIGNOFF PASS | not run on MS12's top (not finished); on MS9 SIGNOFF FAIL with `--release`: 30 checks passed, `goals` failed on the throughput row alone (then pending), `record` 22 of 22 | `make signoff RELEASE=1` | missed |
| Scan flush | every chain | 14 of 14 (partition, run MS11), 92 of 92 (top, run MS9) | `make signoff` own checks | met |
| Run time of `make signoff` | about 4.5 hours aimed at | 5.35 hours on MS7 (19,263 s); MS9 spans two sessions and a slower machine | run MS7 | over |

## Release 1.1

Release 1.1 is commit d8f404d's design and flow with run MS9's databases
and hand-off views (`make handoff`, every view read back). It carries the
three RTL mends of commit 67e9bb3 and is **not signed off**:

- Copies per ns on the sustained workload: about 4.29 with 4 to 8 copies
  a segment at random against at least 4.4 (run B2).
- The top's sign-off run fails that goal under the release bars and
  passes its other 30 checks. Of the own checks of `make signoff`, scan
  lists, scan flush (14 of 14 and 92 of 92 chains), four-state
  simulation, SLVT share, cell counts, both floorplan checks and flat
  timing passed, so `make signoff` ends NOT SIGNED OFF on the top's
  sign-off run alone.

Its figures are in `runs/ms9-make-signoff.rst` and in the rows of the
table above that name run MS9. Later commits change the RTL (runs B3 and
MS11), the top's scan chain count and the documents; release 1.1 stays
commit d8f404d's design. Its in-order segmenter has not been run against
the store-read sweep of review row I12.

## Release 1.0

Release 1.0 is commit 709348c's design and flow with run MS7's databases
and views. Its figures are in `runs/ms7-make-signoff.rst`. It carries the
three faults that commit 67e9bb3 mends.

Closed, each with its figure:

- Sign-off of both levels under the release bars: SIGNOFF PASS, partition
  30 checks, top 31 (`make signoff RELEASE=1`, summary in
  `runs/ms7-make-signoff.rst`).
- Timing: partition setup +17.0 ps and hold +12.0 ps, top setup +23.0 ps
  and hold +12.0 ps, flat setup +21.3 ps and hold +12.0 ps, every mode at
  SS and FF.
- Port skew 26.3 ps at the top and 37.8 ps in the partition (limit 45.45
  ps); IR drop 1.38% at the top and 0.64% in the partition; DRC, LVS and
  routing clean at both levels, the top's GDS with the partitions merged.
- Memory test: March C- on all 38 macros in 5,175 cycles; every fault run
  fails its own macro's flag alone, in the RTL bench and in 24 of 24
  gate-level runs at each level.
- Hand-off views of both levels (`make handoff`), each read back, the
  partition's models within 10.2 ps of flat timing, every broken
  view failing its check (`make handoff-check-faults`).

Open:

- Copies per ns on the sustained workload: about 4.29 with 4 to 8 copies
  a segment at random against at least 4.4 (run B2). Release 1.0 has the
  same segmenter, so it misses the target on this workload too. The RTL of
  run B3 meets it and is not in either release.
- The run time of `make signoff`: 5.35 hours on MS7 against about 4.5
  aimed at.
- Cell counts above the estimates: 151,359 placed against 112,000
  (`make cell-classes`); the corrected planned size is in the
  specification, section Sizes.
- The top does not repeat exactly between builds (see below).

## What is open

`signoff/pending` lists the top's setup at SS in func and mbist (run
MS12's repaired global route) and the top's `record` check, whose rows are run
MS6's (see below).
Records are in [runs/](runs/README.rst).

- No top of the landed RTL has finished (run MS12). Its tree stage read
  setup -40.4 ps at SS (TNS -0.46 ns) on the core reset from
  `u_rst_core.sync_q` to `u_lane3.read_select_q[0]`; the ingress input
  paths passed there (+24.2 ps from `in_desc[53]`). Its repaired global
  route read -12.4 ps (TNS -46.4 ps) on the same reset path, with
  `in_desc` into a head's first-entry flag at -5.4 ps and `in_ready` at
  -1.1 ps. The first top of run
  MS12 (commit 749fd84) had read -52.3 ps (TNS -18.2 ns) from `in_valid`,
  which commit 96cdfae mended. The route, ECO, fix and final stages, the
  sign-off run, flat timing, the hand-off views and the top's own checks
  have not run on this RTL, and `make signoff` has not been run from a
  clean checkout of it, so the customer's report stays open. The
  reset path's cause was not worked out.
- `runs/signoff.csv` holds run MS11's partition figures, which run MS12
  matched. Its top rows are still run MS6's layout figures, so the top's
  `record` check fails until a sign-off run of this top writes them again
  (34,563 synthesized cells against the 28,136 recorded).
- The route's extraction of the partition read 63 ps less setup than its
  global route (run MS11). The ECO's hold repair put an HB2 and an HB4 on
  table and segment inputs whose hold slack at FF then read about +80 ps,
  and its second round repaired the setup that this cost. The cause of
  that padding was not worked out.
- Synthesis merges the second core reset synchroniser `u_rst_ready`
  (specification, section Clocks, resets and modes) into `u_rst_core`, since the
  two are the same logic, so the netlists hold one synchroniser for both
  uses and no copy is placed beside `in_ready`. Found in run MS11 and
  not mended.
- The interface note (Throughput and latency) gives the streams that reach
  four copies per cycle; a long enough stream of random segment sizes
  still finds an empty lane cycle now and then.
- The three RTL mends of commit 67e9bb3 are not in release 1.0's layout;
  run MS9 carries them (see Status).
- The ECO's route step learns of a pin without an access point only when
  the router stops on it, and each new attempt sweeps the whole die again
  (MS9: two scan inputs in its first round and one data input in its
  second, each a lane or output flop; the cause was not found).

- The run takes longer than the 4.5 hours aimed at: on MS7 the partition's
  flow took 64 minutes, the top's flow 149 minutes beside the partition's
  sign-off run, the top's sign-off run 101 minutes with 14 cores and the
  own checks 8 minutes. Each ECO round's detailed route sweeps the whole
  die twice (about 12 minutes) however few nets changed.
- The top's placement stage does not repeat: its mirroring step flips four
  flops differently from session to session (run D1), so MS6's and MS7's
  tops differ from placement on (final setup +27.2 ps and +23.0 ps). The
  partition repeated to the byte in three builds. Mirroring in a session of
  its own repeated in ten runs; that change is not in release 1.0.
- Cell counts are above the estimates (151,359 against 112,000): the lanes'
  skid queues, the top's clock gate copies, and hold delay cells (7,836 at
  the top on MS7, many on scan links between flops of different clock
  leaves). The top's chains in clock-gate order, built to the tree stage
  (run C5), had 2,045 hold cells there against MS6's 4,027, with setup and
  hold no worse; that change is not in release 1.0.
- Run MS8 builds both changes above from a trial commit off the main line
  (record `runs/ms8-make-signoff.rst`). Its partition equals MS7's to the
  byte. Its top ended the flow with setup +33.8 ps at SS and hold +12.0 ps
  at FF (MS7: +23.3 and +12.0), 42,867 cells against MS7's 45,087 and
  5,630 delay cells against 7,836, with no fix-stage edit. On the way, the
  route stage put a hold delay cell at the `out_ready[2]` input buffer
  (-37.6 ps at global route), which the ECO's first round took back off
  the path. Its top's sign-off run passed every check but `record`, whose
  cell area row (run MS6's) the trial undercuts by 2.1%; port skew rose to
  37.9 ps (MS7: 26.3 ps). The changes are not on the main line yet.
- The partition's timing models take an ideal clock edge at their clock pin
  and the latest arrival in their clock-to-output arcs (run H2); the top
  keeps paths out of a partition 45 ps from a hold miss on them, and the
  hand-off check holds the models to flat timing within 15 ps.
- Surviving mutants: one in the partition's control logic (draw of commit
  4727cf1, a slot entry's open flag) and four at the top (draw of commit
  f3e9027: a clock gate's clock, the engine-idle term, the BIST busy term
  and the store's table request). Run M2 (record
  `runs/m2-mutant-survivors.rst`) worked all five through again on commit
  f1d07ee's RTL. None changes a documented outcome, order or cycle count.
  The engine-idle term shortens one drain case by a single cycle that no
  document gives, so the bench has no test for any of them. The mbist
  run's check that a run started with descriptors in the ingress takes
  longer than one from an idle engine passes on that mutant too, since
  the transfers in flight set the drain's length, so the check no longer
  singles out the engine-idle term that run M1 wrote it for.

## Using it

Required tools: the `signoff` sign-off command, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform in
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, the partition through global placement, early constraint checks of both levels, floorplan check |
| `make part` | partition to GDS (clock tree, routing, ECO, final views), then its abstract and one timing view per corner |
| `make top` | top to GDS on the partition's views (clock tree, routing, ECO, fix stage, final) |
| `make signoff` | both levels to GDS, the sign-off command on each (the partition's beside the top's flow; a run whose inputs are unchanged since it ended is kept), the own checks, and one summary in `build/signoff/summary.txt`; `RELEASE=1` holds both levels to the release bars |
| `make flat-timing` | flat timing across both levels' final netlists and extractions, every mode at SS and FF |
| `make scan-lists-bfr_top` | hand-off scan chain lists traced from both final databases |
| `make check-floorplan-bfr_part` | floorplan and scan targets on the placed partition |
| `make scan-flush-bfr_part scan-flush-bfr_top` | flush simulation through every traced chain |
| `make check-own` | four-state run after reset, SLVT share, cell and macro counts |
| `make handoff` | hand-off views of both levels into `build/handoff/` (GDS, netlists, LEF, Liberty per corner, SPEF, SDC per mode, scan chains, partition budgets), each read back by `make handoff-check` |
| `make cell-classes` | cells by class on both levels' final databases (`PART_DB`, `TOP_DB` name others) |
| `make macro-edge-bfr_top` | worst setup and hold in mbist of the collar paths through the macro edge of each top macro type, on the final database (`MACRO_EDGE_BUILD` names another) |
| `make bump-sources` | the top's bump sources for the IR check, from its grid |
| `make picture-final-bfr_part` | layout picture of the routed partition |

CI runs `.ci/run`, which calls `make ci`. Build results go to `build/`, which
may be a link to a cache folder. Each stage reruns when the content of its
inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, collar, wrappers), `part/`, `top/` |
| `tb/` | self-checking bench and the SRAM models with fault injection |
| `model/` | reference model and case generator |
| `tests/cases/` | generated bench cases |
| `flow/` | Tcl flow, constraints by mode, per-level setup |
| `check/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and layout pictures |
