1.1: the clock tree build to sign-off, and its record
=====================================================

Working checkout and two release attempts in a fresh clone, from the commit of runs/r11-2's trials
(``20e0925``) to the release commit. Each step names its run.

Release attempts that stopped
-----------------------------

``make signoff THREADS=6 SIGNOFF_JOBS=12 SIGNOFF_FLAGS="--release --record"`` in a fresh clone:

- at ``20e0925`` the first 1.1 stage stopped at once: the updated kit's wire RC had not been derived in a
  clean checkout. The 1.1 stages now wait for it (``71d9ed5``).
- at ``71d9ed5`` sign-off refused ``--record`` in a release run ("CI and releases compare figures with the
  record; write it in a run of your own"), and the own checks showed two more faults, below. The run was
  stopped. Its 1.1 layouts equal the trial r11x's byte for byte (final DEFs of both levels and the
  partition's SS view), so the layouts repeat from the committed files at six threads.

Faults found on the clock tree build, and their fixes
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - found by
     - fault
     - fix
   * - the scan chain trace (``scan-shift``)
     - the setup repair put a clock inverter, CKINVDCx16, on the data net behind ``scan_in[6]``; the trace
       followed only BUF, INV and HB cells and stopped, while the chain is whole
     - the trace follows CKINV cells too (``ed75bc4``); all 19 chains of the top and 4 of the partition
       traced, and the top's shift simulation checked 19 chains with 0 wrong bits (working checkout)
   * - sign-off's crossings check of the top (a ``--record`` run of r11x)
     - after the tree the stitch ended the ``hclk`` chain on ``u_status_toggle_sync.stage[1]``, the middle
       stage of a three-stage synchronizer, so that stage fed ``scan_out[18]`` as well
     - at the top no chain ends on a ``stage[1]`` of a synchronizer (``R11_TOP_SCAN_NOT_LAST``,
       ``2af1321``)
   * - sign-off's electrical check of the partition (same run)
     - one hold buffer's output, ``hold36885/Y`` (HB1xp67), read 323.4 ps at SS against the 320 ps limit,
       which the repair stage's own extraction had below it
     - the partition's repair stage keeps 5% below the slew limit (``R11_PARTITION_SLEW_MARGIN``,
       ``2af1321``): it added 60 cells and resized 18, and also mended a -2.2 ps hold miss at FF that the
       extracted wires showed
   * - ``boundary-compare``
     - three outputs of ``u_partition1`` read up to 0.84 ps better from the SS view than flat, over 0.5 ps
     - none: the timing-model writer's load points (runs/r11-2); listed in signoff/pending

Both fixes are parameters whose defaults leave the 1.0 scripts as they were. The top's fix changes its
layout from the tree on, and the partition's fix its layout from the repair stage on, with the top built
again on the new views: ``make r11 THREADS=6`` in the working checkout.

.. list-table::
   :header-rows: 1

   * - level
     - trial r11x
     - after the fixes
   * - partition cells (hold, slew, setup buffers)
     - 31,593 (1,017, 1,353, 717)
     - 31,597 (1,021, 1,353, 717)
   * - top cells (hold, slew, setup buffers)
     - 21,890 (4,265, 1,685, 1,345)
     - 22,123 (4,400, 1,808, 1,198)
   * - top standard-cell power at TT
     - 6.090 mW
     - 6.151 mW
   * - final stage, setup / hold (partition; top)
     - +53.1 / +9.1 ps; +134.4 / +13.3 ps
     - +53.1 / +9.1 ps; +113.6 / +13.0 ps

The top's cell and power targets, which r11x met, are missed again by 123 cells and 0.029 mW: the scan
order behind the tree and the partition's repaired views moved the top's repairs. No further build was
made.

Sign-off record of 1.1
----------------------

On that build, in the working checkout at ``2af1321``:

- ``signoff run signoff/prc_partition_r11.toml -j 14 --record``, 20:33 to 21:07: SIGNOFF PASS, 28 passed
  (mutants 29 of 30 and 18 of 20 with mutant 5 set aside, setup +64.5 ps, hold +8.7 ps, 35.431 mW).
- ``signoff run signoff/prc_top_r11.toml -j 6 --record --only`` with the checks that give its figures
  (design, bench, size, placement, routing, slack, constrained, exceptions, power, ir, clocks, corners,
  parasitics, electrical, sdc, structure, grid, macros, crossings, equiv), beside the partition's first
  try: 20 passed (setup +197.8 ps, hold +12.8 ps).
- Its power (47.95 mW) left out the partitions, whose power sign-off takes from the partition's own run
  once that run has judged the GDS, so ``--only power,levels --record`` was run again after the
  partition's PASS: 189.676 mW, levels passed.

``runs/signoff.csv`` holds those rows (``17cd501``). The top's whole run is that of the release,
runs/release-5.
