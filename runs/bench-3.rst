Closure of the mutant survivors
===============================

Working tree on ``10cf5c9`` (RTL frozen, mutant draw unchanged). Commands: ``make mutant-proofs``,
``make check-proof-cases``, ``make bench-four-state``,
``signoff run signoff/prc_top.toml -j 4 --only mutants`` and ``--only bench``.

The second draw left five survivors (runs/bench-2). Three of them were argued equivalent by proofs that
were not part of the project. These proofs now run from ``make mutant-proofs``. Each mutated copy is
written into ``build/proofs/`` by ``tests/proofs/mutate.py``, which replaces one exact text on one line of
the committed RTL and stops if the text is not found there exactly once, so a moved line stops the proof
instead of proving something else. A proof passes only when the model checker answers PASS; an error, a
counterexample or the time limit (``PROOF_LIMIT``, 1,800 s) fails the target. ``make check-proof-cases``
shows that the harnesses do find a difference where there is one.

The readout survivor is proved as it stands: the mutated readout against the committed one, every output
compared in every cycle from the end of the reset, with all inputs free. The equivalence checker of the
flow was tried first on this pair. It found no relation between the registers, because ``bound`` has no
partner in the mutated netlist and the step needs the invariant that a bound pass in progress keeps
``wt_valid`` high, and it gave up as inconclusive after 276 s. The model checker's property directed
reachability finds that invariant by itself.

The other two survivors change an operand only in cycles that the schedule is meant to avoid, so they are
proved on the whole partition from its reset, with every port free except for two facts of the spine:

* a channel beat arrives only in the cycle after ``ch_ready`` was high, because the distributor registers
  ``ch_valid`` from a send that needs ``ch_ready``;
* ``ctl_slot`` is never 3, because the sequencer rotates the history slot through 0, 1 and 2.

Without the first, a beat that meets a history read wins the memory port and the read is lost; without
the second, no memory is read at all. Both showed up as counterexamples before the assumptions were added.
The properties then say that a valid product never takes the result bypass on its second operand, and
that a valid product that reads element 0 of a history row reads it in the cycle after the read register
was loaded. The mutated operand select differs from the committed one only in the first case, and the
mutated read register (bit 8, which is element 0, cleared in cycles without a read) only in the second.
A product that is not valid reaches no output: the accumulator loads only with ``stage_acc.valid``, the
write strobe is ``valid & last``, and multiplier 0's product reaches the reciprocal square root only with
``product_valid``, which is a Newton step whose operands replace both operands. This last step is an
argument from the RTL, not a proof.

.. list-table::
   :header-rows: 1

   * - survivor
     - check
     - outcome
   * - ``prc_readout.sv:132``, ``~bound`` stuck at 1
     - ``tests/proofs/readout.sby``: mutated readout against the committed one
     - proved, 268 s
   * - ``prc_operand_select.sv:188``, b-operand bypass compare stuck at 0
     - ``tests/proofs/partition_operands.sby``, task ``bypass``
     - proved, 136 s
   * - ``prc_sram_256x128.sv:29``, bit 8 of a history read register cleared when not loaded
     - ``tests/proofs/partition_operands.sby``, task ``history``
     - no answer within 1,800 s, so ``make mutant-proofs`` fails
   * - ``prc_weight_registers.sv:32``, clock-gate enable stuck at 1 (control)
     - none in the bench, see below
     - survives
   * - ``prc_counter.sv:38``, bit 21 of the turnaround counter stuck at 0
     - none, see below
     - survives

The counter-cases, which must each end in a counterexample:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - readout with ``~wt_valid`` stuck at 1 on the same line
     - counterexample, ``swap_block`` differs at step 21, 3 s
   * - history property on element 1, which the pass-through reads in the second cycle of the register
     - counterexample at step 41 (cycle 20 of the run), 93 s

The same bypass property on the first operand, which the schedule does use, was also run. The model
checker found neither a proof nor a counterexample within 25 minutes, since the first use of the bypass
lies some hundred cycles into a group. It is not part of ``check-proof-cases``.

The clock-gate survivor changes no value at the ports. With the enable stuck at 1 the gate of entry 20 in
partition 1 opens whenever multiplier 0's write index is 20, valid or not, and the register takes a value
that the next valid write replaces before anything reads it. A trial monitor bound into every clock gate
cell saw it: a weight register is written once by the weight product, whose four terms take four cycles,
and once by the scaling, which writes another register in every cycle, so its gated clock never rises in
two cycles in a row. The monitor failed the mutant's first run after 1,644 ns, passed on the committed RTL
in both simulators, and raised the control mutants caught to 20 of 20. It had to sit in the cell, since
sign-off runs the mutants on a flattened netlist where only the cells keep their module names. Sign-off's
design check does not allow a bench to reach inside the design, and it failed on the bound monitor
(``bench/inside``, in a whole run of the top in the working checkout). The monitor was therefore taken out again, and the
survivor stands with 19 of 20 control mutants caught against a bar of 70%. A test of it needs the gated
clock as an observable, which the design does not give at its ports. With the monitor the twelve runs took
32.8 s against 28.0 s without it, run one after the other on the same machine.

Bit 21 of the turnaround counter needs a turnaround of 2^21 = 2,097,152 cycles, which is 2.47 ms of
simulated time at 1.176 ns, held by a stalled pass. With the design idle, Verilator runs 1,000,000 cycles in
5.7 s (205 us/s), so the stall alone needs at least 12 s; at the bench's own speed with its checks
running (45 us/s in run ``test=stall``) it needs about 55 s. The twelve runs already take 28.5 s or more of
the 40 s, and the bench is at its limit of twelve runs, so the stall would have to go into an existing run and
would push the total past the limit. The survivor stays, as the bars allow for long counters.

Open points: the history proof is undecided, and property directed reachability reached frame 111 in the
time limit; it needs a stronger engine setting or invariants of the read timer as further assertions, so
``make mutant-proofs`` fails and the survivor is listed as a miss. The step from "no valid product sees
the difference" to the partition's outputs is argued, not proved. The clock-gate survivor has no test.
With the bench unchanged, the mutant figures stand as in runs/bench-2 (26 of 30 and 19 of 20 at the top).
