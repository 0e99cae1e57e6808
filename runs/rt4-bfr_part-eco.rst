RT4: partition with an ECO stage on the routed wires (failed)
=============================================================

RT3 left 8 hold misses on scan links, 34 slew misses and 31 nets without
parasitics, all from repairs made on estimated wires or after global route.
RT4 reran the route stage without the ``hold_patch`` step, with a plain hold
repair after the second slew repair, and added an ECO stage that extracts
the routed block, repairs slew and hold on the extracted wires and routes
the changes (``make bfr_part-final`` from the route stage at 8 threads).

From ``build/bfr_part/eco_before.txt``, the routed block before the ECO::

    func   SS setup      5.8 tns        0.0 hold     21.3 tns        0.0 ps
    func   FF setup    138.8 tns        0.0 hold     -0.4 tns       -0.4 ps
    func slew and capacitance violations: 51 0

The 51 slew misses are mostly far pins of two mode nets, driven by a
BUFx24 with 125 loads spread over the partition (``load_slew4786``, from
``bist_en``, and ``wire4733``, from ``scan_en``). They read up to 353 ps at
FF against the 320 ps limit, while the driver's own slew is 17 ps.

Three ECO attempts failed in turn:

- Extraction in the ECO session itself dropped the router's patches from the
  database, and the route then started from over a million markers. The
  extraction now runs in a session of its own (``flow/extract.tcl``).
- Routing only the nets on moved or new cells around the old wires stalled
  at 1,126 markers from the eighth iteration to the 64th, mostly shorts and
  end-of-line spacing between new nets and old wires. On the way the router
  stopped once on a pin without access points (``[ERROR DRT-1231] Pin
  u_slots.entry_word\[471\]$_DFF_P_/SI does not have access point``), which
  the stage now handles by removing that net's wire and routing again.
- With every signal wire removed and the block routed again from its
  guides, routing finished with 0 markers. But the fanout limit of 32 that
  this attempt set in the ECO session had buffered 160 nets (1,545 buffers)
  whose new wires carried no parasitics there, so the repair saw no cost.
  The extracted result missed setup by 233 ps (TNS -36.9 ns, at a clock gate
  enable in the slot logic) with 1,037 slew misses up to 814 ps.

======================= ================ ============ ============ =======
Point                   Setup SS ps      Hold FF ps   Slew misses  Markers
======================= ================ ============ ============ =======
RT3 final               +6.7             -6.1         34           0
RT4 routed, extracted   +5.8             -0.4         51           0
RT4 ECO, local reroute  --               --           --           1,126
RT4 ECO, full reroute   -233.2           +8.1         1,037        0
======================= ================ ============ ============ =======

Fixes for the next pass (RT5): the fanout limit moves to the route stage
(64 loads), where the setup repair that follows sees the new buffers with
estimated wires, and the ECO keeps the full reroute but makes no change that
adds nets beyond hold buffers and resizing. The map macros also get denser
M5 straps for IR drop (0.93% to 0.64% on RT3's database, run by the
sign-off command's ``ir`` check on a copy with the new grid).

Not run on RT4: the sign-off command (its database is superseded), views.
