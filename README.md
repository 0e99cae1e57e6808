# Aktaun-BFR

Aktaun-BFR is the set-segmented BIER forwarding engine of one packet pipeline
of a provider router ASIC, built in ASAP7 at 1.1 GHz. A 64-bit header
descriptor enters at the west edge, the top level `bfr_top` splits it into
one segment per present set, four hardened partitions `bfr_part` run the
forwarding loop of RFC 8279 on their sets, and the east strip adds port and
label and drives four 320-bit copy lanes. It has 38 SRAM macros, a March C-
memory BIST controller behind a register port on its own clock, and full scan.

![Routed top](runs/bfr_top_final.png)

The routed top `bfr_top` (run T9 in runs/, signal layers M2 to M7): the four
partitions `u_part0` (north) to `u_part3` stacked in the middle, the west
strip with the two bit-string store macros, the east strip with the four
lanes beside their partitions, and the north band with the register port and
scan pins. The routed partition alone is in `runs/bfr_part_final.png`.

**Status: not signed off.** Both levels are routed to GDS by `make`. The
partition's full sign-off run (run RT8, SIGNOFF OPEN, 28 checks passed) passes every check but the gate-level
fault runs, in which the sign-off command cannot plant a fault (a fault of
the command, listed as `tool:` in `signoff/pending`). The top (run T9) now
ends with a fix stage of its own after the ECO, which mends the ECO's last
misses by small edits on the routed database and routes only the changed
nets. Its final report meets setup (+13.6 ps at SS) and hold (+3.0 ps at FF)
in every mode, with no slew miss, and port skew is 41.3 ps at SS against
45.45 ps (T8: 55.5 ps). Flat timing across both levels meets setup and
hold in every mode. The top's sign-off run on T9 gives SIGNOFF OPEN with 28
checks passed, slack, clocks and electrical among them; it is open only on
the gate-level fault runs (`tool:`) and on `levels`, which waits for the
partition's run to pass, so both levels now stand open on the same fault of
the command.
The RTL was frozen at commit 576ced2; one change followed with its reason
(commit bef5e36, below), so the top's RTL now differs from that of T9.

`make signoff` from a clean clone of commit 89df629 (run MS1) has now run
end to end: both levels to GDS, both sign-off runs in full, and every own
check. The partition's run is SIGNOFF OPEN on the tool item alone (setup
+9.5 ps, hold +10.7 ps). The top's run is SIGNOFF FAIL with 24 checks
passed: setup -19.6 ps at SS on `out_ready[1]` to about 50 clock gate
copies of lane 1's queue entries, one slew pin (361.7 ps), port skew 74.8
ps at SS made by the fix stage's own clock split, and the record row
against T9's figures; flat timing misses setup at SS by 13.6 ps on the same
path, and every other own check passes. Each of these is now in
`signoff/pending` with its figure. Three changes follow from MS1: the lane
queue entries' clock gate enables come from registers alone (commit
bef5e36, an RTL change after the freeze), and the fix stage takes back a
setup or hold edit near the slew limit and judges each clock edit on
extracted wires in its next round (commits 3c2270d and 5765dd2). Run T10
takes the top through the flow with them on MS1's partition; its state is
under What is open.

The table's figures stay those of RT8 and T9, whose databases are the
ones signed off as described; T9's top was built from the RTL before
commit bef5e36.

## Targets

