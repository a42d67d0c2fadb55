wakerobin-eq reference model
============================

The reference model in ``model/`` is a bit-exact Python description of the
equalizer passes and a block-level description of the sequencer. It writes the
testbench vectors in ``tests/cases/`` and measures how close the fixed-point
equalizer comes to a floating-point one. It needs Python 3 and numpy only, and
you run every command below from the project root.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 -m model.gen_cases``
     - rewrites every case in ``tests/cases/`` (``--case NAME`` for one)
   * - ``python3 -m model.accuracy``
     - prints the accuracy table and checks its limits
   * - ``python3 tests/model/run_model_tests.py``
     - runs the model self-tests in about 5 s and exits non-zero on a miss

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``arith``
     - ``round``, ``sat16``, digit reversal, the twiddle table
   * - ``transform``
     - DIF forward and DIT inverse transforms with their stage shifts
   * - ``bin_unit``
     - reciprocal table, rotation and the bin sweep of both passes
   * - ``soft``, ``regenerator``, ``scrambling``
     - tanh table and soft mapper, OVSF spreading and the soft-symbol store, the downlink scrambling code
   * - ``regions``, ``framing``, ``cycles``
     - bank map, frame and slot numbering, job lengths and latest reference cycles
   * - ``equalizer``
     - first and cancellation passes, and the same passes in floating point
   * - ``stimulus``
     - transmitted codes, fading channels, noise, received chips and LLRs
   * - ``sequencer``
     - block model of passes, drops, counters and tap places
   * - ``gen_cases``, ``accuracy``
     - vector writer and accuracy report

The soft-symbol store of the regenerator raises an error if a chip is written
over a symbol that has not been read, so every regenerated window also checks
the in-place rule.

Stimulus
--------

The transmitted signal has 15 SF16 codes. In every TTI each code gets a random
modulation (QPSK, 16QAM or 64QAM) and a gain from 16 to 36, and it is spread,
scrambled with the case's primary code and restarted at chip 0 of every frame.
Each antenna sees 2 to 6 paths within 64 chips with an exponential profile.
The path gains change from slot to slot with a correlation of 0.95, so a block
that crosses a slot boundary is equalized with slightly wrong taps, as in the
real receiver. Noise gives an SNR of 18 dB plus or minus 3 dB per slot, and
the noise term is ``N = 4096 * noise power / signal power``. Chips are rounded
and clipped to 10 bits, and taps to Q1.14.

Decoder LLRs are drawn from the true bits as Gaussian values with a mean of
6 nats and a variance of 12 nats squared, then scaled by 16, rounded and
clipped to 8 bits. LLR fields that a symbol's modulation does not use, and
every field of an unused code, carry random values.

Block model
-----------

The block model follows the streams and the engine once per cycle with the
job lengths of the specification at 4 points per cycle. It is not cycle-exact at the ports, so it
reports every decision that lies within 250 cycles of its threshold, and the
cases are built so that none does. The bench timing is the one shared with
the testbench: live beat ``k`` is offered from cycle
``T0 + floor(k * 4125 / 192)``, and every other stream is offered once its
offer beat has been offered, beats back to back.

Where the specification leaves a choice open, the model takes the following
reading, and the testbench must agree:

- The live stream of every case starts with the last 24 chips of the block
  before the first window. The core drops them after its reset, they are not
  counted in ``LIVE_DROPPED``, and the first window has zero guard points.
- Before the first period after a reset no window is expected, so replayed
  and LLR windows wait. The cases offer the first windows at chip 80 of the
  block after the first window, after the period has started.
- The counters in ``case.hex`` are those of the last copy, which is taken at
  the last block boundary of the live stream. The live stream ends 8 chips
  into the second block after the last window, after all passes and counter
  changes. ``ENGINE_CYCLES_MAX`` is the largest count of a finished period,
  and no case has its largest count in its last period.
- A core reset clears the counters, the tap places and both channel regions.
  The model allows 100 cycles for the reset and the configuration to return,
  and the cases leave at least 900 cycles before the next block boundary.
