Second whole sign-off of the top
================================

``signoff run signoff/prc_top.toml -j 8 --record`` on the state committed as ``d7072a8``, after the
partition's SIGNOFF PASS (runs/signoff-partition-2). The verdict is SIGNOFF PASS, with 29 checks passed and
frozen, antenna, rebuilt, faults and record not applicable. The figures went into ``runs/signoff.csv``.
The run took 21 minutes, 20 of them in DRC.

Causes and fixes since the first run (runs/signoff-top-1):

* Crossings. Synthesis had built the reset mux of ``prc_reset_sync`` as an OA222 with the consensus term
  (``rst_n`` or the last plain flop), so with ``test_mode`` held low the raw reset still reached the
  partitions' ``rst_n`` pins and 320 core flops through it. The tester's path is now an instantiated kit
  AND gate of ``test_mode`` and ``rst_n``, whose output case analysis holds at 0.
* Gate-level runs. The channel writer's assertion fired at the first clock edge from every start, before
  any reset had reached the core: the two plain reset flops power up high in a random start, so the
  partitions left reset with random state. The bench now turns the design's assertions on at the first
  release of ``rst_n``. All 24 runs pass from three random starts and all ones.
* Shift mode. The tester's reset reaches the core-state synchronizer in ``hclk``; it now has a bound of its
  outside delay plus one core period. Layout times ``rst_n`` with a minimum input delay, so hold repair
  gave the synchronizer's clear pins their removal margin.
* Port buffers on every input, ``rst_n`` included, and the unread AHB address bits listed with their
  reason (word registers only, SEQ served as NONSEQ).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
     - limit
   * - setup slack, func, SS
     - +186 ps
     - +208.2 ps
     - 0
   * - hold slack, func, FF
     - +7.1 ps
     - +9.3 ps
     - 0
   * - setup and removal slack, shift, SS
     - -2,528 ps, -80 ps
     - +531.9 ps, +111.5 ps
     - 0
   * - static IR drop, top share (VSS, VDD)
     - 2.16%
     - 2.18%, 2.00%
     - 2.5%
   * - IR summed with the partition per rail (VSS, VDD)
     - 2.72%
     - 2.55%, 2.35%
     - 3%
   * - gate-level runs
     - fail from every start
     - 24 of 24 pass
     - all
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
     - clean
   * - coverage (lines, branches)
     - 96.6%, 95.9%
     - 96.6%, 96.2%
     - 90%
   * - mutants (all, control)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 85%, 70%
   * - cells (synthesis, placed, all levels)
     - 13,658, 29,069, 122,993
     - 13,670, 28,379, 123,005
     - 24,000 at synthesis
   * - clock latency and skew at the top's registers, SS
     -
     - 376 ps, 23 ps
     -
   * - power, workload at TT
     -
     - 190.5 mW (the memories by their stated figures: an estimate)
     -

Report lines::

   setup/func/SS     0.20816 ns, scan_in[12] to u_partition3/scan_in[0]
   hold/func/FF      0.009288 ns, u_bank2.rdata[167] to u_bank3.rdata[184]/SI
   setup/shift/SS    0.53185 ns, rst_n to u_core_state_sync.stage[0]/D
   removal/shift/SS  0.11148 ns, rst_n to u_reset_sync.meta[1]/RESETN
   reset/rst_n       passes; other/rst_n (shift) listed with a reason, not verified
   drop/VSS          2.1801 % (at most 2.5), 15.3 mV at u_partition0 (53.88, 251.37)
   levels            build/signoff/prc_partition/report.json says PASS
   SIGNOFF PASS prc_top: 29 passed

The top is timed through the partition's views. Flat timing of both levels (runs/checks-1) finds no
violation, and shows the views reading hold into the partitions 10 to 11 ps better than it is at FF. The
partition's memories and the weight banks have typical-only Liberty with a 10% derate, so their paths and
the power figure are estimates. Mutants at the top catch 26 of 30, one above the bar; the four survivors
are those of runs/bench-2.
