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
before its beat moves. A core or hclk reset named in ``case.hex`` is asserted
when its live beat is first offered, off the clock edge, and held for exactly
4 cycles of its own clock.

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
window's last beat plus 8, where ``S`` is the cycle after the last live chip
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
     - late and missing windows and a short tap set; an LLR window placed so that its reference cycle is the latest one keeps its pass, and one placed a cycle later loses it
     - Latest reference cycle, Replayed chips and LLRs
     - R4, S3, S5
   * - ``modulation``
     - QPSK, 16QAM, 64QAM and unused codes with their gains in one window
     - Soft mapper, Regenerator
     - S2
   * - ``tti``
     - a frame wrap and the slot changes before blocks 0, 14 and 27
     - Framing, Taps
     - R6, S2
   * - ``lag40``, ``lag50``
     - a lag of one TTI and of one TTI plus ten blocks, with cancelled tap sets replayed
     - Replayed chips and LLRs, Taps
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
     - an hclk reset in mid-traffic; the core runs on and the registers read their reset values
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

Known misses
------------

A run that fails for a reason in the design stays in the list of runs and is
entered in ``tb/pending`` with its reason.
