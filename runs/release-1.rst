Clean rebuild and sign-off
==========================

``make signoff THREADS=6 SIGNOFF_JOBS=6`` on a fresh clone of commit ``a49086c`` with an empty build
folder: synthesis, layout to GDS and views of the partition, synthesis and layout of the top, sign-off's
whole run on the partition and then on the top, and every own check with its bad input. It took 44 minutes
on 15 cores and ended without an error.

Both levels gave SIGNOFF PASS with the figures of runs/signoff-partition-2 and runs/signoff-top-2 to the
last digit (setup +101.0 and +208.2 ps at SS, hold +8.4 and +9.3 ps at FF, IR 0.370% and 2.180%, 27,341
and 13,670 cells at synthesis), so the layouts repeat from the committed files at a fixed thread count.
Sign-off's record check compared the partition's 16 figures with ``runs/signoff.csv`` and passed. The lock
check, which compares the limit files with their issued copies, found no issued copies beside the clone
and was not applicable there. It passed in the runs of the working checkout (runs/signoff-partition-2 and
runs/signoff-top-2).

Own checks, as in runs/checks-1::

   chain 0..3: 1467 to 1468 flops, 0 wrong (partition); 19 chains, 0 wrong (top)
   RESET PASS prc_partition, RESET PASS prc_top
   SLVT PASS: every level within 25%
   CHECK PASS floorplan of prc_top: partitions 2x2, banks in the spine, ports on their edges
   TURNAROUND PASS: worst 22217 cycles = 26.13 us at 1.176 ns, within 30 us
   CLOCKS PASS at ss and at ff: every partition within 30 ps of the top
   FLAT PASS ss func: setup +89.8 ps, hold +28.7 ps; ff func: setup +376.0 ps, hold +9.1 ps
   IR BUDGET PASS: VDD 2.35%, VSS 2.55%, within 3%

Each of the 18 bad inputs failed with its expected message. Continuous integration (``.ci/run``) passed
on another clean clone of the same commit in 15 minutes, with sign-off's coverage at both levels.