- After both resets the registers hold their reset values, so the testbench
  must write ``CONTROL`` again. ``reset_both`` uses the reset values of
  ``LAG`` and ``SCRAMBLING_INIT``.
- A window offered while ``CANCEL_ENABLE`` is 0 is discarded without a count.
- A live tap set's place must not depend on whether the current slot is read
  from the period's block or from the block being received. The model reports
  a case where it does.

Revision B
~~~~~~~~~~

A case with ``revision="b"`` runs the block model in revision-B mode. The
first pass, the tap transforms, the streams and the counters are shared with
revision A. The cancellation pass starts in the later of the engine's free
cycle and the cycle after its replayed window is ready, whether or not its
symbols are ready, unless that start would fall in or after its latest cycle
without them. Its reference cycle is the latest of the engine's free cycle,
the replayed window's ready cycle and the symbols' ready cycle. The pass takes
``1392 + max(0, d - 202)`` engine cycles, where ``d`` is the reference cycle
less the start, and its output is due 1,400 cycles after the reference. A
pass still without symbols in its latest cycle is dropped there and occupies
the engine up to and including that cycle, and the tap transforms follow.

These counts must be exact, because the hold enters ``ENGINE_CYCLES_MAX``.
So the model reports a revision-B pass whose replayed window is ready less
than 250 cycles before the engine is free, or whose symbols are ready less
than 250 cycles before the pass starts, unless the symbols are placed: a case
names LLR windows whose last beat the testbench holds to an exact cycle of
the period (``llr_place``), and the model then knows their ready cycle.

The bench sees only the largest count. In a one-off run on a copy of the
revision-B RTL that printed the sequencer's busy count at every period start,
every period of the three revision-B cases had the count that the model
gives, and so did a period whose symbols came 199 to 204 and 250 cycles after
the pass start, which places the bend at 202. That copy is not kept. In
revision-B mode the model writes every revision-A case unchanged.

Vectors
-------

