First placement of both levels
==============================

Commit ``bdf988f``, ``make top-place congestion pictures`` with 4 threads. Scan flops swapped in after
the floorplan, chains stitched by location after the first global placement, clock gates in, SS corner
(0.63 V, 100 C) in func, ideal clocks, 5% early and late derates (10% on the memories), 35 ps setup
uncertainty on ``clk`` and 120 ps on ``hclk``. Only LVT cells were allowed, so the SLVT share is 0.

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - outline
     - utilization after placement
     - setup WNS
     - TNS
     - global-route overflow
   * - ``prc_partition``
     - 27,482
     - core 106.1 x 159.3 um (56% at the floorplan)
     - 60%
     - +87.6 ps
     - 0
     - 0
   * - ``prc_top``
     - 13,672
     - die 312.6 x 332.1 um, spine 96.1 um, channels 9.2 um
     - 81% of the core, partitions and banks included
     - +27.5 ps
     - 0
     - 0

Before the placement's setup repair the partition stood at -244 ps. The worst paths ran from the schedule's
phase register through the operand selects into the multipliers' operand registers, 20 logic levels deep,
and the repair upsized about 9,400 cells, which grew the cell area by 17%. After repair the worst path is
inside a complex multiplier, from a partial-product register to the product register::

   Startpoint: g_cmult[0].u_cmult.ir_part[1][0]
   Endpoint: g_cmult[0].u_cmult.product_im[35]
     1029.05   data arrival time
     1116.70   data required time
       87.64   slack (MET)

The global route of the placed partition ends with no overflow, but the router reports its tightest area
at (67.3, 62.7) um, at the foot of the history memories' pin channels, at 120% of what detailed routing
can fill, with 6.7% of the die above 100%. The top's tightest area is at (191.5, 187.0) um in the spine at
116%, with 2.2% above 100%. Both need attention before detailed routing.

Not run here: clock tree, hold timing, routing and any sign-off check beyond the constraints of the early
run.

Cells that the later kit update bans (the xp33 drives of SLVT AND-OR-invert and OR-AND-invert cells, and
SLVT flops): none at either level, since the flow offers synthesis and repair LVT cells only.
