L1: the lane's out_ready paths
===============================

``out_ready[p]`` is an egress input with a 380 ps input delay at 909 ps
and 30 ps of setup uncertainty, so its wire, input buffering and logic
share about 500 ps. Run MS1's top missed setup by 19.6 ps at SS on
``out_ready[1]`` through an OR2, an AO21, five rebuffers and a NOR2 into
clock gate enables of lane 1's queue entries. Commit bef5e36 took those
enables off ``out_ready``, and run T10's worst ``out_ready`` paths then ran
through each lane's count and stall logic (+3.8 ps at
``u_lane2.count_q[2]`` after its first fix round). The lane had no
designed margin on this input: in the lane of commit c5fdc48,
``out_ready`` entered ``take``, and from there ``out_load`` (the output
register's clock gate enable), ``push`` and ``pop``, the 3-bit count adder,
the ``count_next >= STALL_AT`` compare into ``cp_stall_q``, the pointer
updates and ``out_valid_q``. In the synthesized top that is up to seven
cells between the port and a register.

Change
------

Every next state that ``out_ready`` reaches is formed twice from
registers, once for ``out_ready`` low and once for high: count, read and
write pointers, ``cp_stall``, ``out_valid`` and the output register's load
enable. Their inputs are ``count_q``, both pointers, ``out_valid_q``,
``stage_valid_q``, the table hold term and the synchronised reset, which is
folded into both values. ``out_ready`` then only selects, in the new module
``bfr_late_select`` in front of each register and the output gate's
enable (commit acef0ee).

Kept wires were tried first, on the same RTL with the selects written as
``?:``. The synthesized top still had ``out_ready`` 5 cells deep on the
worst path to a write pointer bit (read pointer 3 to 4, ``cp_stall`` 3),
for two reasons:

- ``opt_dff`` follows the select into the kept next-state wires, finds the
  pointers' hold and reset there, and builds ``$sdffce`` cells whose reset
  and enable logic then lands after the ``out_ready`` select.
- ABC takes a kept wire as one more output of its network but maps its
  sinks through the logic behind it, so ``out_ready`` was merged back into
  the count logic (an AND3 with the reset behind the inverted select).

The selects were therefore first written as kit cells (one INVx1 for the
select and one AO22x1 per bit), which yosys and ABC treat as black boxes
and map around. That broke the partition's bench, which runs the top's RTL
around the partition: the sign-off command gives kit cells a model only in
the design's own RTL, so ``signoff run signoff/bfr_part.toml --only
design,bench`` stopped with ``%Error-MODMISSING: rtl/top/bfr_late_select.sv:13:3:
Cannot find file containing module: 'INVx1_ASAP7_75t_L'``, and the
partition's gate-level runs the same way.

The select is now plain RTL (``data_out = select ? data_high : data_low``),
and synthesis keeps its module as a hierarchy of its own through
optimization and mapping, then flattens it (``flow/synth.tcl``, commit
after 565e62c). Elaboration now keeps the hierarchy (``read_slang
--best-effort-hierarchy``) and every other module is flattened before the
generic passes, so the collar registers' keep attribute is set on the
collar modules' own cells. On the partition this gives the same 4,909
flops and 42 clock gates under the same names as the flat elaboration of
c5fdc48, and 20,646 logic cells against 20,731 (ABC's mapping moves with
the cell order). The top has 13,124 flops, five of each collar register,
28,094 logic cells, and ``check/ready_depth.tcl`` passes with every
``out_ready`` path two cells deep. The figures below are those of the kit
cell version (commit acef0ee) except where marked.

Depth and synthesis
-------------------

``check/ready_depth.tcl`` (commit 128e11f) reads the synthesized top in
OpenSTA at SS, walks up to 100 paths from each ``out_ready`` port to each
endpoint and counts the cells between the port and the endpoint's own cell.
The 80 endpoints are 20 per lane. Worst over the four lanes::

    $ sta -no_init -exit -threads 4 check/ready_depth.tcl
    PASS  ready_depth.bfr_top  80 endpoints, at most 2 cells from out_ready (limit 2)
    $ NETLIST=<top synthesized at c5fdc48> sta -no_init -exit -threads 4 check/ready_depth.tcl
    FAIL  ready_depth.bfr_top  80 endpoints, at most 7 cells from out_ready (limit 2)
          at out_ready[3] to u_lane3.cp_stall$_SDFF_PN0_/D

======================================= ============== ==============
Endpoint in each lane                   c5fdc48        acef0ee
======================================= ============== ==============
``cp_stall_q``                          6 to 7 cells   2 cells
``count_q`` (3 bits)                    5 to 6         2
``write_select_q`` (7 bits)             4 to 5         2
``read_select_q`` (7 bits)              4              2
``out_valid_q``                         2 to 3         2
output gate enable (ICG ``ENA``)        2              2
Worst slack from ``out_ready``          +290.3 ps      +441.8 ps
Synthesized cells (logic cells)         27,781         28,090
                                        (27,739)       (28,048)
======================================= ============== ==============

Each path after the change is the inverter and the AO22 of its select (or
the AO22 alone through its other input), in both versions. The slack is only a comparison:
the check sets no wire, derate or uncertainty, and the clock is ideal. The
309 added logic cells (1.1%) are the doubled next-state logic and the 104
select cells.

Proof of unchanged behaviour
----------------------------

``check/lane_equiv.sh`` takes the lane of commit c5fdc48 by ``git show``
(module renamed ``bfr_lane_reference``) and the working
``rtl/top/bfr_lane.sv``. Yosys builds a miter of the two flattened lanes
with equal inputs. The adjacency macro is cut out of both, its read data
is one input shared by both lanes, and its pins are compared as outputs.
Every output, every macro pin and every register of the same name (52
signals, the clock gates' enable latches among them) is asserted equal.
The registers must be compared because a queue entry can differ unseen for
as long as ``out_ready`` stays low, so no induction depth closes on the
outputs alone. Both lanes start with every register at zero, and reset,
clock and inputs are free at every step after that. The engine is SBY
with ``smtbmc z3`` in prove mode, depth 4, with ``multiclock on`` for the
gated clocks. The clock gate model is the one that the four-state check
writes, and kit cells come from their Liberty functions. A time-out,
an undecided proof or a missing summary fails::

    $ check/lane_equiv.sh
    PASS  lane_equiv.bfr_lane  lane equal to c5fdc48's by k-induction,
          52 signals compared (outputs, macro pins, registers)
    SBY [lane_equiv] summary: engine_0 (smtbmc z3) returned pass for basecase
    SBY [lane_equiv] summary: engine_0 (smtbmc z3) returned pass for induction
    SBY [lane_equiv] DONE (PASS, rc=0)                 (about 2 minutes)

The bad input was a copy of the new lane with one line changed,
``assign take = 1'(ready);`` in place of ``~out_valid_q | 1'(ready)``::

    $ LANE=bfr_lane_mutant.sv check/lane_equiv.sh
    FAIL  lane_equiv.bfr_lane  lane differs from c5fdc48's at step 2
    SBY [lane_equiv] summary: failed assertion ... at step 2
    SBY [lane_equiv] DONE (FAIL, rc=2)

The same mutation made in ``rtl/top/bfr_lane.sv`` itself, and then taken
back, gave the same failure. Before the register comparison was added,
``abc pdr`` on the outputs alone had not converged after 30 minutes.

Bench, coverage and mutants
---------------------------

The sign-off command, in runs of their own. The design check ran on
commit 128e11f. Bench, coverage and mutants ran on commit 1312531, which
became acef0ee when it was moved onto 45a37ad, a commit of documents only,
so the RTL is the same::

    $ signoff run signoff/bfr_top.toml --only design --out .../so_design
    PASS  design       14 of 14 items passed
    $ signoff run signoff/bfr_top.toml --only bench,coverage,mutants --out .../so_bench
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_copies_per_ns=4.4004 bench_first_copy_cycles=11
             bench_loop_cycles=5 bench_mbist_cycles=5175

Coverage is 100% of lines and 99.6% of branches, and mutants 29 of 30 and
18 of 20 in control, as in the README's table. The survivors are those of
run M1: 10 (a slot gate's clock), 91 (``busy_q`` in the start condition)
and 99 (the store's ``table_req`` as load condition, number 100 in M1).
Four mutants of the draw fall in the lane and its selects (4, 16,
107 and 108), and the bench catches every one, so no test was added. The
one uncovered point is still the reset synchroniser's scan bypass. The
design check also passed 14 of 14 on commit 45a37ad, whose RTL is that of
c5fdc48.

Each of the two lane faults of the sign-off command's ``faults`` check was
applied to a clean copy of commit 128e11f, and the bench failed on
``test=stalls`` (the run that the check expects) and on ``test=errors``::

    lane_stall_late.patch   FAIL  bench  14 of 16 items passed
                            fail run/test=stalls: BENCH FAIL at 7077.752 ns: lane 3 ...
    lane_skid_short.patch   FAIL  bench  14 of 16 items passed
                            fail run/test=stalls: BENCH FAIL at 7071.382 ns: lane 3 ...

The four-state check passed on both views, with the partition synthesized
in the same clone::

    $ make check-xprop-rtl
    PASS  xprop.bfr_top.rtl      in_ready, out_valid and reg_ack known in all 400 core cycles
    $ make check-xprop
    PASS  xprop.bfr_top.netlist  in_ready, out_valid and reg_ack known in all 400 core cycles

Not run
-------

- The top's flow from synthesis on. The routed setup of the ``out_ready``
  paths on this RTL, and the miss of run MS1 that ``signoff/pending``
  lists, are not measured.
- Gate-level simulation and the sign-off command's logic checks (``equiv``,
  ``rtl``, ``structure``), which need a final netlist. The ``faults``
  check as a whole was not run, since its crossing fault builds a linked
  database on the partition's views, which this clone does not have.
- The four-state check holds ``out_ready`` at 0, so it does not drive the
  new selects' other value.
- ``check/lane_equiv.sh`` and ``check/ready_depth.tcl`` are not part of
  ``make check-own`` or CI.

Weaknesses seen:

- ``out_ready`` now drives 26 pins in each lane of the synthesized top
  (six inverters and 20 AO22 inputs), against 2 to 5 before, so the placed
  design will buffer it. The input's fanout tree is now where its delay
  sits.
- The shortest path from ``out_ready`` is one AO22, and its minimum input
  delay is 0 ps. Hold at FF may need padding on these endpoints, and the
  ECO's hold repair on a shared input net is a known cause left in the
  flow (runs MS1 and T10). Hold was not looked at here.
- The proof compares registers by name. It holds because the state
  encoding did not change, and a change of encoding needs another proof.
  It starts both lanes from one all-zero state, not from any equal state.
- The output gate's enable is monotonic in ``out_ready`` and could be one
  AO21. It uses the same two-cell select as the others.
