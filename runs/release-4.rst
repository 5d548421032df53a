Release 1.0: clean rebuild, four sign-offs at the release bars
==============================================================

``make signoff THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` on a fresh clone of commit ``350c554``
with an empty build folder, beside the working checkout so that the lock check could compare the limits
with the issued copies, from 01:59 to 05:42 (223 minutes, with a CI run beside it for 35 of them): the
flow and the ECO of both levels to GDS from the committed files, sign-off's whole run at the release bars
on ``prc_partition``, ``prc_top``, ``prc_partition_eco`` and ``prc_top_eco`` in that order, the own checks
on the frozen and the ECO build with their bad inputs, the mutant proofs, the hand-off views and their
comparison with flat timing, and the unit benches and the partition's inside checks with their mutants.
The target ended with exit 2 (``make: *** [Makefile:345: signoff] Error 1``), because two of the four
sign-off runs failed at the release bars. Every own check passed. The final DEF of all four layouts and the
GDS of both tops equal, byte for byte, those of the working checkout's build at ``24b3c14`` and those of
runs/release-3.

Sign-off at the release bars
----------------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (func, shift)
     - hold at FF
     - IR drop
   * - ``prc_partition``
     - SIGNOFF PASS, 29 passed (lock included)
     - +101.0 ps, +4,620.8 ps
     - +8.4 ps
     - 0.370%
   * - ``prc_top``
     - SIGNOFF PASS, 30 passed
     - +159.3 ps, +240.9 ps
     - +7.3 ps
     - 2.180%
   * - ``prc_partition_eco``
     - SIGNOFF FAIL, 29 passed, failed: frozen
     - +92.7 ps, +4,594.4 ps
     - +8.6 ps
     - 0.372%
   * - ``prc_top_eco``
     - SIGNOFF FAIL, 30 passed, failed: levels
     - +149.9 ps, +231.6 ps
     - +7.6 ps
     - 2.187%

Every other figure equals runs/release-3, with one exception: 27,341 and 13,670 cells at synthesis, 32,157
and 30,493 placed (30,501 after the ECO), 123,005 over all levels, 0 DRC violations, LVS passed. Sign-off
counts the top's ECO as 8 cells added, 0 removed, 16 resized and 6 moved, and its frozen check passes with
the six moved cells excepted. Mutants at the top catch 26 of 30 and 19 of 20. In ``prc_partition`` they
caught 28 of 30 and 18 of 20, one fewer than in every earlier run: mutant 5
(``prc_operand_select.sv:139``) is set aside there by sign-off's analysis, which did not finish in this
run, so it counted as a survivor. ``prc_partition_eco`` set it aside as before (29 of 30). It is now
proved to leave every valid product's operands unchanged (runs/bench-5).

The two failures have one cause. The partition's ECO changes no cell, so its final DEF is the frozen one
byte for byte, and sign-off's frozen check stops::

    ERROR frozen       0 of 1 items passed, 102 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The top's levels check needs the partition's run to say PASS::

    FAIL  levels       0 of 1 items passed, 0 s
            fail prc_partition: build/signoff/prc_partition_eco/report.json says FAIL

The refusal follows the file's bytes, not the layout: the same DEF with one blank line added passed all
six frozen items in a diagnostic run (``--only frozen`` with its own output folder), which is not used.
The item stays in ``signoff/pending`` with a reason that starts with 'tool:', and ``eco/check_kept.py``
stands in for it.

Own checks
----------

All passed. Each of the 28 bad inputs failed as it should, both proof counter-cases ended in a
counterexample, and each of the six written mutants of the unit benches and the partition's checks was
caught.

.. code-block:: text

    FLAT PASS ss func: setup +89.8 ps, hold +22.4 ps, no violating endpoint
    FLAT PASS ss func: setup +74.3 ps, hold +23.1 ps, no violating endpoint
    FLAT PASS ff func: setup +373.9 ps, hold +7.3 ps, no violating endpoint
    FLAT PASS ff func: setup +368.1 ps, hold +7.7 ps, no violating endpoint
    CLOCKS PASS at ss: every partition within 30 ps of the top
    IR BUDGET PASS: every rail within 3%
    BANNED PASS: no instance of the 51 banned cells in 2 netlists
    CHANGES PASS: 0.00% within 4%
    CHANGES PASS: 0.08% within 4%
    KEPT PASS: build/eco/prc_partition/final.def equals build/flow/prc_partition/final.def (...)
    TURNAROUND PASS: worst 22217 cycles = 26.13 us at 1.176 ns, within 30 us
    PROOF PASS readout (495 s)
    PROOF PASS bypass (210 s)
    PROOF PASS history (24 s)
    UNIT PASS prc_counter: 4394713 cycles
    CHECKS PASS: 2 reset releases, 30337 open and 5610 closed compute clock cycles, 928 step changes

The first of each pair of flat timing lines is the frozen build and the second the ECO build at the
updated RC. Scan shift found 0 wrong bits in every chain of both levels, and the reset state check found
every control output known after reset at both levels.

Hand-off views
--------------

``make handoff`` wrote 222 files into ``build/handoff``. ``make handoff-compare`` compared the top's SS,
TT and FF models port by port with flat timing of the ECO build, setup and hold at each:

.. code-block:: text

    case           ports      most at                  least at
    ss_func_setup    514     +0.09 scan_in[9]         -79.28 ahb_hresetn
    ss_func_hold     513     +0.00 wt_ready           -52.99 scan_out[17]
    tt_func_setup    514     +0.08 scan_in[9]         -59.90 ahb_hresetn
    tt_func_hold     513     +0.01 ahb_hsize[0]       -19.93 scan_out[8]
    ff_func_setup    514     +0.06 scan_in[6]         -50.17 ahb_hresetn
    ff_func_hold     513     +0.01 snd_data[9]        -28.95 scan_out[6]
    TOP VIEWS COMPARE PASS: no port reads better from the model than flat by over 0.5 ps

Not run here: the proof ``bypass_weight`` and the unit mutant ``gate_valid_dest``, which were added after
``350c554`` and were run in the working checkout (runs/bench-5). The memories' typical-only views make the
timing of paths through them, the power and the IR drop estimates.
