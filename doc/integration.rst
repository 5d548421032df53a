Integration notes
=================

Pukaki-PRC sits in the hub baseband SoC between the uplink channel estimator, which drives its sounding
input, and the downlink beamformer, which reads its weights. It takes two asynchronous clocks, one reset
for each, an AHB-Lite slave port on the fabric and the scan controls. The Interface page defines every
port and register. This page collects what the integrator must provide and what the block expects of its
neighbours.

Placement and pins
------------------

The block is a hard macro of 312.552 x 332.100 um (SIZE of the top's abstract that the 1.1 hand-off wrote,
runs/release-6; the 1.0 abstract gives the same). Release 1.1 keeps the outline, pins and macros of 1.0, and
``make check-abstracts`` finds both levels' abstracts equal to 1.0's (partition 390 pins and 515 shapes alike, top 523 pins and 968 shapes alike, runs/release-6). The sounding pins are on the west edge and the weight
pins on the east edge, each group spread over about 60 um around the middle of its edge on M4 and M6. The
AHB, test, clock and reset pins are on the north edge. Signals use M1 to M7 inside the block, and M8 and
M9 carry its power mesh. The block's IR budget of 3% per rail assumes that the mesh is fed at the bump
positions used in sign-off. Any drop in the SoC's own feed comes on top of it.

Every port has its register next to its pin. The budgets below are the external delays the block is timed
with, counted from the mean clock arrival at its registers, with the kit's LVT ``BUFx4`` as driver and a
5 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input and output delay
   * - ``snd_*``
     - func
     - 590 ps
   * - ``wt_*``
     - func
     - 470 ps
   * - ``ahb_*``
     - func
     - 1.8 ns
   * - every port
     - shift
     - 3 ns (30% of the 10 ns shift period)

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 850 MHz
     - 100 MHz
     - 35 ps
     - 8 ps
   * - ``hclk``
     - 250 MHz
     - 100 MHz
     - 120 ps
     - 8 ps

The two clocks are asynchronous and no phase relation is assumed. The SoC's jitter and the skew to the
block's clock pins must fit within the uncertainties above. Both clocks must run while either reset is
held, because the resets are cleared and released by clocked logic and their minimum length is counted in
clock cycles. ``hclk`` may stop outside a reset; a frame's configuration copy, and with it its computation
and swap, waits until it runs.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - minimum length
   * - ``rst_n`` (core)
     - asynchronous
     - asynchronous, synchronized inside. The core leaves reset 4 ``clk`` cycles later
     - 16 ``hclk`` cycles (64 ns, 55 ``clk`` cycles)
   * - ``ahb_hresetn`` (AHB)
     - synchronous to ``hclk``
     - synchronous to ``hclk``
     - 16 ``hclk`` cycles

``ahb_hresetn`` must be asserted and released synchronously to ``hclk``. The slave uses it without a
synchronizer so that it can take a transfer in the first cycle after reset, and it is timed as an AHB
input. The two resets are independent. Either may be applied alone in mid-traffic, and the Interface
page, section "Clocks and resets", gives the outcome of each. With ``test_mode`` high, ``rst_n`` reaches
the core flops directly, so the tester controls the core reset during shift.

After a core reset, ``snd_ready`` stays low for 8 ``clk`` cycles after the core leaves reset (4 cycles
after ``rst_n`` rises), and no readout pass begins until the first weight set is complete.

Handshakes
----------

.. list-table::
   :header-rows: 1

   * - interface
     - ready latency
     - what the neighbour sees
   * - sounding input
     - zero
     - ``snd_ready`` comes from a register. It is low during a core reset, from the last beat of a good
       frame until its computation has ended, and while a partition cannot take a beat
   * - weight output
     - zero
     - ``wt_ready`` acts on the output registers in the same cycle. A pass starts when the beamformer raises
       ``wt_ready``, and ``wt_valid`` rises with word 0 in the fourth cycle after the first cycle with
       ``wt_ready`` high. Passes are separated by
       at least one idle cycle
   * - AHB-Lite registers
     - zero wait states
     - ``TAP_DATA`` accesses hold ``ahb_hreadyout`` low until the partition has served them. A transfer
       other than a word, or a ``TAP_DATA`` access while the core is in reset, gets an ERROR response

The interrupt ``ahb_irq`` is a level on ``hclk``, high while an enabled ``IRQ_STATUS`` bit is set.

The beamformer must end every pass that it has begun within 14,000 ``clk`` cycles (16.5 us at 850 MHz,
14.0 us at 1 GHz), counted from
the cycle in which ``wt_valid`` rises with word 0. The next frame's computation waits for such a pass, so
within this bound a weight set follows its last sounding beat within 30 us. A longer stall loses no data,
but it stretches the turnaround of the waiting frame by the excess.

Test
----

