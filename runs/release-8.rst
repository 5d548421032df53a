Release 1.3 from clean clones
=============================

Commit ``049ebff`` cloned twice from the working checkout, each clone with an empty ``build`` folder, and
the two parts of ``make signoff`` started at the same time (22:09), side by side on the 15-core machine:

- ``make signoff-850 THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release``: 76 minutes, exit 0.
- ``make signoff-1ghz THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release``: 77 minutes, exit 0.

Each part's time is longer than it would be alone. ``signoff-850`` no longer rebuilds 1.0's frozen and ECO
layouts (their top comes from the changed RTL now), which made it half as long as in runs/release-7.
The layouts do not depend on the side-by-side run: every figure below equals the working checkout's record
runs on its own build (runs/ahb-reset-1).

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
     - 0.27 / 0.33%
     - 35.431 mW
     - 31,597
   * - ``prc_top_r11``
     - SIGNOFF PASS, 30 passed
     - +193.9 / +565.2 ps
     - +5.3 ps
     - 2.00 / 2.17%
     - 189.45 mW
     - 19,184
   * - ``prc_partition_1ghz``
     - SIGNOFF PASS, 29 passed
     - +36.1 / +4,631.4 ps
     - +9.2 ps
     - 0.28 / 0.30%
     - 41.303 mW
     - 33,008
   * - ``prc_top_1ghz``
     - SIGNOFF PASS, 30 passed
     - +97.2 / +276.9 ps
     - +7.3 ps
     - 2.12 / 2.14%
     - 221.60 mW
     - 19,247

All at the release bars, with the record check against ``runs/signoff.csv``. The top's power counts its
four partitions. The 850 MHz top's hold end at FF, in both modes, is
``u_bank_writer.g_gather[1].u_gather.word_data[56]`` into ``u_bank0.u_macro/wd_in[56]``, a weight bank's
write data against the memory's 50 ps hold time, which rests on the typical-only view (an estimate); flat
timing reads the same build's hold at +9.1 ps.

Own checks
----------

850 MHz grade (``signoff-850``): scan shift through all 4 partition chains and 19 top chains with 0 wrong
bits, the reset state of both levels (control outputs known and at reset for 400 cycles), SLVT 0% at
both levels, the top's floorplan, the turnaround (stall 22,217 cycles, 26.13 us at 1.176 ns), clocks
across the levels at SS and FF, flat timing at SS and FF in func and shift (setup +53.1 ps, hold +9.1 ps),
the views against flat timing (``boundary-compare`` PASS), the IR budget (VDD 0.27 + 2.00 = 2.27%, VSS
0.33 + 2.17 = 2.50%), no banned cell, 1.1's partition byte for byte, both abstracts equal to 1.2's byte for
byte (``release-1.2-abstracts``), the hand-off views (223 files) with the top's models no port better than
flat by over 0.5 ps (largest +0.10 ps, ``scan_in[11]`` at SS), the four mutant proofs and their two cases,
the unit benches with their mutants, the partition's inside checks with theirs, and the power by class of
both levels. Every bad input failed as it should (27 cases).

Standard-cell power at TT by class (``power-classes``): top 5.9195 mW of 15.7310 mW, partition 6.7640 mW of
16.4310 mW. Against the 1.0 ECO build's 6.802 mW and 6.977 mW (runs/release-6 and runs/release-7, a build
that this release no longer rebuilds), the top is 13.0% and the partition 3.1% lower.

1 GHz grade (``signoff-1ghz``): scan shift through every chain, the reset state, SLVT 9.69% (3,200 of
33,008) and 3.84% (740 of 19,247), the top's floorplan, the turnaround at 1.0 ns (stall 22,228 cycles,
22.23 us), clocks across the levels, flat timing at SS and FF in func and shift (setup +26.8 ps, hold +9.0
ps), the views against flat timing (PASS), the crosstalk bound (setup +10.8 ps at SS in func, +234.6 ps in
shift, hold +4.0 ps at FF), the IR budget (VDD 0.28 + 2.12 = 2.41%, VSS 0.30 + 2.14 = 2.44%), no banned
cell, the partition equal to 1.2's byte for byte (``release-1.2-partition-1ghz``), the energy per cycle
against the 850 MHz grade (standard cells: partition 7.588 against 7.915 pJ, -4.1%; top 7.214 against
6.933 pJ, +4.1%), the hand-off views (223 files) with the top's models no port better than flat by over 0.5
ps (largest +0.18 ps), their case, and both abstracts against the 850 MHz grade's (signal pins and wiring
obstructions alike; the top's M8 supply pins and the SLVT implant obstructions listed), with its case.

The 1 GHz top's standard-cell energy per cycle stands 4.1% over the 850 MHz top's, where 1.2 read +0.2%
(runs/grade-2): the new 850 MHz top's clock tree takes 1.545 pJ against 1.2's 1.725, and the new 1 GHz
top's logic 0.896 pJ against 1.2's 0.731, while its setup buffering falls from 0.295 to 0.081 pJ. Both
tops come from new netlists and new placements, and these moves are of that kind; no limit applies to
this figure.

Not run here: the CI target, which runs on the commit as before (a clean clone of ``049ebff`` with an
empty ``HOME`` passed ``.ci/run`` on this machine in 24 minutes, exit 0); the comparisons with 1.0's layouts
and its ECO build (``release-1.0-layouts``, ``baseline-power``, ``handoff-compare-1.0``, ``check-abstracts``
against 1.0), which run at release 1.2's commit ``7dcf0ab`` and passed there in runs/release-7.
