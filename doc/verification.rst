Verification
============

The top-level testbench (``tb/wakerobin_eq_tb.sv``, top ``wakerobin_eq_tb``)
drives ``wakerobin_eq`` at its ports only and compares every output pass with
the reference model. It was written from the specification and the interface
document, not from the RTL. Each run reads one case that
``model/gen_cases.py`` writes to ``tests/cases/<case>/``, and selects its own
stimulus timing and checks with ``+test=NAME``.

Running the bench
-----------------

``tests/run_bench.sh`` builds the bench once with Verilator
(``--binary --timing``) into ``build/bench/`` and runs every run from the
project root with ``+period_ns=12.121`` added last. It prints one line per
run and ends with the number of runs passed and failed. A run passes when its
last line is ``BENCH PASS``. The kit's SRAM models print every access, so the
script builds against copies with ``VERBOSE`` set to 0 to keep the logs small.
All twelve runs take about 3 seconds after a build of about 20 seconds.

You can add these plusargs to a run:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - ``+case=NAME``
     - the test name (``stalls`` for ``config``)
     - case directory under ``tests/cases/``
   * - ``+seed=N``
     - 1
     - seed of the back-pressure and source gaps
   * - ``+stall=P``
     - 40 in ``stalls``, else 0
     - percentage of cycles with ``m_eq_tready`` low
   * - ``+gap=P``
     - 30 in ``stalls``, else 0
     - percentage of idle cycles between tap, replay and LLR beats
   * - ``+tap_burst=N``
     - chip 40 of the second block in ``tti``
     - live beat from which ``tti`` offers every later tap set

Stimulus
--------

``core_clk`` runs at the given period and ``hclk`` at 20 ns, started 3.7 ns
off the core edges. Both resets are released after start-up, the registers
are checked and the case configuration is written (``CONTROL`` last), and the
streams start 8 cycles after ``STATUS`` shows the core configured.

Live beat ``k`` is offered from cycle ``T0 + floor(k * 4125 / 192)``, or as
soon as the previous beat has moved. A tap set, replayed window or LLR window
is offered once the live beat named in its ``*_offer.hex`` entry has been
offered, and its beats follow back to back. A source never drops ``tvalid``
before its beat moves.

A case may also hold ``llr_place.hex``, one line per LLR window. A window
with a value other than ``0xFFFFFFFF`` has its last beat held until cycle
``S + value`` of its own period, where ``S`` is two cycles after the period's
last live chip, and offered then without a random gap. The run fails unless
the beat is accepted in exactly that cycle, so the soft symbols are ready at
``S + value + 8``. Live beat offers alone place a window only to about 21
cycles. A core or hclk reset named in ``case.hex`` is asserted
when its live beat is first offered, off the clock edge, and held for exactly
4 cycles of its own clock.

While ``tvalid`` is low, every input stream carries random ``tdata``,
``tuser`` and ``tlast``. The values come from a generator of their own, so the
seeded stalls and gaps are the same as without them.

Checks in every run
-------------------

Every complete ``m_eq`` pass is compared beat by beat (``tdata``,
``m_eq_tuser`` and ``tlast``) with its entry in ``expected.hex``. A required
pass must appear exactly once, and a pass that is not listed, or comes twice,
fails the run. A pass cut by a core reset is not counted.

The bench measures both latencies itself. The first-pass latency is counted
from the cycle in which chip 31 of block ``w + 1`` is accepted. The
cancellation latency is counted from the revision A reference cycle, the
latest of ``S + 1062``, the replayed window's last beat plus 3 and the LLR
window's last beat plus 8, where ``S`` is two cycles after the last live chip
of window ``w + LAG``. Every pass must match ``case.hex`` words 20 and 21
exactly (1,100 and 1,400).

These protocol and timing rules are also checked:

- ``m_eq`` holds a beat and its data until it moves, and ``m_eq_tvalid``
  stays high inside a pass.
- Every input ``tready`` and ``m_eq_tvalid`` is low while ``core_rst_n`` is
  low, and no control output is unknown after reset.
- A live beat waits at most 130 cycles, or 660 until the first pass after a
  reset. A tap beat waits at most one slot (55,000 cycles). A replayed or LLR
  beat waits at most one block period counted from the start of its own
  period.
- The first beat of a cancelled tap set moves within one block period
  (4,125 cycles) of being offered, because a cancelled set never waits for a
  place.
- Every AHB transfer gets one OKAY data cycle or a two-cycle ERROR response.
  A first access after an hclk reset may take up to 8 wait cycles.

At the start of each run the bench reads every register's reset value, writes
all ones and patterns and reads them back, and checks that an address above
0x03C, a write to a read-only register and an ``ahb_hsize`` other than 2 get
ERROR and change nothing. At the end it reads the counters and
``ENGINE_CYCLES_MAX`` against ``case.hex`` (0xFFFFFFFF is not checked),
expects ``OUTPUT_LATE`` at 0 (1 in ``stalls``) and ``STATUS`` at 0x4, and checks that every
counter that moved has set its ``IRQ_STATUS`` bit, that ``ahb_irq`` follows
``IRQ_ENABLE`` and that a write of ones clears the bits.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 22 18

   * - Run
     - What it checks
     - Specification
     - Review items
   * - ``workload``
     - eight blocks with a cancellation pass each, and prints the figures
     - Block period, Latency
     - R1, R5, R7, R12, R14
   * - ``stalls``
     - random ``m_eq`` back-pressure and source gaps leave both latencies unchanged, and a long sink stall drops the next period's passes
     - Latency, Output, Ownership rules
     - R5, R14
   * - ``late``
     - late and missing windows and a short tap set; an LLR window placed so that its reference cycle is the latest one keeps its pass, and one placed a cycle later loses it; a cancelled tap set that replaces the older cancelled place
     - Latest reference cycle, Replayed chips and LLRs, Taps
     - R4, S3, S5
   * - ``modulation``
     - QPSK, 16QAM, 64QAM and unused codes with their gains in one window
     - Soft mapper, Regenerator
     - S2
   * - ``tti``
     - a frame wrap and the slot changes before blocks 0, 14 and 27, a live tap set that waits for a place, a malformed replayed window, and a period with cancellation off
     - Framing, Taps, Replayed chips and LLRs, Ownership rules
     - R6, S2
   * - ``lag40``, ``lag50``
     - a lag of one TTI and of one TTI plus ten blocks, with cancelled tap sets replayed, and ``LAG`` written again in mid-traffic
     - Replayed chips and LLRs, Taps, Configuration
     - R3
   * - ``replay_burst``
     - every replayed window offered at once while live chips arrive at the chip rate
     - Live chips, interface ``tready`` table
     - R2
   * - ``reset_core``
     - a core reset in mid-frame, then the blocks after it against the model
     - Clocks and resets, Live chips
     - R6, R8, S6
   * - ``reset_hclk``
     - an hclk reset in mid-traffic; the core runs on, the registers read their reset values and the counters read 0 until the next block boundary
     - Clocks and resets
     - R9
   * - ``reset_both``
     - both resets together, then a new configuration
     - Clocks and resets
     - R9, S4
   * - ``config``
     - resets at every cycle offset of a configuration transfer, then a case run
     - Clocks and resets, Configuration
     - R9, S4

