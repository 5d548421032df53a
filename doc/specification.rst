Specification
=============

Pukaki-PRC is the downlink precoder of one sector of the backhaul hub. After each sounding frame it takes
the channel estimates of 4 users on 8 antennas for 128 tone groups, predicts each group's channel one
frame ahead from the last three sounded frames, and computes regularized zero-forcing weights W = Ĥᴴ(ĤĤᴴ
+ αI)⁻¹ with every user's column scaled to unit power. The downlink beamformer reads the weights as a
stream. The block runs at 850 MHz on ASAP7, with a 250 MHz AHB-Lite slave for its registers.

The work is split into four identical tone-group partitions (``prc_partition``) of 32 groups each, placed
2x2 around a spine that holds the top level (``prc_top``). The top steers the sounding stream to the
partitions, keeps two weight sets in ping-pong banks, streams the active set to the beamformer and holds
the register slave and the frame sequencer. What the ports and registers do is defined in the Interface
page, and every computed bit in the Arithmetic page. This page explains how the design meets them and
derives its sizes and margins.

Data flow
---------

A sounding frame is 1,024 beats of 128 bits on the ``snd_`` port. The beats enter at the west edge, are
registered next to the pins, and travel along the channel between partitions 0 and 1 to the distributor
in the spine. The distributor counts beats and sends beat n to partition n/256, with the frame's history
slot, the local group and the beat in ``ch_index``. The partition writes the beat into that slot of its
three channel history memories at address 8l + b. For example, beat 3 of group 37 is frame beat 299. It
goes to partition 1 as local group 5, beat 3, and is written at address 43 of the slot.

When the last beat of a good frame has been accepted, the sequencer has ``ALPHA`` and ``CTRL`` copied
from the AHB domain, advances the slot and the history depth, and waits until no readout pass is still
reading the set it will overwrite. It then pulses ``ctl_start`` to all four partitions. The distributor
holds ``snd_ready`` low from the last beat until the computation has ended, because the next frame would
overwrite the oldest slot while it is being read.

Each partition works through its 32 groups in order. For each group it reads two rows of predictor taps,
reads the three history slots in parallel (one beat from each per cycle), and forms the predicted channel
in 1,024 bits of registers. It scales the group by a power of two, forms the loaded Gram matrix, factors
and inverts it, forms the weights and normalizes each user's column. Every product goes through the
partition's ``NUM_CMULT`` complex multipliers. Each user's word of a group leaves on the ``wr_`` port as
two 128-bit halves.

At the top, each partition port has a 128-bit gather register and a 256-bit word buffer. A complete word
is written into the inactive set, in the set's first bank for partitions 0 and 1 and its second bank for
partitions 2 and 3. The two partitions that share a bank are served round robin. Continuing the example,
the weights of group 37 are words 148 to 151, written by partition 1 at addresses 148 to 151 of the set's
first bank.

When all four partitions are idle and all 512 words are written, the sequencer swaps the sets, records
the turnaround, counts the frame and sets ``IRQ_STATUS.SWAP``. The readout streams the active set from
its two banks, one word a cycle, through a two-entry skid buffer to the output registers in the east
channel. A pass binds to the set that is active when ``wt_valid`` rises with word 0, and a swap during a
bound pass takes effect at the next pass.

The AHB slave holds the registers and serves ``TAP_DATA`` accesses to a partition's taps memory over a
request and acknowledge handshake. The partition serves them in cycles in which its computation does not
read the taps memory, which it does only at the start of each group.

Number formats
--------------

The Arithmetic page defines every format and rounding step, and the reference model follows it bit for
bit. In short, the channel estimates, predictor taps and output weights have 16 bits per part, and every
value inside the computation has 18 bits per part. Products of 18-bit operands are exact (37 bits per
part) and sums are kept exact in 44-bit accumulators until one rounding step per quantity, which rounds
half up and then saturates. Because every sum is exact up to its rounding, the hardware may add products
in any order, and we use that freedom to schedule the multipliers.

Before the Gram matrix each group is scaled by a power of two so that its largest part fills the fixed
formats that follow, and α is scaled with it. The column normalization removes the scale again, and the
output keeps its meaning for channels from full scale down to an RMS level of about 2^-8. The reciprocal
square root, used for the four pivots and the four column powers, is one table seed and one Newton step.

