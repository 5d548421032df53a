Cell classes of the routed levels and the place of their hold buffers
======================================================================

``make cell-classes check-cell-classes-case THREADS=4`` on the routed databases of ``016a93c`` (the frozen
build, whose top was built again on the partition views with derates, runs/views-1). The script
``flow/cell_classes.tcl`` puts every instance of a level in exactly one class, by the name that the flow step
gave it and its master, and fails on any instance that falls in none or in two. Instances that keep a name
from the synthesized netlist are split into logic, flops, clock gates and latches by their master. The script
then follows every hold buffer forward to the register, memory, block and port pins that it feeds, and times
the worst hold path through it at FF on the level's own extraction (``final.spef``), in the constraints the
layout stages use. It is a record for the later area and power work. The layout was not changed.

Classes
-------

Fill, decap and the blocks stand apart from the placed standard cells. The areas are the cells' outlines.

.. list-table::
   :header-rows: 1

   * - class
     - partition cells
     - partition area (um2)
     - top cells
     - top area (um2)
   * - logic
     - 20,909
     - 1,943.35
     - 8,132
     - 573.97
   * - flops
     - 5,869
     - 2,140.21
     - 5,203
     - 1,896.58
   * - clock gates
     - 88
     - 23.09
     - 17
     - 4.46
   * - latches
     - 0
     - 0
     - 0
     - 0
   * - tap cells
     - 517
     - 15.08
     - 967
     - 28.20
   * - end cells
     - 2,488
     - 72.55
     - 5,076
     - 148.02
   * - port buffers
     - 381
     - 38.88
     - 497
     - 50.72
   * - scan output buffers
     - 4
     - 0.41
     - 3
     - 0.31
   * - tie cells
     - 2
     - 0.09
     - 3
     - 0.13
   * - clock tree
     - 622
     - 149.50
     - 410
     - 94.83
   * - memory clock buffers
     - 4
     - 1.05
     - 4
     - 0.79
   * - partition clock delay
     - 0
     - 0
     - 4
     - 0.41
   * - slew and capacitance repair
     - 120
     - 8.82
     - 6,535
     - 540.38
   * - wire length repair
     - 0
     - 0
     - 102
     - 7.65
   * - setup buffering
     - 2,711
     - 206.34
     - 3,656
     - 288.65
   * - setup logic rebuilt
     - 332
     - 29.99
     - 315
     - 23.09
   * - hold buffers
     - 1,115
     - 73.26
     - 5,612
     - 361.31
   * - **placed standard cells**
     - **35,162**
     - **4,702.63**
     - **36,536**
     - **4,019.50**
   * - fill
     - 17,690
     - 369.03
     - 13,106
     - 271.45
   * - decap
     - 23,903
     - 4,779.09
     - 49,734
     - 14,161.55
   * - memories
     - 4
     - 5,769.54
     - 4
     - 11,172.00
   * - partitions
     -
     -
     - 4
     - 69,890.22
   * - all instances (equal to the database's count)
     - 76,759
     -
     - 99,384
     -
   * - synthesized, blocks included
     - 27,345
     -
     - 13,678
     -
   * - of those placed under their own names
     - 26,870
     -
     - 13,360
     -

Fanout repair and gate clones have a class and hold no cell at either level. The 475 and 318 synthesized cells
that are gone were taken out by repair, mostly where it rebuilt logic cones (the ``remap`` cells) and removed
buffers. Without tap and end cells the levels hold 32,157 and 30,493 cells. The same script on the top of
``d7072a8``, built again here from its own checkout, counts 28,379 cells without taps (as runs/signoff-top-2)
with 3,812 hold buffers. The top built on the new views has 2,114 cells more, 1,800 of them hold buffers: 596
on paths from the partitions' outputs, whose early clock-to-output the derated views now give 5% shorter, and
1,071 more on the top's own register transfers, where the new placement and tree differ. At the final
extraction all 596 and most of the others meet hold without them (see below).

At the top the largest class that the flow adds is slew repair, not hold. Of its 6,535 buffers, 6,332 come
from the repair after global routing, which reports them in ``top_route.log`` as::

   [INFO RSZ-9972] Found 7104 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 4592 instances.
   [INFO RSZ-0038] Inserted 6366 buffers in 5686 nets.

Decap fills most free rows at both levels. At the top it covers 14,162 um2, three and a half times the area of
the placed cells, which matters for leakage.

Hold buffers
------------

The stage logs give where the hold buffers came from. In the partition 5 came at placement, 533 after the
clock tree and 577 after global routing, at the top 6, 1,956 and 3,650. Each buffer is grouped by the endpoint
of the worst hold path through it. "Met without" counts the buffers whose path would still meet hold at FF
with the delay of every hold buffer on it taken away. That estimate was checked on 16 top paths by taking
their buffers out and timing both versions on placement estimates: the slack fell by 0.6 to 13.5 ps less than
the buffers' delay, so the estimate errs on the cautious side.

.. list-table::
   :header-rows: 1

   * - endpoints
     - partition buffers (met without)
     - top buffers (met without)
     - median slack without, partition / top
     - cause
   * - memory inputs (fakeram pins)
     - 209 (195)
     - 1,165 (543)
     - +13.6 / +10.0 ps
     - the models' flat 50 ps hold time
   * - partition input pins
     -
     - 0
     -
     - none on a worst path
   * - register data from ports
     - 598 (41)
     - 340 (27)
     - -22.6 / -19.1 ps
     - minimum input delay 0 at the mean clock arrival, captured 25 to 27 ps later
   * - register data from flops, ``clk``
     - 38 (38)
     - 3,199 (2,989)
     - +25.6 / +9.1 ps
     - direct register transfers at FF, 8 ps uncertainty
   * - register data from flops, ``hclk``
     - 0
     - 0
     -
     -
   * - register data from partition outputs
     -
     - 596 (596)
     - / +30.0 ps
     - none at the final extraction
   * - scan paths (flop ``SI``)
     - 265 (243)
     - 234 (175)
     - +9.2 / +8.8 ps
     - scan input from the neighbouring flop, no logic
   * - scan enables
     - 1 (1)
     - 68 (65)
     - +31.1 / +15.5 ps
     - ``scan_en`` timed from 0 ps in layout only
   * - reset paths (synchronizer data and clear)
     - 4 (0)
     - 10 (0)
     - -24.1 / -39.6 (clear), -25.6 ps (data)
     - ``rst_n`` and ``test_mode`` from 0 ps into the reset synchronizers
   * - top-level output ports
     - 0
     - 0
     -
     -
   * - all
     - 1,115 (518)
     - 5,612 (4,395)
     -
     -

Hold buffers that the ports need. The partition times its inputs from 0 ps at the mean arrival of its
registers, and the channel writer, the tap port and the scheduler sit 25 to 27 ps later on the tree. With the
8 ps uncertainty and the flop's hold time the path needs about 41 ps after the launching edge, and the port
buffer gives 16 ps, so each input takes two to four hold buffers (``ch_data`` 403, ``tap_wdata`` 68,
``ch_index`` 40, ``ctl_alpha`` 34, ``tap_addr`` 30). The same holds for ``snd_data`` into the distributor at
the top (328) and for ``rst_n`` and ``test_mode`` into the reset synchronizers. Because the partition is
placed four times, its 598 port hold buffers are 2,392 at the level of the chip. They follow from the
partition's budgets, not from its layout. One such path at FF, whose input delay counts from a channel
register at the mean arrival::

      0.41  126.41 ^ u_channel_registers.g_element[7].value_im[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.00  126.41 v input external delay
      0.49  126.90 v ch_data[106] (in)
     15.84  142.74 v input4182/Y (BUFx4_ASAP7_75t_L)
     25.33  168.07 v hold6311/Y (HB3xp67_ASAP7_75t_L)
     11.30  179.37 v hold6893/Y (HB1xp67_ASAP7_75t_L)
     11.36  190.73 v hold7308/Y (HB1xp67_ASAP7_75t_L)
      0.04  190.78 v u_channel_writer.memory_data[106]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            190.78   data arrival time
      1.81  151.16 ^ u_channel_writer.memory_data[106]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  159.16   clock uncertainty
      5.88  165.04   library hold time
            165.04   data required time
             25.74   slack (MET)

Memories. The macro models hold every input for 50 ps after the clock. The memory clock buffers put the
macros' clock pins a stage ahead of their registers (a median skew of -30 ps in the partition and -4 ps at the
top), so the paths need a median 14 ps after the launching edge in the partition and 38 ps at the top. At the
top 622 of the 1,165 buffers into the banks' ``wd_in``, nearly all from the bank writer's word registers, are
still needed.

Register transfers without logic. At the top 3,199 buffers sit on direct flop-to-flop paths: the bank writer's
skid to word registers (1,564), the readout (1,073) and the distributor's second to first entry (519). Their
skew is small (median +4 ps) and the check asks for about 0 ps after the launching edge, which the 8 ps
uncertainty and the flop's hold time make up against a bare clock-to-Q. Scan inputs are the same case, a
neighbour's ``QN`` straight into ``SI``. The chains are stitched by leaf, so most hops share their clock path,
and the worst paths of the partition's scan hold buffers end at only 214 of its 5,869 scan inputs.

Buffers that no corner needs. At the final extraction 4,395 of the top's 5,612 hold buffers, and 518 of the
partition's 1,115, are on paths that would meet hold at FF without any hold buffer. A run at SS
(``CORNERS=ss``) gave every group more hold slack still. Most came from the repair after global routing (2,242
of the top's 3,650 from that stage would keep 6 ps without them). That repair aims at 6 ps, but a global route
of the repaired database leaves the 16 sampled paths 22 to 52 ps of hold slack. It runs after the slew repair
that resized 4,592 cells on the same stage. The buffers that would not be needed come to 273 um2 at the top,
7% of its placed cells, and 31 um2 in the partition. The layout meets its targets with them, so this is no
defect. It is the first place to look when area or leakage is reduced.

Failed and unchecked
--------------------

The check failed as it should on the partition with one placed buffer ``spare_buffer_1`` added
(``tests/cases/stray_instance.tcl``): ``spare_buffer_1 (BUFx2_ASAP7_75t_L) falls in no class``. Its first
version failed on the real partition, because it read ``reset_sync$_DFF_P_`` from the synthesized netlist as
no name. The slack without the hold buffers is an estimate on the worst path through each buffer. The wires
were not extracted again without them. Why the repair after global routing overshoots was not traced inside
the router. Partition paths are timed against the partition's own budgets and the top's against the
partitions' FF views. Flat timing across the levels was not repeated here.
