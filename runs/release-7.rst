Release 1.2 from clean clones
=============================

Commit ``8f2a50a`` cloned twice from the working checkout, each clone with an empty ``build`` folder, and
the two parts of ``make signoff`` started at the same time, side by side on the 15-core machine:

- ``make signoff-850 THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release``: 164 minutes, exit 0.
- ``make signoff-1ghz THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release``: 157 minutes, exit 2.

Each part's time is therefore longer than it would be alone. The layouts do not depend on it: the grade's
final DEFs equal those of the working checkout's build byte for byte, as does 1.1's partition (below).

The grade's part failed on two faults of its own make targets, not of the design: the crosstalk case
expected a miss of 100 ps or more, a pattern chosen while the layouts still missed the bound, and the
case's tripled coupling read -89.0 ps on 36 ends; and ``signoff-1ghz`` compared the grade's abstracts
before ``handoff-1ghz`` had written the top's. Commit ``7dcf0ab`` (Makefile only: the case's pattern and
the order of the targets) fixed both, and both were run again on the same clone's build at that commit:
``check-crosstalk-case`` failed as it should (``CROSSTALK FAIL ss func: setup -89.0 ps``) and
``check-abstracts-1ghz`` passed. Release 1.2 is ``7dcf0ab``; its layouts and every other result are those
of ``8f2a50a``, since the two commits differ in the Makefile's two recipes only.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS (func / shift)
     - hold FF
     - IR VDD / VSS
     - power
     - placed cells
   * - ``prc_partition_r11``
     - SIGNOFF PASS, 29 passed
     - +64.5 / +4,569.2 ps
     - +8.7 ps
     - 0.274 / 0.330%
     - 35.431 mW
     - 31,597
   * - ``prc_top_r11``
     - SIGNOFF PASS, 30 passed
     - +195.2 / +517.0 ps
     - +2.8 ps
     - 1.997 / 2.173%
     - 189.59 mW
     - 19,050
   * - ``prc_partition_1ghz``
     - SIGNOFF PASS, 29 passed
     - +36.1 / +4,631.4 ps
     - +9.2 ps
     - 0.284 / 0.302%
     - 41.303 mW
     - 33,008
   * - ``prc_top_1ghz``
     - SIGNOFF PASS, 30 passed
     - +82.3 / +398.9 ps
     - +7.1 ps
     - 2.123 / 2.136%
     - 221.47 mW
     - 19,723

All at the release bars, with the record check against ``runs/signoff.csv``. The 850 MHz top's hold end
is ``scan_in[16]`` into ``u_bank_writer.g_gather[3].u_gather.skid_data[112]`` (SI) in both modes; flat
timing reads the same build's hold at +9.1 ps.

Own checks
----------

850 MHz grade (``signoff-850``): scan shift through every chain, the reset state of both levels, SLVT 0%,
the top's floorplan, the turnaround (stall 22,217 cycles, 26.13 us at 1.176 ns), clocks across the levels
at SS and FF, flat timing at SS and FF in func and shift (setup +53.1 ps, hold +9.1 ps), the views against
flat timing (``boundary-compare`` PASS), the IR budget (2.27% VDD, 2.50% VSS), no banned cell, every bad
input failing as it should (the views' completion among them), 1.0's four final DEFs and 1.1's partition
byte for byte, the power by class, the hand-off views with the top's models no port better than flat by
over 0.5 ps (1.1 and 1.0), both abstracts equal to 1.0's (390 pins and 515 shapes, 523 and 968), the
four mutant proofs and their cases, the unit benches with their mutants and the partition's inside checks.

1 GHz grade (``signoff-1ghz``): scan shift through every chain, the reset state, SLVT 9.69% and 6.37%,
the top's floorplan, the turnaround at 1.0 ns (workload 9,280 cycles, stall 22,228 cycles, 22.23 us), clocks
across the levels, flat timing at SS and FF in func and shift (setup +26.8 ps, hold +7.8 ps), the views
against flat timing (PASS), the crosstalk bound (setup +10.8 ps at SS in func, +366.1 ps in shift, hold
+4.0 ps at FF), the IR budget (2.41% VDD, 2.44% VSS), no banned cell, the energy per cycle against 1.1
(runs/grade-2, the same figures), the hand-off views (223 files) with the top's models no port better
than flat by over 0.5 ps, their case, and, at ``7dcf0ab``, both abstracts against 1.1's (signal pins and
wiring obstructions alike; the top's M8 supply pins and the SLVT implant obstructions listed) and the
crosstalk case.

Targets of the 850 MHz grade that the new top moves: 19,050 placed cells against the limit of 22,000, and
standard-cell power 6.060 mW against the 1.0 ECO build's 6.802 mW, 10.9% lower against the 10% asked.

Not run here: the CI target, which runs on the commit as before.
