# Aktaun-BFR

Aktaun-BFR is the set-segmented BIER forwarding engine of one packet pipeline
of a provider router ASIC, built in ASAP7 at 1.1 GHz. A 64-bit header
descriptor enters at the west edge, the top level `bfr_top` splits it into
one segment per present set, four hardened partitions `bfr_part` run the
forwarding loop of RFC 8279 on their sets, and the east strip adds port and
label and drives four 320-bit copy lanes. It has 38 SRAM macros, a March C-
memory BIST controller behind a register port on its own clock, and full scan.

![Routed top](runs/bfr_top_final.png)

The routed top `bfr_top` (run T8 in runs/, signal layers M2 to M7): the four
partitions `u_part0` (north) to `u_part3` stacked in the middle, the west
strip with the two bit-string store macros, the east strip with the four
lanes beside their partitions, and the north band with the register port and
scan pins. The routed partition alone is in `runs/bfr_part_final.png`.

**Status: not signed off.** Both levels are routed to GDS by `make`. The
partition's full sign-off run (run RT8, SIGNOFF OPEN, 28 checks passed) passes every check but the gate-level
fault runs, in which the sign-off command cannot plant a fault (a fault of
the command, listed as `tool:` in `signoff/pending`). The top (run T8) holds
the nets into the partitions to the kit's 320 ps slew limit from placement
on, keeps its functional input port nets out of hold repair, and pads hold
behind the partitions' outputs and the inputs in its ECO. Its own final
report meets hold in every mode (+7.7 ps at FF) and misses setup by 3.5 ps at SS on one ingress
endpoint, behind a delay cell that the ECO's hold repair put ahead of both
branches of an input buffer; six pins break the slew limit behind delay
cells that the ECO's slew repair used as repeaters (T7: 55). Flat timing meets setup and misses hold by 4.2 ps at FF in shift, as the sign-off command does.
The top's sign-off run on T8 gave SIGNOFF FAIL with 25 checks passed: port skew (55.5 ps against 45.45 ps) failed, and the command reads the same shift hold miss as flat timing. Each
miss is listed in `signoff/pending` and in run T8. The RTL is frozen at
commit 576ced2.

## Targets

