Design review
=============

The architecture plan was reviewed twice by readers who had only the
requirements and the plan, and who worked concrete cases through it. Every
finding of these reviews held for the plan as reviewed, and its fix is in the
specification. The last column names the bench run or flow run that covers
it. Bench runs are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lane held three copies while a registered credit took four to five cycles, so a lane carried 1.1 to 2.6 G copies/s against 4.4
     - serious
     - The loop freezes on a registered ``cp_stall``, and each lane has a skid queue of 7 derived cycle by cycle
     - ``workload`` (rate), ``stalls`` (out_ready low at each offset)
   * - R2
     - A freed slot waited about five cycles for the next segment, so six slots gave one copy per cycle only from five copies per segment
     - serious
     - Input queue in front of the slots with a credit for each entry; workload mix of four or more copies per segment
     - ``workload`` (copies per ns, equal-size phase)
   * - R3
     - The mask address had no input flop and the map output no capture, so BIST could not test the map and mask macros
     - serious
     - BIST and table mux on the mask address after the field select; 28-bit map capture register
     - ``fault`` runs on a map and a mask macro
   * - R4
     - Collar muxes ahead of input flops made the first copy leave after 13 cycles
     - serious
     - Collar muxes at the macro pins in the cycle that forms the address
     - ``latency`` (first copy cycles); placed timing in func and mbist
   * - R5
     - An invalid map entry with a stale nbr cleared a valid neighbor's bits (bits 4, 5, 9)
     - serious
     - An invalid entry forces F to zero, so only bit k is cleared
     - ``errors`` (the bits 4, 5, 9 case)
   * - R6
     - Round-robin held a new segment's first iteration for two cycles, so its first copy took 13 cycles
     - serious
     - The first iteration has priority, and the loop is C0 to C4
     - ``latency`` (other slots busy)
   * - R7
     - BIST started during traffic corrupted copies and tables, and March C- leaves the tables zero
     - serious
     - A start closes ingress and drains; table accesses wait until done; tables are rewritten afterwards
     - ``mbist`` (start in mid-traffic, table access during BIST)
   * - R8
     - A core reset after a committed write repeated the access
     - minor
     - The staging registers are outside reset, and the interface note states the repeat
     - ``resets`` (core reset in each handshake cycle)
   * - R9
     - The top's IR-drop share depended on how bumps were modelled
     - minor
     - 0.75% in a partition and 2.25% at the top; bumps modelled as pad footprints on the M9 straps
     - sign-off ``ir`` in the full runs: partition 0.61% on VDD and 0.64% on VSS against 0.75% (run RT8), top 1.17% on VDD and 1.37% on VSS against 2.25% (run T9)
   * - R10
     - A register request reached the core while the register domain was in reset
     - serious
     - ``reg_req`` registered under ``rst_reg_n``; ``reg_ack`` a register-domain flop
     - ``resets`` (register reset held with a request pending)
   * - R11
     - The partition stack did not fit a 430 um top
     - minor
     - The die is derived from the channel width and the north band
     - floorplan check (outline, channels, aspect)

Second review
-------------

S6 was found by the workload run after the RTL was written. The change of the
partition input register into a two-entry queue was reviewed like the others.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``out_ready`` registered at the port: the output register loads over an untaken copy or repeats a taken one
     - serious
     - ``out_ready`` enables the output register and queue read directly; ``cp_stall`` stays registered
     - ``stalls`` (random and held out_ready); timed as a 380 ps input
   * - S2
     - Credits returned when a segment left the input register: with all slots full, the spare credit overwrote the waiting segment
     - serious
     - A credit returns when the segment's slot frees
     - ``errors`` (all sets on one partition with many-bit segments)
   * - S3
     - An adjacency table access had no way to get a free cycle of its macro while copies streamed
     - serious
     - A pending adjacency access raises its lane's ``cp_stall`` and is made once no copy can arrive
     - ``errors`` (table writes during traffic)
   * - S4
     - Both store macros were compared through the one segment register, so a fault in the unselected macro passed
     - serious
     - The store macros are tested in two passes, the select following the macro under test
     - ``fault`` run on store macro 1
   * - S5
     - A table access waiting behind BIST survived any register-domain reset and answered the next request
     - serious
     - The core leaves an access whose request falls before done in every state: one waiting behind BIST is cancelled, one issued completes in its table unacknowledged, and that table gets nothing more until it has answered; the minimum reset length is derived from that
     - ``resets`` (register reset with a request waiting behind BIST), ``stalls`` (with a table access held by a stopped lane)
   * - S6
     - Segments of equal size start and finish in bursts; one input register refilled only the first freed slot, so the loop ran dry for a cycle (3.93 copies per cycle at six slots, 3.99 at seven)
     - serious
     - Two-entry input queue in each partition, credits NUM_SLOTS + 2, NUM_SLOTS = 7
     - ``workload`` (4.4004 copies per ns in the equal-size phase)

