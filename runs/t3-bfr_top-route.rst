T3: top on the views of run RT5, through its clock tree and global route
=========================================================================

The top was synthesized again (27,695 cells; its netlist predated the
separate collar registers of the partition's second pass), placed on the
views written from the routed partition of run RT5, given its clock tree, and
taken into the route stage with the top's own route script. The route stage
did not finish in this pass.

From ``build/bfr_top/cts_modes.txt``, after the tree and its repairs::

    func   SS setup    -45.5 tns     -473.9 hold      7.0 tns        0.0 ps
    func   FF setup    153.2 tns        0.0 hold     -8.8 tns     -939.3 ps
    shift  SS setup    -32.4 tns     -407.1 hold     16.5 tns        0.0 ps

The tree builder again balanced the partitions' clock pins with their views'
insertion delay (260 to 406 ps at SS) by delaying the top's registers, to
about 800 ps (run T2). Hold repair after the tree then added 13,844 delay
cells, mostly on scan links between the lanes' clock-gated queue entries and
on short paths between the delayed register tree and the gated branches. The
top holds 54,181 cells at this stage, 19,270 of them delay cells, against
46,805 with scan at placement.

Global route of the whole top ran clean (0 overflow, 829 mm of wire, 3
minutes). Its repairs left two kinds of misses:

- Setup at SS, -120 ps after repair: the lanes' output clock gates, whose
  enables come from ``out_ready`` (``u_lane0.u_out_gate.u_icg/ENA``). The
  input budget of 380 ps counts from the registers' mean arrival, about
  800 ps, while the clock gate is clocked several hundred picoseconds
  earlier, above its own branch, so the enable has little more than 100 ps
  from the port.
- Hold at FF, 4,714 endpoints down to -94 ps, for example
  ``u_ingress.tail_desc_q[21]$_DFFE_PP_/D``. The hold repair on the global
  route's estimate had not finished its first iteration after 45 minutes
  inside the incremental global route, nor after 30 minutes outside it, and
  the run was stopped there. A next attempt should bound each pass
  (``-max_repairs_per_pass``) once the skew behind these paths is smaller.

Both point at the top's clock tree rather than at its logic: with the
partitions balanced by delaying every top register, the top runs at about
800 ps of insertion delay with a few hundred picoseconds between its gated
and free branches. The next pass builds the top's tree to a smaller
latency, with the partitions' pins fed early enough that their registers
meet the top's, balances the lanes' gated branches against each other, and
takes the lanes' output enable off the clock gate if its path still cannot
close.

The sign-off command's early run on the clock tree database
(``signoff run signoff/bfr_top.toml --early build/bfr_top/cts.odb``) passes
its placement, constrained, exceptions and sdc checks in every mode.

Not reached: detailed routing, final views, GDS, the sign-off command's full
run at the top and flat timing. Own checks on the top's clock tree database with the
routed partition: SLVT 0.4% in all, 173,637 placed cells in all (estimate
112,000), 38 macros.
