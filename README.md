# Aktaun-BFR

Aktaun-BFR is the set-segmented BIER forwarding engine of one packet pipeline
of a provider router ASIC, built in ASAP7 at 1.1 GHz. A 64-bit header
descriptor enters at the west edge, the top level `bfr_top` splits it into
one segment per present set, four hardened partitions `bfr_part` run the
forwarding loop of RFC 8279 on their sets, and the east strip adds port and
label and drives four 320-bit copy lanes. It has 38 SRAM macros, a March C-
memory BIST controller behind a register port on its own clock, and full scan.

![Routed top](runs/bfr_top_final.png)

The routed top `bfr_top` of run T9, with the four partitions stacked in the
middle between the west strip (bit-string store) and the east strip (lanes).

## Status

**Not signed off.** The partitions of two clean `make signoff` runs (MS3
of commit 5be9743, and MS6 with every change below) pass sign-off: each
run failed only the `record` check against the figures of the build
before, and the `--record` run on the same database gave SIGNOFF PASS with
29 checks, the locked limits compared. The top of MS3 met setup, hold, slew, port skew, IR drop, routing,
LVS and gate-level simulation in a sign-off run that left out drc, bench
and record; it stands on the partition models that run H2 found
optimistic, and neither drc nor flat timing has run on it.

Since MS3, the partition's timing models carry the derates and the input
slew (run H2: the old models read paths into the partitions up to 44.7 ps
more optimistic than flat timing), the partition's scan chains follow its
clock gates (run C3, about 2,700 cells fewer once routed), the ECO places
hold buffers beside their loads (run E2), each scan input gets a buffer
(run MS4, whose partition failed the port buffer check without it), and
the ECO's last round repairs setup to 25 ps without buffer removal (run
MS5, whose partition missed setup by 5.6 ps after that round's route). Run
MS6, a clean `make signoff` with all of these, was in progress when this
was written. MS3's top was built in 11,958 s (MS2: 17,116 s).

## Targets

