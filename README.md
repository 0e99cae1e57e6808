# Aktaun-BFR

Aktaun-BFR is the set-segmented BIER forwarding engine of one packet pipeline
of a provider router ASIC, built in ASAP7 at 1.1 GHz. A 64-bit header
descriptor enters at the west edge, the top level `bfr_top` splits it into
one segment per present set, four hardened partitions `bfr_part` run the
forwarding loop of RFC 8279 on their sets, and the east strip adds port and
label and drives four 320-bit copy lanes. It has 38 SRAM macros, a March C-
memory BIST controller behind a register port on its own clock, and full scan.

![Routed top](runs/bfr_top_final.png)

The routed top `bfr_top` (run T4 in runs/, signal layers M2 to M7): the four
partitions `u_part0` (north) to `u_part3` stacked in the middle, the west
strip with the two bit-string store macros, the east strip with the four
lanes beside their partitions, and the north band with the register port and
scan pins. The routed partition alone is in `runs/bfr_part_final.png`.

**Status: not signed off.** Both levels are routed to GDS by `make`. The
partition's full sign-off run (verdict SIGNOFF OPEN, run RT6) passes every
check but two, which stand in `signoff/pending`: five slew misses of up to
0.350 ns against 0.32 ns at SS, and two gate-level fault runs, on both
netlists, in which the sign-off command cannot plant a fault (a fault of the
command, listed as `tool:`). The top (run T4) is routed on the partition's
views with a rebuilt clock tree, but misses hold by up to 233 ps at FF on the
copy paths from the partitions into the lanes, which this pass leaves
unrepaired, and setup in shift on the reset pin's bound. Its sign-off run
was ended unfinished to land this pass, and flat timing across both levels
fails; both are listed in `signoff/pending` and in run T4.
The RTL is frozen at commit 576ced2.

## Targets

Bench figures come from commit 1cb8792 (`make ci` from a clean clone of it
reproduced them and passed in about 9 minutes). Partition figures come from
run RT6 (the flow of commit 48a7ce8 on the RTL of commit 576ced2, identical
in its results to run RT5) and the sign-off command's full run on it. Top
figures come from run T4 (the flow of commit 8a46ac3). Runs are described
in [runs/](runs/README.rst).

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
| Scan chains | at most 400 flops, none across levels | 14 per partition of at most 351; 36 at the top of at most 373, traced in T4's final database (reordered by clock net at the tree stage) | scan chain lists | met |
| SLVT share | at most 32% | 0.8% in all, 1.7% at the top, 0.4% in the partition | SLVT check on the final databases of RT6 and T4 | met |
| Top setup at SS, extracted, every mode | slack at least 0 | -81.1 ps (TNS -1,568) into the partitions' table ports; -178.6 ps in shift on the reset pin's bound | run T4, `final_modes.txt` | open |
| Top hold at FF, every mode | slack at least 0 | -233.0 ps (TNS -151,831), the partitions' copies into the lanes; not repaired in this pass | run T4, `final_modes.txt` | open |
| Top slew | 0.32 ns at SS | 0.648 ns at the first root clock buffer, whose input net the route takes round the partitions | run T4, `final_func_timing.txt` | open |
| Top routing | clean | 198 router markers (shorts and spacing on M6 at the partitions' west pins), 0 antenna violations | run T4, `route_counts.txt` | open |
| Cells placed in all | about 112,000 | 160,475 (partitions 29,864 each, top 41,019), 38 macros | cell check on the final databases | above |
| Flat timing across both levels, extracted | slack at least 0 | setup -225.0 ps at SS (func), hold -285.3 ps at FF, and 560 SPEF reader warnings from duplicate net and instance names | `make flat-timing`, runs RT6 and T4 | open |
| Top sign-off run | SIGNOFF PASS | 8 checks passed; gatesim (fault runs, tool), LVS (2 shorts) and DRC (138 M6 markers at the partitions' west edge) failed; the run was ended unfinished, and timing, IR and the rest are not judged in this pass | run T4, `signoff run` | open |

## What is open

Every open item stands in `signoff/pending` with its figure or the reason it
has none. The partition keeps its five slew misses (an ECO pass on
estimated wires in run RT6 did not see them: their nets estimate at 142 to
217 ps and extract at 323 to 350 ps) and the gate-level fault runs that the
command cannot plant a fault in (tried again in this pass with the same
result).

The top's next work is its clock tree (run T4): the tree's root nets cross
the partitions, whose M1 to M6 are closed, and the global route takes them
round the stack, so the top's clock path is mostly wire while the
partitions' is mostly cells. The two then agree at SS but not at FF. Root
nets that stay in the strips and channels, a balance against the
partitions' copy and segment registers rather than their mean clock path,
and then hold repair, should close the copy paths. The SDC should bound
the reset pin by the mode's core period, since in shift the pin reaches the
registers directly. The clock buffers that the top's tree stage inserts must
give their nets names of their own: they now share the instance's name,
which breaks the top's scan flush (Icarus) and leaves 36 drivers partly
unannotated in flat timing. The top's M6 supply straps must stop short of the
partitions' west pins, where the router leaves 198 markers and LVS two
shorts. `make signoff` has not yet run end to end in one go; its steps ran
separately on runs RT6 and T4. The top's ECO stage is left out for now (`bfr_top_ECO`
in `flow/route.mk`). Cell counts are well above the estimates because of
the lanes' skid queues and their gate copies, and three mutants of the top
and one of the partition survive for the reasons in run M1.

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
