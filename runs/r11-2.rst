1.1: sign-off of the first top, own checks, and the clock tree trials
=====================================================================

Working checkout, build folder ``build/r11`` of runs/r11-1 (scripts of commit ``dfb7485``), and trial
builds beside it. Every figure below names its run. Nothing here is the release record of 1.1, which is
runs/release-5.

Sign-off of the first 1.1 top
-----------------------------

``signoff run signoff/prc_top_r11.toml -j 8 --release`` at ``dfb7485``, from 16:55 to 17:47 with the own
checks below beside it::

    SIGNOFF FAIL prc_top_r11 (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Both failures are of bookkeeping. ``levels`` reads the partition's last verdict, which was FAIL on its own
``record`` (runs/r11-1), and ``record`` finds no row for ``prc_top_r11`` in runs/signoff.csv yet. Every
check of the design passed: setup at SS +185.6 ps (func) and +511.3 ps (shift), hold at FF +9.1 ps, IR drop
1.99% (VDD) and 2.17% (VSS), 0 DRC violations, LVS, mutants 26 of 30 and 19 of 20, 22,368 placed cells,
189.85 mW of which 183.36 mW in the memories and partitions.

Own checks on the first 1.1 build
---------------------------------

Run with ``CHECK_PARTITION=build/r11/prc_partition CHECK_TOP=build/r11/prc_top`` at ``dfb7485`` and
``ceda733``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``boundary-timing``
     - ran at SS and FF in both modes; worst out of a partition +190.9 ps setup (SS), +43.5 ps hold (FF)
   * - ``boundary-compare``
     - FAIL: ``u_partition1/wr_data[113]`` reads 0.85 ps better from the views than flat timing at SS, in
       func and shift, over the 0.5 ps the check allows (slack +599 ps). One other pin reads 0.50 ps
       better; all others 0.47 ps or less
   * - ``check-boundary-case``, ``check-target-cases``
     - first failed for a missing folder of the 1.0 build, in which their logs were written; with the
       logs in the checked build's folder (``ceda733``) every bad input failed as it should
   * - ``check-targets``
     - SLVT PASS (no SLVT cell), top floorplan PASS, turnaround PASS (worst 26.13 us, within 30 us)
   * - ``ir-budget``, ``check-ir-case``
     - VDD 0.29% + 1.99% = 2.28%, VSS 0.30% + 2.17% = 2.47%, within 3%; the bad input failed
   * - ``handoff-compare`` (1.1), ``check-handoff-case``
     - TOP VIEWS COMPARE PASS in func and shift at each corner: no port better from a model by over
       0.5 ps (most +0.12 ps at ``scan_in[2]``, SS setup); the three faster models failed as they should
   * - ``handoff-compare-1.0``
     - TOP VIEWS COMPARE PASS
   * - ``check-abstracts``, ``check-abstract-case``
     - partition: 390 pins and 515 shapes alike; the top's 1.1 abstract was not yet written (no 1.1
       hand-off in this checkout); the moved pin failed as it should

The boundary miss has one cause. The partition's output ``wr_data[113]`` drives a 19.7 fF net at the top
(the top's SPEF). In the SS view its rise table keeps only the load points 0.26, 5.76, 11.52, 92.16 and
184.32 fF, while its fall table of the same arc keeps 23.04 and 46.08 fF too: the timing-model writer
thins them. The delay rises more steeply at small loads (1.11 ps/fF from 11.52 to 23.04 fF, 1.01 ps/fF
from 46.08 to 92.16 fF in the fall table), so the straight line from 11.52 to 92.16 fF lies below the
curve, by about 0.8 ps at 20 fF, which is the difference the check finds. The writer has no option for
its load points, and a margin on the tables can't be pessimistic for setup and hold at once. The item
stays in signoff/pending. In 1.0 no pin read better than 0.2 ps (runs/views-1).

The hand-off of the first 1.1 build was not run in this checkout: once the clock buffer parameter had
changed the stage settings, a ``make handoff`` began to lay the partition out again and was stopped at
its placement, so ``build/r11`` keeps its databases but not its placement log.

Mutants of the partition: patience
----------------------------------

The first sign-off of ``prc_partition_r11`` counted mutant 5 (``prc_operand_select.sv:139``) as a survivor,
as the 1.0 release run did, because its equivalence proof ran out of time. With ``patience = 3`` in the
configuration (``b2de894``), ``signoff run signoff/prc_partition_r11.toml --only mutants -j 3`` set it aside
by rule and redrew it: 29 of 30 caught (3 proved equivalent, 1 set aside), 18 of 20 in the control draw.

Power by class of the first 1.1 top
-----------------------------------

``make power-classes`` on the sign-off run above: standard cells 6.495 mW against 6.802 mW of the 1.0 ECO
build (4.5% below, target 10%). Registers 2.838 mW, clock tree 1.725 mW, logic 0.644 mW, slew repair
0.573 mW (1,825 cells), port buffers 0.329 mW, hold buffers 0.213 mW (4,964), setup buffering 0.091 mW.
The clock tree is BUFx12f (236 buffers, 1.444 mW) and BUFx8 (89, 0.280 mW); its internal power alone is
0.781 mW.

Clock tree trials
-----------------

The clock tree is a quarter of the standard-cell power at both levels, and the repairs do not touch it.
Each trial is ``make r11 R11=build/r11N R11_CLOCK_BUFFERS=... THREADS=6`` (both levels from the floorplan,
the top on the trial's partition views), with ``signoff run --only power,slack`` (and ``clocks`` at the
top) on trial configurations that name the trial's files.

.. list-table::
   :header-rows: 1

   * - build
     - buffers below the BUFx12f root
     - partition: cells, tree buffers, power, setup / hold
     - top: cells, tree buffers, power, setup / hold
   * - r11 (first 1.1 build)
     - BUFx8, BUFx12f
     - 31,151, 462, 6.719 mW, +64.7 / +7.35 ps
     - 22,368, 325, 6.495 mW, +185.6 / +9.1 ps
   * - r11x
     - BUFx4f, BUFx6f
     - 31,593, 793, 6.764 mW, +64.5 / +8.7 ps
     - 21,890, 424, 6.090 mW, +167.5 / +13.2 ps
   * - r11y
     - BUFx6f, BUFx8
     - 31,843, 714, 6.774 mW, +68.7 / +9.7 ps
     - 22,183, 401, 6.274 mW, +150.9 / +12.9 ps

At the top the smaller buffers take the tree's internal power from 0.781 to 0.454 mW (r11x), and its
total from 1.725 to 1.336 mW, so the top's standard cells fall to 6.090 mW, 10.5% below 1.0's. Its hold
buffers fell from 4,964 to 4,265 on the trial's own partition views; runs/r11-1 shows that the top's hold
count moves by about 1,000 cells with small changes of those views, so that part is not credited to the
buffers. In the partition the tree needs 793 buffers for the same 5,869 registers and 4 memories, its
power does not fall (1.632 mW against 1.592), and the cells rise by 442. Clock skew and slew passed at the
top in both trials (16 of 16 items).

1.1 takes r11x (``20e0925``): both targets of the top are met, the block's standard-cell power over four
partitions and the top falls from 33.37 to 33.14 mW, and the partition's cell and power targets, which
r11 missed too, are missed by more. A trial with the small buffers at the top alone was not run.

The frozen check, tried again
-----------------------------

``signoff run signoff/prc_partition_eco.toml --only frozen --out ...`` with signoff 1.6d at 16:52 stopped
as before with "frozen.start is the final layout itself" (PARTIAL, the item OPEN from signoff/pending).