In ``late`` the bench chooses two required cancellation passes in periods
without tap transforms and holds back the last beat of each one's LLR window.
The first is accepted 8 cycles before ``S + 2717``, so its pass must start
there. The second is accepted one cycle later, so its pass must be dropped,
and the expected ``CANCEL_DONE`` and ``CANCEL_DROPPED`` are corrected by one.

In ``stalls`` the sink also holds ``m_eq_tready`` low for 4,500 cycles from
the first beat of the second first pass. The cancellation pass of that period
must follow the stalled pass within 16 cycles and is counted in
``OUTPUT_LATE``. Both passes of the next period find their half of the reorder
buffer still full, so they must be dropped and counted in ``LIVE_DROPPED`` and
``CANCEL_DROPPED``.

In ``late`` the bench also sends two copies of the case's cancelled tap set
from chip 0 of the third block, tagged with the next live slot (3) and the
slot after it. The first copy takes the free cancelled place, so both places
then hold the current or the next live slot. The second copy must replace the
older place at once. That place holds slot 2, which is already in ``HC``, so
every pass is still as the model predicts.

In ``tti`` three things are added to the case:

- Every tap set that the case offers later than chip 40 of block 186 is
  offered from that chip. The live set for slot 0 then finds the live places
  holding the current slot (13) and the next (14), and it must wait until
  slot 14 is live.
- The replayed window of block 166 ends with ``s_replay_tlast`` on beat 100,
  while the first pass of block 186 runs. The LLR window of the same block
  is held after 120 beats until 16 cycles after the short window has ended.
  The pass must be dropped and counted in ``CANCEL_DROPPED``, the short
  window is counted once in ``WINDOW_DISCARDED``, and the rest of the LLR
  window is taken and discarded. The period's live tap transforms must still
  run, which the 130-cycle bound on the next window's last chip shows. The
  pass of block 167 in the next period must run.
- Software clears ``CANCEL_ENABLE`` at chip 100 of block 193 and sets it at
  chip 100 of block 194, so the period of block 193 has no cancellation pass.
  The cancelled tap transforms of slot 13 must not run in that period, so the
  pass of block 174 runs them first, and its reference cycle is ``S + 1584``.
  The windows of block 174 are offered from chip 32 of block 195, once
  cancellation is on again. The missing pass counts neither as sent nor as
  dropped.

In ``lag40`` and ``lag50`` software writes ``LAG`` again with its own value at
chip 100 of the second block. The core applies the transfer at the next block
boundary, and every later pass must be as the model predicts.

In ``reset_hclk`` the bench reads ``ENGINE_CYCLES_MAX`` from the end of the
hclk reset until the next live block boundary, and it must read 0, because the
core sends its counters only at a block boundary. The check is made only when
the reset comes more than 400 cycles after a boundary, so that no copy is
still in flight.

In ``config`` the bench first measures how long ``STATUS.CONFIG_BUSY`` stays
high after a ``LAG`` write. For each offset up to that length plus 3 cycles it
writes ``LAG`` and asserts the reset at that offset, with an hclk reset alone,
a core reset alone and both. A tap set is offered during each core reset and
must not move before the reset ends, and a read starts in the first hclk cycle
after each hclk reset. After each trial ``STATUS`` must show the core
configured, and the registers must hold the written value after a core reset
and the reset values after an hclk reset. A core reset of 80 cycles must show
in ``STATUS.CORE_IN_RESET``. The case configuration is then written, its last
transfer is cut by a core reset, and the ``stalls`` case must run exactly as
the model predicts, which shows that the resent configuration arrived whole.

Figures
-------

The ``workload`` run prints these figures for sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
   * - ``block_period_cycles``
     - ``ENGINE_CYCLES_MAX`` read over AHB at the end
   * - ``first_pass_latency``, ``cancel_latency``
     - the largest latency measured
   * - ``first_pass_latency_spread``, ``cancel_latency_spread``
     - largest minus smallest latency over the run

SRAM clock gates
----------------

