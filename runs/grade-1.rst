Where the 1 GHz grade fails, before any change
==============================================

Both levels were taken to placement at a 1.000 ns core period on the updated kit, with scan flops, clock
gates, OCV, uncertainty and the grade's port budgets, SLVT allowed beside LVT and no banned cell, in the
850 MHz outline (``make grade-place grade-top-place``, then ``make grade-paths``, ``THREADS=4``, at commit
``51c5f6b`` and its successors up to ``1aa1852``, whose changes touch no stage before routing). It was done
twice: from the 850 MHz netlists as frozen (``GRADE=build/grade-frozen GRADE_NETLISTS=frozen``), and from
the frozen RTL synthesized again at 1.000 ns with LVT and the allowed SLVT cells (``GRADE=build/grade``).
The constraints are the 850 MHz ones read at ``CORE_PERIOD=1000``; written out by the timer, the 850 MHz
constraints of both levels are unchanged by that parameter, in func and shift.

Figures are at SS in func with ideal clocks after the placement's repairs, as the placed database's
timing reads them. Placement times with ``scan_en`` free, so a scan path can be a level's worst.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - netlist
     - partition cells after synthesis
     - partition placed: cells, SLVT, worst slack
     - top cells after synthesis
     - top placed: worst slack
   * - 850 MHz, frozen
     - 27,345 (LVT)
     - 29,941, 12.3%, +54.1 ps
     - 13,678
     - +100.8 ps
   * - synthesized at 1.000 ns
     - 28,180 (3,809 SLVT)
     - 30,490, 8.8%, +63.6 ps
     - 13,697 (45 SLVT)
     - +91.8 ps

The placement repair of the frozen netlist swapped 7,759 cells to SLVT and sized 6,676 up; that of the
netlist synthesized at 1.000 ns swapped 5,113 and sized 5,047 up. Synthesis itself reads its paths with
ideal clocks and no buffering of high fan-out (its worst, -586 ps, runs through a 33-load net), so its own
slack is no guide here.

Worst path of each class, synthesized at 1.000 ns
--------------------------------------------------

From ``flow/path_classes.tcl`` on the placed databases. Slack is against the 1.000 ns period less 35 ps of
uncertainty and the capture register's setup; cells count the path's cell outputs.

.. list-table:: Partition
   :header-rows: 1

   * - class
     - slack (ps)
     - cells
     - worst path
   * - inside the complex multipliers
     - +63.6
     - 25
     - ``u_cmult.stage_m2`` to ``product_im``
   * - operand pre-select from the schedule
     - +67.4
     - 18
     - ``u_schedule.part[0]`` to ``u_operand_select.held_a_re``
   * - operand pre-select from the predicted channel
     - +92.4
     - 14
     - ``u_channel_registers.sign_bits`` to ``held_b_im``
   * - final operand select from the pre-select
     - +326.4
     - 12
     - ``u_operand_select.tag_b`` to ``u_cmult.b_im``
   * - final operand select from a result register
     - +307.0
     - 12
     - ``u_cmult.result_index`` to ``u_cmult.b_im``
   * - pivot reciprocal to the operand registers
     - +292.9
     - 14
     - ``u_rsqrt.result_index`` to ``u_cmult.a_re``
   * - inside the reciprocal square root
     - +80.8
     - 20
     - ``u_rsqrt.waiting`` to ``seed_y0``
   * - pivot into the reciprocal square root
     - +147.2
     - 16
     - ``u_cmult.product_re`` to ``u_rsqrt.difference``
   * - multiplier write-back
     - +223.7
     - 16
     - ``u_cmult.stage_wb`` to ``u_weight_registers``
   * - schedule
     - +182.6
     - 19
     - ``u_schedule.phase`` to ``cycle``
   * - memory read
     - +563.7
     - 3
     - ``u_history1`` read data to its output register
   * - memory write
     - +275.8
     - 9
     - ``u_channel_writer.beat_index`` to ``u_history2`` address
   * - partition inputs (500 ps outside)
     - +176.2
     - 6
     - ``wr_ready`` to ``u_weight_writer.half``
   * - partition outputs (500 ps outside)
     - +197.1
     - 5
     - ``u_tap_port.tap_rdata`` to its port

