RT5: partition routed with a fanout limit, an ECO on the routed wires and a denser map grid
===========================================================================================

RT5 reran the partition from the power grid with three changes from RT4: the
map macros' M5 straps every 1.08 um, a fanout limit of 64 loads in the route
stage ahead of its setup repair, and an ECO stage that repairs on the
extracted routed wires and then routes the whole block again from its
guides. ``make bfr_part-final`` took 71 minutes at 8 threads from the clock
tree (tree 7, route 33, extraction and ECO 22, final 7), in a second
checkout with the flow of commit 75fa1cd, whose build folder was then copied
into ``build/``.

The fanout limit split 60 nets (349 buffers), among them the two mode nets
that RT4 had left with 125 loads. It cost setup at global route (+13.2 ps
against +41.8 in RT4), and the extracted route read -18.1 ps::

    func   SS setup    -18.1 tns      -88.2 hold     10.1 tns        0.0 ps
    func   FF setup    138.1 tns        0.0 hold     -0.4 tns       -0.4 ps
    func slew and capacitance violations: 4 0

The ECO found 9 setup endpoints and 181 hold endpoints on the extracted
wires, resized 16 cells and added 174 delay cells, and routed the block again
to 0 markers. From ``build/bfr_part/final_modes.txt``::

    func   SS setup      8.9 tns        0.0 hold     20.5 tns        0.0 ps
    func   FF setup    127.5 tns        0.0 hold      8.3 tns        0.0 ps
    shift  FF setup   2321.5 tns        0.0 hold      8.3 tns        0.0 ps

================ ============ ============ ============ ============ =======
Point            Setup SS ps  Hold FF ps   Slew misses  Parasitics   Markers
================ ============ ============ ============ ============ =======
RT3 final        +6.7         -6.1         34           31 nets      0
RT5 route, est.  +13.2        +2.6         --           --           0
RT5 route, extr. -18.1        -0.4         4            --           0
RT5 final        +8.9         +8.3         5            complete     0
================ ============ ============ ============ ============ =======

The sign-off command's full run on this database (``build/signoff/bfr_part``)
is summarised in ``runs/README.rst`` and its misses stand in
``signoff/pending``. The five slew misses left (worst 0.350 ns against 0.32 at
SS, ``_21612_/A``) are pins that the ECO's repair did not reach.
