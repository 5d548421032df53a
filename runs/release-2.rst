Clean rebuild with the ECO
==========================

``make signoff THREADS=6 SIGNOFF_JOBS=6`` on a fresh clone of commit ``db84b44`` with an empty build folder:
synthesis and layout of both levels to GDS, the updated kit, the ECO of both levels, then sign-off's whole
run on ``prc_partition``, ``prc_top``, ``prc_partition_eco`` and ``prc_top_eco`` in that order, the own
checks on the frozen and the ECO build, and the hand-off views. The flow and the ECO took 63 minutes on a
machine shared with other runs. The lock check found no issued copies beside the clone and was not
applicable there; it passed in the runs of the working checkout.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
     - IR drop
     - mutants (all, control)
   * - ``prc_partition``
     - SIGNOFF PASS (28 passed)
     - +101.0 ps (shift +4,620.8 ps)
     - +8.4 ps
     - 0.370%
     - 29 of 30, 18 of 20
   * - ``prc_top``
     - SIGNOFF PASS (29 passed)
     - +159.3 ps (shift +240.9 ps)
     - +7.3 ps
     - 2.180%
     - 26 of 30, 19 of 20
   * - ``prc_partition_eco``
     - still running when this record was written
     - not yet
     - not yet
     - not yet
     - not yet
   * - ``prc_top_eco``
     - still running when this record was written
     - not yet
     - not yet
     - not yet
     - not yet

The figures of both frozen levels equal those of the working checkout to the last digit (27,341 and 13,670
cells at synthesis, 32,157 and 30,493 placed, 123,005 over all levels, 35.53 and 190.57 mW), and both
record checks passed against ``runs/signoff.csv``. These are the top's first whole SIGNOFF PASS on the
partition views that keep the derates. In the working checkout its whole runs had failed twice for other
reasons: once on a bench monitor bound inside the design (taken out, runs/bench-3), and once on the
levels check, because the top's run ended while the partition's run of the same moment was still
writing its verdict.

Not recorded here: the two ECO runs, the own checks and the hand-off views of this clone were still
running when the record was written. The same ECO runs in the working checkout gave OPEN for the
partition, whose frozen check stands in ``signoff/pending`` (runs/eco-1), and the top's run there failed on
its design check (the bench monitor, since taken out), on its levels check, which needs the partition's
PASS, and on the placement of its six moved cells, which are now listed under its ``[frozen]`` exceptions. The own checks of both builds passed in the working checkout (runs/checks-2,
runs/eco-1). ``signoff run --release`` has not been run on any configuration.
