1.1: hold repairs without padding, and the second 1.1 top
=========================================================

Working checkout, from the release commit of 1.1 (``17cd501``, layouts of runs/release-5) to ``af54c6b``.
Each trial is ``make r11 R11=build/r11NAME THREADS=6`` in a build folder of its own, both levels from the
floorplan on (about 7 minutes). Every figure names its run. The release record of this build is
runs/release-6.

Cause: hold repairs that pad ends which meet their margin
---------------------------------------------------------

The top of release-5 held 4,400 hold buffers. Its repair on the extracted wires, with a margin of 8 ps,
found 3 ends under the margin at FF (``u_bank1.u_macro/wd_in[214]`` at +6.0 ps and two scan inputs at +7.6
and +7.7 ps) and inserted 522 buffers, after which the worst end read +13.0 ps (the stage's log, excerpt in
``tools/README.rst``). A timing session on the routed top before that stage (a probe, not kept in the
repository) counted the hold ends at FF by slack: 3 under 8 ps, 29 under 14 ps and 3,828 under 20 ps, with
most between 14 and 19 ps. The hold repair on global routes of the same top found 794 ends under its 6 ps
margin and inserted 3,815 buffers, leaving the worst end at +9.4 ps on its estimates.

Both repairs of the router pad ends that already meet the margin, unless told to repair only the ends that
miss it. That padding, not the ends under the margin, made most of the top's hold buffers.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - partition cells (hold, slew, setup)
     - top cells (hold)
     - result
   * - release-5
     - as released
     - 31,597 (1,021, 1,353, 717)
     - 22,123 (4,400)
     - 
   * - r11z
     - top: both hold repairs without padding, 8 ps on the extracted wires; partition as released (its
       final DEF equal byte for byte)
     - 31,597
     - 18,846 (1,123)
     - flat timing at FF +7.9 ps (func) and +7.7 ps (shift); sign-off ``--only
       slack,electrical,power,clocks``: setup +166.2 ps, hold at FF +6.2 ps
       (``u_bank2.rdata[169]`` to ``u_bank3.rdata[210]/SI``), 1.7 ps below the stage's own +7.9 ps;
       189.52 mW
   * - r11zp
     - r11z, and the partition's hold repairs without padding, 8 ps on its extracted wires
     - 31,014 (436, 1,355, 717)
     - 18,403 (777)
     - partition sign-off ``--only slack,electrical,power``: electrical FAIL, 6 pins over the 320 ps slew
       limit at SS (worst ``u_work_registers.g_entry[6].u_gate.u_icg/ENA`` at 402 ps), hold at FF +2.8 ps,
       35.434 mW against 35.431 mW released
   * - r11zc
     - r11zp, 10 ps at the top, limits repaired again behind each hold repair on extracted wires
     - 31,014
     - 18,515 (889)
     - the same slew fault: the hold repair had sized a slew buffer down to HB1xp67 on a 22 fF net (433 ps
       at SS on the final extraction), and the stage's estimate of the changed net read it under the limit
   * - r11zd
     - r11zc, the partition without HB1xp67 and HB2xp67 and with 1.0's BUFx8 and BUFx12f tree
     - 31,328 (337, 1,218, 1,383)
     - 18,589
     - the setup repair behind the partition's tree inserted 507 buffers, and 491 more on global routes
   * - r11ze
     - r11zc, the partition without HB1xp67 and HB2xp67
     - 31,663 (511, 1,332, 1,260)
     - 
     - partition hold +5.0 ps at FF on the final extraction, under the stage's 8 ps
   * - chosen (``af54c6b``)
     - the top of r11zc; the partition as released
     - 31,597
     - 18,967 (1,244)
     - below

The partition's trials moved its setup buffering by several hundred cells either way with each small
change ahead of it, and removing 585 hold buffers left its power where it was (35.434 against 35.431 mW,
r11zp). 1.1 keeps the released partition: its final DEF, GDS, SPEF, netlist and views are equal byte for
byte to release-5's, so its sign-off (runs/r11-3) stands. A top hold margin of 11 ps (19,057 cells) was
also built and not taken: it moved flat timing's worst hold at FF in shift from +7.2 to +7.0 ps, since that
path follows the port budget's reference, not the margin (below).

The chosen top
--------------

``make r11 THREADS=6`` at ``af54c6b``: on global routes 794 ends under 6 ps took 921 hold buffers (3,815
before); on the extracted wires 252 ends under 10 ps took 260. 18,967 placed standard cells (1,244 hold,
1,808 slew, 1,198 setup buffers); 1.0's four final DEFs rebuilt from ``af54c6b`` equal runs/release-4's
(``make release-1.0-layouts``).

``signoff run signoff/prc_top_r11.toml -j 12 --record``, 01:34 to 02:14, with the released partition's
run beside it in ``build/signoff``::

    SIGNOFF PASS prc_top_r11: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

setup +164.1 ps at SS, +510.4 ps in shift; hold at FF +7.6 ps in func and +7.2 ps in shift; IR drop
2.17%; 189.52 mW; mutants 26 of 30 and 19 of 20; runs/signoff.csv's 1.1 top row comes from this run.
Standard-cell power at TT (``make power-classes``): 5.998 mW against the 1.0 ECO build's 6.802 mW, 11.8%
below (release-5: 6.151 mW); the clock tree 1.406 mW, flops 2.839 mW, hold buffers 0.013 mW.

Own checks at ``af54c6b`` with ``CHECK_PARTITION=build/r11/prc_partition CHECK_TOP=build/r11/prc_top``:
flat timing PASS (SS func setup +53.1 ps, hold +23.4 ps; SS shift +522.6 / +14.5 ps; FF func +365.6 /
+9.1 ps; FF shift +802.0 / +7.2 ps), clocks across the levels PASS, scan shift through every chain PASS,
the four-state reset check PASS at both levels, the partition's abstract equal to 1.0's;
``boundary-compare`` FAIL on one pin, ``u_partition3/wr_data[122]``, 0.6 ps better from the SS view than
flat (the model writer's load points, signoff/pending); the port paths now read within 3.0 ps.

Path record: hold at FF in shift, +7.2 ps
-----------------------------------------

Sign-off and flat timing read the worst hold end of 1.1 at FF in shift on the tester's reset, ``rst_n``
through its port buffer, ``u_reset_sync.u_test_reset`` and two gates to ``u_reset_sync.plain[0]/D``, at
+7.2 ps, 0.1 ps thinner than 1.0's +7.3 ps. The capture side is the same in every reading (clock at the
register 281.9 ps, reconvergence credit 8.0 ps, library hold time 5.4 ps, required time 295.3 ps). The
launch is the port's minimum input delay of 0 ps at the register at the core clock's mean arrival: flat
timing takes that register's early arrival as 245.1 ps, while the top timed with the partition's views, as
its repair stages time it, takes 250.8 ps, so they read the path at +12.9 ps, over the 10 ps margin, and
no repair touches it. In release-5 the padding had placed buffers on this path (+9.1 ps). The path is a
tester input in shift, with no functional use, and it meets sign-off's limit. This record gives the reason
that the 1.1 targets ask for where hold at FF is thinner than 1.0's, and the figure stays in the README.

The frozen check, tried again
-----------------------------

``signoff run signoff/prc_partition_eco.toml --only frozen --out ...`` with signoff 1.6d at 00:17:
"frozen.start is the final layout itself", as before; the 'tool:' row stays.
