# Aktaun-BFR

Aktaun-BFR is the set-segmented BIER forwarding engine of one packet pipeline
of a provider router ASIC, built in ASAP7 at 1.1 GHz. A 64-bit header
descriptor enters at the west edge, the top level `bfr_top` splits it into
one segment per present set, four hardened partitions `bfr_part` run the
forwarding loop of RFC 8279 on their sets, and the east strip adds port and
label and drives four 320-bit copy lanes. It has 38 SRAM macros, a March C-
memory BIST controller behind a register port on its own clock, and full scan.

![Routed top](runs/bfr_top_final.png)

The routed top `bfr_top` (run T6 in runs/, signal layers M2 to M7): the four
partitions `u_part0` (north) to `u_part3` stacked in the middle, the west
strip with the two bit-string store macros, the east strip with the four
lanes beside their partitions, and the north band with the register port and
scan pins. The routed partition alone is in `runs/bfr_part_final.png`.

**Status: not signed off.** Both levels are routed to GDS by `make`. The
partition's full sign-off run (verdict SIGNOFF OPEN, run RT7) passes every
check but two, which stand in `signoff/pending`: one slew miss of 0.325 ns
against 0.32 ns at SS, and two gate-level fault runs, on both netlists, in
which the sign-off command cannot plant a fault (a fault of the command,
listed as `tool:`). The top (run T6) is routed on the partition's views with
a west and an east clock tree that stay off the partitions, and its DRC and
LVS pass. It meets setup (+31.8 ps at SS, extracted) but misses hold by up
to 21.7 ps on its ingress inputs, and has nine slew misses of up to
0.357 ns, 54 ps of port skew against 45 ps, one router marker, and a static
IR drop of 3.44% (VDD) and 4.54% (VSS) against its 2.25% share, worst where
its straps feed the partitions. Its SDC bounds the reset pins by 5 ns in
shift, over the sign-off command's 0.909 ns. Its ECO stage, which would
repair hold and slew on the extracted wires, is not run yet.
Each miss is listed in `signoff/pending` and in run T6.
The RTL is frozen at commit 576ced2.

## Targets

