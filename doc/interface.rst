wakerobin-eq interface
======================

This document gives what is seen at the ports and registers of
``wakerobin_eq``. The processing behind them, the cycle counts and the number
formats are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     -
     - south
     - core clock, 82.5 MHz
   * - ``core_rst_n``
     - in
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     -
     - south
     - AHB-Lite clock, 50 MHz
   * - ``hresetn``
     - in
     - async
     - south
     - register block reset, active low
   * - ``s_chip_tdata[39:0]``
     - in
     - core_clk
     - west
     - live chip: antenna 0 I in 9:0 and Q in 19:10, antenna 1 I in 29:20 and Q in 39:30
   * - ``s_chip_tuser[7:0]``
     - in
     - core_clk
     - west
     - block index in the frame, 0 to 199
   * - ``s_chip_tvalid``, ``s_chip_tready``
     - in, out
     - core_clk
     - west
     - handshake
   * - ``s_replay_tdata[39:0]``
     - in
     - core_clk
     - west
     - replayed window chip, packed as ``s_chip_tdata``
   * - ``s_replay_tuser[7:0]``
     - in
     - core_clk
     - west
     - the window's block index
   * - ``s_replay_tlast``, ``s_replay_tvalid``, ``s_replay_tready``
     - in, in, out
     - core_clk
     - west
     - last of 256 beats, handshake
   * - ``s_tap_tdata[31:0]``
     - in
     - core_clk
     - west
     - tap, I in 15:0 and Q in 31:16; on the last beat the noise term in 15:0
   * - ``s_tap_tuser[5:0]``
     - in
     - core_clk
     - west
     - slot in the frame in 4:0, bit 5 set for a cancelled slot
   * - ``s_tap_tlast``, ``s_tap_tvalid``, ``s_tap_tready``
     - in, in, out
     - core_clk
     - west
     - last of 129 beats, handshake
   * - ``s_llr_tdata[47:0]``
     - in
     - core_clk
     - east
     - six 8-bit LLRs of one symbol, LLR ``j`` in bits ``8j+7:8j``
   * - ``s_llr_tuser[15:0]``
     - in
     - core_clk
     - east
     - block index in 7:0, modulation in 9:8 (0 QPSK, 1 16QAM, 2 64QAM, 3 unused code), code gain in 15:10
   * - ``s_llr_tlast``, ``s_llr_tvalid``, ``s_llr_tready``
     - in, in, out
     - core_clk
     - east
     - last of 240 beats, handshake
   * - ``m_eq_tdata[31:0]``
     - out
     - core_clk
     - east
     - equalized chip, I in 15:0 and Q in 31:16
   * - ``m_eq_tuser[8:0]``
     - out
     - core_clk
     - east
     - block index in 7:0, bit 8 set for a cancellation pass
   * - ``m_eq_tlast``, ``m_eq_tvalid``, ``m_eq_tready``
     - out, out, in
     - core_clk
     - east
     - last of 192 beats, handshake
   * - ``ahb_*``
     - 
     - hclk
     - south
     - AHB-Lite slave, 12-bit address
   * - ``ahb_irq``
     - out
     - hclk
     - south
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - static in a mode
     - south
     - scan shift enable, test mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift clock
     - south
     - scan chains; chain 7 is on ``hclk``, the others on ``core_clk``

Streams
-------

All streams follow AXI4-Stream: a beat moves in a cycle where ``tvalid`` and
``tready`` are both high, and a source must hold its beat until it moves.
No stream accepts a beat while the core is in reset or before it holds a
configuration. The ``tready`` of each input may fall for these reasons only:

.. list-table::
   :header-rows: 1

   * - Stream
     - ``tready`` low while
     - Longest, in normal operation
   * - ``s_chip``
     - a first stage reads the chip buffers (the live window, or the replayed window, each once a period); the window's last chip waits at least 3 cycles, and longer for the engine or for the live tap transforms; live chips go to the chip buffers through a queue that takes two beats in three cycles, so back-to-back chips see ``tready`` low one cycle in three; and ``tready`` is low for 2 cycles after a window's last chip is accepted, whether or not a first pass reads the window
     - 130 cycles at a time; 660 after a reset
   * - ``s_replay``
     - the replay area holds a window whose pass has not read it; a newer window waits for its period; a first stage reads the chip buffers (130 cycles); replayed beats go through a queue of their own that takes two beats in three cycles and shares the chip buffers' write port with the live chips, which go first; a window's last beat waits at least 3 cycles, and longer while live chips are written
     - one block period
   * - ``s_tap``
     - a live set waits for a free place; a set waits while a tap transform reads the place that it takes
     - one slot for a live set without a free place; else 132 cycles, because a tap transform reads its place for 128 cycles from its start (256 at width 2) and the set then claims the place in 4 cycles
   * - ``s_llr``
     - the soft-symbol store holds a window whose pass has not read it; a newer window waits
     - one block period

An idle stream raises ``tready`` 2 cycles after ``tvalid`` for an LLR window,
3 cycles after it for a replayed window (2 for one that is older than expected
or comes while ``CONTROL.CANCEL_ENABLE`` is 0), and 4 cycles after it for a
tap set.

A live block must have 192 chips. A replayed window must have 256 beats with
``s_replay_tlast`` on the last, a tap set 129 beats and an LLR window 240
beats. A replayed or LLR window with ``tlast`` early or missing is dropped
and counted in ``WINDOW_DISCARDED``, and its pass is dropped. A tap set of
the wrong length is counted in ``TAP_ERRORS``.

``m_eq`` sends 192 beats for each pass in chip order. First-pass beats and
cancellation beats never interleave. The first beat of a first pass is offered
exactly 1,100 cycles after the window's last chip was accepted, and the first
beat of a cancellation pass exactly 1,400 cycles after the pass's reference
cycle, unless the pass waits. If the previous pass's last beat has not moved
at least 6 cycles before the cycle in which the next pass's first beat is due,
the new pass waits and ``OUTPUT_LATE`` is counted. Its first beat is then
offered 6 cycles after that last beat. ``m_eq_tvalid`` stays high until the
pass's last beat has moved.

Registers
---------

The register block is an AHB-Lite slave on ``hclk``. Every transfer takes
one data cycle with an OKAY response, except those listed under Errors and
those just after an hclk reset, while the register block is still in reset. A
transfer whose address phase is in the first cycle after ``hresetn`` is
released gets two wait states, and one whose address phase is in the second
cycle gets one.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - read
     - 0x57520100
     - identification
   * - 0x004
     - ``CONTROL``
     - read, write
     - 0
     - 0 ``ENABLE``: process live blocks; 1 ``CANCEL_ENABLE``: run cancellation passes
   * - 0x008
     - ``LAG``
     - read, write
     - 40
     - 6:0 cancellation lag in blocks, 1 to 99
   * - 0x00C
     - ``SCRAMBLING_INIT``
     - read, write
     - 1
     - 17:0 scrambling code x state at chip 0, bit ``k`` is ``x(n + k)``
   * - 0x010
     - ``STATUS``
     - read
     - 
     - 0 ``CORE_IN_RESET``; 1 ``CONFIG_BUSY``: a configuration transfer is in progress; 2 ``CORE_CONFIGURED``
   * - 0x014
     - ``IRQ_STATUS``
     - read, write 1 to clear
     - 0
     - 0 live block dropped; 1 pass dropped; 2 window discarded; 3 tap error; 4 output late
   * - 0x018
     - ``IRQ_ENABLE``
     - read, write
     - 0
     - 4:0, as ``IRQ_STATUS``
   * - 0x020
     - ``BLOCKS_DONE``
     - read
     - 0
     - 15:0 first passes whose last beat has moved
   * - 0x024
     - ``CANCEL_DONE``
     - read
     - 0
     - 15:0 cancellation passes whose last beat has moved
   * - 0x028
     - ``LIVE_DROPPED``
     - read
     - 0
     - 15:0 live blocks dropped
   * - 0x02C
     - ``CANCEL_DROPPED``
     - read
     - 0
     - 15:0 cancellation passes dropped
   * - 0x030
     - ``WINDOW_DISCARDED``
     - read
     - 0
     - 15:0 replayed and LLR windows discarded
   * - 0x034
     - ``TAP_ERRORS``
     - read
     - 0
     - 15:0 malformed tap sets
   * - 0x038
     - ``OUTPUT_LATE``
     - read
     - 0
     - 15:0 passes that waited for the previous pass, counted 4 cycles before the first beat was due
   * - 0x03C
     - ``ENGINE_CYCLES_MAX``
     - read
     - 0
     - 12:0 most engine cycles in one block period since the core's reset