Implementation review
---------------------

Findings on the built design, each with the change that answers it, or the
reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - ``out_ready`` paths had no designed margin: the input went through ``take``, the count adder and compare and the pointer updates, up to seven cells deep, and a clean build (run MS1) missed setup at SS by 19.6 ps on ``out_ready[1]``, then into the queue entries' clock gate enables
     - serious
     - Every next state that ``out_ready`` reaches is formed for both of its values from registers, and ``out_ready`` only selects, in a select module that synthesis maps on its own, in front of each register and the output gate (two cells on every path of the synthesized top)
     - run L1: the lane proved equal to that of commit c5fdc48 by k-induction, the depth check, ``stalls``; routed timing not run yet
   * - I2
     - The gate-level fault runs planted no fault at either level: the models matched ``+sram_fault`` only after a scope boundary, and the sign-off command's flat netlist names a macro ``\u_u_bank1.u_map.u_macro``, so BIST ran clean and every fault run failed
     - serious
     - The path is matched one instance name at a time, a name may carry the netlist's ``u_`` prefix, and a fault run fails unless it planted exactly the faults it names
     - run G1: gatesim 24 of 24 on the partition's and the top's netlists of the clean build of c5fdc48, each fault on its own flag
   * - I3
     - The ECO's known causes (modes read in one session, delay cells free to the slew repair, a hold repair that checks the best setup slack of the loads it moves, no setup or hold repair in the last round) left the clean build of c5fdc48 at setup -11.4 ps at SS on the partition, behind an HB4 hold buffer on a setup path
     - serious
     - Fixed in the shared ECO scripts for both levels, with changed nets routed alone
     - run E1: the same routed partition ends at setup +13.4 ps and hold +12.0 ps; the top has not been built on these scripts
   * - I4
     - Port skew was mended after routing by clock edits of the fix stage (41.3 ps on T9, 48.3 ps on T10 after one fix round, 74.8 ps on MS1, against 45.45 ps): the output registers sat behind gate copies of 1 to 12 flops at any depth of the strip's tree, and control registers behind wide leaf buffers
     - serious
     - The port registers get a clock branch of their own in each strip at one depth, with the free ones 20 ps ahead of the output registers so that inputs meet hold through their buffers
     - run L2: tree stage on MS2's placement, port skew 20.2 ps on the global route (58.0 ps on the placement estimate before); not built past the tree stage
   * - I5
     - The partition's timing models left out the SDC's derates, counted the outside driving cell into every arc and gave each check at one input slew, so the top on MS2's models read setup +10.7 ps where flat timing of the same layout reads -15.2 ps at SS on paths into ``u_part3`` (44.7 ps apart)
     - serious
     - The views are written with no driving cell on any port, and every setup and hold value of the model is taken again with the derates, as a table over the input slew; the hand-off check holds the models to flat timing within 15 ps
     - run H2: on MS2's top the models read -17.9 ps against flat -15.2 ps; run MS6, the first top built on the new models: within 10.2 ps of flat timing in every mode and corner, flat setup +28.2 ps at SS and hold +12.0 ps at FF
   * - I6
     - The ECO's hold repair placed a delay cell between driver and load on a long wire, where its new net had no extracted wire while the round ran, and MS3's partition lost 128.9 ps of setup in its first round (HB4xp67 at 216 ps on ``seg_data[268]``), which the second round repaired
     - minor
     - Every new hold buffer is moved to the middle of its loads before its setup check
     - run E2: the same routed partition read -23.3 ps after its first round instead of -125.3 ps, and +13.5 ps at the final stage; run MS6's top read -6.5 ps after its first round (MS3 without the fix: -60.4 ps) and +27.2 ps at the final stage
   * - I7
     - A register-port reset while a table access waited for a stopped lane: the core stayed in its wait, the register side took the next request, and that request got the held access's acknowledge, so a write was acknowledged and never made, or a read returned another access's data
     - serious
     - The core leaves the access when the request falls, in every state; a flag per table from issue to that table's own acknowledge holds later accesses to the same table, and the lanes acknowledge on separate lines
     - ``stalls`` (map write held by lane 0, register-port reset, then an adjacency write of lane 1 and an ID read in both orders)
   * - I8
     - The counters and the unmapped addresses of a partition's space were decoded as tables, so they waited for a BIST run (457 and 465 ``clk_reg`` cycles), and the unmapped ones also for a stopped lane
     - minor
     - 0x?902 to 0x?FFF are decoded as mapping to nothing in the core; the counters are issued to the partition during a run
     - ``mbist`` (counter and unmapped reads during a run), ``stalls`` (unmapped reads with each lane stopped)
   * - I9
     - ``in_ready`` had a synchronous reset, so at the first ``clk_core`` edge after ``rst_core_n`` fell it was still high and a descriptor was taken and lost
     - serious
     - ``in_ready`` is gated by a copy of the core reset synchroniser that asserts with the pin
     - ``resets`` (24 core resets at random phases with a descriptor offered in every cycle)
   * - I10
     - Segments of 4 to 8 copies within a descriptor load the partitions unevenly, and the in-order segmenter waits for the busiest partition's credit while the others run dry: 4.2955 copies per ns against 4.4
     - serious
     - One head per partition in the ingress, fed from a queue of 16 descriptors, and a third entry in each partition's input queue (third review below)
     - ``workload`` (varied sizes, 4.4004 copies per ns), run B3 (other draws and longer streams)
   * - I11
     - At the top's placement in a scratch build (run B3), paths from ``in_desc`` into the ingress queue's waiting flags, through the descriptor checks, the wait decision and ``allocate``, missed setup by 34.0 ps (TNS -826 ps); an earlier attempt also missed into ``in_ready_q`` (-35.4 ps) and a head's store entry (-6.9 ps)
     - serious
     - ``in_ready`` counts every acceptance and the heads register their counts (commit ed8085f), which closed the last two. Every accepted descriptor writes the waiting flags of the free entry at the write pointer, so the descriptor checks reach those flags' data and not their enables. The flags, the write pointer and the count are formed for both outcomes of the checks, which select last, and the count replaces the used flags
     - Run MS12 (the top to its tree stage; its layout has not finished); RTL bench
   * - I12
     - A store table cycle held the grant of a descriptor's first head, and the turn, which moved only on an issue, let heads offered later overtake it: with the turn at partition 1, ``spv`` 0x000D accepted as a store read met its first cycle, and ``spv`` 0x0002 accepted one edge later, the first segment left 15 cycles after its accept against 12 at most
     - serious
     - A grant that a store table cycle holds keeps the first pick for the next cycle, so the head loses that one cycle alone
     - ``latency`` (the case above, a store read swept over 48 delays ahead of the accept)
   * - I13
     - The partition's reset port fed the synchronous reset of its registers through a fanout tree that needed about 320 ps of the 359 ps left inside its budget, plus the skew of early-clocked registers; run MS10 missed setup at SS by 50.8 ps on 81 of these paths after routing, though the global route's estimate read +25.8 ps
     - serious
     - The port drives one register, which resets the partition's other registers an edge later; the interface note states the partition's extra edge of reset
     - Run MS11 (partition sign-off); ``resets``