Bench figures come from commit 1cb8792 (`make ci` from a clean clone of it
reproduced them and passed in about 9 minutes). Partition figures come from
run RT7 (the flow of commit 1ca4272 on the RTL of commit 576ced2) and the
sign-off command's full run on it. Top figures come from run T6 (the flow of
commit 02c26a7) and the sign-off command's run on it. Runs are described in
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
| Partition setup at SS, extracted, 5% OCV, every mode | slack at least 0 | +18.5 ps | run RT7, sign-off `slack` | met |
| Partition hold at FF, every mode | slack at least 0 | +8.9 ps | run RT7, sign-off `slack` | met |
| Partition slew, capacitance, fanout | Liberty and SDC limits | 1 slew miss at SS, 0.325 ns against 0.32 at `_21615_/A` | run RT7, sign-off `electrical` | open |
| Partition DRC, LVS, routing | clean | 0 router markers, deck clean, LVS clean | sign-off `routing`, `drc`, `lvs` | met |
| Partition static IR drop | 0.75% of the supply (its share of 3%) | 0.61% VDD, 0.64% VSS at 51.4 mW | run RT7, sign-off `ir`, `power` | met |
| Partition gate-level simulation | every run from random and all-ones starts | 20 of 24, the 4 misses are fault runs the command plants no fault in | sign-off `gatesim` | tool |
| Partition equivalence, crossings, structure | pass | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` | met |
| Partition cells, synthesized | about 24,000 | 20,746 (NUM_SLOTS = 7, the maximum) | synthesis | nearest in range |
| Top cells, synthesized | about 16,000 | 27,695 | synthesis | above, skid queues |
| Partition utilization at RTL freeze | 52% | 52% of synthesized cells and macros, 54.0% with the scan cells swapped in | floorplan check | met |
| Partition outline | about 2:1 | 189.1 x 96.9 um core (1.95) | floorplan check | met |
| Top outline, channels | square, at most 12 um | 439.6 um square core, 5.4 um channels | run T1 | met |
| Scan chains | at most 400 flops, none across levels | 14 per partition of at most 351; 36 at the top of at most 373, traced in the final database (reordered by clock net at the tree stage) | scan chain trace, runs RT7 and T6 | met |
| SLVT share | at most 32% | 0.6% in all, 1.1% at the top, 0.4% in the partition | SLVT check on the final databases of RT7 and T6 | met |
| Top setup at SS, extracted, every mode | slack at least 0 | +31.8 ps (func and mbist), +664.9 ps in shift | run T6, `final_modes.txt` | met |
| Top hold at SS and FF, every mode | slack at least 0 | -21.7 ps at SS, -17.6 ps at FF (TNS -641), ingress inputs into `u_ingress.tail_desc_q` and `head_ptr`; -10.2 ps in shift on one scan link | run T6, `final_modes.txt` | open |
| Top slew | 0.32 ns at SS | 9 pins over, worst 0.357 ns at `place9154/Y` | run T6, sign-off `electrical` | open |
| Top routing | clean | 1 router marker (M4 spacing where the two store macros abut), 0 antenna violations | run T6, `route_counts.txt` | open |
| Cells placed in all | about 112,000 | 160,896 (partitions 29,867 each, top 41,428), 38 macros | cell check on the final databases | above |
| Flat timing across both levels, extracted | slack at least 0 | setup -10.4 ps at SS (func and mbist), hold -10.2 ps at SS and -13.2 ps at FF; no SPEF reader warning | flat timing script, runs RT7 and T6 | open |
| Top sign-off run | SIGNOFF PASS | DRC, LVS, crossings, grid, placement, macros, power, equivalence, structure, bench, coverage and mutants pass, and setup in every mode; slack (hold), electrical (slew), clocks (port skew 54.1 ps against 45.5), ir (3.44% VDD, 4.54% VSS against the top's 2.25%), sdc (the reset bound in shift) and gatesim (fault runs, tool) fail; routing, levels, goals, faults and record had not reported when this was written | run T6, `signoff run` | open |

## What is open

Every open item stands in `signoff/pending` with its figure or the reason it
has none. The partition keeps one slew miss (0.325 ns on a net that a BUFx6f
drives over about 140 um, which the ECO's second round, on the first
round's extraction, left unchanged) and the gate-level fault runs that the
command cannot plant a fault in (tried again in this pass with the same
result).

The top's clock now runs in a west and an east tree fed along the north
band and the strips, each root's free-flop and gate branches are balanced,
and the trees meet the partitions' registers within about 30 ps on the
route (runs T5 and T6). LVS now passes at the top. What remains there
needs a pass on the extracted wires: hold on the ingress inputs, whose budgets count from the
mean register arrival and lose about 70 ps of hold to the derates on some
700 ps of clock path that no other register shares, and nine slew misses.
The top's ECO stage (`bfr_top_ECO` in `flow/route.mk`) is the place for
it; it is not run in this pass. A shorter partition trunk would cut the
latency, and with it those derate losses. The reset pins' bound in shift
must go back to 0.909 ns, with the route stage repairing setup in shift as
well, and the port registers need a balance of their own. The top's IR drop,
worst at the partitions' centres, has not been analysed yet. The router's one marker lies where
the two store macros abut, and a gap between them should clear it. Flat
timing misses by about 10 ps on a lane clock gate's enable and on the same
kind of input hold. `make signoff` in one go from a clean checkout has not
been run; its steps ran separately on runs RT7 and T6. Cell counts are well above the
estimates because of the lanes' skid queues and their gate copies, and
three mutants of the top and one of the partition survive for the reasons
in run M1.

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
