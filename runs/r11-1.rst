First 1.1 build of both levels on the updated kit
=================================================

``make r11 THREADS=8`` and then ``THREADS=6`` in the working checkout (the stages redone where their
inputs changed), with the settings that runs/recovery-1 chose, and sign-off's whole run on the partition
(``signoff run signoff/prc_partition_r11.toml -j 8``). The flow's own figures are the final stage's
extraction of each level, over SS and FF. The cell counts are placed standard cells without tap and end
cells, fill and decap.

Build
-----

.. list-table::
   :header-rows: 1

   * - level
     - cells (1.0)
     - slew and capacitance repair
     - setup buffering and rebuilt logic
     - hold buffers
     - setup / hold (ps)
     - router violations
   * - partition
     - 31,151 (32,157)
     - 1,377 (120)
     - 834 (3,043)
     - 878 (1,115)
     - +48.2 / +9.6
     - 0
   * - top
     - 22,368 (30,493)
     - 1,825 (6,535)
     - 1,125 (3,971)
     - 4,964 (5,612)
     - +145.2 / +12.9
     - 0

The partition's slew repair moved from the placer to the repair after placement, which found 918 slew
and 224 capacitance violations against Liberty. At the top the router's noise cures no longer buffer the
nets over the partitions, and the class fell from 6,535 to 1,825.

The ECO stage on the routed partition (``eco/eco.tcl``, the stage of the 1.0 ECO, here run on the 1.1
route) found 8 pins over the 320 ps slew limit at SS on the extracted wires, the same 8 that a first
sign-off run of the partition had failed in ``electrical`` (worst ``_46065_/A2``, 358.7 ps). It added one
buffer and resized one cell, and routed 4 nets again.

At the top the same stage found no limit violation but hold at FF of +3.8 ps on the extracted wires,
against 7.3 ps at the 1.0 top. Flat timing across the levels reads the registers a few ps worse than the
top alone, so the stage keeps 8 ps of hold there (``R11_TOP_HOLD_MARGIN``). That added 422 hold buffers
and resized 28 cells, which takes the top from 21,946 to 22,368 cells, over its target of 22,000. A trial
top on the partition's views before its repair (``build/r11k``, the same settings) had 20,955 cells and
+10.8 ps of hold, so the top's hold count moves by about 1,000 cells with small changes of the partition's
views. That spread was not traced further.

Partition sign-off
------------------

``signoff run signoff/prc_partition_r11.toml -j 8`` on the repaired partition (15:31 to 16:03)::

   SIGNOFF FAIL prc_partition_r11 (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults

Every check of the design passed: setup +64.7 ps at SS in func and +4,585.7 ps in shift, hold +7.35 ps at
FF, electrical clean, IR drop 0.304% (limit 0.5%), 31,151 placed cells, DRC, LVS and equivalence. Only
``record`` failed, because runs/signoff.csv holds no 1.1 figures yet; a run with ``--record`` writes
them. A first run before the repair stage had failed ``electrical`` on 8 pins (above).

Power
-----

The partition's sign-off run gave 35.386 mW, of which 28.667 mW is the memories' share, so 6.719 mW of
standard-cell power at TT on sign-off's workload (the run before the repair gave the same). The 1.0 ECO build's
partition gives 6.977 mW in the run of ``make baseline-power`` (``build/baseline``), so 1.1 is 3.7% below,
against the target of 5%. By class (``flow/power_classes.py`` on both runs' instance tables, mW at TT; decap
has no Liberty view and counts zero):

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 ECO build
     - 1.1
   * - registers (flops and clock gates)
     - 3.042
     - 3.062
   * - clock tree (with memory clock buffers)
     - 1.921
     - 1.649
   * - logic
     - 1.324
     - 1.372
   * - slew and capacitance repair
     - 0.018
     - 0.466
   * - setup buffering and rebuilt logic
     - 0.644
     - 0.150
   * - hold buffers
     - 0.013
     - 0.008
   * - port and scan output buffers
     - 0.015
     - 0.014
   * - decap (23,903 and 23,793 cells)
     - 0
     - 0
   * - standard cells
     - 6.977
     - 6.719
   * - memories
     - 9.667
     - 9.667

Registers are 45% of the 1.1 partition's standard-cell power and the clock tree 25%. The repair classes
together fell from 0.675 to 0.623 mW, since the buffers moved from the setup class to the slew class. The
top's power was not run.

Checks across the levels
------------------------

``make flat-timing hierarchy-clocks THREADS=4`` with ``CHECK_PARTITION=build/r11/prc_partition
CHECK_TOP=build/r11/prc_top`` (the final netlists linked flat, each level's own extraction)::

   FLAT PASS ss func: setup +48.2 ps, hold +29.1 ps, no violating endpoint
   FLAT PASS ss shift: setup +503.2 ps, hold +29.1 ps, no violating endpoint
   FLAT PASS ff func: setup +364.6 ps, hold +9.6 ps, no violating endpoint
   FLAT PASS ff shift: setup +782.1 ps, hold +9.6 ps, no violating endpoint
   CLOCKS PASS at ss: every partition within 30 ps of the top
   CLOCKS PASS at ff: every partition within 30 ps of the top

``make scan-shift reset-state THREADS=4`` with the same variables: the shift through the 4 chains of the
partition and the 19 of the top gave no wrong bit (23 chains, ``chain 0: 1467 flops, 1478 bits checked,
0 wrong`` to ``chain 18: 283 flops, 4644 bits checked, 0 wrong``), and the four-state reset runs ended
with ``RESET PASS`` at both levels (control outputs known and at their reset values for 400 cycles after
release).

Flat hold at FF is +9.6 ps, against +7.3 ps for 1.0 (+7.7 ps for its ECO build), on a scan path inside
partition 0. Flat setup at SS is +48.2 ps, inside a partition, against +74.3 ps for the 1.0 ECO build,
since 1.1 keeps 10 ps of setup margin where 1.0 kept 30. The partition's 1.1 abstract equals 1.0's
(``flow/compare_abstract.py``: 390 pins and 515 shapes alike).

Failed and unchecked
--------------------

- The partition's cell target (31,151 against 31,000) and the top's (22,368 against 22,000) are missed.
- The partition's standard-cell power is 3.7% below 1.0's, against 5%.
- Sign-off of the top, the other own checks on the 1.1 build (the boundary timing through the views, the
  IR budget, the targets' check), the 1.1 hand-off and the top's abstract comparison were not
  run.
- Sign-off's ``record`` check needs the 1.1 figures in runs/signoff.csv, which a run with ``--record``
  writes; no such run was made.
- 1.0's final DEFs were rebuilt in the working checkout from the stage scripts of commit ``180df1e``
  (``make release-1.0-layouts THREADS=6``, which redid the placement, clock tree, routing, final and ECO
  stages of both levels). All four equal runs/release-1.0.md5, the checksums of the release run's layouts
  (runs/release-4), byte for byte::

     build/flow/prc_partition/final.def: OK
     build/flow/prc_top/final.def: OK
     build/eco/prc_partition/final.def: OK
     build/eco/prc_top/final.def: OK

  A clean-clone release run has not been made.