Every file starts with the line
``// generated by model/gen_cases.py, do not edit`` and then holds one hex
word per line. A model test writes all cases again and fails if any
committed file differs, so you must run ``python3 -m model.gen_cases`` after
every change to the model.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Content
   * - ``chips.hex``
     - live beat
     - ``{s_chip_tuser[7:0], s_chip_tdata[39:0]}``, 12 digits
   * - ``taps.hex``
     - tap beat
     - ``{2'b0, tlast, tuser[5:0], tdata[31:0]}``, 11 digits
   * - ``replay.hex``
     - replayed beat
     - ``{3'b0, tlast, tuser[7:0], tdata[39:0]}``, 13 digits
   * - ``llr.hex``
     - LLR beat
     - ``{3'b0, tlast, tuser[15:0], tdata[47:0]}``, 17 digits
   * - ``tap_offer.hex``, ``replay_offer.hex``, ``llr_offer.hex``
     - tap set or window
     - live beat index from which it is offered, 8 digits
   * - ``llr_place.hex``, revision-B cases only
     - LLR window
     - cycle after ``S`` of its period in which its last beat is accepted, ``0xFFFFFFFF`` for none, 8 digits
   * - ``passes.hex``
     - pass, in output order
     - ``{22'b0, required, cancel, block[7:0]}``, 8 digits
   * - ``expected.hex``
     - output beat, 192 per pass
     - ``{2'b0, tlast, tuser[8:0], tdata[31:0]}``, 11 digits
   * - ``case.hex``
     - word below
     - 8 digits

.. list-table:: Words of ``case.hex``
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 2
     - ``LAG``, ``SCRAMBLING_INIT``, ``CONTROL``
   * - 3 to 10
     - live beats, tap beats, tap sets, replay beats, replayed windows, LLR beats, LLR windows, passes
   * - 11, 12
     - live beat in whose first offered cycle the core reset and the hclk reset are asserted (``0xFFFFFFFF`` for none)
   * - 13 to 18
     - ``BLOCKS_DONE``, ``CANCEL_DONE``, ``LIVE_DROPPED``, ``CANCEL_DROPPED``, ``WINDOW_DISCARDED``, ``TAP_ERRORS``
   * - 19
     - ``ENGINE_CYCLES_MAX``
   * - 20, 21
     - first-pass and cancellation latency (1,100 and 1,400)

A counter of ``0xFFFFFFFF`` is not checked. Every pass in the present cases
is required, because the resets are placed so that each pass either ends at
least 600 cycles before the reset or is cut by it.

Cases
-----

Blocks are the live block periods of the stream, 72 in all for revision A
and 23 for revision B. Block numbers are those in the frame, and the
cancelled blocks are the live ones minus ``LAG``.

.. list-table::
   :header-rows: 1

   * - Case
     - LAG
     - First passes
     - Blocks
     - Passes
     - Content
   * - ``workload``
     - 2
     - 10 to 17
     - 9.2
     - 16
     - sustained traffic, live and cancelled slot change before block 14
   * - ``stalls``
     - 2
     - 10 to 13
     - 5.2
     - 8
     - the workload signal, for back-pressure added by the testbench
   * - ``late``
     - 2
     - 30 to 34
     - 6.2
     - 8
     - LLRs of block 30 sent one period late, replay of block 31 never sent, a 64-beat tap set
   * - ``modulation``
     - 2
     - 50 to 52
     - 4.2
     - 6
     - 1 to 15 codes per symbol period in turn, random modulation and gains 0 to 63
   * - ``tti``
     - 20
     - 185 to 199, 0
     - 17.2
     - 32
     - frame boundary, live slot changes before blocks 187 and 0, cancelled slot change before 174, three live tap sets in two places
   * - ``lag40``
     - 40
     - 65 to 67
     - 4.2
     - 6
     - both slot kinds change before blocks 67 and 27 in one period (3,494 engine cycles)
   * - ``lag50``
     - 50
     - 48 to 50
     - 4.2
     - 6
     - cancelled blocks 198, 199 and 0 across the frame boundary, cancelled slot change before block 0
   * - ``replay_burst``
     - 2
     - 78 to 80
     - 4.2
     - 6
     - every replayed window offered at once, each waiting for its period
   * - ``reset_core``
     - 2
     - 120, 121, 123 to 125
     - 7.2
     - 9
     - core reset at chip 120 of block 122, new tap sets after it
   * - ``reset_hclk``
     - 2
     - 140 to 142
     - 4.2
     - 6
     - hclk reset at chip 100 of block 141, every pass required
   * - ``reset_both``
     - 40
     - 160, 162 to 164
     - 6.2
     - 7
     - both resets at chip 150 of block 161
   * - ``revb_workload``
     - 2
     - 10 to 17
     - 9.2
     - 16
     - revision B, symbols ready at the pass start, 290 and 790 cycles after it in turn (3,564 engine cycles)
   * - ``revb_late``
     - 2
     - 30 to 35
     - 7.2
     - 10
     - revision B, symbols of blocks 29 and 30 ready at ``S + 2717`` and ``S + 2718``, no LLR window for block 32 (3,907 engine cycles)
   * - ``revb_late_taps``
     - 1
     - 12 to 16
     - 6.2
     - 8
     - revision B, symbols of blocks 11 and 12 ready at ``S + 2195`` and ``S + 2196``, no LLR window for block 13, one tap job in each of these periods (3,385 engine cycles)

In ``late`` the cancellation of block 30 is dropped at its latest cycle, and
its LLR window arrives in the next period and is discarded. The cancellation
of block 31 is dropped for want of its replayed window. The case expects two
drops, one discarded window and one tap error.

In ``tti`` the live slot changes before blocks 187 and 0 and the cancelled
slot change before block 174 are the changes before TTI blocks 27, 0 and 14.
The tap set of slot 0 is written over that of slot 13, which is then neither
the current nor the next live slot. In ``lag50`` the regenerator scrambles
the cancelled window of block 0 across the frame restart.

The ``late`` vectors do not hold for revision B in the ``late`` run, because
the testbench holds two LLR windows to the latest cycle itself and revision B
then keeps the engine busy for 3,907 cycles in the first of those periods.
``revb_late`` places the same windows through the case.

At engine width 2 the model suspends and resumes the cancellation passes as
the specification describes (section Engine width 2), for the cases
``width2_workload``, ``width2_late`` and ``width2_reset``. It books 650
cycles for a resume job, as the RTL takes behind a first pass. The 524 cycles
of the engine unit test hold only for a resume without a first pass before it.
The width-2 vectors come out the same with either length.

Three more cases send tap sets again or late. A case names such sets by kind,
slot and the live beat they are offered from (``moved_taps`` moves or drops
a planned set, ``extra_taps`` sends another set of a planned slot), and every
set of a slot carries that slot's taps.

.. list-table::
   :header-rows: 1

   * - Case
     - LAG
     - First passes
     - Content
   * - ``taps_resent``
     - 2
     - 14 to 25 (``CONTROL`` 1)
     - a new live set of slot 1 from chip 26 of blocks 17 to 26, five chips before each window's last chip
   * - ``taps_live_late``
     - 41
     - 10 to 14
     - slot 1's live set from chip 101 of block 14, during the cancellation pass of the period before the slot change
   * - ``taps_cancelled_late``
     - 46
     - 16 to 23
     - no cancelled set of slot 12 (passes of blocks 170 to 173 dropped), slot 13's from chip 40 of block 20, after the start of the period that loads it

Accuracy
--------

``python3 -m model.accuracy`` equalizes 24 consecutive windows per channel at
30 dB SNR, once with the bit-exact passes and once in floating point on the
same windows. The cancellation pass uses LLRs of full strength, so its soft
symbols are within 0.1% of the sent ones. Each figure is the error energy
over the energy of the sent chips, in dB, for the first 32, the middle 128
and the last 32 kept points. Single paths have the same delay on both
antennas with random phases, and the spread channels have independent taps
at every delay with a 24-chip exponential profile.

.. list-table:: Error against the sent chips, dB
   :header-rows: 1

   * - Channel
     - First pass, first 32
     - Middle
     - Last 32
     - Cancellation, first 32
     - Middle
     - Last 32
   * - delay 0
     - -32.5
     - -33.0
     - -32.5
     - -32.5
     - -33.0
     - -32.6
   * - delay 32
     - -32.8
     - -32.8
     - -33.0
     - -32.9
     - -32.8
     - -33.0
   * - delay 40
     - -32.8
     - -32.9
     - -3.1
     - -32.8
     - -32.9
     - -3.0
   * - delay 63
     - -32.7
     - -32.8
     - 2.7
     - -32.7
     - -32.8
     - 2.7
   * - spread 32
     - -20.1
     - -25.3
     - -16.9
     - -20.1
     - -25.3
     - -16.9
   * - spread 64
     - -15.5
     - -16.3
     - -6.4
     - -15.5
     - -16.3
     - -6.4

Against floating point on the same windows, the worst figure of any channel,
pass and region is -46.7 dB. For single paths it is about 4 dB higher in the
first 32 points than elsewhere, because ``round`` takes ties upwards and the
bias of every bin collects in output 0.

A single path up to 32 chips has no edge penalty. A path at 40 or 63 chips
wraps into the last 8 or 31 kept points, as expected. A multipath channel
within 32 chips still shows edge error, because the MMSE filter reaches
further than the channel. With perfect soft symbols the cancellation pass is
no better than the first pass here, because at 30 dB the error is noise and
the window edges, which cancellation does not remove.

.. list-table:: Limits checked by ``tests/model/test_accuracy.py``
   :header-rows: 1

   * - Figure
     - Channels
     - Limit
     - Measured
   * - Error against floating point, every region and pass
     - all
     - at most -40 dB
     - -46.7 dB
   * - First and last 32 points against the middle
     - delay 0 and 32
     - at most 1 dB worse
     - 0.5 dB
   * - Last 32 points against the middle
     - delay 40 and 63
     - at least 10 dB worse
     - 29.8 dB
   * - First 32 points
     - spread 64
     - at most -13 dB
     - -15.5 dB
   * - Last 32 points
     - spread 64
     - at most -4 dB
     - -6.4 dB

The wrap limit makes sure that the figures can see a wrap at all. A second
test applies the single-path limits to the 40-chip path and must see them
fail.
