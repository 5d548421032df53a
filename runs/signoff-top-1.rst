First whole sign-off of the top
===============================

``signoff run signoff/prc_top.toml -j 4``, started 08:10 on the working state that was committed as
``60541c0``. The top went through clock tree, routing, fill and extraction to GDS with the partition's
routed views, and its grid was fed at the bump positions given as power sources.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, SS
     - +186 ps
     - 0
   * - hold slack, func, FF
     - +7.1 ps
     - 0
   * - worst slack, shift, SS (setup, removal)
     - -2,528 ps, -80 ps
     - 0
   * - static IR drop, top share
     - 2.16%
     - 2.5%
   * - IR sum with the partition's 0.552%
     - 2.72%
     - 3%
   * - router and DRC violations
     - 0 and 0
     - 0
   * - die
     - 312.6 x 332.1 um
     -
   * - cells (synthesis, placed, all levels)
     - 13,658, 29,069, 122,993
     - 24,000 at synthesis
   * - coverage (lines, branches)
     - 96.6%, 95.9%
     - 90%

Report lines of the checks that stay open::

   gatesim    synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: prc_channel_writer.sv:51: Assertion failed
   structure  unread_input: 3 unread inputs not listed: ahb_haddr[0], ahb_haddr[1], ahb_htrans[0]
   crossings  reset/rst_n: rst_n reaches u_partition0.rst_n, which is no flip-flop
   slack      setup/shift/SS: -2.528 ns, rst_n to u_core_state_sync.stage[0]/D
   slack      removal/shift/SS: -0.080 ns, rst_n to u_reset_sync.meta[1]/RESETN
   electrical port_buffers: rst_n meets logic with no buffer
   levels     build/signoff/prc_partition/report.json says FAIL

Diagnosis so far. In shift mode ``test_mode`` bypasses the synchronizer, so ``rst_n`` is timed as a
30%-budget input straight into the reset-state synchronizer and the synchronizer's asynchronous pins;
the constraints for those paths in shift mode are still to be written. The unread AHB bits are unread
by design (word accesses only, NONSEQ and SEQ treated alike) and need a written allowance. The gate-level
failure of the channel writer's assertion appears from every start and is not understood yet; it is the
first item for the next run. Routing, antennas, DRC, LVS, grid, IR, clocks, func timing, mutants and the
bench passed.