.. list-table:: Top
   :header-rows: 1

   * - class
     - slack (ps)
     - cells
     - worst path
   * - distributor
     - +91.8
     - 4
     - ``u_distributor.snd_ready`` to its port (590 ps outside)
   * - into the distributor
     - +195.3
     - 10
     - ``u_distributor.pin_valid`` to ``snd_ready``
   * - weight bank write ports and ``wt_ready`` into the read-out
     - +94.8
     - 10
     - ``wt_ready`` to ``u_bank1`` chip enable (470 ps outside)
   * - weight bank read ports
     - +501.1
     - 4
     - ``u_bank2`` read data to its output register
   * - read-out
     - +232.0
     - 11
     - ``u_readout.pass_set`` to ``wt_data``
   * - sequencer
     - +175.4
     - 20
     - ``u_sequencer.set_valid`` to the frame counter
   * - AHB slave (4 ns)
     - +1,777.8
     - 4
     - ``hold_address`` to ``u_tap_access``
   * - partition ports at the top (scan paths, 30% outside)
     - +98.2 / +110.1
     - 9 / 7
     - ``u_partition1/scan_out[1]`` to ``scan_out[5]``, ``scan_in[5]`` to ``u_partition1/scan_in[1]``

Every class closes at placement with at least 63 ps in the partition and 91 ps at the top. The frozen
netlist closes too, at +54.1 ps inside the multipliers' accumulator (``stage_acc`` to ``acc_im``), but with
half as many SLVT cells again.

What would close each class
---------------------------

None of the classes needs the RTL: synthesis at the grade's period with SLVT beside LVT and the placement's
repairs close them all, and the two fixed points of the Cholesky loop keep their cycles (the pivot
reciprocal reaches the operand registers with +292.9 ps). The thinnest classes are the multipliers' inside
(carry chains of full adders), the schedule's pre-select and the reciprocal square root's seed, at 63 to
81 ps; what later stages take from them is the clock tree's skew, hold buffers and the wires' coupling.
Cell choice and Vt do the work: the partition's SLVT share stays at 8.8% against the 25% allowed.

Both levels to the end, before the crosstalk bound
--------------------------------------------------

Both variants were then built to final databases with the 1.1 stage scripts (``make grade``), the flow's own
extraction at SS and FF:

.. list-table::
   :header-rows: 1

   * - netlist
     - partition setup / hold
     - partition cells, SLVT
     - top setup / hold
     - top cells, SLVT
   * - 850 MHz, frozen
     - +27.8 / +5.5 ps
     - 32,821, 13.9%
     - +67.9 / +10.1 ps
     - 19,113, 3.2%
   * - synthesized at 1.000 ns
     - +21.5 / +3.6 ps
     - 32,668, 9.4%
     - +49.2 / +10.0 ps
     - 19,148, 2.4%

The grade is built from the netlists synthesized at 1.000 ns, which are the grade's own and use fewer SLVT
cells. The crosstalk bound (``make crosstalk-timing``, flat timing with each coupling capacitance grounded
at twice its value at SS and at none at FF) then read -107.0 ps of setup at SS in func on 467 endpoints, all
in the partitions' operand pre-select (from ``u_schedule.phase[0]``, whose nets run with 40 to 70% of their
capacitance to neighbours), and -10.0 ps of hold at FF on 133 memory data inputs (history memories and
weight banks). The same bound on the 850 MHz layouts of 1.1 reads -5.9 ps of setup on 16 operand registers
and -9.9 ps of hold on 73 memory inputs. That is where the grade needs a change: its repairs on the routed
databases now see the bound (runs/grade-2).
