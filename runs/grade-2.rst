Layouts of the 1 GHz grade
==========================

Both levels laid out from the netlists synthesized at 1.000 ns (runs/grade-1) with the 850 MHz floorplan,
in the working checkout, ``make grade THREADS=6``, between commits ``69a4e0f`` and the commit that adds this
record, each build started from the stage whose inputs changed. The flow's figures are its own extraction
at SS and FF. Sign-off's figures of the grade are those of the release run (runs/release-7); in the working
checkout the partition gave SIGNOFF FAIL only for its missing record row before it was recorded (28 checks
passed: setup +36.1 ps at SS, hold +9.2 ps at FF, IR 0.284% and 0.302%, 41.303 mW), and the top's whole run
on an earlier build of the same flow passed every check it reached before it was stopped for the last change.

Crosstalk bound
---------------

Sign-off times no coupling, so ``make crosstalk-timing`` bounds it: flat timing of both levels with the
extraction's coupling capacitance grounded at twice its value at SS (every neighbour switching against the
net) and at none at FF (switching with it), the capture clock at the same factor as the data. The script
checks on 15 nets that the timer's wire capacitance is ground plus factor times coupling, and fails if the
factor did not take. Neither SPEF holds a supply net, so no coupling to a supply is doubled. It is seen to
fail on an extraction in which the coupling of the three most coupled nets of its own worst path is
tripled (``make check-crosstalk-case``: -543 ps on the 1.1 layouts, -89.0 ps on 36 ends on the grade's).

The first complete grade build, whose repairs saw nominal wires, met flat timing but not the bound:

.. list-table::
   :header-rows: 1

   * - build
     - SS func setup
     - SS shift setup
     - FF hold
     - change behind it
   * - release 1.1 (850 MHz, for reference)
     - -5.9 ps, 16 ends
     - +484.9 ps
     - -9.9 ps, 73 ends
     - none; the 850 MHz grade is not held to the bound
   * - first grade build
     - -107.0 ps, 467 ends
     - +354.8 ps
     - -10.0 ps, 133 ends
     - none
   * - repairs on the routed levels read the extraction at 2 (SS) and 0 (FF)
     - -20.1 ps, 29 ends
     - +335.7 ps
     - +8.8 ps
     - partition: 341 cells added, 217 resized, -107.0 to +0.1 ps under the bound
   * - the partition's views under the bound
     - -2.9 ps, 28 ends
     - pass
     - pass
     - later taken back (below)
   * - 10 ps of setup kept under the bound
     - -59.6 ps, 4 ends
     - pass
     - +4.0 ps
     - the wires that the repair routed again ran worse than its estimate
   * - a second repair pass on each routed level
     - -30.5 ps, 10 ends at ``wt_data``
     - pass
     - +4.0 ps
     - the partition closes under the bound
   * - the top keeps 50 ps, its setup repair with ``scan_en`` held low
     - +8.7 ps
     - +359.2 ps
     - +4.0 ps
     - the top's repair had stopped on scan enables under a crossing bound
   * - nominal partition views again
     - -20.3 ps at ``scan_out[13]``
     - pass
     - +4.0 ps
     - views under the bound on the partition's clock tree read up to 14 ps better than flat at inputs
   * - clock-to-output tables under the bound at 2 in every corner, checks nominal
     - -31.1 ps, 1 end at a scan input
     - +167.8 ps
     - +4.0 ps
     - the top model read hold at scan outputs 54 ps better than flat, since early tables were slowed too
   * - late tables at 2 and early tables at 0 in every corner (the grade)
     - +10.8 ps
     - +366.1 ps
     - +4.0 ps
     - none

Flat timing finds the port budgets' reference register inside a partition, while the top's own timing finds
it in the top; under the bound the two read the ``wt_data`` outputs 41 ps apart (-30.5 against +10.7 ps),
which is why the top keeps 50 ps. Applying the bound to the whole view, clock tree included, made the views'
setup checks at the partition inputs read up to 14 ps better than flat timing, since the capture clock in
the partition was slowed as much as the data. The grade's views therefore keep the writer's nominal checks
and take only their clock-to-output tables from a second timing of the partition, with the coupling at 2
for late times and at 0 for early times (``view_points_bound_*.csv``), so that the top and its models read
every path out of a partition at least as slow for setup, and as fast for hold, as the bound makes it.

The grade's layouts meet the bound at SS and FF in func and shift: setup +10.8 ps at SS in func, +366.1 ps
in shift, hold +4.0 ps at FF in both, at ``u_partition2/u_history1`` write data. The grade's views and its
top models read no pin or port better than flat timing (``make boundary-compare``, ``make
handoff-compare-1ghz``).

Power grid
----------

At 1.1's pitch of 12 um for the M8 and M9 straps, each 16 um VSS pad met one VSS strap and each VDD pad
two (216 against 450 feed points). The grade's straps stand at an 8 um pitch, 1.6 um wide with 2.4 um
between the nets, with the M9 pattern placed so that every pad of either net has two straps of its own net
under it: 450 VDD and 432 VSS feed points (``signoff/prc_top_1ghz.bumps.toml``). The partitions' M5 pins
and the banks' connections are unchanged.

Clock trees
-----------

Both levels use the 1.1 tree below the root, BUFx4f and BUFx6f, with BUFx12f at the root: 949 tree buffers
in the partition and 525 at the top. A partition trial with the 1.0 buffers, BUFx8 and BUFx12f
(``GRADE=build/grade-cts GRADE_CLOCK_BUFFERS=BUFx8_ASAP7_75t_L,BUFx12f_ASAP7_75t_L``), took the partition's
power at TT from sign-off's workload (``--only power`` on a copy of the configuration):

.. list-table::
   :header-rows: 1

   * - partition tree
     - tree buffers
     - placed cells
     - flow setup / hold
     - tree power
     - standard-cell power
   * - BUFx4f, BUFx6f (the grade)
     - 949
     - 33,008
     - +26.8 / +10.3 ps
     - 1.940 mW
     - 7.646 mW
   * - BUFx8, BUFx12f (trial)
     - 589
     - 32,810
     - +44.2 / +10.5 ps
     - 1.979 mW
     - 7.704 mW

The stronger buffers save 360 tree buffers and 198 cells and leave 17 ps more setup in the flow's own
timing, but cost 0.06 mW (0.8%). The grade keeps BUFx4f and BUFx6f at both levels, since its partition
signs off with them and the top's tree serves the top's power as in 1.1; the partition's trial was not
taken to sign-off.

Vt mix
------

.. list-table::
   :header-rows: 1

   * - level
     - placed standard cells
     - SLVT
     - share
   * - partition
     - 33,008
     - 3,200
     - 9.7%
   * - top
     - 19,723
     - 1,256
     - 6.4%

Flops and clock buffers are LVT. SLVT comes from synthesis at the grade's period and from the repairs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - flow, setup / hold
     - +26.8 / +10.3 ps
     - +54.3 / +7.8 ps
   * - flat timing (both levels), setup SS func / hold FF
     - +26.8 / +7.8 ps
     -
   * - cells: hold buffers, slew repair, setup buffering, rebuilt logic
     - 1,369, 1,202, 955, 385
     - 1,365, 2,019, 1,657, 31

Record
------

The grade's rows in ``runs/signoff.csv`` come from ``--record`` runs of these layouts limited to the checks
that give figures (``--only design,structure,size,placement,grid,routing,power,slack,bench,sdc,exceptions,
constrained``): partition setup +36.1 ps at SS and hold +9.2 ps at FF, 41.303 mW; top setup +82.3 ps and
hold +7.1 ps, 221.47 mW with its partitions.

Energy per cycle
----------------

Standard-cell power at TT on sign-off's workload, as energy per core cycle (power times the period,
leakage apart in mW), against 1.1's: the partition from the working checkout's sign-off runs of
``prc_partition_r11`` and ``prc_partition_1ghz``, the top from the run of ``prc_top_r11`` on the completed
views (runs/views-2) and the grade top's record run (``flow/energy_per_cycle.py``; ``make energy-1ghz`` runs
the same comparison in the release). Classes under 0.01 pJ are left out.

