G1: fault selection in the gate-level runs
==========================================

The gate-level fault runs at both levels planted no fault on every build
from run T4 to MS1, and ``signoff/pending`` carried them as a fault of the
sign-off command. The cause was in our own bench. Each SRAM model picked its
fault by matching the end of its instance path (``%m``) against the path
in ``+sram_fault``, and the match had to start at a scope boundary. The
sign-off command writes a gate netlist as one flat module, in which a macro
keeps its flattened RTL name with ``u_`` in front. Verilator then prints
the paths as::

    partition level  bfr_tb.dut.u_part2.u_u_bank1.u_map.u_macro.fault_select
    top level        bfr_tb.dut.u_u_part2.u_bank1.u_map.u_macro.fault_select
                     bfr_tb.dut.u_u_lane0.u_adj.u_macro.fault_select

``u_bank1.u_map.u_macro`` is preceded by ``u_u_`` there, not by a dot, so
no model matched, BIST ran clean and the bench failed on the missing flag.

Fix
---

The matcher and a count of planted faults moved into one package,
``tb/sram/sram_fault_pkg.sv``, which the four models import. The path is
compared one instance name at a time from the end, and a name may also be
the wanted name with the netlist's ``u_`` prefix. ``test_fault`` aborts
unless the run planted exactly one fault for a named macro, or 38 for
``*``, so a selection that finds nothing can no longer pass or fail for
the wrong reason. The Icarus checks list the package ahead of the models.

Runs
----

RTL bench, Verilator, direct build of the top bench with the package::

    +test=fault +sram_fault=dut.u_part2.u_bank1.u_map.u_macro +sram_fault_bit=27
    SRAM model: stuck-at-0 fault in bfr_tb.dut.u_part2.u_bank1.u_map.u_macro.fault_select at address 3 bit 27
    BIST status 0x00000006, partition fails 0x00200000, top fails 0x00000000, 5141 cycles
    BENCH PASS

The same run with a path that names no instance (the bad input)::

    +test=fault +sram_fault=xdut.u_part2.u_bank1.u_map.u_macro +sram_fault_bit=27
    BENCH FAIL at 47.092 ns: +sram_fault=xdut.u_part2.u_bank1.u_map.u_macro planted 0 faults, expected 1

Partition, ``signoff run signoff/bfr_part.toml --only gatesim`` on the
synthesized and final netlists of the clean build of commit c5fdc48 (run
MS2), with the bench of this change::

    PASS  gatesim      24 of 24 items passed, 243 s
          note: nothing fails under the pending row bfr_part:gatesim:*fault* in signoff 1.6d: remove the row if its fault is mended

Every fault run found its own macro and no other, from three random starts
and from all ones, on both netlists:

================================================== ======== ================= ==========
Fault                                              Type     Partition flags   Top flags
================================================== ======== ================= ==========
``u_part2.u_bank1.u_map``, stuck-at bit 27         64x28    0x00200000        0x00
``u_part1.u_bank3.u_mask``, idempotent coupling    64x256   0x00000800        0x00
``u_store.u_mem1``, stuck-at bit 255               256x256  0x00000000        0x02
``u_lane3.u_adj``, stuck-at bit 31                 256x32   0x00000000        0x20
``u_store.u_mem0``, linked coupling                256x256  0x00000000        0x01
``*``, stuck-at bit 0                              all 38   0xffffffff        0x3f
================================================== ======== ================= ==========

Each run read ``BIST_STATUS`` 0x6 (done, fail) after 5,141 cycles. The
partition's pending row is removed. The top's gate-level runs need the top's
final netlist, which the build of run MS2 had not reached when this was
written, so the top's row stays until its run shows the same.

Top
---

``signoff run signoff/bfr_top.toml --only gatesim`` on the synthesized and
final netlists of MS2's top (commit c5fdc48), from a clone of commit
5be9743, whose bench is that of this change::

    FAIL  gatesim      24 of 25 items passed, 683 s
            fail pending/*fault*: nothing fails under the pending row bfr_top:gatesim:*fault*: remove the row

Every test passed from three random starts and from all ones on both
netlists, and each fault run set the same flags as in the table above. In
the final netlist the bench found the store's macro as
``bfr_tb.dut.u_u_store.u_mem1.u_macro``::

    SRAM model: stuck-at-0 fault in bfr_tb.dut.u_u_store.u_mem1.u_macro.fault_select at address 3 bit 255
    BIST status 0x00000006, partition fails 0x00000000, top fails 0x00000002, 5141 cycles

The only failing item is the pending row itself, so the row is removed.
The top's netlist of MS2 predates the lane select of run L1, which the lane
equivalence proof of that run shows to have the same cycle behaviour; the
next top sign-off run repeats these tests on its own netlists.
