Unit benches for the two open mutant survivors
==============================================

Commit ``60caefe``. Commands: ``make unit-benches`` and ``make check-unit-mutants``.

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
   * - weight registers, enable stuck at 1 (same line)
     - caught: entry 24 reads back another writer's value

The two runs take under a second together and are part of ``make ci``. Sign-off's mutant figures are
unchanged (26 of 30 and 19 of 20 at the top), because its draw runs only the top's bench, and the two
mutants stay survivors there. What stays open is the step in two of the mutant proofs from "no valid
product sees the difference" to the partition's outputs, which is argued from the RTL and not proved.
