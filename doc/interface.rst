Interface
=========

Pukaki-PRC has three interfaces on the core clock ``clk`` (sounding input, weight output and the
partition ports inside the block) and one on the AHB clock ``hclk`` (the register slave). This page
gives every port and register, the handshakes, what each reset does, and the outcome wherever two
requests meet on one address or resource. The number formats are in the arithmetic page.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz (1 GHz in the 1 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low; asserted asynchronously, released through the core's synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 250 MHz, asynchronous to ``clk``
   * - ``snd_valid``, ``snd_ready``
     - in, out
     - 1, 1
     - clk
     - sounding stream handshake
   * - ``snd_data``
     - in
     - 128
     - clk
     - one beat of channel estimates
   * - ``snd_last``
     - in
     - 1
     - clk
     - marks the last beat of a frame (beat 1,023)
   * - ``wt_valid``, ``wt_ready``
     - out, in
     - 1, 1
     - clk
     - weight stream handshake
   * - ``wt_data``
     - out
     - 256
     - clk
     - one weight word
   * - ``wt_last``
     - out
     - 1
     - clk
     - marks word 511 of a pass
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, asserted and released synchronously to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - both
     - held at 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - both
     - scan chains: bits 4p+3 to 4p pass through partition p, bits 16 and 17 are the top's ``clk``
       chains and bit 18 its ``hclk`` chain

Sounding input
--------------

``snd_valid`` and ``snd_ready`` form an ordinary valid/ready handshake with zero ready latency: a beat
is transferred at each rising edge of ``clk`` at which both are high. ``snd_ready`` comes straight from
a register. The source must hold ``snd_data`` and ``snd_last`` while ``snd_valid`` is high and
``snd_ready`` is low.

A frame is 1,024 beats. Beat ``8g + b`` carries tone group ``g`` (0 to 127), user ``b/2`` and antennas
``4(b mod 2)`` to ``4(b mod 2) + 3``. Antenna ``4(b mod 2) + k`` sits in bits ``[32k+31:32k]``, with I
in the low 16 bits and Q in the high 16.

A frame ends at the first beat with ``snd_last`` high. It is good when that beat is its 1,024th beat.
A frame whose ``snd_last`` comes earlier is dropped at that beat. A frame that reaches 1,024 beats
without ``snd_last`` is dropped, and its further beats are discarded up to and including the next
beat with ``snd_last``. A dropped frame increments ``DROP_COUNT``, sets ``IRQ_STATUS.DROP`` and clears
the history depth, so the next two good frames are computed without prediction and the third with it.

``snd_ready`` is low

* while the core is in reset and for 8 cycles after the core leaves reset (4 cycles after ``rst_n``
  rises),
* from the last beat of a good frame until every partition has finished that frame's computation (at
  the latest 4 cycles after the swap),
* while a partition cannot take another beat.

Because ``snd_ready`` is a register that the ``snd_`` pins do not feed, it also falls for single cycles
at the end of a frame: it is high only every other cycle while beat 1,023 is awaited, and low for one
cycle after a 1,024th beat without ``snd_last``. A source must not rely on it staying high.

Weight output
-------------

``wt_valid`` and ``wt_ready`` form an ordinary valid/ready handshake with zero ready latency: a word is
transferred at each rising edge of ``clk`` at which both are high. ``wt_ready`` acts on the output
registers in the same cycle, and ``wt_data`` and ``wt_last`` hold while ``wt_valid`` is high and
``wt_ready`` is low. ``wt_valid`` never falls before its word is accepted.

The readout streams the active weight set in passes of 512 words. Word ``4g + u`` holds user ``u``'s
weights for group ``g``. Antenna ``a`` sits in bits ``[32a+31:32a]``, with I in the low 16 bits and Q in
the high 16. ``wt_last`` marks word 511.

A pass begins when the beamformer raises ``wt_ready``: the readout raises ``wt_valid`` with word 0 in
the fourth cycle after the first cycle in which ``wt_ready`` is high at the pin, and binds the pass to the
set that is active when it reads word 0. A swap that falls in those cycles is held off until
``wt_valid`` has risen. ``wt_ready`` in the cycle that accepts word 511 does not begin a new pass; the
next pass begins with the first cycle after it in which ``wt_ready`` is high. ``wt_ready`` also enables
the bank reads in the same cycle, so that the readout streams one word a cycle through its two-entry skid
buffer. No pass begins before the first set
after a core reset is complete, and ``wt_ready`` while no set is valid begins no pass. Between passes ``wt_valid`` is low for at least one cycle. A swap during
a bound pass takes effect at the next pass. A swap before the pass is bound (``wt_valid`` still low)
gives the new set.

