First whole sign-off of the partition
=====================================

``signoff run signoff/prc_partition.toml -j 4``, started 07:47 on the flow and RTL committed in
``60541c0``, except for two later edits: the scan stitching script (``flow/scan_stitch.tcl``) and the
bench's read-data check. The layout went from synthesis through clock tree, routing, antenna repair,
fill and extraction to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, SS / TT / FF
     - +91.7 / +313.8 / +374.4 ps
     - 0
   * - hold slack, func, SS / TT / FF
     - +24.0 / +15.7 / +9.1 ps
     - 0
   * - setup slack, shift, SS
     - +4,616 ps
     - 0
   * - clock latency, skew, port skew, clock slew
     - 203 ps, 23 ps, 10 ps, 29 ps
     -
   * - cells placed (synthesis)
     - 31,939 (27,341)
     - 50,000 planned limit
   * - core, utilization
     - 106.1 x 159.3 um, 61.6%
     -
   * - router and DRC violations
     - 0 and 0
     - 0
   * - static IR drop on VDD
     - 0.552% (3.87 mV)
     - 0.5%
   * - power on the workload
     - 35.3 mW, of which 28.7 mW in the memories
     -
   * - coverage (lines, branches)
     - 96.4%, 95.3%
     - 90%
   * - mutants (all, control)
     - 96.7%, 90%
     - 85%, 70%

Report lines of the checks that stay open::

   gatesim  synth/test=workload,seed=1: fails from ones: %Error: prc_readout.sv:231: Assertion failed
   ir       drop/VDD: 0.55243 % (at most 0.5), 3.87 mV at memory_clock_4_driver (36.936, 47.79)
   electrical port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]
   record   run: runs/signoff.csv has no row for prc_partition

Diagnosis. The gate-level runs start from random states and from all ones. From all ones the top's
reset synchronizer starts released, so the readout's occupancy assertion is enabled for a few cycles
before the reset reaches it, and fires on the all-ones state. The netlist itself is not at fault; the
assertion needs to wait until the reset has acted. The IR drop peaks at the clock driver of the history
memories, in the middle of the macro column, where the M5 straps over the memories are the only feed.
``scan_out[3]`` comes from the last flop of chain 3 without a port buffer. Every other check passed,
including routing, antennas, DRC, LVS, crossings, clocks, slack in both modes and the early items.
