M1: surviving mutants
=====================

The sign-off command's mutant draws left five survivors (top 10, 17, 91,
100 and partition 90, on the bench of commit cd6796e). Each was worked
through against the specification, and one now fails the bench.

.. list-table::
   :header-rows: 1

   * - No.
     - Change
     - Outcome
   * - 17
     - ``ingress_idle`` stuck at 1 in the BIST start's idle condition (``rtl/top/bfr_top.sv``)
     - caught by ``test=mbist``: a second run starts while descriptors that fail their checks still stream into the ingress, and must take longer than the run from an idle engine
   * - 91
     - ``busy_q`` stuck at 0 in the start condition (``rtl/top/bfr_reg_core.sv``)
     - not caught: it differs only when a start write lands in the last flush cycle of a run, where the specification allows either outcome
   * - 100
     - the store's ``table_req`` inverted as the load condition of its write registers
     - not caught: the loaded values are held by the register core until the next access, so every edge loads the same word
   * - 10
     - one slot residual clock gate clocked on the falling edge
     - not caught: the register loads the same value half a cycle early, when no reader selects that slot, so only timing sees it
   * - 90
     - lost reset of ``invalid_event_q`` in the partition
     - not caught: with ``test_mode`` low the synchronised reset lasts at least two edges, and the second edge clears the register

Counts after the change (``signoff run ... --only bench,mutants``): top 29 of
30 and 18 of 20, partition 30 of 30 and 19 of 20, against 26 and 14.

The new check rests on a difference of two cycles (5,143 against 5,141)
between the two BIST runs, so it is a narrow test. Gate-level simulation and
coverage were not run again on the changed bench.
