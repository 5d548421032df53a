Design review
=============

The plan of Pukaki-PRC, four tone-group partitions around a spine of weight banks, was checked before
design work by working concrete cases through it: the memory and pin counts against the floorplan, the
timing budgets across the clock boundaries, the clock, reset and power plans, and the design's own
hazards. Every finding below has a failing case that can be shown, and every fix is now part of the plan.
Bench runs are named by their plusargs, and flow and sign-off runs by the report that shows the result.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a seed and two Newton products, and both operand loads counted, the reciprocal square root
       is usable 10 cycles after the pivot register, one more than the Cholesky loop allows.
     - high
     - The seed table holds ``Y0`` and ``Y0³/2^11``. The Newton step then needs a single product, and the
       result is usable in cycle 6.
     - bench run ``test=workload``, with an assertion of at most 9 cycles from pivot to reciprocal and
       every reciprocal compared with the model
   * - R2
     - A pass fetched word 0 of set A while ``wt_ready`` was low, and set B was swapped in. The beamformer
       then received the previous frame's weights, and the next computation waited for the whole stall
       (a 29,000-cycle stall gave a turnaround of 46.7 us).
     - high
     - A pass binds to a set only when ``wt_valid`` rises with word 0. The beamformer must end each pass it
       has begun within 14,000 cycles, which keeps the turnaround within 30 us.
     - bench runs ``test=swap`` and ``test=stall`` (stalls just under and over the bound, with the
       turnaround measured)
   * - R3
     - Partitions 0 and 1 offer halves to the same bank in the same cycles. When the arbiter lowered
       ``wr_ready``, partition 1 saw it a cycle late and sent a half into a full gather register, so a word
       was lost and the set never completed.
     - medium
     - The ``ch_`` and ``wr_`` handshakes have a ready latency of one cycle, every receiver has a skid
       entry, and each gather register has a 256-bit word buffer behind it.
     - bench runs ``test=workload`` (partitions in lockstep, every word compared, an assertion that no beat
       meets a full receiver) and ``test=backpressure``
   * - R4
     - The memory models shipped with the kit OR each write into the old word and drive X while idle, so
       the fourth frame's history and the third weight set would differ from the model.
     - medium
     - Our own models of all three memories stand behind the wrappers, and read data is registered only
       in the cycle after a read.
     - bench run ``test=workload`` over at least five frames, and the four-state simulation after reset
   * - R5
     - Beat 1,023 could reach partition 3 in the cycle in which the slot advances. It was then written
       into the oldest slot, and group 127 was predicted from wrong data two frames later.
     - medium
     - The slot travels with each beat in ``ch_index[9:8]``.
     - bench run ``test=backpressure`` (back-to-back frames with random ``snd_valid`` gaps, group 127
       compared in every frame)
   * - R6
     - An AHB reset alone cleared the receiving end of the frame-done toggle, which then read as an
       event. ``FRAME_COUNT`` and the interrupt rose without a frame. A reset during a tap write cleared
       the held address and data while the core's synchronized request was still high, and lane 0 of row
       0 was overwritten with 0.
     - medium
     - Either reset clears both ends of every crossing. The reset state crosses in 2 flops against 3 for
       events, held data is not reset, and a dropped request writes nothing.
     - bench runs ``test=reset_core``, ``test=reset_ahb``, ``test=reset_both`` and ``test=sweep_tap``
       (each reset in every cycle of a tap transfer)
   * - R7
     - With a synchronizer on ``ahb_hresetn``, the slave was still in reset when the master's first NONSEQ
       address phase was sampled, and the write was lost with an OKAY response.
     - medium
     - ``ahb_hresetn`` is used as delivered and timed as an AHB input. The integrator must assert and
       release it synchronously to ``hclk``.
     - bench run ``test=reset_ahb`` (a write in the first cycle after the reset, then a read back)
   * - R8
     - After frame 4 was dropped, frame 5 was predicted from frames 5, 3 and 2 with taps meant for
       consecutive frames. For a channel turning 20 degrees a frame the error was 0.77 of the element,
       against 0.35 without prediction.
     - medium
     - A dropped frame clears the history depth, and the predictor passes ``H0`` through until three
       consecutive good frames are held.
     - bench run ``test=malformed`` (the next three weight sets compared), and the first three frames
       after reset in ``test=workload`` and ``test=reset_core``
   * - R9
     - A history memory has 267 signal pins on one edge and blocks M1 to M4. A 6 um channel holds 166 M3
       and 125 M5 tracks, about 212 after the router's adjustment, which left 55 nets without a track.
     - medium
     - The channels are 9 um wide, and the row is set back from the north edge so that nets leave each
       channel at both ends.
     - partition global route with no overflow, and its congestion map around the history memories kept
       in the run record
   * - R10
     - The 259 weight output pins need a horizontal layer on the east edge, and a 10 um channel has 208 M4
       positions.
     - medium
     - The pins are spread on M4 in the channel and on M6 above the neighbouring partitions, over about
       60 um centred on the channel, with their registers in the channel.
     - floorplan check of pin sides and layers in CI, and top global route with no overflow
   * - R11
     - Scaling the stock grid's drop of 1.3 to 2.7% at 1.6 W/mm² to the weight banks' 2.9 W/mm² gives 2.3
       to 4.8% at the top, above a top share of 2.0%, while a partition fed over its own M5 straps drops
       a few tenths of a percent.
     - medium
     - The 3% per rail is shared as 2.5% at the top and 0.5% in the partition.
     - sign-off IR check at both levels, and the check that the two drops add to at most 3%

