Partition views that read no pin better than flat timing
========================================================

Release 1.1's ``make signoff`` ended with exit 2 for ``boundary-compare`` alone: the top read
``u_partition3/wr_data[122]`` 0.6 ps better at SS from the partition's view than flat timing did, against a
bar of 0.5 ps. The views are what the top signs off with and what chip integration times the block with, so
the fix is in how they are made.

Cause
-----

The timing-model writer times every output on a full grid of 8 clock slews (0, 5, 10, 20, 40, 80, 160 ps and
the clock pin's limit) by 8 loads (the pin's own capacitance, then 2.88 fF doubling to 184.32 fF), keeps
only some of the points, and then shifts each table by the largest error of interpolating its kept points
at the grid: late tables up, early tables down. We found this by timing every output on the whole grid
ourselves: every point that the writer keeps is our timing plus that shift, to within 0.008 ps at SS,
0.006 ps at TT and 0.044 ps at FF. The writer's output tables carry no derates and ignore the constraints'
loads, and its early tables are the groups with an ``sdf_cond``.

Between the grid's points the shift does not hold, so the thinned tables are a weakness of their own. At
``wr_data[122]`` they were not what failed, though. Traced stage by stage at SS in func:

.. list-table::
   :header-rows: 1

   * - timing
     - arrival at the first top load
     - slew there
     - that buffer's delay
   * - 1.1 view
     - 663.424 ps
     - 128.18 ps
     - 65.304 ps
   * - view completed on the full grid
     - 663.157 ps
     - 128.48 ps
     - 65.360 ps
   * - flat
     - 663.235 ps
     - 132.36 ps
     - 66.090 ps

The writer's view was already 0.19 ps late at this load (22.2 fF). What made the pin read better was the
slew: with a view, the top times the wire behind the pin from the table's transition as a ramp, while flat
timing carries the driver's own waveform through the partition's wire and the top's together. The load
then sees an edge 3.9 ps (3%) faster, and the top's buffer reads 0.73 ps quicker.

Fix
---

``flow/view_points.tcl`` times every output of the partition's final database at every clock slew and
load of the full grid and half way between (15 x 15 points), in a session of its own for each corner,
from the same parasitics and constraints as the view. ``flow/complete_view.py`` checks every kept point
of the writer's view against that timing with the writer's shift (it fails on any point off by over
0.05 ps, a missing point, an unparsed line or a thinned check table), then writes each clock-to-output
table on the full grid, shifted so that its interpolation at the half-way points reads no better than the
timing, rounded outward to 0.01 ps. Every transition table of an output is written 10% slower for late
and 10% faster for early, which covers the ramp's 3% with room. Setup, hold, pulse width and clock-tree
tables keep every point of their axes in all three corners and are left as written.

The step runs after the writer in 1.1's and the grade's builds (``partition_views`` in flow/r11.mk).
Release 1.0's views stay as written, so that 1.0 rebuilds byte for byte. The 1.0 ECO views are not
corrected.

Results
-------

The comparison of the views against flat timing on 1.1's layouts, before and after, with the top laid out
on the views it is timed with (``make flat-timing boundary-timing boundary-compare``):

.. list-table::
   :header-rows: 1

   * - case
     - 1.1 views and top (release-6)
     - completed views, 1.1 top
     - completed views, top laid out again on them
   * - SS func, into / out of a partition
     - +0.2 / +0.6 ps
     - +0.2 / -0.4 ps
     - +0.2 / -0.5 ps
   * - SS shift, into / out of
     - +0.2 / +0.6 ps
     - +0.2 / -0.4 ps
     - +0.1 / -0.5 ps
   * - FF func, into / out of (port paths, bar 5 ps)
     - -0.1 / +3.0 ps
     - -0.1 / +2.6 ps
     - -0.1 / -0.0 ps
   * - verdict
     - FAIL, 2 pins
     - PASS
     - PASS

Positive readings are the views better than flat. The completion alone, without the transition margin,
read +0.8 ps at ``wr_data[122]``, since it removes the writer's shift that had hidden most of the ramp's
error. The completed tables are shifted by at most 0.78 ps (late fall transitions between 11.52 and
23.04 fF) and the SS view grows from 1.09 to 1.31 MB.

The 1.1 partition's layout is unchanged byte for byte (``make release-1.1-partition``). The 1.1 top is laid
out again on the completed views, and its layout changes: 19,050 placed cells against 18,967 (hold buffers
1,116 against 1,244, setup buffering 1,452 against 1,198), as the repairs meet the slower transitions out of
the partitions. Flat timing of that build reads setup +53.1 ps at SS and hold +9.1 ps at FF in func and
shift (release-6: +53.1, +9.1 and +7.2 ps). This new 850 MHz top is part of release 1.2. These figures come
from the working checkout's build at the commit that adds this record.

Sign-off's whole run of ``prc_top_r11`` on that layout (``-j 5``, about 45 minutes) passed 29 checks and
failed only its record, whose setup slack had moved from +164.1 to +195.2 ps; ``--record --only slack``
renewed the row in ``runs/signoff.csv`` (hold +2.8 ps at FF, on ``scan_in[16]`` into
``u_bank_writer.g_gather[3].u_gather.skid_data[112]``, against +7.2 ps before). Power was 189.59 mW against
189.52 mW.

Bad input
---------

``make check-view-case`` gives the completion a view cut down to ``clk`` and ``wr_data[122]``
(tests/cases/thinned_view.lib) with timing of which one kept point is 0.2 ps late
(tests/cases/perturbed_view_points.csv). That point changes the writer's shift of its whole table, and the
step fails on all 30 kept points of it: ``COMPLETE VIEW FAIL: 30 points of the view differ``.

Weaknesses
----------

- The tables are bounded at the half-way points, not proven between them.
- The 10% transition margin is a margin over one measured pin's 3%, not a bound from the waveforms.
- At FF one kept point (``wr_data[109]`` at 92.16 fF) matches the timing to 0.044 ps against the 0.05 ps
  tolerance.
- The full slew axis is the union of the view's own slew axes, so a slew point that the writer dropped from
  every table would not be noticed.