``scan_en`` and ``test_mode`` must be held low in functional operation. Scan is full mux-D in 19 chains
that each stay within one clock. ``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` pass through partition p,
bits 16 and 17 are the top's ``clk`` chains and bit 18 its ``hclk`` chain. Both clocks shift at 100 MHz,
and every clock gate is open while ``scan_en`` is high.

Changes for chip integration from 1.0 to 1.1
--------------------------------------------

Release 1.1 replaces 1.0 in the chip without a change to its integration:

- Outline, pins (shapes, layers and order), macro placement, supply layers and the M8 and M9 mesh are
  those of 1.0. Both LEF abstracts equal 1.0's (``make check-abstracts``, runs/release-6).
- RTL, constraints, port budgets, clocks, resets, handshakes and scan are unchanged: the same frozen
  netlists are laid out again, and the tables above hold for both releases.
- Both levels are laid out again on the updated kit, so every delivered file other than the abstracts is
  new: layouts, netlists, parasitics, timing models and reports. Cell names inside the netlists differ
  from 1.0's.
- The top has timing models for the shift mode as well (``prc_top_shift_*.lib``). The func models keep
  their names.
- The netlists are one pair, ``prc_partition.v`` and ``prc_top.v``; 1.0 delivered the frozen and the ECO
  netlists of each level.
- Timing at the block's pins moves with the new layouts: the top's clock tree reaches the registers
  467 ps after the clock port on average (sign-off's clock arrival at SS, runs/r11-4; 407 ps in the first
  1.1 build with the 1.0 tree buffers). The timing models give the new arcs.
- Standard-cell power at TT falls from 6.977 to 6.764 mW per partition and from 6.802 to 5.998
  mW at the top (runs/release-6); the memories' share is unchanged. Static IR drop reads 0.27% (VDD)
  and 0.33% (VSS) in the partition and 2.00% and 2.17% at the top, 2.27% and 2.50% per rail together,
  within 3%.
- The partitions' views are written from the 1.1 partition and have the 1.0 pins; a top that reads 1.0's
  partition views cannot be mixed with 1.1's partition layout.

The 1 GHz grade
---------------

Since release 1.2 the block has two speed grades. The 850 MHz grade stays the shipping database: its
partition is 1.1's layout byte for byte, and its top is laid out on partition views whose tables are
completed on their full axes (runs/views-2), from the changed RTL since 1.3, while its abstracts, pins and
integration are those of 1.1. The 1 GHz grade is a second database of the same
block for the same place in the chip:

- Outline, signal pins (shapes, layers and order), macro placement and bumps are those of 1.1, and the
  signal pins and wiring obstructions of both abstracts equal 1.1's (``make check-abstracts-1ghz``). The
  supply shapes differ: the top's M8 and M9 straps stand at an 8 um pitch (1.6 um wide, 2.4 um apart) in
  place of 12 um, so that every 16 um bump pad of either net meets two straps of its own net, and the
  top's VDD and VSS pins on M8 change with them (82 and 84 shapes against 56 each). The abstracts of both
  levels add obstructions on the SLVT implant layers (SLVTN, SLVTP), since the grade uses SLVT cells. The
  partition's supply pins are unchanged.
- ``clk`` runs at 1.000 ns in func (``hclk`` 4 ns, both 10 ns in shift). The port budgets in ns are
  unchanged (590 ps, 470 ps, 1.8 ns); partition ports have 500 ps each way.
- The clock-crossing bounds follow the core period: 1.0 ns from ``clk`` to ``hclk``, 2.0 ns from ``hclk``
  to ``clk``, 2.8 ns from ``ahb_hresetn`` to ``clk`` and 1.0 ns from ``rst_n`` in func (specification,
  Crossings). The SDC of each mode in the hand-off gives them.
- Cycle counts are those of the 850 MHz grade, since the RTL is the same. The read-out window of 14,000
  cycles is 14.0 us, and the bench's workload turnaround is 9,280 cycles (9.28 us).
- The netlists are synthesized again at 1.000 ns and use SLVT cells (9.7% of the partition's cells and
  3.8% of the top's, runs/release-8). Flops and clock buffers are LVT.
- Sign-off times no coupling between wires. The project's own bound (``make crosstalk-timing``: flat timing
  with each coupling capacitance counted twice at SS and not at all at FF) holds on every path in func and
  shift, setup +10.8 ps and hold +4.0 ps (runs/release-8).
- Power and IR (runs/release-8, sign-off at TT on its workload, memories at their 1 GHz figures): the
  grade's top draws 221.60 mW with its partitions against the 850 MHz grade's 189.45 mW, one partition
  41.30 mW against 35.43 mW, all from the one VDD and VSS pair. Static IR drop reads 2.12% (VDD) and
  2.14% (VSS) at the top and 0.28% and 0.30% in the partition, 2.41% and 2.44% per rail together,
  within 3% (850 MHz grade: 2.27% and 2.50%).
- The grade's partition views take their clock-to-output tables under that bound (late at twice the
  coupling, early at none), so the top and its models read the paths out of the partitions at least as
  slow, for setup, and as fast, for hold, as crosstalk can make them.

Changes for chip integration from 1.2 to 1.3
--------------------------------------------

Release 1.3 changes the top's RTL in one place, the reach of the AHB reset, and lays out the tops of both
grades again:

- An AHB reset alone no longer clears the register slave's knowledge of the core's state: ``STATUS``,
  ``FRAME_COUNT``, ``DROP_COUNT`` and ``TURNAROUND`` go on showing the core through it, and ``TAP_DATA`` is
  served from the first cycle after it (Interface page, sections "Clocks and resets" and "Register
  map"). In 1.2, ``TAP_DATA`` ended with ERROR and those registers read the core as in reset for several
  ``hclk`` cycles after an AHB reset alone. Software that waits for ``STATUS.CORE_RESET`` to read 0 after an
  AHB reset now finds it 0 at once. Everything else that the AHB reset clears is as before.
- Both grades' partitions are 1.2's layouts byte for byte, with the same views and models.
- Both grades' tops are synthesized and laid out again from the changed RTL, so their layouts, netlists,
  parasitics, timing models and reports are new. Outline, pins, macro placement, bumps and the supply mesh
  are those of 1.2: the 850 MHz abstracts of both levels equal 1.2's byte for byte
  (runs/release-1.2-abstracts.md5), and the 1 GHz grade's abstracts differ from the 850 MHz grade's as in
  1.2 (above).
- Timing at the tops' pins moves with the new layouts, and the timing models give the new arcs. At the
  release bars (runs/release-8) the 850 MHz top reads setup +193.9 ps at SS and hold +5.3 ps at FF (1.2:
  +195.2 and +2.8 ps), the 1 GHz top +97.2 and +7.3 ps (1.2: +82.3 and +7.1 ps). The 850 MHz top's
  standard cells take 5.920 mW at TT (1.2: 6.060 mW); with its partitions the 850 MHz top draws 189.45 mW
  (1.2: 189.59 mW) and the 1 GHz top 221.60 mW (1.2: 221.47 mW). Static IR drop per rail is that of 1.2 to 0.01%.

Views delivered
---------------

``make handoff`` writes the 850 MHz grade's views into ``build/handoff-r11`` from a clean checkout, after
``make signoff-850`` has built its layouts and signed them off, and ``make handoff-1ghz`` those of the 1 GHz
grade (``make handoff-1.0``, at release 1.2's commit ``7dcf0ab``, writes release 1.0's views from its ECO
build into ``build/handoff``). They describe builds on the updated kit (M2 to M5 capacitance raised by 12%,
the banned SLVT cells unusable).

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - how it is written
   * - ``prc_top.gds``
     - the top's layout with the partition's layout once, placed four times
     - merged from the final database of the top
   * - ``prc_top.lef``
     - the top's abstract: outline, pins, and obstructions over every layer it uses
     - from the final database
   * - ``prc_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the top's timing model at each corner, func mode
     - one session a corner, on the extracted wires, with the on-chip variation derates and without the
       port drivers
   * - ``prc_top_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the top's timing model at each corner, shift mode (new in 1.1)
     - as the func models, with ``scan_en`` and ``test_mode`` held high and both clocks at 100 MHz
   * - ``prc_partition.gds``, ``prc_partition.lef``, ``prc_partition_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the routed partition, its abstract and timing models
     - as the top's, from the partition's final database
   * - ``netlists/prc_partition.v``, ``netlists/prc_top.v``
     - the routed netlists of both levels (1.0 delivered the frozen and the ECO netlists side by side)
     - written by the final stage of each level
   * - ``parasitics/prc_*_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the wires of both levels at the updated RC
     - extracted with the updated rules. The kit has one set of extraction rules, so the three files of a
       level are the same
   * - ``constraints/prc_*_func.sdc``, ``_shift.sdc``
     - the constraints of each mode as read on the final layouts, with the clock latencies of the built
       trees
     - written from the project's constraints with the mode set
   * - ``reports/prc_partition_r11``, ``reports/prc_top_r11``
     - sign-off's timing reports for each mode and corner, its IR drop per rail and its figures
     - copied from the sign-off runs of the build

The timing models keep the 5% derates, so a model's arcs are no faster than the partition's own flat
timing. The top reads each partition pin from them within 0.2 ps of flat timing on register paths
(runs/views-1). When the SoC applies its own derates to the models, the block's share counts twice, which
only adds margin. The partition models carry the latency of its clock tree in their arcs.

The top has a model for each mode at each corner, each written in a session of its own. The func models
keep their release 1.0 names (``prc_top_ss.lib``, ``_tt.lib``, ``_ff.lib``), and the shift models are
``prc_top_shift_ss.lib``, ``_tt.lib`` and ``_ff.lib``, with library names to match. A shift model is
written with ``scan_en`` and ``test_mode`` held high and both clocks at 100 MHz, so chip integration can
time scan shift through the block from it against the 3 ns budgets above. Every port that flat timing
times in shift has its arcs in the shift model, the functional ports included.

Each model is compared port by port with flat timing of the same build across both levels, in its own
mode, setup and hold at each of the three corners (``make handoff-compare``). No port reads better from a
model by more than 0.5 ps. In both modes inputs agree to 0.1 ps, and outputs read up to 53 ps worse from
the models, which is the clock reconvergence credit that flat timing gives and a model can't carry. The
comparison is seen to fail on models that are 1 ps faster at one input, ``snd_valid`` in func and
``scan_in[5]`` in shift (``make check-handoff-case``).

The figures below come from the release run of 1.1 (runs/release-6). The columns give the model's slack
less flat slack, largest and smallest, with the port where each occurs.

.. list-table::
   :header-rows: 1

   * - mode, corner and check
     - ports compared
     - largest
     - smallest
   * - func, SS setup
     - 514
     - +0.10 ps (``scan_in[10]``)
     - -73.29 ps (``rst_n``)
   * - func, SS hold
     - 513
     - +0.00 ps (``ahb_haddr[11]``)
     - -52.79 ps (``scan_out[7]``)
   * - func, TT setup
     - 514
     - +0.09 ps (``scan_in[5]``)
     - -54.92 ps (``rst_n``)
   * - func, TT hold
     - 513
     - +0.01 ps (``snd_valid``)
     - -29.99 ps (``scan_out[12]``)
   * - func, FF setup
     - 514
     - +0.07 ps (``scan_in[10]``)
     - -44.81 ps (``rst_n``)
   * - func, FF hold
     - 513
     - +0.01 ps (``ahb_haddr[8]``)
     - -26.11 ps (``scan_out[5]``)
   * - shift, SS setup
     - 514
     - +0.09 ps (``scan_in[6]``)
     - -72.79 ps (``ahb_hresetn``)
   * - shift, SS hold
     - 514
     - +0.00 ps (``ahb_haddr[11]``)
     - -52.79 ps (``scan_out[7]``)
   * - shift, TT setup
     - 514
     - +0.09 ps (``scan_in[9]``)
     - -54.35 ps (``ahb_hresetn``)
   * - shift, TT hold
     - 514
     - +0.01 ps (``snd_valid``)
     - -29.99 ps (``scan_out[12]``)
   * - shift, FF setup
     - 514
     - +0.07 ps (``scan_in[10]``)
     - -44.20 ps (``ahb_hresetn``)
   * - shift, FF hold
     - 514
     - +0.01 ps (``ahb_haddr[8]``)
     - -26.11 ps (``scan_out[5]``)

Two inputs need a correction. ``rst_n`` and the crossing of ``ahb_hresetn`` into the ``clk`` domain are
bounded by a maximum delay that ignores clock latency, while a model writes its checks against its clock
pin with the tree's latency taken off. Under such a bound the raw models read these inputs up to about
the clock's latency better than flat timing (465 ps in 1.0). The hand-off therefore raises their setup and recovery arcs on the bounded
clock by that clock's largest insertion delay (486 ps at SS, 357 ps at TT, 284 ps at FF in 1.1; 460, 345
and 281 ps in 1.0), and at least to
the port's worst path under the bound. The log of each model lists the values. Timed against the clock
pin in the usual way, these two arcs are then pessimistic by up to the latency spread, which costs
nothing on an asynchronous reset and a reset crossing. Their hold and removal arcs are unchanged.

In shift the same correction applies to other bounds. ``ahb_hresetn`` keeps its bound into the ``clk``
domain, there 3 ns plus one core period. ``rst_n`` is a tester input timed on ``clk``, and only its path
into the AHB side's core-state synchronizer keeps a latency-free bound, so its arc on ``hclk`` is raised
to the worst path under that bound (in the development run on the 1.0 ECO build by 112 ps at SS, where
``hclk``'s largest latency is 72 ps). In that run, without the correction, the shift models read ``ahb_hresetn`` 381 ps and ``rst_n`` 60 ps better than flat timing
at SS. With it, ``rst_n``'s setup reads up to 52 ps worse, because the arc's falling table is raised as
far as its rising one, which the raise sets to the worst path.

Not compared: the clock pins' own entries (latency, minimum period and pulse width), and the three
unread AHB inputs and the two test inputs, which have no path in either mode.

The memories have a typical Liberty view only and are derated by 10% in every timing run. The timing of
paths through them, the block's power and its IR drop are therefore estimates.