.. list-table::
   :header-rows: 1

   * - class
     - partition 850 MHz
     - partition 1 GHz
     - top 850 MHz
     - top 1 GHz
   * - logic
     - 1.619 pJ
     - 1.475 pJ (-8.9%)
     - 0.769 pJ
     - 0.731 pJ (-4.9%)
   * - flops
     - 3.543
     - 3.336 (-5.8%)
     - 3.328
     - 3.252 (-2.3%)
   * - clock tree
     - 1.917
     - 1.937 (+1.1%)
     - 1.725
     - 1.586 (-8.1%)
   * - slew and capacitance repair
     - 0.542
     - 0.465 (-14.2%)
     - 0.665
     - 0.755 (+13.6%)
   * - setup buffering
     - 0.165
     - 0.214 (+29.7%)
     - 0.115
     - 0.295 (+156%)
   * - hold buffers
     - 0.016
     - 0.018 (+14.4%)
     - 0.017
     - 0.025 (+50.2%)
   * - standard cells
     - 7.915
     - 7.588 (-4.1%)
     - 7.098
     - 7.113 (+0.2%)
   * - leakage, standard cells
     - 0.034 mW
     - 0.057 mW
     - 0.024 mW
     - 0.045 mW

Causes of the classes over 10%:

- Setup buffering, partition +30% and top +156%: the grade's repairs work under the crosstalk bound, the
  top with 50 ps in hand, and buffer the long paths out of the partitions and to the ports, many in SLVT
  (the top's setup buffers leak ten times 1.1's).
- Hold buffers, +14% and +50%: the repairs keep hold at FF with each net's coupling at none, which makes
  early paths faster than the nominal wires that 1.1 repaired on (1,369 against 1,021 in the partition,
  1,365 against 1,116 at the top).
- Slew and capacitance repair, partition -14%: the netlist synthesized at 1.000 ns drives its loads with
  larger cells, so the repair buffers fewer nets (1,204 against 1,353); top +14%: more nets buffered
  (2,019 against 1,737) where the repairs under the bound sized drivers down behind new buffers.
- Classes of a few thousandths of a pJ (scan output buffers, the partitions' clock delay cells, rebuilt
  logic at the top) move by more than 10% but add up to under 0.01 pJ.

Logic and flops take 2 to 9% less energy per cycle at 1 GHz. The workload does the same work in more core
cycles (103,814 against 95,531, since the AHB side keeps its 4 ns clock and the core waits more cycles for
it), so each cycle carries less activity. SLVT doubles the standard cells' leakage, which stays under 1%
of their power at TT.
