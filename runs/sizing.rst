Sizing of the partition
=======================

Commit ``bdf988f``, ``make sizing``. The partition was synthesized at SS with the flow's synthesis script
and settings, once for each multiplier count, from a copy of the RTL whose ``NUM_CMULT`` default was
changed.

.. list-table::
   :header-rows: 1

   * - ``NUM_CMULT``
     - cells
     - registers
     - cell area (um2, macros included)
     - frame (cycles, prediction on)
   * - 1
     - 19,110
     - 5,015
     - 8,348
     - 15,550
   * - 2
     - 27,482
     - 5,869
     - 9,328
     - 9,210
   * - 3
     - 39,177
     - 6,723
     - 10,530
     - 8,314

The plan's estimate is about 25,000 cells per partition. Two multipliers come nearest (10% over), so
``NUM_CMULT`` stays at its default of 2. One multiplier would be 24% under and would also leave only about
9,000 cycles of the 25,500-cycle turnaround for a readout pass on the old set, against the 14,000 that the
interface promises the beamformer. The frame times come from the partition unit bench
(``tests/partition``) with ``wr_ready`` high 70% of the time.

Each multiplier costs about 5,300 cells with its operand select. The rest of the excess over the estimate
is in the work registers (about 4,400 cells) and in the memory wrappers' read registers (640 flops). The
top's first synthesis gave 13,672 cells against its estimate of 12,000 (14% over), mostly in the weight
write path's gather registers and word buffers and in the readout's skid buffer. Neither level was padded
or cut to reach its estimate.
