Own checks on the routed levels
===============================

The project's own checks, run with ``make`` on the routed databases that ``make top-final`` built from the
state committed as ``d7072a8`` (the same layouts as runs/signoff-partition-2 and runs/signoff-top-2).
They cover what sign-off does not measure. Each was also run on its bad input from ``tests/cases`` and
failed there with the message given.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - limit
     - bad input, message
   * - scan shift through every chain (``make scan-shift``)
     - partition 4 chains of 1,467 to 1,468 flops; top 16 chains through the partitions, 2 of 2,459 flops
       on ``clk`` and 1 of 283 on ``hclk``; 0 wrong bits
     - 0 wrong
     - one chain cut, ``SCAN FAIL chain``
   * - control outputs after reset from all X (``make reset-state``)
     - every control output known and at its reset value for 400 cycles after release, at both levels
     - no unknown
     - ``wt_last`` register without reset, ``RESET FAIL wt_last``
   * - flat timing, SS func
     - setup +89.8 ps, hold +28.7 ps; into a partition +182.6 / +152.4 ps, out of one +207.2 / +60.5 ps
     - 0
     - core clock 15% faster, ``FLAT FAIL ss func: setup -86.2 ps``
   * - flat timing, SS shift
     - setup +518.6 ps, hold +28.7 ps
     - 0
     -
   * - flat timing, FF func
     - setup +376.0 ps, hold +9.1 ps; into a partition +459.5 / +63.0 ps, out of one +468.4 / +34.9 ps
     - 0
     -
   * - flat timing, FF shift
     - setup +795.2 ps, hold +9.1 ps
     - 0
     -
   * - clock latency across the levels (``make hierarchy-clocks``)
     - partitions' mean arrival 13 to 16 ps (SS) and 18 to 20 ps (FF) after the top's; skew over all
       levels 59.8 ps (SS) and 48.4 ps (FF)
     - 30 ps between levels
     - first partition clocked late, ``CLOCKS FAIL``
   * - SLVT share (``make check-targets``)
     - 0 of 32,157 cells in the partition, 0 of 28,379 at the top
     - 25%
     - netlist at 28.57%, and one with no cells
   * - top floorplan
     - partitions 2x2, west R0 and east MY with their pins on the spine; channels 9.18 um; spine 96.12 um;
       banks in the spine; ports on their edges, none above M7
     - channels at most 10 um
     - unmirrored partition, 10.68 um channel, bank outside the spine, ports on the wrong edge and on M8
   * - partition floorplan (``make check-floorplan``, in CI)
     - 56% starting utilization, 3:2, macros MY, pin channels 9 um or more, pins on the east edge on M4,
       4 chains
     - as the specification states
     - utilization 0.581, 8.00 um channel, a pin on the west edge, an inverted scan enable, a flipped macro
   * - weight-set turnaround
     - worst 22,217 cycles (26.13 us) behind a stalled pass; 9,287 cycles (10.92 us) in the workload
     - 30 us
     - a log over 30 us, and one with no figure
   * - static IR drop summed per rail (``make ir-budget``)
     - see runs/signoff-top-2
     - 3%
     - reports that add to 3.07%

Flat timing reads the partition's parasitics once for each copy. Inside the partition it gives the same
worst paths as the partition alone. Sign-off's own extraction gives 8.4 ps of hold at FF on the same
path, 0.7 ps less than the flow's. Port slack in flat timing is measured against the mean clock arrival of
all levels, so it differs from the budgets of the Interface document by up to 30 ps. Every port keeps a
wide margin either way.

Weakness found. The top read the partitions' timing views with hold into the partitions 10 to 11 ps
better at FF than flat timing does (for example 84.4 against 73.3 ps into ``u_partition0``). The views are
written without the on-chip variation derate, and the top's derate does not reach their input checks.
Flat timing is the figure to trust there, and it passes with +63.0 ps. The scan shift and reset runs use
the kit's cell models with no delays. The turnaround check holds every printed frame to 30 us, even the
frame behind a pass stalled beyond the 14,000-cycle condition of the specification.
