Murphi models
=============

Two Murphi models check the engine's hand-off of regions and ports and its
issue pipeline before the RTL. They are in ``model/murphi/`` and you run them
with ``model/murphi/run.sh``, which needs the ``rumur`` package and a C
compiler. The script translates each model variant to C, compiles it with
``cc -O2 -mcx16`` and runs it on four threads. It prints one line per variant
and exits non-zero when a model finds an error, fails to build or runs longer
than five minutes. Its files go to ``build/murphi/`` unless ``MURPHI_BUILD``
names another directory.

Results
-------

.. list-table::
   :header-rows: 1

   * - Variant
     - Size
     - States
     - Result
   * - ``ownership_a``
     - revision A, two live windows, one core reset
     - 92,052
     - no error
   * - ``ownership_b``
     - revision B, two live windows, one core reset
     - 107,756
     - no error
   * - ``ownership_a_long``
     - revision A, three live windows, two core resets
     - 623,670
     - no error
   * - ``ownership_b_long``
     - revision B, three live windows, two core resets
     - 711,339
     - no error
   * - ``issue_256``
     - 256-point transforms, first pass, cancellation pass, tap pair
     - 8,027
     - no error
   * - ``issue_16``
     - 16-point transforms in two stages, same jobs
     - 540
     - no error

Every variant runs in under five seconds.

Ownership model
---------------

``ownership.m`` holds the chip input (live ring and replay area), the soft
mapper, the tap input, the sequencer, the engine with its bank copy, the
regenerator and the output unit. They exchange pulses, one slot per link, and
a unit that receives a pulse its state does not expect stops the model with
an error. Levels such as the window request are shared variables. Every
region and the chip buffers' write port carry an owner, and every access
checks it. Every region also records which window wrote it and whether its
reader has taken it, so a read before the write, a read of another window's
data and an overwrite of unread data are errors. Deadlock is found by Rumur,
because the scenario restarts only from a state in which every unit is idle
and every store is empty.

The environment offers live windows 0 and 1 (0 to 2 in the long variants),
one replayed window and one LLR window of the block expected in period 0,
either of which may end early, up to two tap sets of each kind, the latest
reference cycle at any time in which it applies, and core resets at any time,
with or without the loss of the live window being collected. The sink can
hold the output for any time.

The model is untimed. Two facts come from the fixed schedule and are taken as
given: the bank copy ends before the next bin sweep writes ``Y``, and the copy
stays ahead of the output reader. It has one tap place per kind, so it does
not check the choice of place, and it leaves out live framing errors, the
configuration and engine width 2.

Issue model
-----------

``issue.m`` steps the engine one core clock cycle at a time through a first
pass, a cancellation pass and a tap pair. It holds the bank mapping, the
ten-cycle write pipeline, the read-after-write check against butterflies in
flight, the soft-symbol store's rate, the bank copy with priority on port 1,
the bin sweep with its ``G`` read and its ``Y`` write 16 positions behind,
and the direct reorder-buffer write of the last inverse stage. It counts
every access to each bank port in every cycle. Ground truth for each read
comes from the issue counters, independently of the scoreboard. The
regenerated chips can become ready at any cycle of the pass (revision B), and
the bank copy can start up to two cycles late, which the schedule does not do,
so that its priority is exercised.

At 256 points no butterfly ever waits, so the read-after-write check is
exercised only by the 16-point variant, where stage 1 waits for stage 0 in
every transform. The model leaves out engine width 2, the chip buffers' and
tap store's ports, and the bank switch's data rotation.

Findings
--------

The models found the following, and the rules that resolve them are in the
models. The RTL must follow them.

