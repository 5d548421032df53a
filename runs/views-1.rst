Partition timing views against flat timing
==========================================

The top signs off through the partition's timing views, and chip integration receives the same views. The
first views were written from the partition's constraints without the on-chip variation derates
(runs/checks-1), so the top read hold into the partitions about 11 ps better at FF than flat timing did.
From ``affa32b`` on, each corner's view is written in a session of its own from the constraints with the
derates kept and the port drivers left out (``TIMING_VIEW``). The top derates the model's arcs once more,
which only adds margin on paths out of a partition.

``make boundary-timing`` times the top with the partitions as their views, and ``make flat-timing`` times
both netlists together with the partition's parasitics read once for each placement. Both write the worst
setup and hold slack through every partition pin (1,548 pins, the clock pins aside), and ``make
boundary-compare`` holds them together pin by pin. A register path may read at most 0.5 ps better from the
views. A path from or to a top-level port is timed against the register at the core clock's mean arrival,
which lies in the top with the views and in a partition in flat timing, so its slack is taken relative to
that register's clock arrival and gets 5 ps for the clock reconvergence credit that still differs.

"Before" is the state committed as ``d7072a8``, rebuilt from its own checkout (the same layouts as
runs/signoff-top-2). "After" is ``016a93c``: the partition's layout is unchanged (netlist and DEF compared
with the one before), its views are new, and the top was built again on them.

.. list-table:: Worst slack across a partition's ports (ps)
   :header-rows: 1

   * - paths
     - before, views
     - before, flat
     - after, views
     - after, flat
   * - setup into a partition, SS, func
     - +215.6
     - +182.6
     - +256.4
     - +259.0
   * - setup out of a partition, SS, func
     - +197.7
     - +207.2
     - +192.9
     - +193.3
   * - setup into a partition, SS, shift
     - +6,264.6
     - +6,229.4
     - +5,925.0
     - +5,927.6
   * - setup out of a partition, SS, shift
     - +6,374.5
     - +6,384.0
     - +6,381.8
     - +6,391.8
   * - hold into a partition, FF, func and shift
     - +74.1
     - +63.0
     - +79.4
     - +81.2
   * - hold out of a partition, FF, func and shift
     - +34.9
     - +34.9
     - +35.0
     - +35.0
   * - most that one pin reads better from the views, setup at SS
     - +24.4 (``u_partition0/wr_ready``)
     -
     - +0.2 (``u_partition0/scan_out[2]``)
     -
   * - most that one pin reads better from the views, hold at FF
     - +12.7 (``u_partition0/ch_data[58]``)
     -
     - +0.2 (``u_partition2/tap_rdata[5]``)
     -

Before, 3,344 pin and check pairs read better from the views than the tolerances allow, after, none. The
check fails as it should on six pins of the views written without derates (``tests/cases/optimistic_*``,
``make check-boundary-case``). The worst into-partition hold path at FF after the change is
``u_bank_writer.g_gather[2].u_gather.wr_ready`` into ``u_partition2/u_weight_writer.half[2]``, +81.2 ps flat
against +81.1 ps through the pin from the views.

The top was built again on the new views, since its synthesis and layout read them. Its whole sign-off on
them is in runs/release-2: setup +159.3 ps at SS and hold +7.3 ps at FF, against +208.2 and +9.3 ps on
the old views. The top now holds 30,493 cells besides taps, 2,114 more than before, of which 1,800 are hold
buffers (runs/cells-1). Flat timing of the new top gives hold +7.3 ps at FF and setup +89.8 ps at SS, the
worst setup path lying inside a partition.

Not done: the comparison is of the worst path through each pin, not of every path. The clock pins are left
out, since flat timing sees no data path through them.
