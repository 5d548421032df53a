ECO at the updated kit
======================

The change request raises the capacitance of M2 to M5 by 12% and bans the xp33 drives of the SLVT AOI and
OAI cells and every SLVT flip-flop. ``make kit`` derives the updated kit from the installed ASAP7 platform
into ``build/kit`` (``eco/derive_kit.py``), and ``make eco`` applies it to the frozen routed databases of
the partition and then of the top (``eco/eco.tcl``, 6 threads). Commit ``69a88ae`` for the partition and
``b215f2a`` with the ECO configurations of ``9db9155`` for the top. The frozen databases are those of the
database freeze in the README.

The updated kit
---------------

.. list-table:: Routing RC (``setRC.tcl``), capacitance in the platform's units, resistance unchanged
   :header-rows: 1

   * - layer
     - before
     - after
   * - M2
     - 0.184542
     - 0.206687
   * - M3
     - 0.153955
     - 0.172430
   * - M4
     - 0.189434
     - 0.212166
   * - M5
     - 0.171593
     - 0.192184
   * - signal wire estimate
     - 0.173323
     - 0.194122
   * - clock wire estimate
     - 0.144549
     - 0.161895

In the extraction rules, the coupling and ground columns of every OVER, UNDER, OVERUNDER and DIAGUNDER row
of metal 2 to 5 are scaled by 1.12 (331, 416, 514 and 546 values), for example M2 over the substrate at
0.018 um from 9.61991e-5 to 1.07743e-4 (coupling) and from 8.84607e-6 to 9.9076e-6 (ground). Resistance
rows and the other layers are unchanged. Sign-off's extraction with the derived rules gives 59.27 pF of
wire capacitance in the partition against 52.91 (x1.120), and 95.78 pF at the top against 88.98 (x1.076,
since M6 and M7 are unchanged).

The 51 banned cells are marked ``dont_use`` in copies of the SLVT Liberty files and listed in
``build/kit/banned_cells.txt``: ``A2O1A1Ixp33``, ``AOI21xp33``, ``AOI222xp33``, ``AOI22xp33``,
``AOI311xp33``, ``AOI31xp33``, ``AOI321xp33``, ``AOI32xp33``, ``AOI331xp33``, ``AOI332xp33``,
``AOI333xp33``, ``AOI33xp33``, ``O2A1O1Ixp33``, ``OAI21xp33``, ``OAI222xp33``, ``OAI22xp33``,
``OAI311xp33``, ``OAI31xp33``, ``OAI321xp33``, ``OAI322xp33``, ``OAI32xp33``, ``OAI331xp33``,
``OAI332xp33``, ``OAI333xp33``, ``OAI33xp33``, ``DFFASRHQNx1``, ``DFFHQNx1`` to ``x3``, ``DFFHQx4``,
``DFFLQNx1`` to ``x3``, ``DFFLQx4``, ``SDFHx1`` to ``x4``, ``SDFLx1`` to ``x4``, ``DFFHQNH2V2Xx1`` to
``x3``, ``DFFHQNV2Xx1`` to ``x3`` and ``DFFHQNV4Xx1`` to ``x3``, each with the suffix ``_ASAP7_75t_SL``.
Latches and clock gates are not flip-flops and stay allowed. The script fails on an RC file or rules without
M4 and on a library without an SLVT xp33 AOI cell (``make check-kit-case``).

Before: the frozen build at the updated RC
------------------------------------------

Sign-off's timing, power and IR of the unchanged frozen databases with the derived rules
(``signoff run signoff/prc_*_eco.toml -D level=build/flow/prc_* --only timing,power,ir``, outputs
``build/signoff/eco_before_*``). The partition's views for the top are those written at the updated RC from
its unchanged database.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, frozen
     - partition, updated RC
     - top, frozen
     - top, updated RC
   * - setup at SS, func
     - +101.0 ps
     - +92.7 ps
     - +159.3 ps
     - +149.5 ps
   * - setup at SS, shift
     - +4,620.8 ps
     - +4,594.4 ps
     - +240.9 ps
     - +232.0 ps
   * - hold at FF
     - +8.4 ps
     - +8.6 ps
     - +7.3 ps
     - +7.5 ps
   * - slew, capacitance, fanout
     - clean
     - clean
     - clean
     - 2 slew violations
   * - static IR drop
     - 0.370%
     - 0.372%
     - 2.180%
     - 2.180%
   * - power, workload at TT
     - 35.53 mW
     - 35.64 mW
     - 190.57 mW
     - 190.71 mW
   * - banned instances
     - 0
     - 0
     - 0
     - 0