Schedule of a group
-------------------

The multipliers are full four-product complex multipliers with 18-bit operands, 3 cycles from their
operand registers to their result register. The predicted channel and the working registers reach the
operand registers through a registered pre-select of at most 8 inputs and a final select, which also
takes the bypasses. ``NUM_CMULT`` is set after the first synthesis to come nearest 25,000 cells per
partition. The turnaround below allows 2 or 3.

The table gives the complex products of each phase, counted from the Arithmetic page, and our cycle
estimates. The phases that stream products take about one cycle per product and multiplier plus their
fill. The Cholesky factor is bound by its chain of dependences instead and gains little from more
multipliers. All cycle figures are estimates until the RTL measures them in the bench run
``test=workload``.

.. list-table::
   :header-rows: 1

   * - phase
     - products
     - cycles, 1 multiplier
     - cycles, 2 multipliers
     - cycles, 3 multipliers
   * - prediction (depth 3)
     - 96
     - 100
     - 52
     - 36
   * - Gram matrix and loading
     - 80
     - 84
     - 44
     - 31
   * - Cholesky factor with 4 reciprocal square roots
     - 20
     - 80
     - 68
     - 66
   * - factor inverse and inverse Gram matrix
     - 36
     - 54
     - 42
     - 38
   * - weight product
     - 128
     - 130
     - 66
     - 45
   * - column normalization with 4 reciprocal square roots
     - 68
     - 84
     - 50
     - 39
   * - scaling, fill and drain between phases
     -
     - 20
     - 20
     - 20
   * - group
     - 428
     - 552
     - 342
     - 275
   * - frame (32 groups)
     -
     - 17,664
     - 10,944
     - 8,800
   * - frame time at 850 MHz
     -
     - 20.8 us
     - 12.9 us
     - 10.3 us

With fewer than three consecutive good frames the predictor passes ``H0`` through, and the prediction
phase shrinks to the 8 history reads and their latency. A group then takes about 300 cycles with two
multipliers.

Each pivot of the Cholesky factor waits for its own reciprocal square root. Counting from the pivot
register, it takes 7 cycles until the reciprocal is in the operand registers, 4 more for the column's
products and their rounding, and about 6 for the next pivot's squared terms and its rounding. Four pivots
of about 17 cycles give the 68 cycles of the table for two multipliers. The reciprocal square root itself
runs as follows, with the seed table holding both ``Y0`` and ``C`` = ``Y0³/2^11`` so that the Newton step
needs one product.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - pivot ``D`` in its register
   * - 1
     - normalized ``X``, shift ``s``, ``Y0[I]`` and ``C[I]`` registered
   * - 2
     - ``X`` and ``C[I]`` in the operand registers of multiplier 0
   * - 5
     - ``X·C[I]`` in the result register
   * - 6
     - ``Y1`` = 192 ``Y0`` − RND(``X·C``, 15), shifted by ``k`` and saturated, registered as ``R``
   * - 7
     - ``R`` in the operand registers of every multiplier

A usable result comes 6 cycles after the pivot register, 3 cycles inside the architecture's limit of 9.
Cycle 6 holds a 26-bit subtraction, a shift of up to five places and an 18-bit clamp, which is the
tightest logic of the unit.

Clocks and resets
-----------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - setup uncertainty
     - hold uncertainty
   * - core
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - 35 ps
     - 8 ps
   * - AHB
     - ``hclk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - 120 ps
     - 8 ps

The two clocks are asynchronous in both modes. Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0,
and mode ``shift`` holds both at 1. Each mode is timed at SS (0.63 V, 100 C) and FF, both with the kit's
one set of extraction rules (nominal RC), with 5% on-chip variation on cells and wires. The memories have a typical view only. Their delays
are derated by 10% instead, and every figure that rests on them is an estimate. The partition has only
``clk``.