Unused bits read 0 and ignore writes.

``ahb_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. A
status bit is set when the matching counter is seen to change. The first copy
after a core reset sets the bits of the counters that are not 0, and the first
copy after an hclk reset alone sets none.

Counters
~~~~~~~~

The counters live in the core and are reset by ``core_rst_n``. The core sends
a copy of all of them to the register block at every block boundary, and the
registers show the last copy received. After an hclk reset they read 0 until
the next copy arrives. After a core reset they read the last copy taken before
it, until the first copy after it. A copy reaches the registers within 8 hclk
cycles of its block boundary, and a boundary that comes while a copy is still
crossing is copied as soon as that copy's handshake has ended.

Configuration
~~~~~~~~~~~~~

``CONTROL``, ``LAG`` and ``SCRAMBLING_INIT`` are sent together to the core. A
write to any of them starts a transfer once the current one ends, and the core
applies the values at its next block boundary, or as soon as they arrive while
the ``ENABLE`` that it holds is 0. A write that meets a transfer
in progress is not lost: its values are sent by the next transfer. Reading a
register returns the value written, whether or not the core has applied it
yet. ``STATUS.CONFIG_BUSY`` is high from the write until the core has
acknowledged the transfer, and it falls within 20 hclk cycles of a write while
the core runs. ``STATUS`` follows the core within 4 hclk cycles, and after
both resets the configuration reaches the core within 20 hclk cycles of the
later release. A write less than 10 hclk cycles before a block boundary, or
less than 20 if it meets a transfer in progress, may be applied at that
boundary or at the next.

Errors
~~~~~~

A transfer to an address above 0x03C, a write to a read-only register, or a
transfer of other than 32 bits (``ahb_hsize`` not 2) gets a two-cycle ERROR
response and changes nothing. ``ahb_hburst`` and ``ahb_hprot`` are ignored.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Core
     - Register block
   * - ``core_rst_n`` low alone
     - stops, every input ``tready`` low, ``m_eq_tvalid`` low, work dropped
     - keeps its registers, ``STATUS.CORE_IN_RESET`` set, sends the configuration again once the core asks for it
   * - ``hresetn`` low alone
     - runs on its last accepted configuration
     - registers to reset values, ``ahb_hreadyout`` high, ``ahb_irq`` low
   * - both
     - as for a core reset, then waits for a configuration
     - as for an hclk reset; the reset values are sent once both are released

The minimum low time of each reset is 4 cycles of its own clock. Either
reset may be asserted at any time. ``hresetn`` must be released
synchronously to ``hclk``, as AHB-Lite requires, and arrive within the AHB
budget of 8 ns after the rising edge. The address-phase flag and the hclk
reset synchronizer are released by the port itself, so their recovery and
removal are timed against ``hclk``. ``core_rst_n`` may be released at any
time. An AHB transfer may start in the first cycle after ``hresetn`` is
released. After a
core reset the core accepts stream beats once it holds a configuration, and
it sends ``m_eq`` beats only after a whole window has been received behind a
block boundary and the live slot's taps.