The partition's worst setup path at the updated RC runs inside a multiplier (``g_cmult[0].u_cmult.stage_m2``
to ``product_re``), 8.3 ps slower than its worst before, which is 1.0% of the period: the frozen build's
30 ps setup margin for the update holds. Hold improves slightly, since the data wires slow more than the
clock trees, which run on M4 and M5 with wide buffers. The top's two misses are both over the 320 ps slew
limit at SS on a chain of hold buffers driving a long net::

    hold7935/A     limit 320 ps, slew 332.5 ps at SS (sign-off)
    hold17951/Y    limit 320 ps, slew 321.8 ps at SS (sign-off)

Flat timing across the hierarchy of the frozen build at the updated RC was not run apart. The ECO build's
flat timing below is on the same partition layout and on the top with 24 cells changed.

The ECO
-------

The ECO script swaps each banned instance for its LVT twin (there are none at either level), extracts the
frozen wires with the derived rules, and repairs only what they show violating, so that no cell changes
without a cause. Cells that the ECO does not change are locked during legalization, nets whose pins changed
lose their wires and are routed again, fill is placed again, and the change list is written to
``build/eco/LEVEL/changes.txt``.

* Partition: nothing violates, so no cell changes and the routed database is the frozen one. Its final
  stage writes the netlist, GDS and parasitics at the updated RC, and the views for the top are written
  from it, one corner per session.
* Top: the repair of the two slew violations buffered 8 nets and reported 17 resizes on them and on the
  nets over the partitions whose edges it also sharpens (``RSZ-9972``). The change list counts 16 cells
  whose master differs from the frozen one. 43 nets were routed again, with 0 router violations after the
  fifth pass and no antenna violation.

.. list-table:: Changes against the frozen level, standard cells without fill, decap, taps, memories and partitions
   :header-rows: 1

   * - level
     - base
     - added
     - removed
     - resized
     - share
     - sign-off's figures
   * - ``prc_partition``
     - 32,157
     - 0
     - 0
     - 0
     - 0.00%
     - not measured (see below)
   * - ``prc_top``
     - 30,493
     - 8
     - 0
     - 16
     - 0.08%
     - cells_added 8, cells_removed 0, cells_resized 16

Six cells at the top moved: the five resized cells that needed room for their new width, and ``hold20266``,
which the legalizer moved by one site for the added ``load_slew20424`` beside it although it was locked.
They are listed with that reason under the top's ``[frozen]`` exceptions.

After: the ECO build
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition ECO
     - top ECO
   * - setup at SS, func and shift
     - +92.7 ps, +4,594.4 ps
     - +149.9 ps, +231.6 ps
   * - hold at FF
     - +8.6 ps
     - +7.6 ps
   * - slew, capacitance, fanout
     - clean
     - clean
   * - static IR drop, and summed per rail
     - 0.372%
     - 2.187%; see runs/release-2
   * - flat timing, SS and FF, func and shift
     - setup +74.3 ps (SS), hold +7.7 ps (FF), no violating endpoint
     -
   * - scan shift, reset state, clocks across the levels, SLVT, floorplan, turnaround
     - all pass on the ECO netlists (``make eco-checks``)
     -
   * - banned instances
     - 0
     - 0

The partition's final layout equals the frozen one, and sign-off's frozen check refuses a layout equal to
its start ("frozen.start is the final layout itself"). That check stands in ``signoff/pending`` with a
reason that starts with 'tool:', and ``eco/check_kept.py`` holds the two DEFs equal in outline, pins,
cells, nets and supply nets in its place. It fails as it should on the top, whose ECO changed cells.

Not done or open: the flat timing of the frozen build at the updated RC (only the ECO build's, which shares
the partition's layout); the memories' timing and power rest on typical-only views and are estimates. The
top's sign-off counts each partition's power from the frozen partition's run (35.53 mW), not from its
ECO run (35.64 mW).
