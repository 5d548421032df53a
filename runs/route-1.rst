Clock trees, routing and GDS of both levels
============================================

Commit ``e8f9999`` with the flow's changes of this run, ``make top-final hierarchy-clocks scan-shift
check-scan-case check-clock-case check-ir-case THREADS=4``. Figures are the flow's own, on its extraction
with the platform's rules, at SS (0.63 V, 100 C) and FF; sign-off's own runs follow in their record.

Congestion at the foot of the history memories
-----------------------------------------------

The first placement left 120% of routable demand at (67, 63) um, just below the south-east corner of the
third history memory, with 7% of the die above 100%. A first detailed route of that placement stopped at
4,317 violations, all on M2 and M4 between x = 50 and 75 um and y = 40 and 70 um, with the router naming
"more nets than tracks" there. The maps showed the demand in the horizontal layers only: the memories block
M1 to M4 over their whole height, so everything between the history channels, the taps memory and the
multipliers crosses that corner in M2 and M4, and the placer had packed the channel registers and the
work register file into it at the same 60% as everywhere else.

The cause was the placement command: ``global_placement -skip_io`` turns off both the timing-driven and the
routability-driven modes, so the placer never looked at routes and never made room for them. The pins are
fixed by the floorplan, so the option was not needed. Placement now runs timing- and routability-driven,
with the platform's 0.25 global-route adjustment on M2 to M5 in the placer and the router alike, and the
placer swells the cells where its routes would crowd.

.. list-table::
   :header-rows: 1

   * - partition placement
     - tightest area
     - die above 100%
     - tracks over 115%
     - first detailed route
     - placed setup WNS
   * - before (``-skip_io``)
     - 120% at (67.3, 62.7)
     - 6.7%
     - 291 to 462 over three seeds
     - 4,317 violations left, not closing
     - +87.6 ps
   * - after
     - 111% at (80.9, 63.8)
     - 2%
     - 3
     - 0 violations
     - +98.2 ps

The top had the same option and got the same change. Three violations (end-of-line on M2 at a pin hemmed
in by a supply strap) survived one detailed route of the partition; the route stage now gives the cells
at such places a site of room on each side and routes on, which cleared them in 4 s.

Clock trees
-----------

Both clocks are built of LVT buffers (BUFx12f at the root, BUFx8 and BUFx12f below) with a 20 ps skew
limit. The memories' clock pins leave the net before the tree is built and come back each on a buffer at
the memory's pin, fed one buffer above the nearest register leaf, so that the memories see the registers'
latency less a stage and hold their inputs without a tree of their own. After the tree the scan chains
are stitched again with each leaf's flops together, which cut the partition's hold repair from 2,815 to
758 buffers before routing.

The views give a partition's latest register as its clock tree latency, and the top's tree balanced the
partitions' clock pins against it, which left their registers on average 52 ps earlier than the top's at
SS. The partition's mean register latency is now written beside its views, and each partition's clock pin
gets buffers until its registers' mean meets the top's: two partitions took one BUFx4, two none.

.. list-table::
   :header-rows: 1

   * - clk latency across the levels
     - top registers, mean
     - partitions' registers, mean
     - partitions from the top
   * - SS, before the pin buffers
     - 416.3 ps
     - 363.7 to 365.1 ps
     - -51.2 to -52.6 ps
   * - SS, after
     - 365.5 ps
     - 356.6 to 379.1 ps
     - -8.9 to +13.6 ps
   * - FF, after
     - 215.1 ps
     - 215.5 to 225.6 ps
     - +0.5 to +10.6 ps

Within a level the registers of ``clk`` spread by 20.6 ps in a partition and 55.4 ps at the top at SS.
``hclk`` reaches 283 registers at 84.5 ps with 1.9 ps of skew.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells (no fill)
     - setup WNS SS / FF
     - hold WNS SS / FF
     - TNS
     - router violations
     - area
   * - ``prc_partition``
     - 31,787 (1,228 hold buffers)
     - +99.8 / +345.6 ps
     - +27.8 / +10.2 ps
     - 0
     - 0
     - 10,422 um2 placed, 62% of the core
   * - ``prc_top``
     - 29,545 (3,453 hold buffers)
     - +206.1 / +461.6 ps
     - +7.9 / +3.5 ps (hclk at FF)
     - 0
     - 0
     - 85,016 um2 with partitions and banks, 82%

Flat timing of the top with the four partitions' netlists and parasitics gives +99.8 ps of setup at SS
and +15.0 / +3.5 ps of hold at SS / FF. The top's GDS holds the partition's layout once, placed four
times. The shift simulation pushes a pseudo-random stream through the partition's 4 chains (1,467 and
1,468 flops) and the top's 19 (16 through the partitions, 2 on ``clk`` of 2,459 flops and 1 on ``hclk`` of
283) with no wrong bit, and fails on a partition with one scan input cut. The clock check fails on a top
with six buffers added ahead of one partition's clock pin, and the IR budget check on two reports whose
VDD drops add to 3.07%.

Open: sign-off's own runs of both levels (timing, electrical, IR, DRC and LVS among them). The reset
crossing fails in sign-off's crossings check: synthesis builds the ``test_mode`` bypass of the core reset
as an AOI222 with a consensus term, so ``rst_n`` still reaches the core's registers structurally in func.