The beamformer must end each pass that it has begun within 14,000 ``clk`` cycles (16.5 us at 850 MHz, 14.0 us at 1 GHz), counted
from the cycle in which ``wt_valid`` rises with word 0. The next frame's computation waits for a pass bound to the set that it will overwrite,
so this bound keeps the turnaround within 30 us. A longer stall stretches the turnaround of the frame
that waits by the excess, and loses no data.

Turnaround
----------

The turnaround of a frame is the number of ``clk`` cycles from the transfer of its last sounding beat
to the swap that makes its weights active. ``TURNAROUND`` holds the last value. With the beamformer
within its bound it is at most 25,500 cycles. A pass whose first ``wt_ready`` cycle comes ``TURNAROUND``
cycles or more after the cycle that transfers the last beat gets the new set.

AHB-Lite slave
--------------

The slave takes AHB-Lite transfers on ``hclk``. A transfer is sampled in its address phase when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. ``ahb_haddr[1:0]`` is ignored. Register
accesses complete with zero wait states and an OKAY response. A transfer with ``ahb_hsize`` other than
word (2) gets a two-cycle ERROR response and writes nothing. An address outside the map reads 0 and
ignores writes, with OKAY. Writes to read-only registers are ignored.

Accesses to ``TAP_DATA`` reach a partition's taps memory over a request and acknowledge handshake.
``ahb_hreadyout`` is low from the first data-phase cycle until the access completes, because the address
and control are decoded ahead of the ``ahb_hreadyout`` register. The access then ends with OKAY, or
with the two-cycle ERROR response if the core is in reset when the access is decoded or enters reset
before it completes. An access decoded in the first 5 ``hclk`` cycles after ``rst_n`` rises may still end
with ERROR. While the core runs, a ``TAP_DATA`` access completes within 20 ``hclk`` cycles. ``ERROR_COUNT`` counts every ERROR response. ``ahb_hrdata`` changes only during the data phase
of a read and in the AHB reset, which clears it to 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5052_4301
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``PRED_EN``: prediction allowed
   * - 0x008
     - ``STATUS``
     - RO
     - see text
     - [0] ``CORE_RESET``, [1] ``ACTIVE_SET`` (0 = A, 1 = B), [2] ``SET_VALID``, [3] ``BUSY``,
       [5:4] ``DEPTH``
   * - 0x00C
     - ``ALPHA``
     - RW
     - 0x0000_0040
     - [15:0] regularization ``alpha``, unsigned, scale 2^-14
   * - 0x010
     - ``TAP_ADDR``
     - RW
     - 0
     - [10:9] partition, [8:3] taps row, [2:0] 32-bit lane
   * - 0x014
     - ``TAP_DATA``
     - RW
     - 
     - a read returns the addressed lane, a write replaces it; an access that ends with OKAY then
       increments ``TAP_ADDR`` by one (wrapping at 2,048), one that ends with ERROR leaves it
   * - 0x018
     - ``FRAME_COUNT``
     - RO
     - 0
     - swaps since the core reset
   * - 0x01C
     - ``DROP_COUNT``
     - RO
     - 0
     - dropped frames since the core reset
   * - 0x020
     - ``ERROR_COUNT``
     - RO
     - 0
     - ERROR responses since the AHB reset
   * - 0x024
     - ``TURNAROUND``
     - RO
     - 0
     - last turnaround in ``clk`` cycles
   * - 0x028
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``SWAP``: a set was swapped in, [1] ``DROP``: a frame was dropped
   * - 0x02C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [1:0] enables for ``IRQ_STATUS``

``ahb_irq`` is high while any enabled ``IRQ_STATUS`` bit is set, from the cycle in which the bit first
reads 1. ``STATUS.BUSY`` is high from the last beat of a good frame to its swap. ``STATUS.DEPTH`` shows the
history depth before ``CTRL.PRED_EN`` is applied. A core reset makes set A active with no set valid, so
the first swap after it makes B active.
The counters are 32 bits and wrap. Bits outside the fields read 0 and ignore writes.

