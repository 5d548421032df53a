Bench after the mutant survivors
================================

Commit ``e732a06``. Commands: ``signoff run signoff/prc_top.toml -j 5 --only mutants`` and the twelve
runs in Verilator.

The first draw left six survivors (runs/bench-1). The bench gained channel levels from 2^-1 down to
2^-15 with full-scale parts and silent or repeated users, so every normalization exponent from 0 to 13
occurs in each partition, taps whose third tap is significant, a swap in each cycle between the first
``wt_ready`` and the rise of ``wt_valid`` with the exact set checked, and a check in every cycle that
``ahb_hrdata`` changes only during the data phase of a read. The wider channel levels found a design
bug: the loading ``alpha << 2e`` was clamped in 32 bits and wrapped for very weak groups with a large
``alpha`` (run ``test=ahb``, frame 1, group 30, alpha 0x0200, exponent 12). It was fixed in the RTL
(``e8f9999``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - bar
   * - mutants caught over all modules
     - 24 of 30
     - 26 of 30
     - 85%
   * - mutants caught in control logic
     - 19 of 20
     - 19 of 20
     - 70%
   * - twelve runs in Verilator
     - 20.9 s
     - 21.8 s
     - 40 s

Survivors, and why they stand:

* ``prc_readout.sv:132``, ``~bound`` stuck at 1 in the swap hold-off. A bound pass always keeps
  ``wt_valid`` high until it ends, so the term never changes the hold-off. A proof of this on the readout
  alone was run outside the repository and is not part of the project's checks.
* ``prc_operand_select.sv:188``, a bypass tag compare on the b operand stuck at 0. A proof on the schedule
  and the multiplier's fixed pipeline showed that no valid product takes that bypass; the same property
  on the a operand fails, as it should. Not committed either, so it is listed as a weakness: a later
  schedule change could make the bypass live without a test that sees it.
* ``prc_sram_256x128.sv:29``, bit 8 of partition 0's oldest history read register stuck at 0. Element 0
  of a history row is used only in the first cycle of its read data, which the register has already
  passed on, so the bit is never seen. Same status as above.
* ``prc_counter.sv:38``, bit 21 of the turnaround counter stuck at 0. It needs a turnaround of 2^21
  cycles, which no short run reaches.
* ``prc_weight_registers.sv:32``, a clock-gate enable of one weight register stuck at 1 (control). Not
  analysed; a gate that stays open changes no value that the bench can see.

Sign-off's own proof gave up on the first three within its time limit.
