Release 1.1: second build, clean rebuild at the release bars
============================================================

``make signoff THREADS=6 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` on a fresh clone of commit ``a4df0c9``
with an empty build folder, beside the working checkout so that the lock check could compare the limits
and the bench with the issued copies, with no other run beside it (only reads of its outputs), from 02:28
to 04:20 (112 minutes): synthesis of the frozen netlists, the 1.1 layouts of both levels on the updated
kit, sign-off's whole run at the release bars on ``prc_partition_r11`` and then ``prc_top_r11``, the own
checks on the 1.1 build with their bad inputs, 1.0's layouts rebuilt for the byte comparison, the power by
class of the 1.0 ECO build and of 1.1, the hand-off views of both releases with their comparison, the
abstracts against 1.0's, the mutant proofs, the unit benches and the partition's inside checks. The
target ended with exit 2 (``make: *** [Makefile:350: signoff] Error 1``), because one own check,
``boundary-compare``, failed (below). Every other part passed.

The 1.1 final DEFs of both levels equal those of the working checkout's build at ``af54c6b`` byte for
byte (runs/r11-4), whose top record run wrote the ``prc_top_r11`` row of ``runs/signoff.csv``; the
partition's final DEF also equals release-5's, whose record stands.

Sign-off at the release bars
----------------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (func, shift)
     - hold at FF (func, shift)
     - IR drop (VDD, VSS)
     - power at TT
   * - ``prc_partition_r11``
     - SIGNOFF PASS, 29 passed (lock and record included)
     - +64.5 ps, +4,569.2 ps
     - +8.7 ps, +8.7 ps
     - 0.274%, 0.330%
     - 35.431 mW, 28.667 mW of it in the memories
   * - ``prc_top_r11``
     - SIGNOFF PASS, 30 passed (levels and record included)
     - +164.1 ps, +510.4 ps
     - +7.6 ps, +7.2 ps
     - 1.997%, 2.173%
     - 189.520 mW, 183.523 mW of it in the memories and partitions

Both had 0 DRC violations, 0 router violations, LVS passed, and gate-level runs 24 of 24. Coverage 96.4%
lines and 95.3% branches in the partition, 96.6% and 96.2% at the top. Mutants caught 29 of 30 (3 proved
equivalent, mutant 5 set aside with the configuration's three times the analysis time) and 18 of 20 in
the partition, 26 of 30 and 19 of 20 at the top. Placed standard cells without taps, end cells, fill and
decap: 31,597 and 18,967. The top's worst hold in shift, +7.2 ps, is the tester reset's input path of the
path record in runs/r11-4.

Targets of 1.1
--------------

.. list-table::
   :header-rows: 1

   * - target
     - 1.0 ECO build
     - 1.1
     - verdict
   * - placed cells, top (at most 22,000)
     - 30,501
     - 18,967 (1,244 hold, 1,808 slew, 1,198 setup buffers)
     - met
   * - placed cells, partition (at most 31,000)
     - 32,157
     - 31,597 (1,021 hold, 1,353 slew, 717 setup buffers)
     - missed by 597
   * - standard-cell power at TT, top (10% below)
     - 6.802 mW
     - 5.998 mW, 11.8% below
     - met
   * - standard-cell power at TT, partition (5% below)
     - 6.977 mW
     - 6.764 mW, 3.1% below
     - missed
   * - hold at FF, flat (no thinner than +7.3 ps)
     - +7.7 ps
     - +9.1 ps in func, +7.2 ps in shift
     - path record (runs/r11-4)

Power by class, in mW (``make power-classes``; 1.0's ECO build signed off for power again at the updated
kit by ``make baseline-power`` in this run):

.. list-table::
   :header-rows: 1

   * - class
     - partition 1.0 ECO
     - partition 1.1
     - top 1.0 ECO
     - top 1.1
   * - flops
     - 3.012 (5,869)
     - 3.029 (5,869)
     - 2.672 (5,203)
     - 2.839 (5,203)
   * - clock tree
     - 1.856 (622)
     - 1.632 (793)
     - 1.601 (410)
     - 1.406 (545)
   * - memory clock buffers
     - 0.065 (4)
     - 0.052 (4)
     - 0.058 (4)
     - 0.052 (4)
   * - partition clock delay
     - 0.000 (0)
     - 0.000 (0)
     - 0.012 (4)
     - 0.012 (4)
   * - clock gates
     - 0.030 (88)
     - 0.031 (88)
     - 0.007 (17)
     - 0.007 (17)
   * - logic
     - 1.324 (20,909)
     - 1.387 (21,364)
     - 0.384 (8,132)
     - 0.646 (8,339)
   * - port buffers
     - 0.015 (381)
     - 0.014 (382)
     - 0.322 (497)
     - 0.327 (513)
   * - scan output buffers
     - 0.001 (4)
     - 0.000 (4)
     - 0.003 (3)
     - 0.002 (3)
   * - slew and capacitance repair
     - 0.018 (120)
     - 0.464 (1,353)
     - 1.075 (6,543)
     - 0.596 (1,808)
   * - wire length repair
     - 0.000 (0)
     - 0.000 (0)
     - 0.004 (102)
     - 0.000 (0)
   * - setup buffering
     - 0.620 (2,711)
     - 0.141 (717)
     - 0.462 (3,656)
     - 0.083 (1,198)
   * - setup logic rebuilt
     - 0.024 (332)
     - 0.000 (0)
     - 0.021 (315)
     - 0.013 (86)
   * - hold buffers
     - 0.013 (1,115)
     - 0.014 (1,021)
     - 0.180 (5,612)
     - 0.013 (1,244)
   * - standard cells
     - 6.977
     - 6.764
     - 6.802
     - 5.998
   * - memories
     - 9.667
     - 9.667
     - 9.797
     - 9.799
   * - leakage of the standard cells
     - 0.035
     - 0.034
     - 0.034
     - 0.024

Decap and fill draw no power in sign-off, since the kit gives them no Liberty view; the decap share of
the rows is recorded in runs/recovery-1. Each figure is internal, switching and leakage power together, with the cell count in brackets.

Own checks
----------

.. code-block:: text

    chain 0: 1467 flops, 1478 bits checked, 0 wrong
    chain 0: 1467 flops, 3460 bits checked, 0 wrong
    chain 18: 283 flops, 4644 bits checked, 0 wrong
    RESET PASS prc_partition: control outputs known and at their reset values for 400 cycles after release
    RESET PASS prc_top: control outputs known and at their reset values for 400 cycles after release
    SLVT PASS: every level within 25%
    CHECK PASS floorplan of prc_top: partitions 2x2, banks in the spine, ports on their edges
    TURNAROUND PASS: worst 22217 cycles = 26.13 us at 1.176 ns, within 30 us (build/bench-four-state/+test=stall,+seed=1.log)
    CLOCKS PASS at ss: every partition within 30 ps of the top
    CLOCKS PASS at ff: every partition within 30 ps of the top
    FLAT PASS ss func: setup +53.1 ps, hold +23.4 ps, no violating endpoint
    FLAT PASS ss shift: setup +522.6 ps, hold +14.5 ps, no violating endpoint
    FLAT PASS ff func: setup +365.6 ps, hold +9.1 ps, no violating endpoint
    FLAT PASS ff shift: setup +802.0 ps, hold +7.2 ps, no violating endpoint
    VDD: partition 0.27% + top 2.00% = 2.27%, within 3%
    VSS: partition 0.33% + top 2.17% = 2.50%, within 3%
    IR BUDGET PASS: every rail within 3%
    BANNED PASS: no instance of the 51 banned cells in 2 netlists
    POWER CLASSES DONE prc_partition_r11: 75124 instances in 16 classes, standard cells 6.7640 mW of 16.4310 mW
    POWER CLASSES DONE prc_top_r11: 88803 instances in 19 classes, standard cells 5.9975 mW of 15.7963 mW
    HANDOFF DONE: 223 files in build/handoff-r11
    ABSTRACT PASS: prc_partition, 390 pins and 515 shapes alike
    ABSTRACT PASS: prc_top, 523 pins and 968 shapes alike
    PROOF PASS readout (358 s)
    PROOF PASS bypass (188 s)
    PROOF PASS history (18 s)
    PROOF PASS bypass_weight (113 s)
    CASE PASS readout_case: failed assertion readout_miter._witness_.check_225 at readout_miter.sv:97.13-97.51 step 21 (6 s)
    CASE PASS history_one: failed assertion partition_operands._witness_.check_318 at partition_operands.sv:314.17-314.55 step 41 (376 s)
    UNIT PASS prc_counter: 4394713 cycles
    UNIT PASS prc_weight_registers: 799306 entries compared in 200000 cycles, 337700 writes refused
    CHECKS PASS: 1 reset releases, 25530 open and 5282 closed compute clock cycles, 768 step changes
    CHECKS PASS: 2 reset releases, 30337 open and 5610 closed compute clock cycles, 928 step changes

Every bad input failed as it should (27 cases), the proof counter-cases ended in a counterexample,
and the written mutants of the unit benches and of the partition's inside checks were caught.

``boundary-compare`` failed::

    ss_func        out of     +213.8    +207.4  +0.6 ps by slack at u_partition3/wr_data[122]
    ff_func        out of      +22.3     +22.3  +3.0 ps by slack from the reference at u_partition2/scan_out[1]
    ss_func: u_partition3/wr_data[122] reads +0.6 ps better from the views than flat, by its slack
    ss_shift: u_partition3/wr_data[122] reads +0.6 ps better from the views than flat, by its slack
    BOUNDARY COMPARE FAIL: 2 pins or cases read better from the views than flat by over 0.5 ps on register paths or 5.0 ps on port paths, or lack a path

``wr_data[122]`` is the timing-model writer's thinned load points (runs/r11-2), on the same partition
views as release-5; the top's new loads moved the pins that fall between the kept points. The port paths
now read within 3.0 ps. The item is in signoff/pending.

Hand-off
--------

``make handoff`` wrote 223 files into ``build/handoff-r11``. The top's models against flat timing, model
slack less flat slack (``make handoff-compare``)::

    case           ports      most at                  least at
    ss_func_setup    514     +0.10 scan_in[10]        -73.29 rst_n
    ss_func_hold     513     +0.00 ahb_haddr[11]      -52.79 scan_out[7]
    tt_func_setup    514     +0.09 scan_in[5]         -54.92 rst_n
    tt_func_hold     513     +0.01 snd_valid          -29.99 scan_out[12]
    ff_func_setup    514     +0.07 scan_in[10]        -44.81 rst_n
    ff_func_hold     513     +0.01 ahb_haddr[8]       -26.11 scan_out[5]
    ss_shift_setup   514     +0.09 scan_in[6]         -72.79 ahb_hresetn
    ss_shift_hold    514     +0.00 ahb_haddr[11]      -52.79 scan_out[7]
    tt_shift_setup   514     +0.09 scan_in[9]         -54.35 ahb_hresetn
    tt_shift_hold    514     +0.01 snd_valid          -29.99 scan_out[12]
    ff_shift_setup   514     +0.07 scan_in[10]        -44.20 ahb_hresetn
    ff_shift_hold    514     +0.01 ahb_haddr[8]       -26.11 scan_out[5]
    TOP VIEWS COMPARE PASS: no port reads better from the model than flat by over 0.5 ps

``make handoff-compare-1.0`` passed as well on the 1.0 ECO build, and ``make check-abstracts`` found the
1.1 abstracts equal to 1.0's.

Release 1.0's layouts
---------------------

``make release-1.0-layouts``, rebuilt from this commit's scripts::

    build/flow/prc_partition/final.def: OK
    build/flow/prc_top/final.def: OK
    build/eco/prc_partition/final.def: OK
    build/eco/prc_top/final.def: OK

The figures that touch the memories rest on their typical-only views and are estimates there.