Port budgets count from the mean clock arrival at the registers. The sounding input has 590 ps of
external delay, the weight output 470 ps and the AHB ports 1.8 ns. Each partition port has half the
period each way (588 ps), and the test ports 30% of the shift period. Every top-level port has its
register next to its pin in the channel or the spine. Two interfaces cannot keep the pin-to-register path
free of logic, because their handshakes have zero latency. ``wt_ready`` drives the hold enable of the 259
output registers in the same cycle, which leaves about 600 ps for a buffer tree over the channel. The AHB
address-phase signals are captured into the slave's own address registers, whose enable is decoded from
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` in the roughly 2 ns left of the ``hclk`` period.

Crossings
~~~~~~~~~

Every crossing is between ``hclk`` and ``clk`` at the top. The configuration is copied at frame start
under a synchronized request, tap accesses use a four-phase handshake with held data, and status uses
handshake or toggle synchronizers. Event and handshake synchronizers have three flops, and the
synchronizers that carry each domain's reset state to the other have two. The reset state therefore
always arrives first. Each crossing path keeps a bound on its data path alone
(``set_max_delay -ignore_clock_latency``), and no other exception crosses the clocks. Every bound is
derived from the func core period T, in both modes, so that a speed grade changes them with its clock.

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - 850 MHz
     - 1 GHz
   * - ``clk`` to ``hclk``
     - T
     - 1.176 ns
     - 1.000 ns
   * - ``hclk`` to ``clk``
     - 2 T
     - 2.352 ns
     - 2.000 ns
   * - ``ahb_hresetn`` to ``clk``
     - AHB input delay + T
     - 2.976 ns
     - 2.800 ns
   * - ``rst_n`` to the reset synchronizer (func)
     - T
     - 1.176 ns
     - 1.000 ns
   * - ``rst_n`` to ``hclk`` (shift)
     - 30% of the shift period + T
     - 4.176 ns
     - 4.000 ns

Held AHB data towards ``clk`` settles within two core periods, which is the least time that its request
takes through the three-flop synchronizer, so the core never reads it while it moves. The AHB reset reaches
the core's reset-state synchronizer within one core period after its AHB input delay, so the reset state
still arrives ahead of any request. The path from ``rst_n`` to the synchronizer's asynchronous clear has no
hold check, because the synchronizer exists to take that edge at any phase.

Resets
~~~~~~

``rst_n`` resets the core domain. It is asserted asynchronously into a two-flop synchronizer, which
releases it on ``clk``, and two further plain flops make its assertion synchronous as well. The core's
flops use the result as a synchronous reset, which lets every flop be a plain scan flop (the kit's scan
flops have no asynchronous reset). Each partition registers the reset once more at its port.
``test_mode`` bypasses the synchronizer and the plain flops, and the tester then drives the reset
directly. The tester's path is a kit AND gate of ``test_mode`` and ``rst_n``, instantiated in the RTL, so that
synthesis cannot merge ``rst_n`` into the functional reset's logic. Outside test the gate's output is
held at 0, and the raw reset reaches only the synchronizer's clear pins. ``ahb_hresetn`` resets the AHB domain and is used as delivered, because AHB-Lite releases it
synchronously to ``hclk`` and a slave with its own synchronizer would miss a transfer in the first cycle
after reset. It is timed as an AHB input.

Each domain holds its end of the configuration and tap crossings in reset while its own reset or the
synchronized reset of the other domain is asserted. The status crossing follows the core reset alone: its
core end is held in reset by the core reset, and its AHB end, with the status copies, by the core reset
synchronized into ``hclk``. That synchronizer is not cleared by the AHB reset, so an AHB reset alone
leaves the AHB side's knowledge of the core's state, and the copies of its status and counters, as they
were. Held data is not reset, and a request that is dropped leaves nothing written.
What each reset alone does at the ports is given in the Interface page, section "Clocks and resets".

The minimum length of either reset is 16 ``hclk`` cycles (64 ns, 55 ``clk`` cycles). We derive it from
the longest chain that a reset of one domain must clear before that domain may leave reset. We add the
steps in series, which overstates the chain where two of them overlap, and count one extra cycle wherever
a signal enters a clock at an arbitrary phase.

.. list-table::
   :header-rows: 1

   * - reset
     - step
     - cycles
     - time
   * - ``rst_n``
     - assertion through the two plain flops
     - 2 ``clk``
     - 2.4 ns
   * -
     - partition port register
     - 1 ``clk``
     - 1.2 ns
   * -
     - core reset state into the AHB domain (2 flops and the phase)
     - 3 ``hclk``
     - 12.0 ns
   * -
     - AHB end of every crossing cleared, tap request dropped
     - 1 ``hclk``
     - 4.0 ns
   * -
     - core's three-flop synchronizers see the dropped request (3 flops and the phase)
     - 4 ``clk``
     - 4.7 ns
   * -
     - total
     -
     - 24.3 ns
   * - ``ahb_hresetn``
     - AHB flops in reset at the next edge
     - 1 ``hclk``
     - 4.0 ns
   * -
     - AHB reset state into the core (2 flops and the phase)
     - 3 ``clk``
     - 3.5 ns
   * -
     - core end of the configuration and tap crossings cleared; a tap access already on the partition's
       tap port is finished there and not acknowledged
     - 2 ``clk``
     - 2.4 ns
   * -
     - AHB's three-flop synchronizers see the cleared core end (3 flops and the phase)
     - 4 ``hclk``
     - 16.0 ns
   * -
     - total
     -
     - 25.9 ns

Every control pipeline, skid entry and handshake register with a reset clears at the first edge that its
reset reaches. The chains above are therefore the longest. On release, the synchronizer and the plain
flops add 4 ``clk`` cycles before the core leaves reset. The 64 ns minimum is about 2.5 times the longer
chain, which leaves room for the clocks' phases and for the bench to sweep the reset over every cycle of
a transfer. Both clocks must run while a reset is held. When both resets are asserted together, the two
chains run side by side.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan is full mux-D. Each chain stays within one clock domain and needs no lockup latches. Each partition
has 4 chains on ``clk``, and the top has 2 on ``clk`` and 1 on ``hclk``, 19 in all. Bits ``4p+3`` to
``4p`` of ``scan_in`` and ``scan_out`` pass through partition p. The scan flops replace the functional
flops after the floorplan, and the chains are stitched in placement order. Flip-flops and the clock tree
use LVT cells, because SLVT flops leak most and one flop threshold keeps the skew steady across corners.

Clock gates are instances of ``prc_clock_gate`` around the kit's integrated clock gate, with its test
enable on ``scan_en`` so that every gate is open during shift. Each partition gates its compute datapath
and its predicted-channel registers, and the top gates the readout and the gather registers.

Floorplan
---------

Partition
~~~~~~~~~

The partition core is a 3:2 rectangle, placed upright, at 56% starting utilization, counted as
synthesized standard-cell area plus macro area over core area. The first synthesis sets the real outline.
Until then we estimate the partition's 25,000 cells at about 3,000 um², which gives the core of about 102
x 153 um derived below. All pins sit on the east edge of the master on M4, grouped from north to south as
channel write, control, clock and reset, tap access, weight write and test. The 388 pins take 112 um at a
pitch of six M4 tracks (0.288 um), plus the gaps between groups, on a 153 um edge.

The four memories stand along the west edge with their pin edges facing east (MY). The three history
memories stand side by side in the north-west with 9 um channels between them, set back about 8 um from
the north edge, and the taps memory sits in the south-west. We need the 9 um because a 256x128 memory has
267 signal pins on its east edge, and the neighbouring memory blocks M1 to M4 over its whole area. With
no horizontal layer above M4 in the partition, the nets can only run along the channel on M3 and M5 and
leave it at its ends. A 6 um channel holds 166 M3 and 125 M5 tracks, of which the router's adjustment
leaves about 212, short of 267. A 9 um channel holds 250 M3 and 187 M5 tracks, or about 318 after the
same adjustment. The setback lets the nets leave each channel at both ends.

The predictor, the predicted-channel registers and the multipliers fill the middle, and the weight writer
sits next to the ``wr_`` pins. Signals route on M1 to M5. Power uses the M1 and M2 rails and M5 straps at
a 5.4 um pitch over the whole partition, memories included, and the M5 straps are the partition's supply
pins.

Top
~~~

::

                  north: AHB, test, clock and reset pins
    +-----------+-----------------------+-----------+
    | P0 (NW)   | AHB slave, sequencer  | P2 (NE)   |
    | R0        | bank A0 |    | bank A1| MY        |
  W +-----------+ distributor, readout  +-----------+ E
    | P1 (SW)   | bank B0 |    | bank B1| P3 (SE)   |
    | R0        |                       | MY        |
    +-----------+-----------------------+-----------+
  west: snd pins at the channel         east: wt pins at the channel

The four partitions sit 2x2 around a vertical spine, the west pair upright (R0) and the east pair
mirrored (MY). Every partition's pins then face the spine. The channels between the north and south
partitions are at most 10 um wide. The west bank column (A0, B0) is R0 with its pins facing the west
partitions, and the east column (A1, B1) is MY with its pins facing the east partitions. The gather
registers and word buffers sit between each bank column and the ``wr_`` pins it serves. The AHB slave and
the sequencer sit at the north end of the spine, next to the AHB pins, and the distributor and the
readout sit at the level of the channels. The two bank columns take 66.5 um of the spine's 90 to 100 um,
and the rest holds the top's logic.

The sounding input enters in the channel between P0 and P1, is registered near the west edge and is
registered again at the distributor. The weight output leaves the same way through the channel between P2
and P3, from output registers next to the east edge. A 10 um channel has 208 M4 positions, which cannot
take the 259 weight pins and would put the 131 sounding pins less than two tracks apart. Both groups are
therefore spread on M4 in the channel and on M6 above the neighbouring partitions' edges (the partitions
stop at M5), over about 60 um centred on the channel. The weight pins then stand about 0.23 um apart,
more than three M6 tracks.

Top signals route up to M7 and may cross the partitions on M6 and M7. M8 and M9 carry a power mesh that
is fed at the bump positions given to sign-off as ``power.sources``. M6 straps cross the partitions' M5
straps to feed them, and the spine and the channels have their own M1 and M2 rails and M5 and M6 straps
under the mesh. The densest load is under the weight banks, at 2.9 W/mm² (8 mW over 2,793 um²), and the
mesh pitch is chosen for it.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - memory area per partition
     - 5,770 um²
     - three 256x128 memories of 16.72 x 84.0 um (4,213 um²) and one 64x256 memory of 33.25 x 46.8 um
       (1,556 um²)
   * - partition core
     - about 102 x 153 um
     - (5,770 + 3,000) um² / 0.56 = 15,660 um², as a 3:2 upright rectangle. The first synthesis
       replaces the 3,000 um² estimate
   * - weight banks
     - 11,172 um²
     - four 256x256 memories of 33.25 x 84.0 um
   * - top die
     - about 300 x 316 um
     - 2 x 102 um of partitions and a spine of 90 to 100 um across, 2 x 153 um of partitions and a
       channel of at most 10 um high
   * - static IR drop
     - 2.5% top, 0.5% partition
     - see below
   * - turnaround
     - at most 25,500 ``clk`` cycles
     - 30 us at 850 MHz, see below
   * - setup slack kept for the ECO
     - 30 ps at SS
     - see below
   * - SLVT share
     - at most 25% of cells per level
     - the limit of this specification. Flops and the clock tree are LVT, and logic starts in LVT and
       takes SLVT only where a path needs it
   * - ECO changes
     - at most 4% of a level's standard-cell instances
     - about 1,000 for a partition of 25,000 cells and 480 for a top of 12,000

IR drop
~~~~~~~

The drops of the two levels add, and the 3% per rail is shared between them. Scaling the stock ASAP7
grid's drop of 1.3 to 2.7% at 1.6 W/mm² to the weight banks' 2.9 W/mm² gives 2.3 to 4.8% at the top,
while a partition fed over its own M5 straps, with 19 mW of memories spread over its core, drops a few
tenths of a percent. We therefore give the top 2.5% and the partition 0.5%, and the top's mesh is made
dense enough under the banks to hold the lower end of that range.

Turnaround
~~~~~~~~~~

The turnaround runs from the last accepted sounding beat to the swap. With two multipliers it is made up
as follows.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - configuration copy and start (synchronized request and acknowledge across ``hclk``)
     - about 40
   * - wait for a readout pass bound to the set that will be overwritten
     - at most 14,000
   * - computation of 32 groups
     - about 10,944
   * - last word written and the swap
     - about 10
   * - total
     - about 25,000

The 30 us limit is 25,500 cycles. The computation and its overheads take about 11,000 of them, which
leaves 14,500 for the wait. We state a bound of 14,000 cycles (16.5 us) to the beamformer, which keeps
about 500 cycles for the schedule estimate to grow when the RTL measures it. One multiplier would take
about 17,700 cycles for the computation and leave only about 7,800 for the wait, so ``NUM_CMULT`` must be
2 or 3 to keep the interface's bound. The bench measures the figure in ``test=workload`` and tests a
stall on either side of the bound in ``test=stall``.

Setup margin for the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The kit update raises the capacitance of M2 to M5 by 12%. We estimate that wires on those layers make up
about a quarter of the delay of a partition's critical path at SS. The update then adds about 3% to such
a path, roughly 30 ps of its 1,000 ps. The frozen build therefore closes with at least 30 ps of setup
slack at SS, and the ECO's timing repair covers paths whose wire share is higher. The routed frozen
database replaces the quarter with a measured figure.

ECO plan
--------

After closure, the RTL and the databases are frozen and the kit update is applied as an ECO. A script
derives the updated kit from the installed ASAP7 platform into the build folder. It scales the M2 to M5
capacitance by 1.12 both in the routing RC settings and in the extraction rules, and it marks the banned
cells as unusable. The banned cells are the xp33 drives of every SLVT AND-OR-invert and OR-AND-invert
cell (the ``AOI*xp33`` and ``OAI*xp33`` cells and the compound ``A2O1A1Ixp33`` and ``O2A1O1Ixp33``) and
every SLVT flip-flop (``DFF*`` and ``SDF*``). The SLVT latches and clock gates are not flip-flops and
stay allowed.

The ECO runs on the frozen partition database, which is one master for all four placements, and on the
frozen top database. It swaps each banned instance for an allowed cell of the same function, then repairs
timing at the updated RC, keeping outlines, pins and memories in place. Its netlists, sign-off runs and
reports stand beside the frozen build's. Any RTL or test change for the ECO is a patch that the build
applies to a copy, and the frozen design still rebuilds as it was.

The ECO may add, remove or resize at most 4% of a level's standard-cell instances, and every swap counts. The
base is the level's standard-cell instances in its frozen layout, the partition's master counted once,
without the physical-only fill, decap, tap and end cells and without memories and partitions. The frozen
build gives 32,157 for the partition and 30,493 for the top, so at most 1,286 and 1,219 changes. The
changes are counted in the same way, by instance name against the frozen layout (``make check-changes``).
The frozen build chooses its cells on their merits and states a reason for every cell it bars, and it may
use banned cells. To keep the swaps within the limit, the frozen build counts the SLVT xp33 AND-OR-invert
and OR-AND-invert cells and the SLVT flops at each level from the first synthesis on. Before the freeze
it moves those with positive slack to LVT until they are at most 2% of the level's instances, which
leaves at least 2% for the repair at the updated RC. The count is taken from the flow's cell report at
each level and recorded in the run table. Flops are LVT by design, and in practice the count is of the
logic cells.

Release 1.1 flow
----------------

Release 1.1 is the block's next tape-out database. It lays both levels out again on the updated kit from
the frozen netlists, from the floorplan on, with the 1.0 floorplan scripts, so that outlines, pin shapes
and their order, macro placement and supply layers, and with them both LEF abstracts, stay those of 1.0.
Each change of the flow acts at a cause that the 1.0 layouts show.

.. list-table::
   :header-rows: 1

   * - 1.0 cells
     - cause
     - 1.1 flow
   * - 6,332 slew buffers at the top after global routing
     - the router's cures against switching neighbours on nets into or over the partitions, which no
       limit asks for
     - cures off, so that repairs keep to the Liberty and constraint limits
   * - about 2,700 setup buffers in the partition and 3,600 at the top, placed before any setup repair
     - the placer's timing-driven mode buffers and sizes twice while it spreads cells, and keeps them
     - the placer's repair passes off; the repair after placement buffers the nets that break a limit
   * - setup repair behind the tree and on global routes
     - 30 ps kept for the later RC update (Setup margin for the ECO)
     - 10 ps, since 1.1 is built on the updated RC
   * - 3,358 hold buffers at the top after global routing
     - the slew repair of the same stage sharpened edges and shortened early paths
     - gone with the cures; hold is repaired once, on global routes, with 6 ps for flat timing
   * - top hold chains of two or three delay cells
     - the repair chooses the two smallest delay cells
     - the top's repair takes one larger delay cell instead
   * - decap in every free site
     - the fill list names decap first
     - unchanged, since decap has no view that any check reads and is the layout's only decoupling
   * - last slew violations on the extracted wires
     - global-route estimates
     - the ECO stage on each routed level repairs what extraction shows
   * - clock tree power: 1.60 mW at the top and 1.86 mW in the partition, a quarter of the standard
       cells' power
     - BUFx12f and BUFx8 below the root, whose internal power on every clock edge is high for the loads
       that the leaves drive
     - BUFx4f and BUFx6f below the root, BUFx12f at the root; at the top the tree's power falls from
       1.72 to 1.41 mW (release 1.1), while in the partition the tree needs 793 buffers for 462 and its
       power does not fall (trials r11x and r11y)
   * - sign-off's crossings check on the clock tree build
     - the stitch behind the tree ended the ``hclk`` chain on the middle stage of a three-stage
       synchronizer
     - at the top no chain ends on a synchronizer's ``stage[1]``
   * - one hold buffer's output 3.4 ps over the slew limit at sign-off in the partition
     - the repair stage's own extraction read it under the limit
     - the partition's repair stage keeps 5% below the slew limit
   * - 4,400 hold buffers at the top of the first 1.1 build: 3,815 on global routes for 794 ends under
       the margin, and 522 on the extracted wires for 3 ends under it
     - each hold repair also pads ends that already meet its margin, up to several ps beyond it
     - at the top both hold repairs repair only the ends under their margin; the repair on the extracted
       wires keeps 10 ps at FF, since sign-off read the top's worst end 1.7 ps below the stage's own
       extraction, and repairs the limits again behind it; the top then holds 1,244 hold buffers. The
       partition keeps its repairs: trials without the padding moved its setup repair by several hundred
       buffers either way and did not lower its power (runs/r11-4)

1.1 stays LVT throughout. Standard-cell leakage at TT is under 1% of the standard-cell power, so a higher
threshold voltage would cost delay for no gain at the corner where power is judged.

1 GHz speed grade
-----------------

The grade runs the core clock at 1.000 ns at SS, on the updated kit, in the outline, signal pins, macro
placement and bumps of the 850 MHz grade, so that a chip takes either without a change to its floorplan.
The 850 MHz grade stays the shipping database. The constraints are the same files read with a core period
of 1000 ps (``CORE_PERIOD``), so every bound that follows the period follows it: the partition ports have
500 ps each way, the test ports 30% of the shift period, and the crossings the bounds of the table in
Crossings. The sounding, weight and AHB budgets stay at 590 ps, 470 ps and 1.8 ns.

Both levels are synthesized again from the frozen RTL at 1.000 ns with the allowed SLVT cells beside LVT.
Placed at the grade's period, every class of path closes with at least 63 ps in the partition and 91 ps at
the top (runs/grade-1), so the grade needs no RTL change. The grade's cycle counts are those of the
850 MHz grade, and only the times change.

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz
     - 1 GHz
   * - beamformer read-out window (14,000 cycles)
     - 16.5 us
     - 14.0 us
   * - workload turnaround, measured by the bench
     - 9,287 cycles, 10.92 us
     - 9,280 cycles, 9.28 us (goal 10,374 cycles)
   * - turnaround bound of the specification
     - 25,500 cycles, 30 us
     - 25,500 cycles, 25.5 us, within 30 us

The turnaround's cycle count moves by 7 cycles, because the configuration copy crosses from ``hclk``,
which stays at 4 ns.

The plan, from the path record:

.. list-table::
   :header-rows: 1

   * - item
     - from the record
     - grade
   * - RTL
     - every class closes at placement
     - unchanged; the grade's design descriptions name the same files
   * - cells
     - the repairs swap 5,100 partition cells to SLVT, 8.8% of them
     - SLVT allowed in synthesis and every repair, LVT first so that flops and clock buffers stay LVT;
       the kit's banned cells stay out
   * - floorplan
     - unchanged
     - the 850 MHz partition core (106.056 x 159.300 um) is kept, not derived from the new cell area
   * - crosstalk
     - with each coupling capacitance counted twice at SS, the operand pre-select misses by 107 ps
     - the repairs on each routed level read the extraction at a Miller factor of 2 at SS and 0 at FF
   * - power grid
     - 1.1's top drop scaled to 1 GHz reaches 2.56% on VSS, whose bumps meet one M9 strap each
     - M8 and M9 straps at an 8 um pitch, so that every 16 um pad meets two straps of its net

Building the grade added three steps to the crosstalk row, each for a cause that runs/grade-2 records:
each routed level is repaired a second time on its own extraction, the top keeps 50 ps of setup under the
bound since flat timing finds the port budgets' reference register inside a partition, and the partition
views' clock-to-output tables are timed under the bound (late at 2, early at 0) while their checks stay
nominal. With them the grade meets the bound at SS and FF in func and shift, and its top drops 2.12% and
2.14% on VDD and VSS.

Accuracy
--------

The model check, run by ``make model-check``, compares the reference model's output weights with an
independent double-precision calculation of the same formula, over 40 random groups per class (seed
20231, Verilator). The table gives the RMS and the largest error of ``Y`` in LSB of 2^-15, and the RMS
error relative to a unit-power column. The level is the RMS of the predicted channel, and "loaded" means
``alpha`` equal to the mean Gram diagonal. The four-state simulator draws other random numbers, and its figures differ by
up to about 1.2 dB.

.. list-table::
   :header-rows: 1

   * - level
     - pass-through, alpha = 0
     - pass-through, loaded
     - predicted, alpha = 0
     - predicted, loaded
   * - 2^-8
     - 139.9 / 439 / -38.4 dB
     - 99.3 / 301 / -41.3 dB
     - 118.7 / 400 / -39.8 dB
     - 81.5 / 213 / -43.1 dB
   * - 2^-6
     - 33.5 / 127 / -50.8 dB
     - 27.6 / 73 / -52.5 dB
     - 28.4 / 102 / -52.2 dB
     - 23.3 / 59 / -53.9 dB
   * - 2^-4
     - 10.7 / 38 / -60.7 dB
     - 11.5 / 38 / -60.1 dB
     - 10.2 / 39 / -61.1 dB
     - 10.9 / 40 / -60.5 dB
   * - 2^-3
     - 10.0 / 41 / -61.3 dB
     - 10.6 / 32 / -60.8 dB
     - 7.7 / 38 / -63.5 dB
     - 10.4 / 38 / -60.9 dB
   * - 2^-2
     - 6.0 / 22 / -65.8 dB
     - 11.0 / 35 / -60.5 dB
     - 6.3 / 16 / -65.3 dB
     - 11.5 / 39 / -60.1 dB
   * - 2^-1
     - 14.0 / 48 / -58.4 dB
     - 39.1 / 113 / -49.4 dB
     - 14.1 / 46 / -58.3 dB
     - 40.4 / 132 / -49.2 dB

Below 2^-6 the error grows because the predicted channel is rounded before the group normalization.
At full scale with heavy loading it grows because groups with a part of 0.5 or more keep ``e`` = 0, and
the inverse Gram matrix then holds only 7 to 8 significant bits. For rank-deficient channels with
``alpha`` = 0 (levels 2^-5 to 2^-2), a zero user's column is exactly zero. The largest errors of the other
users against the three-user solution seen in this sample were 37 LSB (-61.4 dB) with a zero user and 36
LSB with two equal users; they are no bound, since in 256 groups of the same kinds one part of another
user was 46 LSB off with a zero user and 50 LSB off with two equal users. With
users in proportion 1/2, ``Q`` saturated in every group and the other users were off by up to 2,753 LSB.