``STATUS``, ``FRAME_COUNT``, ``DROP_COUNT`` and ``TURNAROUND`` show the core's state with a lag of at most
16 ``hclk`` cycles, through an AHB reset as well, and ``IRQ_STATUS`` bits are set within 16 ``hclk`` cycles
of their event. An event in the 16 ``hclk`` cycles before a core reset, or during an AHB reset, may set no
bit; an AHB reset clears the bits of earlier events in any case. While the
core is in reset, ``STATUS`` reads ``CORE_RESET`` = 1 and every other field 0, and ``FRAME_COUNT``,
``DROP_COUNT`` and ``TURNAROUND`` read 0. ``ALPHA`` and ``CTRL.PRED_EN`` are copied to the core once per good frame, after its last beat. The
copy is taken within 8 ``hclk`` cycles after the last beat. A write that lands after the copy applies to
the next frame.

Taps memory
~~~~~~~~~~~

Each partition holds 64 rows of 256 bits. Row ``2l + h`` of partition ``p`` holds the taps of its local
group ``l`` (global group ``32p + l``) for users ``2h`` and ``2h + 1``. In that row, user ``2h + q``'s tap
``j`` (1 to 3) is lane ``3q + j - 1``, with I in the low 16 bits and Q in the high 16 (scale 2^-13). Lanes
6 and 7 are stored and read back but not used. The taps memory has no reset and powers up unknown:
software writes every row it uses. A ``TAP_DATA`` write is a read-modify-write of one row.

Clocks and resets
-----------------

The two clocks are asynchronous. ``rst_n`` is asserted asynchronously, then passes through the core's
two-flop synchronizer and two further plain flops, so that every core flop sees its reset assert and
release on a ``clk`` edge. ``test_mode`` bypasses the synchronizer. ``ahb_hresetn`` is used as delivered.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset alone
     - The core returns to its reset state: history depth 0, no weight set valid, readout idle with
       ``wt_valid`` low, counters 0, ``snd_ready`` low. The history, taps and weight memories keep their
       contents but no old weight set is read out again. AHB registers keep their values. A tap access
       that is waiting ends with ERROR; a tap write has then either happened in full or not at all.
   * - AHB reset alone
     - AHB registers return to their reset values and ``ahb_irq`` falls. A tap access in flight is
       dropped: the row holds its old value or the written one. The core keeps running. ``STATUS``,
       ``FRAME_COUNT``, ``DROP_COUNT`` and ``TURNAROUND`` go on showing the core's state, and ``TAP_DATA``
       accesses are served from the first cycle after the reset. A configuration
       copy that the AHB reset cancels is completed with the last values copied, or with the reset values
       if there were none, and the frame is computed with them.
   * - both resets
     - both of the above.

Either reset must be held low for at least 16 ``hclk`` cycles (64 ns, 55 ``clk`` cycles at 850 MHz and 64 at 1 GHz), with both
clocks running. That covers
the core synchronizer and its two further flops (4 ``clk`` cycles), the two-flop synchronizers that carry
each domain's reset state to the other (2 cycles of the receiving clock), and the three-flop event and
handshake synchronizers that must be flushed on the far side (3 cycles of the receiving clock), with
margin. No port accepts a transfer while the logic behind it is in reset. During the core reset
``snd_ready``, ``wt_valid`` and ``wt_last`` are low, and during the AHB reset the slave holds
``ahb_hreadyout`` high, ``ahb_hresp`` at OKAY and ``ahb_irq`` low. An access in the first cycle after a
reset ends is served normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tap access while a partition computes
     - The partition serves it in a cycle in which the computation does not read the taps memory. A
       group in progress keeps the taps it read at its start. A write takes effect for groups whose
       taps are read after the write completes.
   * - swap during a readout pass
     - Bound pass: it finishes on its set, and the next pass gets the new set. Pass not yet bound: it
       gets the new set.
   * - AHB access during core reset
     - Registers behave normally. ``TAP_DATA`` accesses end with ERROR.
   * - sounding frame during computation
     - ``snd_ready`` is low until the computation ends, so the frame waits.
   * - two partitions on one weight bank
     - Served round robin, one word a cycle. Both complete; the order is free.
   * - readout and weight writes
     - Never on one bank: a computation writes only the inactive set and does not start while a pass
       bound to that set runs.
   * - register write and status update in one cycle
     - A hardware set of an ``IRQ_STATUS`` bit wins over a clearing write in the same cycle.

