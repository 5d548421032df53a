Unit benches for the open mutant survivors
==========================================

Commits ``60caefe`` (top) and ``9175e5a`` (partition). Commands: ``make
unit-benches``, ``make check-unit-mutants``, ``make partition-checks`` and ``make check-partition-mutants``.

Two of sign-off's mutants survive the top's bench (runs/bench-3). Bit 21 of the turnaround counter needs
2^21 cycles from a load, and the top's bench has no room for a run that long. A weight register's clock
gate that opens without a valid write changes a register that the next valid write replaces before it is
read, so nothing changes at the top's ports. Sign-off's bench may not reach inside the design, so both
survivors now have unit benches of their own module, run in the four-state simulator.

``tests/units/prc_counter_tb.sv`` compares the byte counter with a plain 32-bit count in every cycle. It
counts from zero through 2^22 increments, then loads values just below each byte's carry and at the top of
the range and counts through them with gaps, then runs 200,000 cycles of random clears, loads and
increments. ``tests/units/prc_weight_registers_tb.sv`` compares the 32 gated registers with a plain array.
Each writer presents a random index and value in every cycle, and most of these writes (84% in the run)
must be refused: they are not valid, or they are valid but for another destination. Each cycle it reads back one random column, and the
array is written only where the register's enable holds, or while ``scan_en`` holds every gate open.

Each mutated copy is written into ``build/units/mutants/`` by ``tests/proofs/mutate.py`` from one exact
text on one line of the committed RTL, as for the proofs, and ``make check-unit-mutants`` fails unless the
bench stops with its own failure line.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
   * - ``prc_counter_tb`` on the RTL
     - UNIT PASS, 4,394,713 cycles compared
   * - ``prc_weight_registers_tb`` on the RTL
     - UNIT PASS, 799,306 entries compared in 200,000 cycles, 337,700 writes refused
   * - counter, bit 21 of the next count stuck at 0 (``prc_counter.sv:38``)
     - caught: count 00000000, expected 00200000 after 2,097,153 cycles
   * - weight registers, enable without its valid term (``prc_weight_registers.sv:32``)
     - caught: entry 7 reads back another writer's value
   * - weight registers, enable with its valid and destination terms stuck at 1 (sign-off's survivor,
       same line, added in ``c74ccbf``)
     - caught: entry 7 reads back another writer's value
   * - weight registers, enable stuck at 1 (same line)
     - caught: entry 24 reads back another writer's value

The two runs take under a second together and are part of ``make ci``.

Partition survivors
-------------------

Sign-off's draw for the partition (29 of 30 and 18 of 20 caught in every whole run since
runs/signoff-partition-2) left three survivors, which had no test until now. The draw runs the top's
bench with the mutant in ``dut.u_partition0``, and each of the three changes only state that the
partition's ports do not show:

* ``prc_partition.sv:136``, ``reset`` inverted in the enable of the compute clock gate (``ctl_busy ||
  reset``). The compute pipeline then gets no clock in reset and a free-running one while idle. Its
  registers that miss their reset carry stale stages out of reset, whose writes the next frame replaces
  before anything reads them.
* ``prc_schedule.sv:625``, the reset of ``job_part`` lost. Every phase loads the job pointers before use.
* ``prc_schedule.sv:698``, the condition of the Gram phase's end inverted for ``step``. The Cholesky step
  is then cleared in the Gram phase's other cycles, and the Gram phase never ends in its first cycle, so
  the step is 0 at the Cholesky phase as before.

The partition's unit bench (``tests/partition/prc_partition_tb.sv``, whole frames against the reference
model) now carries ``tests/partition/prc_partition_checks.sv``, which looks inside the partition. At each
end of reset every register of the schedule and of both multiplier pipelines that has a reset must be
known (the simulator runs in four states). In every cycle the compute clock must run when the partition
was busy or in reset before the edge, and stay low otherwise. The Cholesky step may change only in a
cycle that ends a phase, or in reset. ``make partition-checks`` runs the bench with seed 1 (3 frames) and
with seed 2 (4 frames, a core reset in frame 2). ``make check-partition-mutants`` writes the three
mutants as RTL copies, with the lost reset written as a hold and the inverted condition as a clear in
the Gram phase's other cycles, and needs a check to fail on each.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
   * - seed 1, 3 frames
     - BENCH PASS; checks pass: 1 end of reset, 25,530 open and 5,282 closed compute clock cycles, 768
       step changes
   * - seed 2, 4 frames, core reset in frame 2
     - BENCH PASS; checks pass: 2 ends of reset, 30,337 open and 5,610 closed cycles, 928 step changes
   * - compute clock gate, reset term inverted
     - caught: compute clock held in a cycle that is busy or in reset
   * - job part without its reset
     - caught: job pointer 0 unknown at the end of reset
   * - step cleared in the Gram phase
     - caught: step went from 7 to 0 without a phase change

The five runs take about three seconds and are part of ``make ci``.

A fourth partition mutant, ``prc_operand_select.sv:139`` (the weight bit of multiplier 1's second-operand
tag stuck at 0), is set aside by sign-off in most runs as changing nothing that an output uses. In the
release run (runs/release-4) that analysis did not finish, and it counted as a survivor. Clearing the bit
can only make a bypass match where the committed design has none, so the bypass property of runs/bench-3
is now also proved on the partition with this mutant (``make mutant-proofs``, proof ``bypass_weight``,
added in ``66f18e8``): PROOF PASS in 262 s. A valid product therefore reads the same
second operand in both designs. The step from there to the outputs is argued as for the other two proofs.

Sign-off's mutant figures are unchanged (26 of 30 and 19 of 20 at the top, 29 of 30 and 18 of 20 in the
partition), because its draw runs only the top's bench, and these mutants stay survivors there. What
stays open is the step in two of the mutant proofs from "no valid product sees the difference" to the
partition's outputs, which is argued from the RTL and not proved.