Every macro clock pin is gated while its port is idle (specification,
section Macro clocks). ``scripts/sram_gates.py`` builds the bench with
``scripts/sram_gates_top.sv`` around it, which puts a probe on each of the 18
pins. The probe takes the port enable as the macro sees it at each rising
edge of ``core_clk`` and fails the run if the pin did not rise in that cycle.
It also counts the pin's rising edges, and the script reports the share of
cycles in which each gate is open on the ``workload`` run, with the saving
at 2.28 mW per pin clocked in every cycle (13.8 pJ per transition in the
kit's typical view, at 82.5 MHz). With ``--all`` every run of the bench is
made, and each must end with ``BENCH PASS`` and no miss. With ``--outputs``
it writes every output of the core at each edge of both clocks, for a
comparison of two builds (``--replace`` takes an RTL file in place of the
one of the same name).

``tests/unit/run_gates.sh`` runs all twelve runs and then a bad case, a copy
of the top in which the soft-symbol store's port-1 gate follows only the
regenerator's reads. The bad case must fail with misses on that port and no
other. ``make test`` runs it. The three width-2 runs (``--width2``) and the
twelve revision-B runs of ``eco/design_revb.json`` (``--replace`` with the
patched sequencer from ``make revb-rtl``, and ``--run`` for each run) also
pass with no miss. Both were run by hand and are not part of ``make test``.

On the ``workload`` run (42,512 cycles, ``python3 scripts/sram_gates.py``)
the gates are open as below. All 18 pins together save about 29.8 mW of the
41.0 mW they take when clocked in every cycle. A gate that followed its port
enable exactly would save 31.8 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Macro
     - Port
     - Port enabled
     - Gate open
   * - ``u_chip_buffer0``, ``u_chip_buffer1``
     - 0
     - 13.8%
     - 13.8%
   * - ``u_chip_buffer0``, ``u_chip_buffer1``
     - 1
     - 4.8%
     - 4.9%
   * - ``u_tap_store``
     - 0, 1
     - 1.2%
     - 1.2%
   * - ``u_fft_bank0`` to ``u_fft_bank3``
     - 0
     - 40.9%
     - 51.1%
   * - ``u_fft_bank0`` to ``u_fft_bank3``
     - 1
     - 42.2%
     - 51.5%
   * - ``u_soft_store``
     - 0
     - 11.7%
     - 15.5%
   * - ``u_soft_store``
     - 1
     - 6.9%
     - 10.7%
   * - ``u_reorder_buffer``
     - 0, 1
     - 7.2%
     - 7.2%

Datapath clock enables
----------------------

The issue unit (``u_fft_issue``) opens the clock gates of the butterfly and
the bin unit while their operations are in flight. Every operation that it
records loads an activity counter, 15 for the butterfly and 20 for the bin
unit, and the enable is high in the cycle of the record and while the counter
is not zero. After a last ``record_bin`` in cycle ``t`` the bin unit's enable
is therefore high up to cycle ``t + 20`` and low from ``t + 21`` on. The
butterfly's enable is low from ``t + 16`` on. Each gate cell is also enabled
only while its unit's pipeline is busy, so an enable that is held too long
changes neither the outputs nor the gated clock, and the top-level runs cannot
see it.

``tests/unit/run_enables.sh`` builds the bench with
``tests/unit/enables_top.sv`` around it, which puts a probe on
``record_bin`` with ``bin_clock_enable`` and on ``record_butterfly`` with
``butterfly_clock_enable``. At every falling edge of ``core_clk`` the probe
expects the enable high in exactly the cycles from a record to the end of its
hold, and low in every other cycle. A core reset clears the hold. After the
first record a run must also hold at least 10,000 cycles past the hold and
one stretch of at least 1,000 cycles with the enable low, so a run in which
the engine is never idle cannot pass. The probe also counts the rising edges
of the unit's gated clock, which are reported and not checked.

The script runs ``workload`` and ``reset_core`` on the RTL, and each must end
with ``BENCH PASS`` and a pass from both probes. It then builds two copies of
``wr_fft_issue.sv`` in which one counter never counts down (``- 5'd0`` for
the bin unit, ``- 4'd0`` for the butterfly). Each ``sed`` must change exactly
one line, and on ``workload`` each copy must fail on its own probe's hold
while the bench and the other probe pass. ``make test`` runs it, and it takes
about 100 seconds with its three builds.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 12 14 14 12

   * - Run
     - Unit
     - Records
     - Enabled
     - Past the hold
     - Longest closed
     - Gated edges
   * - ``workload``
     - bin unit
     - 4,096
     - 4,416
     - 31,476
     - 5,872
     - 4,288
   * - ``workload``
     - butterfly
     - 16,384
     - 17,477
     - 19,465
     - 5,605
     - 17,160
   * - ``reset_core``
     - bin unit
     - 2,304
     - 2,484
     - 17,767
     - 5,872
     - 2,412
   * - ``reset_core``
     - butterfly
     - 10,752
     - 11,427
     - 10,924
     - 5,605
     - 11,232

With the bin unit's counter held, its enable is high in all 31,476 cycles
past the hold, the first of them cycle 6,897, 21 cycles after a record. With
the butterfly's counter held, its enable is high in all 19,465. In both
copies the gated clocks rise 4,288 and 17,160 times, as on the RTL. A copy
with the bin unit's hold shortened to 19 cycles, run on ``workload`` outside
the script, passed the bench and failed the probe with 16 cycles low within
the hold.

Width-2 runs
------------

``tests/width2/run.sh`` builds the bench with ``FFT_POINTS_PER_CYCLE = 2`` into
``build/width2_bench/`` and runs it once for each width-2 case with
``+test=width2 +case=NAME``. These runs are not among the twelve above, and
``make test`` runs the script after them. The script prints a line and the
figures for each case and ends with ``BENCH PASS`` when the three cases pass
and the bad case fails. It takes about 75 seconds with its build.

At width 2 the bench expects each first pass 1,870 cycles after the window's
last live chip, a live beat to wait at most 258 cycles (1,301 until the first
pass after a reset), and it takes a pass's reference cycle as the latest of
``S + 1832``, the replayed window's last beat plus 3 and the LLR window's last
beat plus 8. A pass is checked against its resume behind the next period's
first pass: its first beat must come exactly ``case.hex`` word 21 (700) cycles
after ``S' + 1832``, where ``S'`` is the next period's start (see the
specification, section Engine width 2). The cases come from the model like the
others.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Case
     - What it checks
     - Cancelled blocks
   * - ``width2_workload``
     - eight blocks from block 10, with passes in the periods of even blocks only
     - 10, 12, 14
   * - ``width2_late``
     - a late LLR window, a missing replayed window and a short tap set, with three passes dropped, one window discarded and one tap error
     - 30, 36
   * - ``width2_reset``
     - a core reset while the pass of block 120 is suspended, so that pass is not sent
     - 126
   * - ``width2_bad_latency``
     - ``width2_workload`` with a resume latency of 701 in ``case.hex``, which must fail
     - none

The three cases printed the same figures in the run at commit c5411ac, and
``width2_bad_latency`` failed with ``pass 10 cancel first beat 700 cycles
after its resume at cycle 19781 (window 13), expected 701``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``width2_block_period_cycles``
     - 3,664
     - ``ENGINE_CYCLES_MAX``, the first pass and the pass up to its suspension
   * - ``width2_first_pass_latency``, spread
     - 1,870, 0
     - the largest latency measured, largest minus smallest
   * - ``width2_cancel_latency``, spread
     - 4,825, 0
     - counted from the reference cycle, one period plus 700
   * - ``width2_resume_latency``, spread
     - 700, 0
     - counted from the resume at ``S' + 1832``

The engine unit test (``tests/unit/run_engine.sh``) runs its jobs at both
widths. At width 2 the cancellation pass stops after 1,832 cycles, its resume
takes 524, and the outputs match the golden data.

LAG step runs
-------------

A change of ``LAG`` in mid-traffic cannot be written as a case of the bench,
so it has its own directed top-level testbench, ``tests/directed/lag_step_tb.sv``.
``tests/directed/run.sh`` builds it against ``rtl/`` (or the folder in
``RTL_DIR``) and against a copy with the revision-B patch applied, and runs
each case below on both. It fails unless all six runs pass, and ``make test``
runs it. It takes about 25 seconds with its two builds.

Every case writes ``LAG`` 40 and ``CONTROL`` 3, sends the live and cancelled
tap sets of slots 1 and 13, and then live chips of blocks 20 to 24 at the chip
rate. ``LAG`` 41 is written in the period of block 21, so the periods of blocks
21 and 22 both expect block 181. Each period's replayed and LLR windows are
offered at chips 40 and 60 of the block after its window (80 and 100 in the
first period, which starts late behind the live tap transforms). At the end
the testbench reads the counters over AHB and compares the passes at
``m_eq``, in order, with the expected list. The block model keeps ``LAG``
fixed over a run, so these expected results are written in the testbench,
and the data of the passes is not checked.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Case
     - Windows of block 181
     - Expected
   * - ``again``
     - one pair in each of the periods of blocks 21 and 22
     - both passes of block 181 sent, ``CANCEL_DONE`` 4, nothing dropped or discarded
   * - ``twice``
     - as ``again``, and a third pair in the period of block 22 after its pass has read the second
     - the third pair discarded and counted (``WINDOW_DISCARDED`` 2), ``CANCEL_DONE`` 4
   * - ``cut_llr``
     - as ``again``, but the LLR window in the period of block 21 ends after 100 beats
     - that period's pass dropped (``CANCEL_DROPPED`` 1, ``WINDOW_DISCARDED`` 1), the next one sent, ``CANCEL_DONE`` 3

Width-4 netlist check
---------------------

The width-4 RTL is frozen, and the width-2 statements must leave its netlist
exactly as it was. ``tests/width2/check_width4.sh REFERENCE`` synthesizes the
RTL at width 4 from scratch into ``build/check_width4/`` (``make synth``, 4
threads, about 2.5 minutes), prints the cell counts and compares the netlist
byte for byte with ``REFERENCE``. It prints ``PASS`` when they are equal, and
otherwise the number of differing lines, the first of them and ``FAIL``.
Neither CI nor ``make test`` runs it, because it needs a reference netlist
(the frozen one, or a synthesis of the frozen RTL), which is not in the
repository.

The frozen netlist was made with the flow as it was before register arrays
were mapped to one register per word (commit 61463c1). With that flow the
branch's width-4 RTL gave the frozen netlist exactly (98,342 cells), and the
check failed against a copy of it with one source attribute changed
(``wr_fft_issue.sv:341.3`` to ``342.3``). Commit 7ccca53, the base of the
branch, no longer gives the frozen netlist from its own RTL with its own flow
(98,206 cells, 421,417 lines differ), so the check at commit c5411ac took
that commit's synthesis as the reference. It passed, and it failed against a
copy with the same one-line change, with 2 lines differing.

Readings of the specification
-----------------------------

Where the specification leaves a result open, the bench expects the
following:

- A window that is discarded while ``CANCEL_ENABLE`` is 0 is not counted in
  ``WINDOW_DISCARDED``, and neither is a complete window freed by the drop of
  its pass or the rest of a window that is being received at the drop. A
  malformed window is counted once.
- While ``CANCEL_ENABLE`` is 0 no cancelled tap transforms run. The first
  cancellation pass after it is set again runs them first when ``HC`` does
  not hold its slot.
- A period uses the configuration that the core holds when its window
  completes, because a transfer is applied at a block boundary.
- Before the first window after a reset, the current live slot in the choice
  of a live tap place is the slot of the block being received.

Tap sets at the sequencer
-------------------------

``tests/unit/seq_taps_tb.sv`` runs the sequencer and the tap input together
with a stand-in engine, whose tap transforms read their place for 128 cycles
from the accept, as the engine unit testbench finds the issue unit doing at
width 4. The live side offers each
window's last chip at the chip rate and takes it as the chip input does, in
the cycle after ``window_allowed``. Twelve parts run one after the other, each
after a reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Checks
   * - ``live_set_each_period``
     - a new live set of the held slot in every period, ending 24 cycles after the window's last chip is offered: every first pass sent, no chip held over 130 cycles, no set held over 8
   * - ``live_set_at_the_chip``
     - new sets of the held slot ending 1, 2, 3 and 300 cycles before the last chip is taken: every pass sent, and ``HL`` keeps the first set's noise term
   * - ``live_place_taken``
     - a set of the next slot but one takes the held slot's place as the slot ends: the pass is sent
   * - ``cancelled_set_then_malformed``
     - a new cancelled set of the held slot, then a malformed one: no pass dropped, and ``HC`` keeps its noise term
   * - ``live_set_during_the_pass``, ``live_set_during_the_first_pass``
     - a live set of the next slot ending at ``S + 1632`` or ``S + 332``: the live transforms start at ``S + 2454`` or ``S + 1062``, and the next window's chip is not held
   * - ``cancelled_set_after_the_start``, ``cancelled_place_taken``
     - a cancelled set of the next slot at ``S + 200``, with and without the missing set of the current slot at ``S + 400`` and a third set that takes the older place: the cancelled transforms run in that period, and the next four passes start at ``S + 1062``
   * - ``cancelled_set_before_its_transforms``, ``live_set_before_its_transforms``
     - a new set of the slot whose transforms the period still has to run: taken within 8 cycles and read by them. A set offered in the transforms' first cycle waits for their reads, at most 132 cycles
   * - ``live_transforms_after_a_drop``
     - two windows dropped for a missing live set: the second one's period still starts the next slot's live transforms, at ``S + 4`` on the idle engine
   * - ``cancelled_transforms_after_a_drop``
     - a pass without symbols in a period that needs only the cancelled transforms after it: they start at ``S + 2199`` after the drop at ``S + 2195``, and at ``S + 2196`` after the abandon in revision B

The twelve parts run on the sequencer and tap input of commit 1f6966b, as
far as their ports allow, gave 50 errors, and all parts but the last two
failed. The last two pass there too, and they fail on a sequencer that moves
a step a cycle late. ``tests/unit/seq_run.sh`` runs the testbench in
``make test``, and ``tests/eco/run_revb.sh`` runs it on the revision-B
sequencer with ``+revision_b``.

The five sequencer testbenches (``seq_tb``, ``seq_early_tb`` and
``seq_taps_tb`` in ``tests/unit``, ``seq_revb_tb`` and ``seq_abandon_tb`` in
``tests/eco``) include ``tests/unit/seq_harness.svh``. It holds the block
period and job lengths, the clock, a signal for every port of the sequencer,
and the instances of the sequencer, the output unit and the reorder buffer.
The revision-B patch leaves the sequencer's ports as they are, so both
revisions use it. Each testbench keeps its own live side, engine and
regenerator stand-ins, because they differ in when the engine reports its
reads, how an abandon is handled and whether the testbench resets between
parts. If you write another sequencer testbench, include the file in its
module and drive ``window_complete``, the tap places and the engine
handshake yourself. Both scripts give Verilator the folder with ``-I``.

``tests/unit/run_taps.sh`` runs the top-level testbench with
``+test=workload`` on the cases ``taps_resent``, ``taps_live_late`` and
``taps_cancelled_late`` (see the model's guide), on revision A and on
revision B. They bring the first fault and the live and cancelled parts of
the second to the ports: a first pass dropped, a live chip held for the live
transforms beyond 130 cycles, or a cancellation pass late by the cancelled
transforms fails the run. ``make test`` runs the script, and it takes about
two minutes.

Revision B
----------

``tests/eco/run_revb.sh`` applies the revision-B patch to a copy of the RTL
(``make revb-rtl``), builds the same testbench against ``build/revb/rtl`` in
``build/revb/bench/`` and runs the twelve runs of ``eco/design_revb.json``.
The first four use the revision-B cases, which ``model/gen_cases.py`` writes
with the model in revision-B mode. The other eight are revision-A cases whose
vectors the model writes byte for byte the same in revision-B mode (a model
test checks this), because their symbols are always ready before the pass
starts. The ``late`` run is not among them, because the testbench itself
holds two of its LLR windows to the latest cycle, which changes revision B's
engine count. ``revb_late`` covers the same ground, and with
``+cancelled_sets`` it also receives the ``late`` run's two extra cancelled
tap sets. With ``+malformed_first`` the testbench cuts the first period's
replayed window to 100 beats, so that its pass is dropped while the cancelled
tap transforms that must run before it are still waiting for the engine.
Both plusargs work in any test, and each is added to a run that also checks
something else (see "Twelve runs" below).

The script also runs ``tests/eco/seq_revb_tb.sv``, a cycle-exact testbench of
the sequencer alone with an engine stand-in. It drives the replayed window
and the symbols ready in chosen cycles of nine periods and checks the pass
start, the regenerator start, the reference cycle (from the output timer),
the drop cycle, the abandon, the tap transforms after it and each period's
busy count. A second sequencer testbench, ``tests/eco/seq_abandon_tb.sv``, abandons
passes in the replay pair's first stage and in the cycle after it. Its
engine stand-in reads the replayed window in the pair's first stage and
reports it consumed 129 cycles after the accept, as the issue unit does, and
suppresses that report when the abandon falls in its cycle. Every period but
the first runs both tap kinds, so its latest cycle is ``S + 1673``. The
replayed window is ready so that the pass is abandoned 130, 64, 129 and 1
cycles after its accept, in periods 1, 4, 6 and 8, and the symbols never
come. For each abandon the testbench checks the pass start, the drop and the
abandon in the latest cycle, the release of both areas and the count in
``CANCEL_DROPPED`` in the next cycle, the live tap transforms from that
cycle and the cancelled ones 522 cycles later, the period's busy count, and
that the owner registers (``replay_claimed``, ``store_claimed`` and the
store owner) are free two cycles after the abandon. In periods 2 and 9 the
replayed window becomes ready 100 cycles after the drop and must be freed in
the next cycle, and the other periods' passes must be kept.

Finally the script checks that revision A fails the sequencer testbenches
and ``revb_late``, and that a revision-B sequencer with ``job_abort`` tied to
0 fails the abandon testbench. It also runs the four-state reset check
(``tests/xprop/run.sh``) on ``build/revb/rtl`` in ``build/revb/xprop``. The
script fails if any of these results is otherwise. ``make test`` runs it, and
it takes about 2 minutes, most of it in its Verilator builds. ``THREADS``
sets the Verilator job count (default 4).

.. list-table:: Revision-B runs at commit 9e342db
   :header-rows: 1
   :widths: 34 36 10 10 10

   * - Run
     - What it checks
     - ``block_period_cycles``
     - Cancellation passes
     - Verdict
   * - ``+test=workload +case=revb_workload``
     - eight blocks whose symbols are ready at the pass start, 290 and 790 cycles after it
     - 3,564
     - 8 sent
     - pass
   * - ``+test=workload +case=revb_workload +stall=40 +gap=30 +seed=3 +malformed_first``
     - the same with random ``m_eq`` back-pressure and source gaps, and the first period's replayed window cut to 100 beats: its pass is dropped (cycle 6,799) while the cancelled tap job still waits for the engine (accepted at 7,159)
     - 3,564
     - 7 sent, 1 dropped
     - pass
   * - ``+test=workload +case=revb_late +cancelled_sets``
     - periods without tap transforms: symbols at ``S + 2717`` (kept), at ``S + 2718`` (dropped) and never (dropped); and two more cancelled tap sets, the second of which must replace the older place at once
     - 3,907
     - 4 sent, 2 dropped
     - pass
   * - ``+test=workload +case=revb_late_taps``
     - the same in periods with one tap job (limit ``S + 2195``): cancelled taps before the kept pass, live taps after the pass dropped one cycle late, cancelled taps after the pass that never gets symbols
     - 3,385
     - 3 sent, 2 dropped
     - pass
   * - ``stalls``, ``modulation``, ``tti``, ``lag40``, ``lag50``, ``replay_burst``, ``reset_core``, ``reset_both``
     - the revision-A cases on revision B
     - not printed
     - as revision A
     - pass

Every run has first-pass latency 1,100 and cancellation latency 1,400 with a
spread of 0, and the four revision-B runs print these as ``FIGURE`` lines.
The 130-cycle bound on a live beat's wait held in every run. The longest wait
that the runs report, 527 cycles, is the first window's wait for the live tap
transforms after the reset (bound 660).

The first version of the patch failed the sequencer testbench in period 5,
where the replayed window is ready one cycle before the latest cycle and the
symbols one cycle after it. The pass was started in the latest cycle, its drop
waited for that start, and the symbols then gave it a reference cycle past
the limit, so it was kept (8 errors, the script ended with exit 1). The patch
now starts no pass without its symbols in the latest cycle. The top-level
runs cannot place a replayed window to the cycle, because the chip input
takes a window's last replayed beat a few cycles after it is offered, so this
corner is checked by the sequencer testbench alone.

These bad inputs were also run by hand on the built testbench and failed as
they should: ``revb_workload`` with bit 0 of one cancellation beat changed
(``pass 8 cancel beat 100`` mismatch), and ``revb_late`` with an LLR window
placed at ``S + 100``, before its beats can arrive (``LLR window 1: last beat
taken at cycle 9939, placed at 9799``).

The abandon testbench failed on the earlier revision-B patch with 13 errors at commit 9915792.
The abandons themselves meet the specification in all four periods. After the
abandons 64, 129 and 1 cycles after the accept, however, ``replay_claimed``
is still set, because only ``replay_consumed`` clears it and the first stage
never reported the window consumed. With the claim set the sequencer never
raises ``replay_stale``, so the late window of period 9 is not freed, and the
passes of periods 10 and 11 are dropped because the area still holds it:

.. code-block:: text

   FAIL cycle 20179: period 4: replay area still claimed after the abandon
   FAIL cycle 53500: late window freed is -1, expected 1774
   FAIL cycle 53500: CANCEL_DROPPED is 8, expected 6

After the abandon 130 cycles after the accept the claim is clear, and the
late window of period 2 is freed in the next cycle. The testbench passes on a
scratch copy of the sequencer in which ``drop_now`` also clears
``replay_claimed``, and the patch now does so. On the fixed patch
``tests/eco/run_revb.sh`` passes whole. The revision-A sequencer fails it with 25 errors and a
revision-B sequencer that never abandons with 74. The sequencer testbench
``seq_revb_tb`` and the four-state reset check (``reset_idle`` passes,
``xprop_bad`` fails as it must) pass on revision B.

Revision B leaves the issue unit's ``job_done`` and ``symbols_consumed``
ungated by the abort. ``tests/eco/run_issue_abort.sh`` proves with
SymbiYosys, by k-induction on the revision-B ``wr_fft_issue`` alone, that
the abort is low in every cycle in which either is high. The proof assumes
two things of the sequencer: it abandons only cancellation passes, and it
abandons none once the regenerator's done has been seen in the job. Both
are argued from the sequencer's RTL (the abort needs ``running``, which the
reference clears as it starts the regenerator) and are not proved, and no
top-level run abandons a pass. On a copy of the issue unit whose soft reads
do not wait for the regenerator's done, the induction fails, so the proof
rests on that wait.

The whole sign-off of revision B (``signoff/wakerobin_eq_eco.toml``) ran
in run R16, the release run of 1.6 (``runs/release-r16.rst``), on the
ECO's layout of that run, and gave SIGNOFF PASS (29 passed):

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Item
     - Verdict
     - Result
   * - ``bench``
     - pass
     - 16 of 16 items (twelve runs)
   * - ``coverage``
     - pass
     - lines 97.5% (1,814 of 1,861), branches 96.5% (791 of 820)
   * - ``gatesim``
     - pass
     - 24 of 24 items: the twelve runs on the synthesized netlist and on the ECO's final netlist, each from every start state
   * - ``mutants``
     - pass
     - 27 of 30 and 16 of 20 caught, one more proved equivalent (see Revision B's draw)
   * - ``equiv``
     - pass
     - 82 outputs, 9,012 register next states and 529 macro inputs of the final netlist proved equal to the synthesized netlist

Not run for revision B: an abandon at the top level. The testbench cannot
place a replayed window to the cycle, so the abandon testbench covers that
case at the sequencer.

Twelve runs
~~~~~~~~~~~

The sign-off allows a bench twelve runs, and the list had fourteen
(``design`` failed with ``bench/runs: 14 runs (at most 12)``). Two runs were
folded into others, with no change to the testbench or the cases:

- ``+case=revb_late`` alone is gone; ``+case=revb_late +cancelled_sets``
  stays. ``+cancelled_sets`` only appends two tap sets for slots that the
  cancelled places already hold, and changes none of the expected passes,
  counters or figures. A scratch copy of the testbench that printed every
  sequencer job accept, drop and abort gave the same events in the same cycles
  for both runs, so the combined run checks all that ``revb_late`` checked.
  ``run_revb.sh`` still runs ``revb_late`` alone on revision A, which must
  fail (``counter 03c reads 2976, expected 3907``).
- ``+malformed_first`` moved from its own ``revb_workload`` run to the stall
  run. The plain ``revb_workload`` run stays as it was, and still gives the
  sign-off figures. With the stalls and gaps, the cut window ends 22 cycles
  later than without (the same scratch testbench: drop in cycle 6,799 instead
  of 6,777), still while the first period's cancelled tap job waits for the
  engine, which takes it in cycle 7,159 in both. The stall run therefore sends
  7 cancellation passes under back-pressure instead of 8; the other 7 and the
  plain run's 8 still cover those passes.

The sign-off with ``--only design,bench,mutants`` (``signoff run
signoff/wakerobin_eq_eco.toml -j 4 --only design,bench,mutants``) was run
on the fourteen runs at commit 43271ef and on the twelve at 9e342db:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Fourteen runs
     - Twelve runs
   * - ``design``
     - fail, 13 of 14 items (``bench/runs``)
     - pass, 14 of 14 items
   * - ``bench``
     - pass, 18 of 18 items
     - pass, 16 of 16 items
   * - ``mutants``
     - 27 of 30 (90%) and 18 of 20 (90%, one proved equivalent)
     - the same draw, and every mutant has the same verdict
   * - figures
     - ``bench_block_period_cycles`` 3,564 (3,385 to 3,907 over the runs), first-pass latency 1,100, cancellation latency 1,400, spreads 0
     - the same
   * - ``rtl_simulation_s``
     - 3.86 s
     - 2.49 s

The mutants that only the two revision-B runs with extra plusargs caught are
still caught: 25 (the tap input's choice of a cancelled place) by
``revb_late`` with ``+cancelled_sets``, and 109 (``job_kind[0]`` stuck at 1
while a tap request waits) by the stall run with ``+malformed_first``
(``pass 11 first beat 0`` mismatch); run by hand on the mutant check's
build, both ``revb_workload`` runs without ``+malformed_first`` and both
``revb_late`` runs pass with it. ``--only coverage`` gives the same figures and the same ``uncovered.txt`` with both lists: lines
1,802 of 1,849 and branches 798 of 826. ``sh tests/eco/run_revb.sh`` passes
whole (``revb: all checks passed``) with the twelve runs. For that, its
no-abandon mutation now replaces the whole ``assign job_abort`` statement,
which spans two lines since the patch stopped reading ``cancel_accept`` and
``half_drop`` in it; the one-line ``sed`` no longer matched, and the script
had ended with ``FAIL the no-abandon mutation does not apply`` before this
change as well. The sequencer that never abandons fails the abandon
testbench with 74 errors, as before. ``gatesim`` was not run again; the
table above gives its result with the fourteen runs.

Known misses
------------

A run that fails for a reason in the design stays in the list of runs and is
entered in ``tb/pending`` with its reason.

No listed run fails. The ``tti`` run with ``+tap_burst=0``, which offers every
tap set before the first window completes, used to fail. The live set for
slot 0 then arrived while both live places held slots 13 and 14, the core took
slot 0 from its reset value as the current live slot, and it dropped blocks 185
and 186 for missing taps. The core now takes the live slot from the block being
received and replaces no live place before it has seen a live beat, and the
variant passes. It is not one of the twelve runs, because the ``tti`` run's own
tap timing is the one that catches a mutant of the slot wrap.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic, and only the twelve top-level runs count for it. In the run at commit
71c1759 (``signoff run ... --only lock,design,bench,mutants``) they catch 27
of the first 30 (90%) and 17 of the other 20 (85%), against floors of 85% and
70%, and one of each is proved equivalent and replaced. A run at ba5d48a gave
the same figures, because the new tests and proofs are below the top level.

Since the taken window is cleared at every period start, the chip input's
``taken_block == head_block`` in ``is_expected`` matters only for a window
that completes after the next period has started, which no top-level run
applies. In the run at afb1012 (``signoff run ... --only bench,mutants``)
the mutants catch 27 of 30 (90%) and 16 of 20 (80%). The only survivor
beyond those below is that comparison stuck at 1, mutant 93 of that draw (in
which the bin unit's gate is 15).

With the tap-set changes as well, the run at 3a726a6 (``signoff run ...
--only lock,design,bench,coverage,mutants``) gives the same 27 of 30 (90%)
and 16 of 20 (80%). Its seven survivors, 3, 15, 17, 93, 101, 102 and 107,
are the behaviours of 26, 12, 17, 93, 102, 103 and 109 in the table below.

Seven mutants survive the top-level runs, and none of them shows at the ports
with the stimulus that the top-level bench applies. All seven are now covered
below the top level, by a unit testbench or a proof. The
mutant numbers are those of the draw at 71c1759, and 93 that of afb1012. A
change elsewhere can move the draw, so every test and proof targets the
behaviour and names no mutant.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Covered by
   * - 12
     - ``test_enable`` of the bin unit's clock gate inverted
     - Bin unit testbench (``tests/unit/run_arith.sh``). With ``scan_en`` high
       and the unit idle every position must come out 13 cycles later,
       because the gate takes ``scan_en`` on its test enable (specification,
       section Scan). The mutant stops the pipeline there (26 errors).
   * - 17
     - ``read1_pending`` of ``u_fft_bank1`` stuck at 1
     - SRAM wrapper testbench (``tests/unit/run_sram.sh``). On both wrappers
       and both ports a read's word must arrive two rising edges after the
       read is issued and hold bit for bit, with no X or Z bit, until the
       next read's word arrives. The mutant loses the word one cycle after
       it arrives (see below).
   * - 26
     - ``start_first_pass`` stuck at 1 in the logic of ``u_sequencer.first_timer_block``
     - Sequencer testbench ``seq_early_tb`` (``tests/unit/seq_run.sh``). A
       window is taken at ``S + 1063``, while the first pass waits for its
       timer, and is dropped. The waiting pass must keep its own block index.
       The mutant sends it tagged with the dropped block.
   * - 102
     - ``running_taps`` in ``wr_sequencer`` never reset
     - Proofs ``sequencer_running_taps`` and ``issue_jobs``
       (``tests/formal/run.sh``)
   * - 93
     - ``taken_block == head_block`` stuck at 1 in ``is_expected`` of ``wr_chip_in``
     - Chip input period testbench (``tests/unit/run_mutants.sh``). A replayed
       window completes after the next period has started and the expected
       index has moved on, and the live stream is held until the next window.
       That window, of the new index, must be accepted. The mutant discards it
       (see Survivors of the current draw).
   * - 103
     - ``window_open`` in ``wr_chip_in`` never reset
     - Proof ``chip_in_window_open``
   * - 109
     - case item ``HEAD`` of the soft mapper's ``beat`` logic stuck at 1
     - Proof ``soft_mapper_beat_discard``

The top-level runs cannot reach 12 and 26. ``scan_en`` drives only the test
enables of the clock gates, so it changes no output of the RTL, and a window
can complete while the previous first pass waits only if the live source sends
a block's chips in about 1,000 cycles, faster than the chip rate that the
bench keeps to.

The release draw of run R12 (commit c9cdd9d) has one more survivor, 28,
which holds the bin unit's activity counter once it is loaded. Revision B's
draw below has the same survivor. The datapath enable test (see Datapath
clock enables) fails on that change with ``bin_clock_enable`` high in every
cycle past the hold.

Running the proofs
~~~~~~~~~~~~~~~~~~

``tests/formal/run.sh`` writes changed copies of the RTL modules into
``build/formal/``, builds each proof with Yosys (``read_slang``) as an
AIGER model and solves it with ABC's ``dprove``. A proof compares a module
with its changed copy at every output, from a start of zeros, with every
input free and resets included. A check proves that a ``bad`` output never
rises. Each proof is paired with a close variant that must fail, so a proof
that passes for the wrong reason fails the script. ``make test`` runs it, and
the nine runs take under a minute. A run that ABC leaves undecided after
300 seconds (``ABC_SECONDS``) fails. ``dprove`` reports a trace that one of
its later engines finds as ``NOT EQUIVALENT`` in capitals, so the script
reads the verdict without regard to case. ``sequencer_running_any`` is such a
run, with a trace of 11 frames.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Run
     - What it compares
     - Expected
   * - ``chip_in_window_open``
     - ``wr_chip_in`` with ``window_open`` not reset
     - equal
   * - ``chip_in_open_unframed``
     - ``wr_chip_in`` with a window opened by the first boundary after a reset
     - differs
   * - ``soft_mapper_beat_discard``
     - ``wr_soft_mapper`` with ``beat`` also cleared in ``DISCARD``
     - equal
   * - ``soft_mapper_beat_head``
     - ``wr_soft_mapper`` with ``beat`` cleared in ``DISCARD`` and not in ``HEAD``
     - differs
   * - ``issue_jobs``
     - ``wr_fft_issue`` takes a job only when requested and idle, and ends only a job taken since the reset
     - holds
   * - ``issue_accept_busy``
     - the same check with a job taken while the engine is busy
     - fails
   * - ``sequencer_running_taps``
     - ``wr_sequencer`` with ``running_taps`` not reset, behind an engine that keeps the ``issue_jobs`` rule
     - equal
   * - ``sequencer_running_any``
     - the same with ``running_taps`` set by every job
     - differs
   * - ``sequencer_running_taps_free``
     - ``wr_sequencer`` with ``running_taps`` not reset and a free ``job_done``
     - differs

The sequencer and the engine share ``core_clk`` and ``core_reset_n``, and
the sequencer's other inputs from the engine are left free, which only widens
the proof. The two proofs together therefore show that the reset of
``running_taps`` changes no output of the core. The last run shows that the
engine rule is what masks the change. The engine rule is stated once
as a tracker of the running job, in ``tests/formal/sequencer_env.sv`` as the
sequencer's environment and in ``tests/formal/issue_jobs.sv`` as the check.

Two modelling steps need care. A clock gate is modelled as an enable of the
registers that it clocks, which is exact for a latch-based gate because its
latch holds the enable from the low phase of the clock. The soft mapper and
sequencer wrappers also compare an internal signal where the logic reads it
(``beat`` in ``FILL``, ``running_taps`` while a job runs). An extra compared
output can only make a proof harder to pass, and it lets ABC's induction
close in seconds instead of timing out.

Mutant 17
~~~~~~~~~

With ``read1_pending`` stuck at 1, the wrapper of FFT bank 1
(``wr_sram_512x32``) loads its port-1 data in every cycle. The kit's model
drives unknown data on ``dout1`` from every rising edge until a read's data
arrives after the falling edge, so the wrapper holds a read's word only
until the next edge of the port's clock pin instead of until the next read.
The top-level runs still cannot reach it: every reader uses the data only in
that cycle, two cycles after its read was issued (the butterfly, the bin unit
and the bank copy), and the butterfly and the bin unit take other data in
other cycles only as invalid entries of their pipelines. No output changes, so the mutant still survives the
top-level runs, and the figures above, which count only those runs, stay as
they are.

The SRAM wrapper testbench (``tests/unit/sram_wrapper_tb.sv``) tests the
behaviour that the mutant breaks. It drives ``wr_sram_256x32`` and
``wr_sram_512x32`` on the kit's models, each with its own seeded traffic:
every word is written through port 0 while port 1 reads words already
written, then each port on its own runs segments of back-to-back reads,
reads with random gaps, idle gaps of 50 to 400 cycles and, on port 0,
writes, at random addresses, with random address and data on a port that is not
enabled, and 600 idle cycles end the run. Each port's clock enable is high
whenever the port is enabled, and in idle cycles it is high always, never or
at random (30%) in each segment. ``scan_en`` is high in 2% of the cycles. At
every falling edge it checks both ports. A read driven in cycle ``k``, which
the macro samples at the edge that ends it, must show the written word in
cycle ``k + 2``, and in every
other cycle the port must hold the last read's word bit for bit, with no X
or Z bit. Each macro clock pin must rise in every cycle in which its port is
enabled, and exactly in the cycles in which its gate is open (clock enable or
``scan_en``). The run fails if the traffic falls short of the checks: on each
port at least 200 reads, 50 of them back to back, 200 held cycles with the
other port busy and a word held for 200 cycles, 1,000 cycles with the clock
stopped, 200 of them holding a word, and 100 held cycles of port 0 beside its
own writes, with ``scan_en`` high in 50 cycles.

``tests/unit/run_sram.sh`` builds the bench with Icarus, because the check
for unknown bits needs four states, on quiet copies of the kit's models made
as in ``tests/xprop/run.sh``, and runs it on the RTL (``SEED``, default 1).
It then writes six changed copies into ``build/sram_unit/``, each wrapper
with ``read0_pending`` and with ``read1_pending`` assigned ``1'b1``, and each
wrapper with ``u_port1_gate`` on port 0's clock enable, and runs the bench
with each copy in place of its wrapper. Each copy must fail on its own
wrapper and port only, a gate copy must fail the clock check, and a copy that
passes fails the script. ``make test`` runs it, and it takes about 9 seconds.
With seed 1 every ``read_pending`` copy reads the held word as X in a cycle
in which the clock runs:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Wrappers
     - Result
   * - RTL
     - pass; per port 851 to 1,356 reads, 6,929 to 7,370 held cycles, longest hold 599 to 1,214 cycles, 2,916 to 3,329 cycles with the clock stopped
   * - ``wr_sram_256x32``, ``read0_pending`` stuck at 1
     - fails, 6,691 errors, the first in cycle 628
   * - ``wr_sram_256x32``, ``read1_pending`` stuck at 1
     - fails, 6,432 errors, the first in cycle 9
   * - ``wr_sram_512x32``, ``read0_pending`` stuck at 1
     - fails, 6,703 errors, the first in cycle 521
   * - ``wr_sram_512x32``, ``read1_pending`` stuck at 1 (mutant 17)
     - fails, 6,386 errors, the first in cycle 6, the cycle after the first read's word arrived
   * - ``wr_sram_256x32``, ``u_port1_gate`` on port 0's clock enable
     - fails, 5,117 errors, port 1 enabled with its clock stopped in 418 cycles
   * - ``wr_sram_512x32``, ``u_port1_gate`` on port 0's clock enable
     - fails, 6,137 errors, port 1 enabled with its clock stopped in 251 cycles

The bench also failed, as it should, on scratch copies that loaded port 1
with port 0's data, took port-1 data one cycle late, or loaded port 0 on its
writes.

Revision B's draw
~~~~~~~~~~~~~~~~~

Revision B has a draw of its own, because its sequencer differs. With the
twelve runs of commit 34c9fff the runs caught 26 of 30 and 17 of 20. Two
survivors were reachable and are now caught by runs added for them:

- Mutant 25 (``cancelled`` stuck at 0 where the tap input picks the older
  cancelled place) is caught by ``revb_late`` with ``+cancelled_sets``. Only
  the revision-A ``late`` run sent the extra cancelled sets, and it is not run
  on revision B.
- Mutant 110 (``job_kind[0]`` forced to 1 in the live-taps step while a
  request waits) turns a waiting cancelled tap request into a job of kind 3.
  A request waits there only when the pass is dropped before the engine has
  taken its cancelled tap transforms, which ``revb_workload`` with
  ``+malformed_first`` does. The run catches it in the next first pass's data.

At commit 9915792 the runs caught 27 of 30 (90%) and 18 of 20 (90%, one
proved equivalent and replaced). Mutants 12, 17 and 109 are the revision-A
mutants of the same numbers, in modules that revision B does not change, and
105 is revision A's 103, so the tests and proofs above cover them. The one
new survivor of that draw changes nothing at the ports:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no run catches it
   * - 28
     - the constant 1 of ``bin_activity - 1`` in ``wr_fft_issue`` inverted, so ``bin_activity`` stays at 20 once loaded
     - ``bin_clock_enable`` then stays 1. The bin unit's gate is enabled by ``clock_enable && pipeline_busy``, and ``pipeline_busy`` is 1 only from 2 to 14 cycles after the last ``record_bin`` (latency 13), while the unchanged ``bin_activity`` keeps ``clock_enable`` at 1 for 20 cycles after it. The gate's enable is therefore ``pipeline_busy`` in both designs.

Revision B leaves ``wr_fft_issue.sv`` as it is, so the datapath enable test
covers mutant 28 below the top level, on revision A's bench. It checks
``bin_clock_enable`` against the 20-cycle hold, and the same change fails it
on ``workload``. The test also finds the gated clock rising in the same
cycles with and without the change.

The draw of release 1.6's RTL (run R16) differs from commit 9915792's: the
runs catch 27 of 30 and 16 of 20, one more proved equivalent, and the
survivors are 16, 18 and 29 (all) and 92, 95, 102 and 106 (control).
Which of them change an output has not been analysed for that draw.

Survivors of the current draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 15, 93, 102 and 106 of the current draw survive the top-level runs.
They have the behaviours of 12, 93, 103 and 109 in the table above. Only
the top-level runs count for the sign-off figure, so all four stay survivors
there. Two of them change a behaviour that the specification defines and are
now caught below the top level. The other two change no output of their
module under any inputs.

``tests/unit/run_mutants.sh`` builds two unit benches with Verilator into
``build/mutants/``, first on the RTL, where each must pass, and then on a
changed copy of one RTL file for each caught survivor. Each ``sed`` must
change exactly one line, and each copy must fail with its own message while
the rest of its bench passes. A missing tool or file, a failed build, a crash,
a timeout (``SIM_SECONDS``, default 300) or a copy that passes fails the
script. ``make test`` runs it. Two runs took 37 and 47 seconds with their four
builds on two threads (``THREADS``, default 2).

The chip input period testbench (``tests/unit/chip_in_periods_tb.sv``) runs
``wr_chip_in`` with a live stream and a stand-in sequencer that moves the
expected index only at ``S``, as the core does. It checks that a replayed
window of the expected index is taken, ready at ``L + 3`` with its data in the
replay area, and that a second window of that index in the same period is
discarded and counted once. A window of block 13 then pauses after 200 beats
while the live stream completes a window, so the period of block 14 starts
before block 13 completes. The live stream is then held, and the window of
block 14 that follows in the same period must be taken. The streams testbench
also fails on the comparison held at 1, but first on a window that it offers
after moving the expected index with no period start between, which the core
never does.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Result
   * - 93
     - ``taken_block == head_block`` stuck at 1 in ``is_expected`` of ``wr_chip_in``
     - Caught. The copy with ``(taken_valid && 1'b1)`` fails the period
       testbench with ``window 14 discarded, expected it taken``, and every
       other check of the run passes. The specification (section Replayed
       chips and LLRs) has a window of the expected index accepted when its
       area is free, and only a second window of a block already taken in the
       period discarded.
   * - 15
     - ``scan_en`` inverted at the test enable of the bin unit's gate cell
     - Caught. The bin unit testbench shifts with ``scan_en`` high and the
       unit idle, and the specification (section Scan) has the bin unit's
       gate take ``scan_en`` on its test enable. The copy with
       ``.test_enable (!scan_en)`` holds position 185 through all 26 checked
       shift steps, while its 6,750 vectors pass.
   * - 106
     - the case match of ``HEAD`` stuck at 1 in the logic of ``beat`` in ``wr_soft_mapper``
     - Not observable, see below.
   * - 102
     - ``window_open`` in ``wr_chip_in`` never reset
     - Not observable, see below.

In the netlist that the mutant check simulates, the case of ``beat`` is a
``$pmux`` whose two select bits are the matches of ``FILL`` and ``HEAD``.
Yosys's ``pmuxtree`` turns it into two multiplexers, the outer one selected
by the ``FILL`` match. With the ``HEAD`` match held at 1, ``beat`` takes its
usual next value in ``FILL`` and is cleared in every other state, so the only
change is that ``DISCARD`` (and the unused state code 3) clears it instead of
holding it. ``beat`` is read by ``last_beat`` and ``window_start`` in
``FILL``, by the set of ``store_held`` in ``FILL``, and by ``first_pipe``,
whose bit reaches ``symbol_address`` only with the ``valid_pipe`` bit of an
accepted ``FILL`` beat. ``FILL`` is entered only from ``HEAD``, which clears
``beat`` in every cycle, and ``DISCARD`` leaves only to ``HEAD``, so ``beat``
is the same in both designs in every ``FILL`` cycle. The proof
``soft_mapper_beat_discard`` (``tests/formal/run.sh``) compares this copy with
the RTL at every output and found them equal again, in 4.3 seconds. The soft
mapper testbench also passes on it. If ``HEAD`` were to win in ``FILL`` as well, ``beat`` would stay 0, and
a copy that holds it there fails the soft mapper testbench at its first
window.

With ``window_open`` never reset, the register keeps its value through a core
reset. In the netlist that the check simulates it loads ``window_open_next``
at every edge during a reset, and that is its own value there, because
``seen_beat`` is held at 0 and no boundary is seen. Its readers are ``window_end`` and ``window_end_ahead``, both gated by
``framed``, and its own hold in ``window_open_next``. A reset clears
``framed``, and ``framed`` is set again only at a block boundary, which also
writes ``window_open_next = framed && !framing_error`` in the same step. The
old value is therefore never read, and framing, the guard zeros and every
window completion are unchanged. The specification's reset table gives the
clearing of every control flop as the reason for the minimum reset length,
and for this flop nothing depends on it. The proof ``chip_in_window_open``, on a
copy without the reset assignment, found it equal to the RTL again in 0.3
seconds, and its pair ``chip_in_open_unframed`` differs as it must. The four-state reset check
(``tests/xprop/run.sh``), which keeps the streams idle, also passes with the
copy in place of ``wr_chip_in.sv``, with no unknown output in 5,000 cycles.