Partition ports
---------------

The partition ``prc_partition`` sits four times in the top. Its ports run only on ``clk``. Every input
and output is registered inside the partition, and ``rst_n`` is the synchronized core reset, used
synchronously. ``rst_n`` must stay low for at least 16 cycles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronized reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan
   * - ``ch_valid``, ``ch_ready``
     - in, out
     - 1, 1
     - channel write handshake, ready latency one
   * - ``ch_data``
     - in
     - 128
     - one sounding beat
   * - ``ch_index``
     - in
     - 10
     - [9:8] history slot, [7:3] local group, [2:0] beat in the group
   * - ``ctl_start``
     - in
     - 1
     - one-cycle pulse that starts a frame's computation
   * - ``ctl_slot``
     - in
     - 2
     - history slot of the current frame ``H0`` (0 to 2)
   * - ``ctl_depth``
     - in
     - 2
     - consecutive good frames held, 0 to 3; 3 turns prediction on
   * - ``ctl_alpha``
     - in
     - 16
     - regularization
   * - ``ctl_busy``
     - out
     - 1
     - computation running
   * - ``wr_valid``, ``wr_ready``
     - out, in
     - 1, 1
     - weight write handshake, ready latency one
   * - ``wr_data``
     - out
     - 128
     - half a weight word: antennas 0 to 3 (half 0) or 4 to 7 (half 1), in the word's layout
   * - ``wr_index``
     - out
     - 8
     - [7:3] local group, [2:1] user, [0] half
   * - ``tap_valid``, ``tap_ready``
     - in, out
     - 1, 1
     - taps access request and acknowledge
   * - ``tap_write``, ``tap_addr``, ``tap_wdata``
     - in
     - 1, 9, 32
     - write or read, [8:3] row and [2:0] lane, write data
   * - ``tap_rdata``
     - out
     - 32
     - read data, valid in the cycle of ``tap_ready``

Channel and weight writes use a handshake with a ready latency of one cycle: a beat is transferred in
every cycle in which ``valid`` is high, and the sender may drive ``valid`` high in cycle t only if
``ready`` was high in cycle t-1. The receiver keeps a skid entry for the beat that may follow the fall
of ``ready``. The sender takes ``ready`` straight from the receiver's register into the logic of its own
``valid`` register.

The history slot travels with each beat: beat ``b`` of local group ``l`` is written at address ``8l + b``
of the history memory ``ch_index[9:8]``. Slots rotate 0, 1, 2 over good frames, so with ``H0`` in slot
``s``, ``H1`` is in slot ``(s + 2) mod 3`` and ``H2`` in ``(s + 1) mod 3``.

``ctl_slot``, ``ctl_depth`` and ``ctl_alpha`` are valid in the cycle of ``ctl_start`` and are captured
there. ``ctl_busy`` is high from the second cycle after ``ctl_start`` and low from the cycle after the
frame's last ``wr_`` transfer. The top ignores ``ctl_busy`` for three cycles after ``ctl_start``, and never pulses
``ctl_start`` while ``ctl_busy`` is high. The partition sends the 256 halves of its 32 groups in group
order, each group's users in order, half 0 before half 1.

A taps access is held on ``tap_valid`` with its fields stable until the cycle after ``tap_ready``.
``tap_ready`` is high for one cycle per access, at most 10 cycles after the first cycle of ``tap_valid``,
and ``tap_rdata`` carries the lane in that cycle (for a write, the lane's new value). The partition starts
no further access until it has seen ``tap_valid`` low. A core reset drops an access that has not written
its row. When a reset cuts an access, the requester keeps ``tap_write``, ``tap_addr`` and ``tap_wdata``
stable through the first cycle in which ``rst_n`` is low.

Memories
--------

Each SRAM sits behind a wrapper (``prc_sram_256x256``, ``prc_sram_256x128``, ``prc_sram_64x256``) with
ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. A read issued in cycle t (``ce`` high,
``we`` low at the edge that ends cycle t) gives ``rdata`` from cycle t+2 on, held until the next read's
data arrives: the wrapper registers the macro's output in the cycle after a read and only then. A
write stores ``wdata`` at ``addr`` and leaves ``rdata`` unchanged.
