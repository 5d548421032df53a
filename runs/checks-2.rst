Own checks on the frozen build
==============================

The project's own checks, run with ``make`` on the frozen databases of the database freeze (``9db9155``:
the partition as in runs/checks-1, the top built again on the partition views that keep the derates), and
each on its bad input from ``tests/cases``. The same checks on the ECO build are in runs/eco-1.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - limit
   * - scan shift through every chain (``make scan-shift``)
     - partition 4 chains of 1,467 to 1,468 flops; top 19 chains (16 through the partitions, 2 on ``clk``
       and 1 of 283 flops on ``hclk``); 0 wrong bits
     - 0 wrong
   * - control outputs after reset from all X (``make reset-state``)
     - every control output known and at its reset value for 400 cycles after release, at both levels
     - no unknown
   * - flat timing, SS, func and shift
     - setup +89.8 and +247.8 ps, hold +22.4 ps
     - 0
   * - flat timing, FF, func and shift
     - setup +373.9 and +660.0 ps, hold +7.3 ps
     - 0
   * - views against flat timing, per partition pin (``make boundary-compare``)
     - no register path better from the views by more than 0.2 ps, no port path by more than 0.2 ps
       relative to the reference register (runs/views-1)
     - 0.5 ps, 5 ps
   * - clock latency across the levels (``make hierarchy-clocks``)
     - partitions' mean arrival within 6 ps of the top's at SS and FF; skew over all levels 55.9 ps (SS)
       and 40.1 ps (FF)
     - 30 ps between levels
   * - SLVT share (``make check-targets``)
     - 0 of 32,157 cells in the partition, 0 of 30,493 at the top
     - 25%
   * - top floorplan
     - partitions 2x2, west R0 and east MY with their pins on the spine, banks in the spine, ports on their
       edges, none above M7
     - channels at most 10 um
   * - weight-set turnaround
     - worst 22,217 cycles (26.13 us) behind a stalled pass; 9,287 cycles in the workload
     - 30 us
   * - static IR drop summed per rail (``make ir-budget``)
     - see runs/release-2
     - 3%

Each of the 21 bad inputs failed with its message (``check-target-cases``, ``check-scan-case``,
``check-reset-case``, ``check-clock-case``, ``check-flat-case``, ``check-boundary-case``,
``check-ir-case``). The first attempt at ``check-targets`` failed its turnaround check, because a bench
file was taken away while ``make bench-four-state`` was running and one run ended without its last line.
The runs were repeated on the committed bench and all twelve passed.

Not checked here: timing in the scan shift and reset simulations, which use the kit's cell models without
delays.
