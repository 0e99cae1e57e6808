# Aktaun-BFR

Aktaun-BFR is the set-segmented BIER forwarding engine of one packet pipeline
of a provider router ASIC, built in ASAP7 at 1.1 GHz. A 64-bit header
descriptor enters at the west edge, the top level `bfr_top` splits it into
one segment per present set, four hardened partitions `bfr_part` run the
forwarding loop of RFC 8279 on their sets, and the east strip adds port and
label and drives four 320-bit copy lanes. It has 38 SRAM macros, a March C-
memory BIST controller behind a register port on its own clock, and full scan.

![Routed partition](runs/bfr_part_final.png)

The routed partition `bfr_part` (run RT5 in runs/, signal layers M2 to M6):
mask macros in two columns near the west and east edges with their pins
facing the centre, map macros beside their pin edges, and the loop logic in
the centre. Segment pins enter on the west edge and copy pins leave on the
east edge.

**Status: not signed off.** The partition is routed to GDS and its full
sign-off run (verdict SIGNOFF OPEN) passes every check but two, which stand
in `signoff/pending`: five slew misses of up to 0.350 ns against 0.32 ns at
SS, and two gate-level fault runs, on both netlists, in which the sign-off
command cannot plant a fault (a fault of the command, listed as `tool:`). The top is placed with its clock tree on the
routed partition's views but not routed (run T3): its tree delays every top
register by about 800 ps to meet the partitions' insertion delay, which
leaves the lanes' output clock gates 120 ps short of setup and thousands of
short paths short of hold. The top's sign-off run and flat timing across
both levels are therefore still open. The RTL is frozen at commit 576ced2.

## Targets

Bench figures come from commit 1cb8792 (`make ci` from a clean clone of it
reproduced them and passed in about 9 minutes). Partition
figures come from run RT5 (the flow of commit 75fa1cd on the RTL of commit
576ced2) and the sign-off command's full run on it. Runs are
described in [runs/](runs/README.rst).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Copies per ns, sustained workload | at least 4.4 | 4.4004 | bench `workload` | met |
| First copy after accept | at most 12 cycles | 11 | bench `latency` | met |
| Loop iteration | at most 5 cycles | 5 | bench `latency` | met |
| March C- on all 38 macros, with drain | at most 20,000 cycles | 5,175 | bench `mbist` | met |
| Every macro passes BIST at 1.1 GHz, a fault found on its own macro | all | all; fault runs at bit 0, bit 5 and the top bit of each macro type, linked and idempotent coupling faults | bench `mbist`, `fault` | met |
| Coverage of the RTL | 90% of lines and branches | 100% lines, 99.6% branches (top); 100% and 98.9% (partition) | sign-off `coverage`, CI | met |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 and 18, partition 30 and 19 | CI, commit 1cb8792 | met |
| Partition setup at SS, extracted, 5% OCV, every mode | slack at least 0 | +8.9 ps | run RT5, sign-off `slack` | met |
| Partition hold at FF, every mode | slack at least 0 | +8.3 ps | run RT5, sign-off `slack` | met |
| Partition slew, capacitance, fanout | Liberty and SDC limits | 5 slew misses at SS, worst 0.350 ns against 0.32 | sign-off `electrical` | open |
| Partition DRC, LVS, routing | clean | 0 router markers, deck clean on 40 of 200 windows, LVS clean | sign-off `routing`, `drc`, `lvs` | met |
| Partition static IR drop | 0.75% of the supply (its share of 3%) | 0.61% VDD, 0.64% VSS at 51.4 mW | sign-off `ir`, `power` | met |
| Partition gate-level simulation | every run from random and all-ones starts | 20 of 24, the 4 misses are fault runs the command plants no fault in | sign-off `gatesim` | tool |
| Partition equivalence, crossings, structure | pass | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` | met |
| Partition cells, synthesized | about 24,000 | 20,746 (NUM_SLOTS = 7, the maximum) | synthesis | nearest in range |
| Top cells, synthesized | about 16,000 | 27,695 | synthesis | above, skid queues |
| Partition utilization at RTL freeze | 52% | 52% of synthesized cells and macros, 54.0% with the scan cells swapped in | floorplan check | met |
| Partition outline | about 2:1 | 189.1 x 96.9 um core (1.95) | floorplan check | met |
| Top outline, channels | square, at most 12 um | 439.6 um square core, 5.4 um channels | run T1 | met |
| Scan chains | at most 400 flops, none across levels | 14 per partition of at most 351, 35 x 371 and 1 x 84 at the top; flush passes on the traced chains | scan flush | met |
| SLVT share | at most 32% | 0.4% in all, partitions routed, top with its tree | SLVT check, runs RT5 and T3 | met |
| Top setup at SS, global route | slack at least 0 | -120 ps, the lanes' output clock gate enables | run T3 | open |
| Top hold at FF, global route | slack at least 0 | -94 ps on 4,714 endpoints, repair not finished | run T3 | open |
| Cells placed in all | about 112,000 | 173,637 (partitions 29,864 each routed, top 54,181 with its tree, 19,270 of them delay cells) | cell check, runs RT5 and T3 | above |
| Top routing, flat timing, top IR drop, DRC and LVS | sign-off | not routed yet | | open |

## What is open

Every open item stands in `signoff/pending` with its figure or the reason it
has none: the partition's last slew misses and the gate-level fault runs
that the command cannot plant a fault in, the top's routing and full
sign-off run, and flat timing across both levels, whose own script
(`make flat-timing`) waits for the top's final netlist and extraction.

The next work is the top's clock tree (run T3): a tree of smaller latency
with the partitions' pins fed early enough that their registers meet the
top's, the lanes' gated branches balanced against each other, and the lanes'
output enable taken off the clock gate if its path still cannot close. The
ECO stage is left out at the top for now (`bfr_top_ECO` in `flow/route.mk`).
Cell counts are well above the estimates because of the lanes' skid queues
and the top's delay cells, and three mutants of the top and one of the
partition survive for the reasons in run M1.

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
