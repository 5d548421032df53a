First bench results
===================

Commit ``60091a7`` (RTL and bench as of ``beb5fbd``). Commands:
``make function`` (sign-off's lock, design and bench checks at both levels) and
``signoff run signoff/prc_top.toml -j 4 --only mutants``.

All twelve runs end with BENCH PASS in sign-off's Verilator harness, at both levels; the partition is
tested where it stands, as ``dut.u_partition0`` to ``dut.u_partition3``. The runs took 20.1 s of
simulation together (limit 40 s), from 17,820 to 122,969 ``clk`` cycles each. The same runs pass in the
four-state simulator.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``bench_turnaround_cycles`` (workload, worst frame)
     - 9,287
     - 25,500
   * - turnaround of a frame that waits for a pass stalled 13,948 cycles (run ``test=stall``)
     - 20,644
     - 25,500
   * - turnaround of a frame that waits for a pass stalled 15,498 cycles, beyond the bound
     - 22,191
     - 25,500 plus the excess, 26,998
   * - ``bench_cycles`` (workload)
     - 95,531
     -
   * - line and branch coverage of a trial run
     - 96.6% and 95.8%
     - 90% from RTL freeze

The turnaround is measured at the ports, from the edge that took the last beat to the earliest port event
that shows the swap (a pass bound to the new set, or a ``FRAME_COUNT`` read counting it), so it is at
most about 40 cycles above the ``TURNAROUND`` register.

Mutants. The first draw at the top caught 24 of 30 mutants over all modules (85% needed) and 19 of 20 in
control logic (70% needed), so the check failed. The survivors were a swap hold-off condition in the
readout, the TAP_DATA read-data capture, one magnitude bit of the group normalization, one bypass tag
compare in the operand select, one bit of the oldest history slot's read register, and bit 21 of the
turnaround counter. The bench's channels were all at one RMS level (2^-3) and its taps made the third tap
too small to show, which explains two of them. Better tests followed; see the run table.

Before this run, the workload failed with no mutant on when the RTL was read by sign-off's reader: the
weight writer and the tap port wrote a 32-bit lane through a variable part-select, which that reading kept
for lane 0 only. Both now use a constant select for each lane.
