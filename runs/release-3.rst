Release candidate: clean rebuild, four sign-offs, release bars
==============================================================

``make signoff THREADS=6 SIGNOFF_JOBS=6`` on a fresh clone of commit ``e3ebda0`` with an empty build folder
and an empty home folder, from 22:27 to 00:24 (117 minutes, of which the flow and the ECO took about 5):
synthesis and layout of both levels to GDS, the updated kit, the ECO of both levels, sign-off's whole run on
``prc_partition``, ``prc_top``, ``prc_partition_eco`` and ``prc_top_eco`` in that order, the own checks on the
frozen and the ECO build with their bad inputs, the mutant proofs, the hand-off views and their comparison
with flat timing. The target ended with exit 0. The lock check has no issued copies beside a clone and was
not applicable there.

``signoff run --release`` was run on each configuration in the working checkout, whose build gave the same
final DEF of all four layouts and the same GDS of both tops as the clone, byte for byte. Those runs were
made on commits ``061caf8`` to ``e3ebda0``, which change no file that sign-off reads.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - whole run (clone)
     - release bars (working checkout)
     - setup at SS (func, shift)
     - hold at FF
     - IR drop
   * - ``prc_partition``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (lock included)
     - +101.0 ps, +4,620.8 ps
     - +8.4 ps
     - 0.370%
   * - ``prc_top``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - +159.3 ps, +240.9 ps
     - +7.3 ps
     - 2.180%
   * - ``prc_partition_eco``
     - SIGNOFF OPEN, 28 passed, open: frozen
     - SIGNOFF FAIL, 29 passed, failed: frozen
     - +92.7 ps, +4,594.4 ps
     - +8.6 ps
     - 0.372%
   * - ``prc_top_eco``
     - SIGNOFF OPEN, 29 passed, open: levels
     - SIGNOFF FAIL, 30 passed, failed: levels
     - +149.9 ps, +231.6 ps
     - +7.6 ps
     - 2.187%

Every other figure equals runs/release-2 and ``runs/signoff.csv``: 27,341 and 13,670 cells at synthesis,
32,157 and 30,493 placed (30,501 after the ECO), 123,005 over all levels, 0 router and 0 DRC violations,
LVS passed, coverage 96.4% and 95.3% in the partition and 96.6% and 96.2% at the top, mutants 29 of 30 and
18 of 20 in the partition and 26 of 30 and 19 of 20 at the top. Sign-off counts the top's ECO as 8 cells
added, 0 removed, 16 resized and 6 moved, and its frozen check passes with the six moved cells excepted.

Both ECO configurations fail for one cause. The partition's ECO changes no cell, so its final DEF is the
frozen one byte for byte, and sign-off's frozen check stops::

    ERROR frozen       0 of 1 items passed, 13 s
            error run: frozen.start is the final layout itself

This was tried again with sign-off 1.6d and stands in ``signoff/pending`` with a reason that starts with
'tool:'. ``eco/check_kept.py`` stands in for it and finds the two layouts equal. The top's levels check
needs the partition's run to say PASS::

    FAIL  levels       0 of 1 items passed, 0 s
            fail prc_partition: build/signoff/prc_partition_eco/report.json says FAIL

In a whole run without the release bars both are OPEN, and the release bars allow nothing open.

Own checks
----------

All passed in the clone. Each of the 28 bad inputs failed as it should, and both proof counter-cases ended
in a counterexample.

.. list-table::
   :header-rows: 1

   * - check
     - frozen build
     - ECO build (updated RC)
   * - flat timing across the levels, SS func and shift
     - setup +89.8 ps, +247.8 ps
     - setup +74.3 ps, +237.2 ps
   * - flat timing across the levels, FF func and shift
     - hold +7.3 ps, +7.3 ps
     - hold +7.7 ps, +7.7 ps
   * - IR per rail, partition and top summed, within 3%
     - VDD 2.35%, VSS 2.55%
     - VDD 2.36%, VSS 2.56%
   * - clocks across the levels at SS, within 30 ps
     - clk spread 55.9 ps over all levels, every partition within 30 ps of the top
     - clk spread 60.0 ps, every partition within 30 ps of the top
   * - scan shift, reset state, SLVT share, floorplans, turnaround
     - pass (22,217 cycles, 26.13 us behind a stalled pass)
     - pass
   * - views against flat timing, per partition pin
     - within 0.5 ps (registers) and 5 ps (ports)
     - the same
   * - banned instances, cells changed, layout kept
     -
     - none; partition 0.00%, top 0.08% of 4%; partition equal to frozen
   * - mutant proofs
     - readout 226 s, bypass 149 s, history 7 s; both counter-cases found
     - the same RTL

Hand-off views
--------------

``make handoff`` wrote 222 files into ``build/handoff``. The top's models are written one corner a session.
The two inputs under a latency-free bound get their setup arcs on ``clk`` raised, as the log shows:

.. code-block:: text

    bound from rst_n to clk: 1176 ps, worst path 324.44 ps to u_reset_sync.u_test_reset/A
    latency of clk: 460.22 ps rising, 479.10 ps falling, partitions included
    bound ahb_hresetn clk setup_rising: +460.22 ps (largest latency 460.22 ps, ...)
    bound rst_n clk setup_rising: +465.10 ps (largest latency 460.22 ps, worst path 324.44 ps ...)

At TT both arcs were raised by 345.18 ps, and at FF by 280.67 ps. ``make handoff-compare`` then compared
the SS and FF models port by port with flat timing of the ECO build:

.. code-block:: text

    slack from the model less flat slack, each from its reference register, in ps
    case           ports      most at                  least at
    ss_func          514     +0.09 scan_in[9]         -79.28 ahb_hresetn
    ff_func          513     +0.01 snd_data[9]        -28.95 scan_out[6]
    TOP VIEWS COMPARE PASS: no port reads better from the model than flat by over 0.5 ps

The models written by the hand-off and by the comparison are the same files byte for byte. From the
top's timing reports at the updated RC (SS, func), the latency-free bound on ``rst_n``:

.. code-block:: text

    Startpoint: rst_n (input port)
    Endpoint: u_reset_sync.u_test_reset/A (internal path endpoint)
    ...
                                        1.1760   data required time
                                       -0.3253   data arrival time

From the IR reports of the ECO build: the top's VDD drops by 2.01% and its VSS by 2.19%, and the partition's
by 0.35% and 0.37%.

Not compared: the TT models and shift mode, the models' clock pin entries, and five inputs with no path
in func (three unread AHB inputs, ``scan_en``, ``test_mode``).

Seen in this run
----------------

The partition's ECO stage ran again before the own checks that read the ECO build and before the
hand-off (eight times), each time with the same result and no change to the final database. Its unchanged
database is a copy of the frozen one, which keeps the frozen file's date. The ECO stage's target is now
touched after the run (``387fccf``), and a second ``make eco-partition`` then does nothing.