Bench figures come from commit 1cb8792. Partition figures come from run MS6
(the partition of a clean `make signoff` of commit c4d3736, resumed on
db2f21a) and the sign-off command's `--record` run on it. Top figures come from MS3's top
and a sign-off run on it without drc, bench and record, where MS3 has them;
the top's DRC, cell count, scan chains, SLVT share and flat timing still
come from run T9 (T8's flow of commits 5749489, 231e65b and d697746 up to
its ECO, then the fix stage of commit 0badcc4), whose top was built from
the RTL before commits bef5e36 and acef0ee.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Copies per ns, sustained workload | at least 4.4 | 4.4004 | bench `workload` | met |
| First copy after accept | at most 12 cycles | 11 | bench `latency` | met |
| Loop iteration | at most 5 cycles | 5 | bench `latency` | met |
| March C- on all 38 macros, with drain | at most 20,000 cycles | 5,175 | bench `mbist` | met |
| Every macro passes BIST at 1.1 GHz, a fault found on its own macro | all | all; fault runs at bit 0, bit 5 and the top bit of each macro type, linked and idempotent coupling faults | bench `mbist`, `fault` | met |
| Coverage of the RTL | 90% of lines and branches | 100% lines, 99.6% branches (top); 100% and 98.9% (partition) | sign-off `coverage`, CI, run E1 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 and 18, partition 30 and 19 | CI, run E1 | met |
| Partition setup at SS, extracted, 5% OCV, every mode | slack at least 0 | +17.0 ps (MS3: +16.1 ps) | run MS6, sign-off `slack` | met |
| Partition hold at FF, every mode | slack at least 0 | +12.0 ps | runs MS6 and MS3, sign-off `slack` | met |
| Partition slew, capacitance, fanout | Liberty and SDC limits | none over | run MS6, sign-off `electrical` | met |
| Partition DRC, LVS, routing | clean | 0 router markers, deck clean, LVS clean | run MS6, sign-off `routing`, `drc`, `lvs` | met |
| Partition static IR drop | 0.75% of the supply (its share of 3%) | 0.61% VDD, 0.64% VSS at 51.2 mW | run MS6, sign-off `ir`, `power` | met |
| Partition gate-level simulation | every run from random and all-ones starts | 24 of 24, each fault run on its own macro's flag alone | runs G1, MS3 and MS6, sign-off `gatesim` | met |
| Top gate-level simulation | every run from random and all-ones starts | 24 of 24 on MS3's netlists (and MS2's), each fault run on its own macro's flag alone | runs MS3 and G1, sign-off `gatesim` | met |
| Partition equivalence, crossings, structure | pass | pass | sign-off `equiv`, `rtl`, `crossings`, `structure` | met |
| Partition cells, synthesized | about 24,000 | 20,661 (NUM_SLOTS = 7, the maximum) | synthesis of MS6 | nearest in range |
| Top cells, synthesized | about 16,000 | 27,695 | synthesis | above, skid queues |
| Partition utilization at RTL freeze | 52% | 52% of synthesized cells and macros, 54.0% with the scan cells swapped in | floorplan check | met |
| Partition outline | about 2:1 | 189.1 x 96.9 um core (1.95) | floorplan check | met |
| Top outline, channels | square, at most 12 um | 439.6 um square core, 5.4 um channels | run T1 | met |
| Scan chains | at most 400 flops, none across levels | 14 per partition of at most 351; 36 at the top of at most 373, traced in the final database (reordered by clock net at the tree stage); flush passes 14 of 14 and 92 of 92 | scan chain trace and flush, runs RT8 and T9 | met |
| SLVT share | at most 32% | 0.7% in all, 1.2% at the top, 0.4% in the partition | SLVT check on the final databases of RT8 and T9 | met |
| Top setup at SS, extracted, every mode | slack at least 0 | +34.4 ps (func and mbist); +699.4 ps in shift; on the partition models that run H2 found optimistic, flat timing not run | run MS3, `final_modes.txt`, sign-off `slack` | met on its models |
| Top hold at SS and FF, every mode | slack at least 0 | +9.9 ps at FF in every mode (+28.4 ps at SS) | run MS3, `final_modes.txt`, sign-off `slack` | met |
| Top slew, capacitance | Liberty and SDC limits (0.32 ns) | none over at any corner | run MS3, sign-off `electrical` | met |
| Top routing | clean | 0 router markers in the route stage and both ECO rounds, no fix-stage edit; DRC deck run last on T9 | run MS3, sign-off `routing`; run T9, `drc` | met, DRC on T9 |
| Top static IR drop | 2.25% of the supply (its share of 3%) | 1.17% VDD, 1.38% VSS, each rail every 5.4 um on M8 and M9 | run MS3, sign-off `ir` | met |
| Top port skew | 5% of the period (45.45 ps) | 37.4 ps, with no clock edit after routing (T9: 41.3 ps after fix-stage clock edits) | run MS3, sign-off `clocks` | met |
| Cells placed in all | about 112,000 | 163,250 (partitions 29,868 each, top 43,778), 38 macros | cell check on the final databases of RT8 and T9 | above |
| Flat timing across both levels, extracted | slack at least 0 | setup +18.7 ps at SS, hold +3.0 ps at FF in every mode; no SPEF reader warning | flat timing script, runs RT8 and T9 | met |
| Partition sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, with `--record` writing the partition's rows in `runs/signoff.csv`; the `make signoff` run itself failed `record` against the rows of the build before (MS6: cell area 4.6% below MS3's; MS3: wire length 2.8% from E1's) | runs MS6 and MS3 | met |
| Top sign-off run | SIGNOFF PASS | MS3, without drc, bench, coverage, mutants and record: every check run passed (levels read MS3's passing partition run), with only stale pending rows and the bench's goals failing; T9's full run was SIGNOFF OPEN | run MS3 | open |

## What is open

Rows of `signoff/pending` are marked (pending), and records are in
[runs/](runs/README.rst).

- No `make signoff` has given SIGNOFF PASS at both levels. MS3's
  partition passes once its figures are recorded; MS3's top has no sign-off
  run yet (run MS3).
- The top's `levels` waits on a partition run that passes in the same
  `make signoff` (pending).
- On MS3's top a sign-off run without drc, bench, coverage, mutants and
  record passed every check it ran (setup +34.4 ps, hold +9.9 ps, port skew
  37.4 ps, IR 1.38%), once MS1's setup, slew, port skew and levels rows are
  set aside, so those rows are removed. Flat timing of MS3's two levels
  meets setup (+5.2 ps at SS) and misses hold by 0.5 ps at SS on one path
  out of a partition (run MS3); the ECO now pads such paths further. No
  top has run drc on the current scripts, and the `record` row stays open.
- Flat timing of MS2's top misses setup by 15.2 ps at SS in func and mbist
  on paths into `u_part3`, which the top's flow read as met on the
  partition's models of that run: those models left out the derates and
  the top's input slews (run H2, `make handoff-check`). No top has been
  built on the models that now carry them, MS3's included.
- The ECO's first round can lose setup that its second round repairs, from
  delay cells on long wires (run E2, partition only).
- The flow does not repeat exactly past the tree stage (runs MS1, MS2).
- Cell counts above the estimates from the lanes' skid queues (run T1).
- Surviving mutants: one in the partition's control logic (run E1), three
  at the top (run M1).

## Using it

Required tools: the `signoff` sign-off command, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform in
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, the partition through global placement, early constraint checks of both levels, floorplan check |
| `make part` | partition to GDS (clock tree, routing, ECO, final views), then its abstract and one timing view per corner |
| `make top` | top to GDS on the partition's views (clock tree, routing, ECO, fix stage, final) |
| `make signoff` | both levels to GDS, the sign-off command on each (the partition's beside the top's flow; a run whose inputs are unchanged since it ended is kept), the own checks, and one summary in `build/signoff/summary.txt` |
| `make flat-timing` | flat timing across both levels' final netlists and extractions, every mode at SS and FF |
| `make scan-lists-bfr_top` | hand-off scan chain lists traced from both final databases |
| `make check-floorplan-bfr_part` | floorplan and scan targets on the placed partition |
| `make scan-flush-bfr_part scan-flush-bfr_top` | flush simulation through every traced chain |
| `make check-own` | four-state run after reset, SLVT share, cell and macro counts |
| `make handoff` | hand-off views of both levels into `build/handoff/` (GDS, netlists, LEF, Liberty per corner, SPEF, SDC per mode, scan chains, partition budgets), each read back by `make handoff-check` |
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