Bench figures come from commit 1cb8792 (`make ci` from a clean clone of it
reproduced them and passed in about 9 minutes); `.ci/run` from a clean clone
of commit 15a1855 (run T9, with the new fix stage in the flow) passed in about 9
minutes, and from one of commit 1879dab (with the lane change of commit
bef5e36) in about 12 minutes, with the same bench figures. Partition figures come from
run RT8 (the flow of commit 651cfc9 on the RTL of commit 576ced2) and the
sign-off command's full run on it. Top figures come from run T9 (T8's flow of
commits 5749489, 231e65b and d697746 up to its ECO, then the fix stage of
commit 0badcc4) and the sign-off command's run on it. Runs are described in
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
| Scan chains | at most 400 flops, none across levels | 14 per partition of at most 351; 36 at the top of at most 373, traced in the final database (reordered by clock net at the tree stage); flush passes 14 of 14 and 92 of 92 | scan chain trace and flush, runs RT8 and T9 | met |
| SLVT share | at most 32% | 0.7% in all, 1.2% at the top, 0.4% in the partition | SLVT check on the final databases of RT8 and T9 | met |
| Top setup at SS, extracted, every mode | slack at least 0 | +13.6 ps (func and mbist; the sign-off command reads +13.5 ps); +627.2 ps in shift | run T9, `final_modes.txt`, sign-off `slack` | met |
| Top hold at SS and FF, every mode | slack at least 0 | +9.9 ps at SS, +3.0 ps at FF in every mode (a scan link behind the egress registers; the sign-off command reads the same) | run T9, `final_modes.txt`, sign-off `slack` | met |
| Top slew, capacitance | Liberty and SDC limits (0.32 ns) | none over at any corner, worst 0.309 ns at SS (T8: 6 over) | run T9, sign-off `electrical` | met |
| Top routing | clean | 0 router markers in the route stage, both ECO rounds and both fix rounds, 0 antenna violations | runs T8 and T9, `route_counts.txt`, `eco_counts.txt`, `eco_round2_counts.txt`, `fix_counts.txt`, `fix_round2_counts.txt` | met |
| Top static IR drop | 2.25% of the supply (its share of 3%) | 1.17% VDD, 1.37% VSS, each rail every 5.4 um on M8 and M9 | run T9, sign-off `ir` | met |
| Top port skew | 5% of the period (45.45 ps) | 41.3 ps at SS, 34.9 ps at TT, 30.3 ps at FF, latest `u_lane0.read_select_q[4]`, none of 1,472 port registers over (T8: 55.5 ps at SS) | run T9, sign-off `clocks` | met |
| Cells placed in all | about 112,000 | 163,250 (partitions 29,868 each, top 43,778), 38 macros | cell check on the final databases of RT8 and T9 | above |
| Flat timing across both levels, extracted | slack at least 0 | setup +18.7 ps at SS, hold +3.0 ps at FF in every mode; no SPEF reader warning | flat timing script, runs RT8 and T9 | met |
| Top sign-off run | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed: slack, clocks, electrical, LVS, DRC, routing, grid, placement, macros, power, IR, parasitics, corners, equivalence, structure, bench, coverage, mutants, crossings, sdc, constrained, exceptions, goals and faults among them; open: gatesim (fault runs, tool) and levels (the partition's run is OPEN on the same tool item); record rewrote the top's rows in `runs/signoff.csv` (T8: SIGNOFF FAIL) | run T9, `signoff run --record` | open |

## What is open

Every open item stands in `signoff/pending` with its figure or the reason it
has none. The partition's only open item is the gate-level fault runs that
the command cannot plant a fault in (tried again on RT8 a third time, in a
gatesim run of its own, with the same result); an OPEN partition leaves the
top's `levels` check open too. The top's run on T9 (SIGNOFF OPEN, 28
checks passed) is open on those two items alone.

The top's misses of run T8 were mended on T8's routed database by the new
fix stage (`flow/fix.tcl`, run T9). Their causes in the shared scripts were
fixed later, for both levels, on run E1: each mode is now read as in a
session of its own, the kit's delay cells are free for the hold repair
alone, every hold buffer is checked against the setup of each of its loads
in every mode, the ECO's last round repairs setup and hold, the steps that
the fix stage repeated are shared (`flow/eco_steps.tcl`), and each round
routes its changed nets alone, in sessions of their own. E1 ran the
partition's ECO and final stages only; the top has not been built on
these scripts. The fix stage checks each edit at the edited cell in every
mode; a clock edit moves many paths at once and is checked only by its
second round, on extracted wires, which found and mended four scan-link
hold misses on T9.
Its port-skew step handles registers late against the mean, not early
ones. The margins left on T9 are thin: hold +3.0 ps at FF (the stage's own
floor) and port skew 4.1 ps inside its limit at SS.
Run T9's ECO database is T8's, whose ECO ran on a newer
`flow/bfr_top/clock.tcl` than its tree stage (the change touches only
procedures that the ECO calls), so the next `make top` runs the top again
from its tree stage.

`make signoff` in one go from a clean checkout (run MS1, commit 89df629,
finished at commit 420762e) showed that the flow does not repeat exactly:
two runs of the route stage on one tree database wrote different databases
(same timing reports, cells, connections and guides), the partition came
out with setup +9.5 ps against RT8's +15.3 ps, and the top, on the new
partition views, with setup -19.6 ps at SS against T9's +13.6 ps. Its misses
are listed above and in `signoff/pending`. On MS1 the ECO's second round
again used HB1 cells as repeaters, which the fix stage turned into buffers,
and its first round's hold repair put an HB4 and three HB1 after a
two-load input buffer on `out_ready[0]` (setup -46.3 ps until the fix stage
stepped them down). The top's flow on T10 repeated that: the ECO's first
round left setup at -109.3 ps at SS behind an HB4 after a five-load input
buffer on `out_ready[1]`. The cause is the ECO's hold repair in
`flow/eco.tcl`, shared with the partition, fixed on run E1.

Run T10 (the top's flow from synthesis on commits bef5e36 to 5765dd2, with
MS1's partition) built to GDS with setup +10.8 ps at SS and hold +8.4 ps
at FF in every mode in its final report, and no router marker: the lane entries' enables are off the
critical paths, and the worst `out_ready` paths now run through each
lane's count and stall logic (+3.8 ps at `u_lane2.count_q[2]` on the
estimate after the first fix round). Two misses were left on its first fix
round's extraction: port skew, seven port registers 48.3 ps after the mean behind
`clock_east_repeater_net12768` as the fix stage measures it (limit 45.45
ps), which a stronger driver barely moved, and one pin at 564.4 ps of slew
behind an ECO repeater that the fix stage steps one drive strength a round
(its last round made that BUFx2 a BUFx3). T10's sign-off run, own checks and
flat timing have not run, so neither miss was measured on the final
database, and T10's misses are not in `signoff/pending` yet (run T10).

Cell counts are well above the estimates because of the lanes' skid queues and their gate copies, and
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
| `make top` | top to GDS on the partition's views (clock tree, routing, ECO, fix stage, final) |
| `make signoff` | both levels to GDS, the sign-off command on each (the partition's beside the top's flow; a run whose inputs are unchanged since it ended is kept), the own checks, and one summary in `build/signoff/summary.txt` |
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