Second reading of the plan
--------------------------

A second reading of the plan found five more cases. Their fixes are part of the Interface page and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A
     - The plan registered every top-level port with no logic before the register. With ``wt_ready``
       registered, the output register moves on one cycle after the beamformer lowers ready, so a word is
       skipped or sent twice. With the AHB address phase registered before it is decoded, the slave
       answers one cycle late and zero-wait register accesses fail.
     - high
     - ``wt_ready`` acts on the output registers in the cycle it arrives, and the address-phase signals
       are captured directly into the slave's address registers. The other ports keep a plain register
       next to their pins.
     - bench runs ``test=backpressure`` and ``test=ahb``
   * - B
     - With word 0 prefetched and offered before the beamformer raised ``wt_ready``, a swap either changed
       the word on ``wt_data`` while ``wt_valid`` was high, or sent word 0 of set A followed by the rest of
       set B.
     - high
     - Word 0 is offered only after ``wt_ready`` has been seen high, and the pass binds to the active set in
       the cycle in which ``wt_valid`` rises.
     - bench run ``test=swap``
   * - C
     - ``rst_n`` is asserted asynchronously, while the core's flops take their reset synchronously. The
       assertion can arrive at any point of a cycle, so some flops enter reset a cycle before others and
       some can go metastable.
     - medium
     - Two plain flops after the synchronizer make the assertion synchronous. Their two cycles are counted
       in the reset's minimum length.
     - bench runs ``test=sweep_tap`` and ``test=sweep_copy_core`` (the core reset in every cycle of a tap
       transfer and of a configuration copy)
   * - D
     - An AHB reset between the core's configuration request and its acknowledge cleared the AHB end of
       the copy, and the sequencer waited for an acknowledge that never came. No weight set followed
       until a core reset.
     - high
     - The sequencer continues with the last configuration it copied, or with the reset values if there
       was none, and computes the frame.
     - bench run ``test=sweep_copy_ahb`` (the AHB reset in every cycle of the copy)
   * - E
     - Nothing kept the frozen build's count of SLVT xp33 AND-OR-invert and OR-AND-invert cells and SLVT
       flops low. Above 4% of a level's instances, the ECO's swaps alone would break its change limit
       before any timing repair.
     - medium
     - The cells are counted at each level from the first synthesis on, and before the freeze those with
       slack are moved to LVT until they are at most 2% of the instances.
     - the cell count of each level's synthesis in the run records; the flow uses LVT cells only so far,
       so the count is 0 at both levels

The 1 GHz speed grade
---------------------

The grade brought five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The top's 24 VSS bumps each met one M9 strap while the 25 VDD bumps met two, so at 1 GHz the VSS
       drop scaled from 1.1 reached about 2.56% against the top's 2.5% share.
     - high
     - The grade's M8 and M9 straps stand at an 8 um pitch, placed so that every pad of either net meets
       two straps of its own net (432 VSS feed points against 216).
     - sign-off's IR check of ``prc_top_1ghz`` and ``make ir-budget`` on the grade (runs/grade-2)
   * - G2
     - The crossing bounds were written as 850 MHz numbers: at 1 GHz held AHB data could settle 352 ps after
       the core used it, and the AHB reset could lose a core cycle against the reset state.
     - high
     - Every bound is derived from the core period in the constraints, and the 850 MHz values are unchanged.
     - the timer's written constraints of both grades in func and shift (runs/grade-1) and sign-off's
       crossings and exceptions checks of both grades
   * - G3
     - The turnaround goal of the grade is a cycle count, 10,374, which a change of the RTL's schedule could
       exceed while the 30 us bound still holds.
     - medium
     - The grade keeps the RTL, and the bench measures the workload at 1.0 ns.
     - sign-off's goals check (``bench_turnaround_cycles``, 9,280) and ``make check-targets`` on the grade
       (stall case 22,228 cycles within 30 us)
   * - G4
     - A path record taken on the 850 MHz netlists would show where those netlists fail at 1 GHz, not where
       the grade's own synthesis does.
     - medium
     - The record places both the frozen netlists and the RTL synthesized at 1.000 ns, and its classes are
       those of the synthesized netlist.
     - ``make grade-paths`` (runs/grade-1)
   * - G5
     - Power compared in mW between the grades grows with the clock even where nothing changed.
     - low
     - Power is compared as energy per core cycle, by class, leakage apart, with the cause of every class
       over 10%.
     - ``make energy-1ghz`` (runs/grade-2)
