Second whole sign-off of the partition
======================================

``signoff run signoff/prc_partition.toml -j 8 --record`` on the state committed as ``d7072a8``, with the
partition rebuilt from its placement by ``make top-final``. The verdict is SIGNOFF PASS, with 27 checks
passed and frozen, antenna, rebuilt, levels, goals, faults and record not applicable. The figures went
into ``runs/signoff.csv``.

What changed since the first run (runs/signoff-partition-1):

* Every port has a buffer of its own that repair may not remove, and each scan output gets one when its
  chain is stitched. This cleared ``electrical`` (``scan_out[3]`` left through logic).
* The buffers that carry the memory clocks stand 5 um off the macro edge on full rows, not at the macro
  pin. The worst drop moved from the memory clock driver's corner of the grid to the middle of a strap.
* The bench turns the design's assertions on at the first release of ``rst_n``. Before that every flop
  holds its power-up value, and the readout's occupancy assertion fired from the all-ones start.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
     - limit
   * - setup slack, func, SS
     - +91.7 ps
     - +101.0 ps
     - 0
   * - hold slack, func, FF
     - +9.1 ps
     - +8.4 ps
     - 0
   * - setup slack, shift, SS
     -
     - +4,620 ps
     - 0
   * - static IR drop (VSS, VDD)
     - 0.552%
     - 0.370%, 0.350%
     - 0.5%
   * - gate-level runs
     - fail from all ones
     - 24 of 24 pass
     - all
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
     - clean
   * - coverage (lines, branches)
     - 96.4%, 95.3%
     - 96.4%, 95.3%
     - 90%
   * - mutants (all, control)
     -
     - 29 of 30, 18 of 20
     - 85%, 70%
   * - cells (synthesis, placed)
     - 27,482
     - 27,341, 32,157
     - 75,000
   * - die, core
     - 108.216 x 161.460 um
     - 108.216 x 161.460 um, core 106.056 x 159.300 um
     -
   * - power, workload at TT
     -
     - 35.5 mW (28.7 mW of it in the memories, by their stated figures: an estimate)
     -

Report lines::

   setup/func/SS   0.10104 ns, g_cmult[0].u_cmult.b_im[14] to g_cmult[0].u_cmult.ii_part[2][22]/D
   hold/func/FF    0.008437 ns, u_weight_registers.g_entry[11].value_im[3] to g_entry[3].value_re[11]/SI
   drop/VSS        0.36971 % (at most 0.5), 2.59 mV at memory_clock_2_driver (48.978, 152.28)
   port_skew/func/SS/clk 0.012776 ns (at most 0.0588)
   SIGNOFF PASS prc_partition: 27 passed

The worst hold path is a scan path inside the weight registers, 8.4 ps at FF. Flat timing of the whole
chip (runs/checks-1) gives the same path at +9.1 ps with the flow's parasitics, so nothing is lost across
the hierarchy, but the margin is thin for a later ECO. The memories' timing and power rest on their
typical-only Liberty with a 10% derate, so those paths and the memory power are estimates.
