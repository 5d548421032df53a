History read proof
==================

Working tree on ``061caf8`` with the harness change below (RTL and mutant draw unchanged). Commands:
``make mutant-proofs`` and ``make check-proof-cases``, one proof after the other on one core each.

The survivor at ``prc_sram_256x128.sv:29`` clears element 0 of a history read register in cycles without a
read. Its proof (task ``history`` of ``tests/proofs/partition_operands.sby``) had found no answer within
1,800 s (runs/bench-3). The model holds only 398 latches, so the datapath was not the obstacle. Property
directed reachability did not find the counting invariant of the prediction phase by itself. Within that
phase every register of the read path is a fixed function of the phase's cycle count, its mode and the
history slot: the two job pointers and their parts, ``active``, ``delay``, ``read_timer``, ``read_row``, the
``read_event`` pipeline, ``read_pending`` and the harness's ``loaded``.

The harness now states those functions as 21 further assertion statements (some inside loops over the
multipliers and memories), together with the channel lock
(``lock`` keeps ``ch_ready`` low, and is held from prediction through scaling except in group 31), no
channel beat from cycle -2 of the prediction on, and a slot other than 3 once started. They are proved in
the same run as the property, so they add no assumption. The two assumptions of the spine stay as they
were. The schedule's job arrays are mapped to registers for this task only (``memory_map``), so that the
assertions can name them. With the invariants the property is inductive over three core cycles, and the
task runs k-induction at depth 6 in place of property directed reachability.

.. list-table::
   :header-rows: 1

   * - proof or case
     - before (runs/bench-3)
     - now
   * - ``readout``
     - proved, 268 s
     - proved, 217 s
   * - ``bypass``
     - proved, 136 s
     - proved, 133 s
   * - ``history``
     - no answer within 1,800 s
     - proved, 11 s
   * - ``readout_case``
     - counterexample at step 21, 3 s
     - counterexample at step 21, 4 s
   * - ``history_one``
     - counterexample at step 41, 93 s
     - counterexample at step 41 on the element assertion, 207 s

The counter-case ``history_one`` puts the property on element 1, which the pass-through reads in the
second cycle of the register, and still ends in a counterexample on that property, not on an invariant.
As a further test of the invariants, the same depth-6 induction with the element-1 property gave no proof
(an induction counterexample on the element assertion only), so the invariants hold without implying the
property by themselves.

``make mutant-proofs`` now passes, and ``make signoff`` runs it with ``check-proof-cases``. Each proof runs
from a copy of its ``.sby`` file that names ``PROOFS``, so the targets also work with another proof folder.

Still argued and not proved: the step from "no valid product sees the difference" to the partition's
outputs (runs/bench-3). The clock-gate survivor and bit 21 of the turnaround counter have no test, as in
runs/bench-3.