Bench figures come from commit 1cb8792 (`make ci` from a clean clone of it
reproduced them and passed in about 9 minutes); `.ci/run` from a clean clone
of commit d697746 (the top's new slew limit in its SDC) passed in about 9
minutes. Partition figures come from
run RT8 (the flow of commit 651cfc9 on the RTL of commit 576ced2) and the
sign-off command's full run on it. Top figures come from run T8 (the flow of
commits 5749489, 231e65b and d697746) and the sign-off command's run on it. Runs are described in
[runs/](runs/README.rst).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Copies per ns, sustained workload | at least 4.4 | 4.4004 | bench `workload` | met |
| First copy after accept | at most 12 cycles | 11 | bench `latency` | met |
| Loop iteration | at most 5 cycles | 5 | bench `latency` | met |
| March C- on all 38 macros, with drain | at most 20,000 cycles | 5,175 | bench `mbist` | met |
| Every macro passes BIST at 1.1 GHz, a fault found on its own macro | all | all; fault runs at bit 0, bit 5 and the top bit of each macro type, linked and idempotent coupling faults | bench `mbist`, `fault` | met |
| Coverage of the RTL | 90% of lines and branches | 100% lines, 99.6% branches (top); 100% and 98.9% (partition) | sign-off `coverage`, CI | met |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 and 18, partition 30 and 19 | CI, commit 1cb8792 | met |
| Partition setup at SS, extracted, 5% OCV, every mode | slack at least 0 | +15.3 ps | run RT8, sign-off `slack` | met |
| Partition hold at FF, every mode | slack at least 0 | +10.6 ps | run RT8, sign-off `slack` | met |
| Partition slew, capacitance, fanout | Liberty and SDC limits | none over | run RT8, sign-off `electrical` | met |
| Partition DRC, LVS, routing | clean | 0 router markers, deck clean, LVS clean | sign-off `routing`, `drc`, `lvs` | met |
| Partition static IR drop | 0.75% of the supply (its share of 3%) | 0.61% VDD, 0.64% VSS at 51.4 mW | run RT8, sign-off `ir`, `power` | met |
| Partition gate-level simulation | every run from random and all-ones starts | 20 of 24, the 4 misses are fault runs the command plants no fault in | sign-off `gatesim` | tool |
| Partition equivalence, crossings, structure | pass | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` | met |
| Partition cells, synthesized | about 24,000 | 20,746 (NUM_SLOTS = 7, the maximum) | synthesis | nearest in range |
| Top cells, synthesized | about 16,000 | 27,695 | synthesis | above, skid queues |
| Partition utilization at RTL freeze | 52% | 52% of synthesized cells and macros, 54.0% with the scan cells swapped in | floorplan check | met |
| Partition outline | about 2:1 | 189.1 x 96.9 um core (1.95) | floorplan check | met |
| Top outline, channels | square, at most 12 um | 439.6 um square core, 5.4 um channels | run T1 | met |
| Scan chains | at most 400 flops, none across levels | 14 per partition of at most 351; 36 at the top of at most 373, traced in the final database (reordered by clock net at the tree stage); flush passes 14 of 14 and 92 of 92 | scan chain trace and flush, runs RT8 and T8 | met |
| SLVT share | at most 32% | 0.7% in all, 1.2% at the top, 0.4% in the partition | SLVT check on the final databases of RT8 and T8 | met |
| Top setup at SS, extracted, every mode | slack at least 0 | -3.5 ps (func and mbist, one endpoint), `in_desc[54]` into `u_ingress.head_drop_q[3]`; +626.4 ps in shift | run T8, `final_modes.txt` | open |
| Top hold at SS and FF, every mode | slack at least 0 | +11.5 ps at SS, +7.7 ps at FF; +7.7 ps at FF in shift | run T8, `final_modes.txt` | met |
| Top slew | 0.32 ns at SS | 6 pins over at SS, worst 0.452 ns at `wire20879/A`, delay cells that the ECO's slew repair used as repeaters (T7: 55, worst 1.036 ns) | run T8, `final_func_timing.txt` | open |
| Top routing | clean | 0 router markers in the route stage and both ECO rounds, 0 antenna violations | run T8, `route_counts.txt`, `eco_counts.txt`, `eco_round2_counts.txt` | met |
| Top static IR drop | 2.25% of the supply (its share of 3%) | 1.17% VDD, 1.37% VSS, each rail every 5.4 um on M8 and M9 | run T8, sign-off `ir` | met |
| Top port skew | 5% of the period (45.45 ps) | 55.5 ps at SS in func and mbist, 33 of 1,472 port registers over, latest `out_copy3[318]` (T7: within the limit) | run T8, sign-off `clocks` | open |
| Cells placed in all | about 112,000 | 163,245 (partitions 29,868 each, top 43,773), 38 macros | cell check on the final databases of RT8 and T8 | above |
| Flat timing across both levels, extracted | slack at least 0 | setup +1.6 ps at SS; hold +3.3 ps at FF in func and mbist, -4.2 ps at FF in shift (`bist_en` into a store macro, as the sign-off command reads it); no SPEF reader warning | flat timing script, runs RT8 and T8 | open |
| Top sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed: LVS, DRC, routing, grid, placement, macros, power, IR, parasitics, corners, equivalence, structure, bench, coverage, mutants, crossings, sdc, constrained, exceptions, goals and faults among them; clocks failed on port skew (55.5 ps against 45.45, no pending row at the time, now listed); open: slack (setup -3.7 ps at SS on one ingress endpoint, hold -4.2 ps at FF in shift on `bist_en` into a store macro), electrical (6 slew misses), gatesim (fault runs, tool) and levels (the partition's run is OPEN); record wrote the top's first row in `runs/signoff.csv` | run T8, `signoff run --record` | open |

## What is open

Every open item stands in `signoff/pending` with its figure or the reason it
has none. The partition's only open item is the gate-level fault runs that
the command cannot plant a fault in (tried again on RT8, twice, with the
same result).

At the top (run T8), one ingress endpoint misses setup by 3.5 ps at SS:
`in_desc[54]` into `u_ingress.head_drop_q[3]` through an HB2 that the ECO's
first-round hold repair put below the input buffer, ahead of both of its
branches. Hold repair's setup test takes the best setup slack among the
loads it moves, so the short branch's room let the delay onto the long one.
The ECO's second round repairs neither setup nor hold, so the miss stands.
Six pins break the slew limit (worst 0.452 ns): the ECO frees the kit's
delay cells for hold repair from its start, and its slew repair then used
HB1 cells as repeaters over about 80 um. Both need the last ECO round to
repair timing as well and the delay cells to be free only during hold
repair, a change to `flow/eco.tcl`, which the partition shares. Flat timing
meets setup (+1.6 ps) and hold in func and mbist, and misses hold by 4.2 ps
at FF in shift on the BIST enable register into a store macro, a path of
the top alone; the sign-off command reads it the same, and the flow's own
final report 11.9 ps better, which is not explained yet. Port skew is
55.5 ps at SS against 45.45 ps: the ECO's balance delayed the east tree by
two buffers, and the latest egress registers (`out_copy3`) now lie 55 ps
behind the mean. Run T8's ECO ran on a newer `flow/bfr_top/clock.tcl` than
its tree stage (the change touches only procedures that the ECO calls), so
the next `make top` runs the top again from its tree stage.

`make signoff` in one go from a clean checkout has not been run; its steps
ran separately on runs RT8 and T8. Cell counts are well above the estimates
because of the lanes' skid queues and their gate copies, and three mutants
of the top and one of the partition survive for the reasons in run M1.

## Using it

Required tools: the `signoff` sign-off command, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform in
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, the partition through global placement, early constraint checks of both levels, floorplan check |
| `make part` | partition to GDS (clock tree, routing, ECO, final views), then its abstract and one timing view per corner |
| `make top` | top to GDS on the partition's views |
| `make signoff` | both levels to GDS, the sign-off command on each, the own checks, and one summary in `build/signoff/summary.txt` |
| `make flat-timing` | flat timing across both levels' final netlists and extractions, every mode at SS and FF |
| `make scan-lists-bfr_top` | hand-off scan chain lists traced from both final databases |
| `make check-floorplan-bfr_part` | floorplan and scan targets on the placed partition |
| `make scan-flush-bfr_part scan-flush-bfr_top` | flush simulation through every traced chain |
| `make check-own` | four-state run after reset, SLVT share, cell and macro counts |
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
