Where the 1.0 repair cells come from, and trials of the 1.1 flow
=================================================================

This record reads the stage logs and the routed databases of the 1.0 frozen build (``9db9155``, the same
layouts as the release run, runs/release-4) to find why the flow placed each class of cells that
runs/cells-1 counts, and then records the partition trials of the 1.1 flow on the updated kit that chose
its settings. The cell counts below are placed standard cells without tap and end cells, fill and decap,
counted from the DEF by instance name as ``flow/cell_classes.tcl`` names them.

Slew and capacitance repair
---------------------------

At the top, 6,332 of the 6,535 repair buffers come from one call of the repair after global routing
(``top_route.log``). That call found a single slew violation and no capacitance or fanout violation
against Liberty and the constraints. It buffered instead what the router's own noise cures ask for::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0037] Found 934 long wires.
   [INFO RSZ-9972] Found 7104 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 4592 instances.
   [INFO RSZ-0038] Inserted 6366 buffers in 5686 nets.

These cures sharpen the edges of nets that run into or over the hardened partitions, against coupling
from switching neighbours. No limit of the specification or of sign-off asks for them. The buffers
stand in the spine and the channels (all 6,535), on 5,555 nets of the top's own logic, 635 nets into
partition pins and 345 from partition pins. The nets they split reach M7 (1,857), M6 (935), M5 (1,132),
M4 (1,159), M3 (1,136) and M2 (316), so most of them cross the partitions on M6 and M7 or run along
the channels. The other 203 came at placement, for 12 slew, 1 capacitance, 267 long-wire and 106
noise cases. In the partition the class is small (120): 35 at placement and 95 after global routing, for
24 slew and 7 capacitance violations.

Fix: the router's noise cures are turned off in the 1.1 hooks (``tools/``). Repairs then keep to the
slew, capacitance and fanout limits, which sign-off checks in ``electrical``.

Setup buffering and rebuilt logic
---------------------------------

Nearly all of the setup buffering class (2,711 in the partition, 3,656 at the top) already stands in the
placed database (2,742 and 3,647 ``rebuffer`` cells). It is not made by the setup repair at all but by
the placer's timing-driven mode, which buffers and sizes twice while it spreads the cells (at overflow
0.3 and 0.18) and keeps the result::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 208.756 um^2 (+5.09%)

The setup repair after placement then overshoots. In the first 1.1 trial it sized 4,126 cells to reach
+6.3 ps with 7 endpoints still failing, and its buffering pass then inserted 774 buffers and left +68 ps.
Behind the tree and after global routing, the 1.0 flow kept 30 ps of setup slack for the later kit
update (see the specification, Setup margin for the ECO). The 1.1 build is made on the updated kit, so
that margin has no purpose there.

Fix: the placer's own repair passes are turned off (``PLACER_REPAIR=0``), so that the repair after
placement buffers only nets that break a limit, and the setup margin behind the tree and on global routes
is 10 ps.

Hold buffers
------------

runs/cells-1 gives the endpoints. In the partition 598 of the 1,115 hold buffers serve register inputs
from ports, whose minimum input delay of 0 ps at the mean clock arrival meets registers clocked 25 to
27 ps late. That is the partition's budget, and these buffers stay. The memories' flat 50 ps hold time
takes 209 in the partition and 1,165 at the top, of which 195 and 543 would meet hold without them at the
final extraction. At the top, 3,199 sit on direct register transfers. By stage, the partition got 5 at
placement, 533 behind the tree and 577 after global routing, the top 6, 1,956 and 3,650.

Most of the top's late hold buffers follow from the noise cures. The repair after global routing first
resized 4,592 cells and inserted 6,366 buffers, which sharpened edges and shortened the early paths, and
the hold repair of the same stage then inserted 3,358 buffers. The hold repair behind the tree runs on
placement estimates, which the global route replaces.

Fix: with the noise cures off, the cause of the top's second round is gone. Hold is repaired once, on the
global routes (``HOLD_AT_CTS=0``), with the 6 ps margin that flat timing across the levels needs. Setup
repair behind the tree still sees hold, since the repair keeps hold slack where it sizes.

Decap and fill
--------------

The fill list of both routing stages names the decap cells first, so every free site of every row gets
decap and only the leftovers get fillers. The amount of decap is the free row area and nothing else.
The decap cells have no Liberty view in the kit, so they count nothing in sign-off's power and static IR
drop, and no check of this project sees them. Gate leakage of decap is real but unmodelled here.

1.1 keeps the fill as it is. Fewer placed cells leave more free sites, so 1.1 carries somewhat more decap
than 1.0. Removing it would lower no figure that any check reads and would remove the only supply
decoupling the layout has, which no check measures either. This is listed as a known weakness.

Threshold voltage
-----------------

Standard-cell leakage at TT is 0.035 mW of the partition's 6.86 mW (0.5%), and the rest is switching
and internal power (sign-off's power table of the 1.0 partition). An RVT mix cannot move the power target
at TT, and it costs delay. 1.1 stays LVT throughout, with no SLVT cell and so no banned cell.

Partition trials on the updated kit
-----------------------------------

Each trial is the partition from its floorplan to the final extraction with ``make r11-partition``,
8 or 6 threads, in a build folder of its own. Setup and hold are the final stage's worst slack over SS and
FF on its own extraction.

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - cells
     - setup / hold (ps)
     - verdict
   * - 1.0 frozen build
     - 1.0 kit, 30 ps margin, placer repair on
     - 32,157
     - 
     - 
   * - r11
     - noise cures off, 10 ps, hold on global routes only
     - 32,411
     - +71.3 / +5.8
     - the placer's buffers stay (3,099 setup, 702 rebuilt)
   * - r11b
     - r11 and placer repair off
     - 31,150
     - +48.4 / +9.6
     - chosen
   * - r11c
     - r11b with hold also behind the tree
     - 31,209
     - +51.4 / +9.6
     - no gain
   * - r11d
     - r11b with estimates from the extraction rules
     - 31,450
     - +57.9 / +7.5
     - global route read within 11 ps of extraction, but placement repair bought 1,063 buffers
   * - r11f
     - r11b, setup repair after placement without buffering
     - (stopped)
     - -12.4 at global route
     - rebuilt 1,276 cones instead
   * - r11g
     - r11b, setup repair after placement in small steps
     - 31,741
     - +67.9 / +9.9
     - the repair behind the tree then inserted 1,474 buffers
   * - r11h
     - r11b with slack given back for area
     - 31,334
     - +33.4 / +9.3
     - -19.7 ps at global route

The repair after placement in r11b found 918 slew and 224 capacitance violations against Liberty and
inserted 1,255 buffers on 929 nets, most of them on the predicted channel's fan-out into both
multipliers' operand selects. Those limits are real, so that class stays near 1,300 whatever the
placer does.

Open and unchecked
------------------

The partition target of 31,000 cells is missed by 150 in the best trial (r11b, 31,150). The trials cover
the placer, the setup repair and the estimates. The port hold buffers (about 600) follow from the
partition's budgets and were not changed. Why the setup repair's buffering pass overshoots was not traced
inside the router. The slew repair's layer figures are the highest layer of each net's route, not its
length on each layer.
