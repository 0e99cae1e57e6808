T10: the top with register-only entry enables, on MS1's partition
=================================================================

The top's flow from synthesis in a clone of commit 3c2270d, with run MS1's
partition build folder copied in (its stage keys held, so the partition was
not built again), and commit 5765dd2 pulled in before the fix stage began
(it changes ``flow/fix.tcl`` only, which no earlier stage reads). What
changed against MS1:

- RTL (commit bef5e36): the lane queue entries' clock gate enables are
  ``stage_valid_q & write_select_q[e]`` in place of
  ``push & write_select_q[e]``, so ``out_ready`` no longer reaches them.
- Fix stage (commits 3c2270d and 5765dd2): a setup or hold edit is taken
  back where its net reads within 80 ps of the slew limit, and a clock
  edit for port skew is judged by the next round on extracted wires.

Synthesis gave 27,781 cells (MS1: 27,737), the tree stage 1,376 gate
copies of 44 clock gates (MS1: 1,415).

The first try of the route stage was killed by the kernel's out-of-memory
handler (exit 137): it had been paused (SIGSTOP) beside MS1's top
sign-off run, whose own process held 18 GB, and a later step of that run
took the rest. A paused process keeps its memory. The stage ran again
from the tree database once the sign-off run had ended; a top's route
stage is not to run beside a top's sign-off run.

Figures by stage
----------------

Setup at SS and hold at FF, worst over the modes, in ps::

    Stage                              T10              MS1
    tree (cts_modes.txt)               +17.6 / +7.8     -7.0 / -12.4
    global route, after repair         -31.1 / +10.0    -40.9 / +9.8
      TNS                              -190.9           -2,885.9
    routed, extracted (eco_before)     +12.5 / -9.4     -6.8 / -32.7
      hold TNS at FF                   -95.4            -1,675.2
    ECO round 1 (eco_round2_before)    -109.3 / +8.2    -46.3 / (see ms1)
      setup TNS at SS                  -1,318.1

The ECO's first round left setup at -109.3 ps at SS (TNS -1,318.1 ps),
with 10 slew and 2 capacitance misses: its hold repair had put an HB4
right after the input buffer of ``out_ready`` in every lane (``hold20926``,
``hold21092``, ``hold21330``, ``hold21244``), each buffer driving five
loads, for the hold of one and at the cost of the setup of the others::

    out_ready[1] (in)                        1144.3
    input66/Y    (BUFx3)                     1165.4
    place12188/Y (BUFx12f, 5 loads)          1184.2
    hold21092/Y  (HB4xp67, slew 166.7)       1407.1
    _37457_/Y    (OA21x2, take)              1490.9
    ... AND3, AO21, XOR2, AND4, NOR2
    u_lane1.cp_stall/D                       1644.4   required 1534.9   -109.5

This is MS1's mechanism again (there one HB4 and three HB1 on
``out_ready[0]``, -46.3 ps), in all four lanes this time. The ECO's second
round changed 13 cells and left setup at -116.2 ps, TNS -1,247.1 ps, with
8 slew and one capacitance miss (``fix_before.txt``); it repairs neither
setup nor hold.

The fix stage's first round made 19 edits: each of the four HB4 cells
stepped down to a BUFx2 (lane 3's to an HB3), with every lane's
``count_q``, ``cp_stall`` and select registers then met (worst +3.8 ps at
``u_lane2.count_q[2]``, +4.2 ps at ``u_lane1.count_q[1]``); two HB1 cells
on ``core_rdata`` became BUFx2 for setup and three for slew (repeaters from
the ECO's second round); and for port skew, seven port registers 48.7 ps
after the mean behind ``clock_east_repeater_net12768`` (19.5 ps of wire)
got a BUFx16f for the BUFx12 ahead of them, which read 44.4 ps on the same
extracted wires and was kept. Its router took 15.6 minutes for 20 nets.

The second round read the first round's extraction
(``fix_round2_before.txt``)::

    func   SS setup     10.8 tns        0.0 hold     26.1 tns        0.0 ps
    func   FF setup    206.9 tns        0.0 hold      8.4 tns        0.0 ps
    func slew and capacitance violations: 1 0

mbist reads as func; shift has +700.4 ps of setup. The clock step for port
skew had gained little on extracted wires: the seven registers read 48.3
ps after the mean against 48.7 ps before it, so the round kept it, and
they stay above the 45.45 ps limit as this stage measures it. One pin,
``place12243/A``, read 564.4 ps of slew behind ``wire21340``, a repeater
that the ECO's second round had made an HB1 and the first fix round a
BUFx2; the round stepped it to a BUFx3, one rung, as the stage does.

The round's router left no marker on its 2 nets, and the final stage
wrote the GDS. ``final_modes.txt``::

    func   SS setup     10.8 tns        0.0 hold     26.1 tns        0.0 ps
    func   FF setup    206.9 tns        0.0 hold      8.4 tns        0.0 ps
    shift  SS setup    700.4 tns        0.0 hold     26.1 tns        0.0 ps
    shift  FF setup    801.4 tns        0.0 hold      8.4 tns        0.0 ps

mbist reads as func. Against the earlier builds of the top:

================================ =========== =========== ===========
Final, extracted                 Run T9      Run MS1     Run T10
================================ =========== =========== ===========
Setup at SS, every mode          +13.6 ps    -19.6 ps    +10.8 ps
Hold at FF, every mode           +3.0 ps     +6.3 ps     +8.4 ps
Router markers                   0           0           0
================================ =========== =========== ===========

Not run: the top's sign-off run, the own checks and flat timing on T10, so
its slew after the BUFx3 step and its port skew on the final database were
not measured (the final report gives neither). T10's misses are therefore
not in ``signoff/pending``, whose top rows are MS1's.