.. list-table::
   :header-rows: 1

   * - Case
     - Resolution
   * - A sink that holds ``m_eq_tready`` low for about a block period lets the
       next pass of the same kind overwrite reorder-buffer words that were not
       yet sent.
     - A pass is dropped at its start when its reorder-buffer half still holds
       a pass that has not been completely sent. It is counted as a dropped
       live block or a dropped cancellation pass.
   * - A pass is dropped before one of its windows arrives. The late window
       still carries the expected index, so it is accepted, and nothing ever
       frees its area, so the stream stalls for good.
     - Each stream is told of the drop with the block index. A window of that
       block is then accepted and discarded. The specification counts it
       only once, in ``CANCEL_DROPPED``. A window being received at the drop is taken
       through its tlast and discarded. A complete window is freed.
   * - A malformed window arrives during the first pass and drops the
       cancellation pass.
     - The pass is dropped at once, but the first pass and the period's tap
       transforms go on. The sequencer keeps the pass state apart from the
       period state.
   * - In revision B the pass is aborted in the cycle in which the replay
       pair reports its first stage done.
     - The abort outranks the pulses of the aborted job in its cycle. The
       sequencer returns the replay area and the chip buffers' write port by
       its own owner registers, whatever phase the engine is in. The spectra
       that the aborted pass wrote are dead.
   * - The replay pair's first stage reads both ports of the chip buffers for
       128 cycles, and port 0 is their only write port.
     - Live chip writes wait during that read too, so ``s_chip_tready`` can be
       low for 128 cycles in every period with a cancellation pass. Replay
       writes wait during the live window read.
   * - A live block is dropped because its tap set is missing.
     - Its period still opens, and its cancellation pass is still expected.
   * - The soft-symbol store serves one butterfly every second cycle. If stage
       1 of the regenerated transform issued in the cycle after the last
       stage-0 butterfly, the phase would take 329 cycles.
     - The second cycle of the last stage-0 butterfly is held, so stage 1
       starts 128 cycles after the phase starts and the phase takes 330.
   * - The bank copy of outputs 64 to 191 takes exactly the 128 cycles of the
       next job's first stage.
     - The copy must start in the cycle after the inverse's last bank write.
       A copy one or two cycles late makes the next pair's first stage-1
       butterflies wait, and the job grows by as many cycles.
   * - A scoreboard that leaves out the butterfly writing in the current cycle
       (issued ten cycles earlier) gives a stale read.
     - Reads are checked against all ten butterflies in flight.

In the stated schedule at 256 points, every phase has exactly its stated
length (522, 330, 272 and 266 cycles), no butterfly waits, the bin unit's four
port-1 reads use four banks, and its ``G`` read and ``Y`` write never meet in
one bank. A ``G`` offset of 2 gives a port-0 conflict, and a bank copy without
priority gives a port-1 conflict.

Testbench cases
---------------

Each counterexample is a case for the testbench:

1. Hold ``m_eq_tready`` low for 4,500 cycles from the first beat of a first
   pass. The next first pass is dropped and counted, ``OUTPUT_LATE`` counts,
   and every beat that is sent matches the model.
2. Hold an LLR window (and, in a second run, a replayed window) until after
   its pass's latest reference cycle, then send it. It is discarded and
   counted, and the next period's windows are accepted.
3. Drop a pass while its LLR window is half received. The rest is accepted
   and discarded, and the next period's pass runs.
4. Send a replayed window with an early tlast during the first pass. The first
   pass is sent, the cancellation pass is dropped and counted, and the tap
   transforms of the period still run.
5. In revision B, let the latest reference cycle fall in the last cycle of the
   replay pair's first stage, in the cycle after it, and during the wait for
   the symbols. The next replayed window is accepted in its period.
6. Measure ``s_chip_tready`` low time in periods with a cancellation pass.
   It must not exceed 130 cycles for the window read and the replay read
   each.
7. Measure the cancellation pass at exactly 1,390 engine cycles with the
   symbols ready before the replay pair ends, and the first pass at exactly
   1,060.
8. In a unit test of the issue logic, force the first stage to stall so that
   stage 1 reaches a point written in the same cycle, and check that it
   waits.
