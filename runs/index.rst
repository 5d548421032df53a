Runs
====

One row for each run that decided something. Figures are at SS (0.63 V, 100 C) in func unless a record
says otherwise. Hold is not timed before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area (um2)
   * - `sizing <sizing.rst>`_
     - ``bdf988f``
     - synthesis of the partition with 1, 2 and 3 multipliers
     -
     -
     -
     -
     -
     - 8,348 / 9,328 / 10,530 (cells and macros)
   * - `placement-1 <placement-1.rst>`_, partition
     - ``bdf988f``
     - global placement and global route
     - +87.6
     - 0
     - not timed
     - 0
     - not run
     - 10,167 placed (60% of the core)
   * - `placement-1 <placement-1.rst>`_, top
     - ``bdf988f``
     - global placement and global route
     - +27.5
     - 0
     - not timed
     - 0
     - not run
     - 84,108 placed
   * - `bench-1 <bench-1.rst>`_
     - ``60091a7``
     - bench at both levels; mutants at the top 24 of 30 and 19 of 20 (fail)
     -
     -
     -
     -
     -
     - turnaround 9,287 cycles
   * - `route-1 <route-1.rst>`_, partition
     - ``e8f9999``
     - detailed route, extraction, GDS and views (the flow's own figures)
     - +99.8
     - 0
     - +10.2 (FF)
     - 0
     - 0 router violations
     - 10,422 placed (62% of the core)
   * - `route-1 <route-1.rst>`_, top
     - ``e8f9999``
     - detailed route, extraction and GDS with four partitions (the flow's own figures)
     - +206.1
     - 0
     - +3.5 (FF, hclk)
     - 0
     - 0 router violations
     - 85,016 placed
   * - `bench-2 <bench-2.rst>`_
     - ``e732a06``
     - bench at both levels; mutants at the top 26 of 30 and 19 of 20 (pass)
     -
     -
     -
     -
     -
     - turnaround 9,287 cycles
   * - `signoff-partition-1 <signoff-partition-1.rst>`_
     - ``60541c0``
     - GDS and whole sign-off of the partition (4 items open)
     - +91.7
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 17,473 die (61.6% of the core)
   * - `signoff-top-1 <signoff-top-1.rst>`_
     - ``60541c0``
     - GDS and whole sign-off of the top (7 items open)
     - +186 (func), -2,528 (shift)
     -
     - +7.1 (FF, func)
     - 0
     - 0
     - 103,799 die
   * - `signoff-partition-2 <signoff-partition-2.rst>`_
     - ``d7072a8``
     - GDS and whole sign-off of the partition: SIGNOFF PASS
     - +101.0
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 17,473 die (62.0% of the core)
   * - `signoff-top-2 <signoff-top-2.rst>`_
     - ``d7072a8``
     - GDS and whole sign-off of the top: SIGNOFF PASS
     - +208.2 (func), +531.9 (shift)
     - 0
     - +9.3 (FF, func)
     - 0
     - 0
     - 103,799 die
   * - `checks-1 <checks-1.rst>`_
     - ``d7072a8``
     - own checks on the routed levels: scan shift, reset state, flat timing, clocks, targets
     - +89.8 (flat)
     - 0
     - +9.1 (FF, flat)
     -
     -
     -
   * - `release-1 <release-1.rst>`_
     - ``a49086c``
     - clean clone: ``make signoff`` to GDS at both levels, SIGNOFF PASS twice, every own check
     - +101.0 / +208.2
     - 0
     - +8.4 / +9.3 (FF)
     - 0
     - 0
     - as signoff-partition-2 and signoff-top-2
   * - `views-1 <views-1.rst>`_
     - ``016a93c``
     - partition views with derates against flat timing, pin by pin; the top built again on them
     - +256.4 / +259.0 (into, views / flat)
     - 0
     - +79.4 / +81.2 (into, FF)
     -
     -
     -
   * - `cells-1 <cells-1.rst>`_
     - ``016a93c``
     - cell classes of both routed levels and the endpoints behind the hold buffers
     -
     -
     -
     -
     -
     - 4,703 / 4,020 placed cells (partition / top)
   * - `bench-3 <bench-3.rst>`_
     - ``7b9bcd1``
     - mutant survivor proofs: 2 proved, 1 undecided, 2 survivors without a test
     -
     -
     -
     -
     -
     - mutants 26 of 30, 19 of 20 at the top
   * - `checks-2 <checks-2.rst>`_
     - ``9db9155``
     - own checks on the frozen build (database freeze)
     - +89.8 (flat)
     - 0
     - +7.3 (FF, flat)
     -
     -
     -
   * - `eco-1 <eco-1.rst>`_
     - ``7cc09fd``
     - updated kit, frozen build at the updated RC, ECO of both levels and its own checks
     - +92.7 / +149.9
     - 0
     - +8.6 / +7.6 (FF)
     - 0
     - 0
     - 24 cells changed at the top, none in the partition
   * - `release-2 <release-2.rst>`_
     - ``db84b44``
     - clean clone: ``make signoff`` with the ECO, four sign-off runs, every own check, hand-off views
     - +101.0 / +159.3
     - 0
     - +8.4 / +7.3 (FF)
     - 0
     - 0
     - as eco-1
   * - `bench-4 <bench-4.rst>`_
     - ``061caf8`` and the harness change
     - mutant survivor proofs: all 3 proved, both counter-cases found
     -
     -
     -
     -
     -
     - 2 survivors without a test, as bench-3
   * - `release-3 <release-3.rst>`_
     - ``e3ebda0``
     - clean clone: ``make signoff`` with the ECO, four sign-off runs, every own check, the mutant proofs, hand-off views and their comparison; ``--release`` on each configuration
     - +101.0 / +159.3 (ECO +92.7 / +149.9)
     - 0
     - +8.4 / +7.3 (ECO +8.6 / +7.6, FF)
     - 0
     - 0
     - as eco-1
   * - `bench-5 <bench-5.rst>`_
     - ``60caefe`` to ``66f18e8``
     - unit benches and inside checks for the mutant survivors, with their written mutants; proof of the bypass on the mutated tag
     -
     -
     -
     -
     -
     - as eco-1
   * - `release-4 <release-4.rst>`_
     - ``350c554``
     - release 1.0, clean clone: ``make signoff`` at the release bars with the ECO, every own check, the mutant proofs, unit benches, hand-off views and their comparison at every corner
     - +101.0 / +159.3 (ECO +92.7 / +149.9)
     - 0
     - +8.4 / +7.3 (ECO +8.6 / +7.6, FF)
     - 0
     - 0
     - as eco-1
   * - `recovery-1 <recovery-1.rst>`_
     - ``9db9155`` (1.0 layouts), ``9f28641`` (trials)
     - causes of the 1.0 repair cells; seven partition trials on the updated kit, to the final extraction
     - +33.4 to +71.3 (trials)
     - 0
     - +5.8 to +9.9 (trials)
     - 0
     - 0
     - 31,150 to 32,411 partition cells (1.0: 32,157)
   * - `r11-1 <r11-1.rst>`_
     - this record's commit
     - 1.1 build of both levels to GDS on the updated kit; partition sign-off
     - +48.2 / +145.2 (flow)
     - 0
     - +9.6 / +12.9 (flow, FF)
     - 0
     - 0 router violations
     - 31,151 partition and 22,368 top cells
   * - `r11-2 <r11-2.rst>`_
     - ``dfb7485`` (first 1.1 build), ``20e0925`` (trials)
     - sign-off of the first 1.1 top; own checks on 1.1; clock tree trials r11x and r11y to GDS
     - +185.6 (top, sign-off); +64.5 / +167.5 (r11x)
     - 0
     - +9.1 (top, sign-off); +8.7 / +13.2 (r11x)
     - 0
     - 0
     - r11x: 31,593 partition and 21,890 top cells
   * - `r11-3 <r11-3.rst>`_
     - ``2af1321`` (build), ``17cd501`` (record)
     - faults found on the clock tree build and their fixes; sign-off record of 1.1 (partition SIGNOFF PASS)
     - +64.5 / +197.8 (sign-off)
     - 0
     - +8.7 / +12.8 (sign-off)
     - 0
     - 0
     - 31,597 partition and 22,123 top cells
   * - `release-5 <release-5.rst>`_
     - ``17cd501``
     - release 1.1, clean clone: ``make signoff`` at the release bars, both levels SIGNOFF PASS, every own check but ``boundary-compare``, proofs, unit benches, hand-off views, 1.0 layouts byte for byte
     - +64.5 / +197.8
     - 0
     - +8.7 / +12.8 (flat +9.1)
     - 0
     - 0
     - 31,597 partition and 22,123 top cells
   * - `r11-4 <r11-4.rst>`_
     - ``af54c6b``
     - hold repairs without padding: trials at both levels, the second 1.1 top and its sign-off record (SIGNOFF PASS), the path record of hold in shift
     - +64.5 / +164.1 (sign-off)
     - 0
     - +8.7 / +7.2 (sign-off; flat +7.2 in shift)
     - 0
     - 0
     - 31,597 partition and 18,967 top cells
   * - `release-6 <release-6.rst>`_
     - ``a4df0c9``
     - release 1.1, second build, clean clone: ``make signoff`` at the release bars, both levels SIGNOFF PASS, every own check but ``boundary-compare``, proofs, unit benches, hand-off views, 1.0 layouts byte for byte
     - +64.5 / +164.1
     - 0
     - +8.7 / +7.2 (flat +9.1 func, +7.2 shift)
     - 0
     - 0
     - 31,597 partition and 18,967 top cells
   * - `grade-1 <grade-1.rst>`_
     - ``69a4e0f``
     - 1 GHz grade: both levels placed at 1.000 ns from the frozen netlists and from the RTL synthesized again, worst path of each class
     - +63.6 / +91.8 (placement, ideal clocks)
     - 0
     - not timed
     - 0
     - not run
     - 30,490 partition and 17,171 top cells placed
   * - `views-2 <views-2.rst>`_
     - ``d7e7d2c``
     - partition views completed on their full axes; the 850 MHz top laid out again on them and signed off (record renewed)
     - +64.5 / +195.2 (sign-off)
     - 0
     - +8.7 / +2.8 (sign-off; flat +9.1)
     - 0
     - 0
     - 31,597 partition and 19,050 top cells
   * - `grade-2 <grade-2.rst>`_
     - ``8f2a50a``
     - 1 GHz grade to GDS with repairs under the crosstalk bound; the partition's sign-off and both levels' record runs
     - +36.1 / +82.3 (sign-off)
     - 0
     - +9.2 / +7.1 (sign-off; flat +7.8, bound +4.0)
     - 0
     - 0
     - 33,008 partition and 19,723 top cells
   * - `release-7 <release-7.rst>`_
     - ``8f2a50a``, ``7dcf0ab``
     - release 1.2, clean clones: ``signoff-850`` and ``signoff-1ghz`` at the release bars, all four configurations SIGNOFF PASS, every own check, proofs, unit benches, both grades' hand-off views, 1.0 layouts and 1.1's partition byte for byte
     - +64.5 / +195.2 (850 MHz), +36.1 / +82.3 (1 GHz)
     - 0
     - +8.7 / +2.8 (850 MHz), +9.2 / +7.1 (1 GHz)
     - 0
     - 0
     - 31,597 / 19,050 and 33,008 / 19,723 cells
   * - `ahb-reset-1 <ahb-reset-1.rst>`_
     - ``bd735d3``, ``049ebff``
     - the AHB reset's reach mended in the top's RTL; the bench before and after at both grades; both tops laid out again, the partitions and 850 MHz abstracts equal to 1.2's; the partitions' sign-off and the tops' record runs
     - +64.5 / +193.9 (850 MHz), +36.1 / +97.2 (1 GHz)
     - 0
     - +8.7 / +5.3 (850 MHz), +9.2 / +7.3 (1 GHz)
     - not read
     - not run on the tops (partitions 0)
     - 31,597 / 19,184 and 33,008 / 19,247 cells
   * - `release-8 <release-8.rst>`_
     - ``049ebff``
     - release 1.3, clean clones: ``signoff-850`` and ``signoff-1ghz`` at the release bars, all four configurations SIGNOFF PASS, every own check, proofs, unit benches, both grades' hand-off views, 1.1's partition, 1.2's 1 GHz partition and 850 MHz abstracts byte for byte
     - +64.5 / +193.9 (850 MHz), +36.1 / +97.2 (1 GHz)
     - 0
     - +8.7 / +5.3 (850 MHz), +9.2 / +7.3 (1 GHz)
     - not read
     - 0
     - 31,597 / 19,184 and 33,008 / 19,247 cells