Third review
------------

The change that answers I10 (specification, sections Partition heads and
Segment credits) was reviewed by a reader with the requirements and the plan
only. The reader built a model of the new front end, synthesised and placed
it, and timed it with ideal clocks, so the timing figures below are
estimates of that model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A freeing head loaded through the queue search, a 16-way select, a count of the present sets below its set and an add of ``bsa`` in one cycle: the head's address register missed setup by 322 to 467 ps in the model, and 322 ps from ``in_desc``
     - serious
     - Each partition prefetches its next descriptor into a register from registered state, so a head loads through a two-way select; every head counts the present sets below its partition's sets from its own registers in the cycle after it loads and forms its entries from the counts, and only the head of the descriptor's lowest present set, whose entry is ``bsa``, is offered before that
     - Run B3's placement of the top in a scratch build (see I11); ``latency`` (first copy 11 cycles)
   * - H2
     - With the turn after partition 0, an idle engine accepting ``spv`` = 0x000F granted partitions 1, 2 and 3 ahead of set 0, whose first transfer came 14 cycles after the accepting edge
     - serious
     - Only the head of the descriptor's lowest present set has its address in the first cycle, so it is the only one offered then; the interface states the first-copy latency for an engine with no earlier set waiting to be issued
     - ``latency``
   * - H3
     - The plan said other lanes run dry only once 16 descriptors wait for a stopped partition, but entries are released in order, so one entry waiting for it holds the 15 behind it
     - minor
     - The interface says that the ingress closes when it has no place left
     - Interface note, Egress handshake
   * - H4
     - The queue entries' write enable depended on the grant through head free, waiting and take, 84 ps from its setup in the model before any wire, ahead of 720 flops
     - minor
     - Every accepted descriptor is written at the write pointer, so the enable comes from the port handshake and registered state; only the pointer and the waiting flags depend on the grant
     - Run B3's placement of the top in a scratch build, as H1

