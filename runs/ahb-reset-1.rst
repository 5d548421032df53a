AHB reset alone: the AHB side's view of the core
================================================

The bench's ``test_reset_ahb`` ends with two calls of ``ahb_reset_core_view`` (``tb/prc_tb_tests.svh``):
with the core idle, it reads ``STATUS``, ``FRAME_COUNT``, ``DROP_COUNT`` and ``TURNAROUND``, applies an
AHB reset alone of 16 ``hclk`` cycles, reads ``TAP_DATA`` and ``STATUS`` in the first two cycles after it
(once in each order) and then the three counters, and expects OKAY and the values read before the reset.

Before the change
-----------------

RTL of ``e686219`` with the bench of this commit, four-state simulator, ``+test=reset_ahb +seed=1``:

- 850 MHz (``+period_ns=1.176``): ``BENCH FAIL: TAP_DATA read in cycle 0 after an AHB reset alone not OKAY
  at clk cycle 75534``.
- 1 GHz (``designs/prc_top_1ghz.json``, ``+period_ns=1.0``): the same failure at clk cycle 83328.

Cause: ``u_core_state_sync``, which carries the core's reset state into ``hclk``, was cleared by the AHB
reset, so ``core_up`` read 0 for two ``hclk`` edges after the release; ``STATUS.CORE_RESET``,
``start_tap`` and ``start_error`` follow it, and the AHB end of the status crossing and the copies were
cleared while it was 0, with the core end (``prc_status_sender``) cleared while ``ahb_up`` was low, so the
copies returned only after a whole snapshot round trip.

The change (``bd735d3``)
------------------------

- ``rtl/prc_top.sv``: ``u_core_state_sync`` has no clear; the status sender's clear is the core reset
  alone.
- ``rtl/prc_ahb_slave.sv``: ``u_status_toggle_sync``, ``status_return``, ``capture`` and the four copies
  clear on ``~core_up`` alone. The configuration and tap crossings keep ``~hresetn | ~core_up``; the AHB
  registers, ``ERROR_COUNT``, ``ahb_irq``, ``hrdata``, the response and a tap request in flight keep their
  reset.

What an AHB reset now loses: an ``IRQ_STATUS`` event whose copy arrives while the AHB reset holds
``IRQ_STATUS`` at 0, that is an event during the reset or in the 16 ``hclk`` cycles before it, whose bit the
reset would clear in any case. A core reset loses events in the 16 ``hclk`` cycles before it, as before.

Runs on the change
------------------

- ``make bench-four-state`` (850 MHz) and ``make bench-four-state BENCH_DESIGN=designs/prc_top_1ghz.json
  BENCH_PERIOD=1.0 BENCH_OUT=build/bench-grade``: 12 of 12 runs BENCH PASS at each period.
- ``reset_ahb``, ``reset_core`` and ``reset_both`` with seeds 2 to 5 at both periods: 24 of 24 BENCH PASS.
- ``make function``: sign-off's lock, design, bench (16 of 16) and coverage at the top and the partition
  PASS. ``make mutants``: sign-off's mutants at the top PASS (2 of 2 items) with five survivors, 0, 11, 22,
  24 and 93 (readout bound, operand select, history read data, turnaround counter, weight registers'
  enable), the sites that the proofs, the inside checks and the unit benches of runs/bench-3 to bench-5
  cover.
- ``make early``: sign-off's early checks at both levels PASS on the 1.0 flow's placement of the new top.

Layouts in the working checkout
-------------------------------

``make r11 THREADS=7`` (6.6 minutes, from an empty build, the 1.0 flow's partition and the top's synthesis
included) and ``make grade THREADS=7`` (7.5 minutes). Both partitions are the same layouts as in 1.2:
1.1's partition DEF equals runs/release-1.1.md5, and the 1 GHz partition's final DEF and all five views
equal those of a build of release 1.2's commit ``7dcf0ab`` on this machine (``make r11 handoff`` and ``make
grade-partition`` in a work tree of that commit). ``make handoff`` writes both 850 MHz abstracts equal to
those of the 1.2 build byte for byte; their checksums are runs/release-1.2-abstracts.md5, the 1 GHz
partition's runs/release-1.2-1ghz.md5.

Sign-off's whole run of ``prc_partition_r11`` and ``prc_partition_1ghz`` (``-j 7`` each, side by side,
without the release bars): SIGNOFF PASS, 29 passed each, the record check passing against the rows of 1.2
(setup +64.5 and +36.1 ps, hold +8.7 and +9.2 ps). Then the record runs of the two tops (``--record --only
design,structure,size,placement,grid,routing,power,slack,bench,sdc,exceptions,constrained,levels``), which
wrote their rows of ``runs/signoff.csv``; the levels check adds each partition's power to the top's:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS
     - hold FF
     - power
     - synthesized cells
     - wire length
   * - ``prc_top_r11``
     - +193.9 ps (1.2: +195.2)
     - +5.3 ps (1.2: +2.8)
     - 189.455 mW (1.2: 189.52)
     - 13,725 (1.2: 13,670)
     - 453,189 um
   * - ``prc_top_1ghz``
     - +97.2 ps (1.2: +82.3)
     - +7.3 ps (1.2: +7.1)
     - 221.605 mW (1.2: 221.472)
     - 13,778 (1.2: 13,674)
     - 470,683 um

A record run without the levels check gives the top's own power alone (47.731 mW at 850 MHz); such a row
would fail the record check of a whole run, so the rows come from runs with it.

The 850 MHz top's worst hold end at FF in func, from the record run: ``u_bank_writer.g_gather[1].u_gather.
word_data[56]`` into ``u_bank0.u_macro/wd_in[56]`` (a weight bank's write data), +5.3 ps against the
memory's 50 ps hold time; the memory's view is typical only, so this figure is an estimate.

The partition's ECO configuration of 1.0, tried again
-----------------------------------------------------

``signoff run signoff/prc_partition_eco.toml --only frozen`` (signoff 1.6d) on the 1.0 ECO partition
rebuilt here (its final DEF equals runs/release-1.0.md5): OPEN, "frozen.start is the final layout itself",
as before. The row stays in ``signoff/pending``.
