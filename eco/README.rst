Revision B
==========

Revision B lets a cancellation pass start before its soft symbols are
complete. The pass starts once the engine is free and its replayed window is
ready. Only the regenerator and the regenerated-chip transform wait until the
soft-symbol store reports the window complete, and the pass's reference
cycle, from which the output timer counts 1,400 cycles, is the later of the
cycle the pass starts from and that report. A pass whose symbols have not come
by the period's latest reference cycle is dropped there, abandoned if it has
started, and the tap transforms follow at once. The rules are in the
specification, sections Block period, Latency and Latest reference cycle.

The change ships as ``revision_b.patch`` against the frozen RTL, and
``make revb-rtl`` applies it to a copy in ``build/revb/rtl``. You regenerate
the patch with ``diff -u`` against ``rtl/wr_sequencer.sv`` under the labels
``a/wr_sequencer.sv`` and ``b/wr_sequencer.sv``.

The patch changes ``wr_sequencer.sv`` alone (28 lines added, 12 removed):

- A cancellation pass starts once its replayed window is ready.
- The regenerator starts when the soft symbols are ready, so the
  regenerated-chip transform, which waits for its chips, is the only job held.
- The reference cycle is the later of the pass start and the cycle the
  symbols are ready. A new register, ``cancel_running``, marks a pass that
  runs ahead of its symbols.
- A pass dropped while it runs is abandoned, its areas are freed, and the tap
  transforms start in the next cycle.
- A pass without its symbols is not started in its latest cycle
  (``start_allowed``, no register).

The last item fixes a miss of the first patch (commit b86d213). A pass whose
replayed window became ready one cycle before the latest cycle on an idle
engine was started in the latest cycle. Its drop waited a cycle for that
start, and symbols that came one cycle after the latest cycle then gave it a
reference cycle past the limit, so it was kept instead of dropped.

Status
------

These pass on the current patch, run by ``tests/eco/run_revb.sh`` at commit
9ad13e4:

- The twelve bench runs of ``design_revb.json`` on ``build/revb/rtl``: the
  revision-B cases ``revb_workload`` (also with back-pressure and source
  gaps), ``revb_late`` and ``revb_late_taps``, and eight revision-A cases
  whose vectors the model writes unchanged in revision-B mode. Every run has
  latencies of 1,100 and 1,400 with a spread of 0. ``block_period_cycles`` is
  3,564 in ``revb_workload``, 3,907 in ``revb_late`` and 3,385 in
  ``revb_late_taps``, each the model's figure.
- The sequencer testbench ``tests/eco/seq_revb_tb.sv``, cycle by cycle over
  nine periods. On the first patch it failed in period 5 with 8 errors.
- The revision-A sequencer fails the sequencer testbench (13 errors), and the
  revision-A RTL fails ``revb_late`` on ``ENGINE_CYCLES_MAX`` (2,976 against
  3,907), as they must.

These have not been run for revision B:

- The gate-level bench, coverage, mutants, the four-state reset check, timing
  and a full synthesis. No revision-B netlist has been built.
- An abandon in the replay pair's first stage, or in the cycle after it. The
  testbench cannot place a replayed window to the cycle, because the chip
  input takes a window's last replayed beat three cycles after it is offered.
  The sequencer testbench's engine stand-in has no phases.
- The revision-A ``late`` run, whose own LLR placement the revision-A vectors
  do not describe on revision B. ``revb_late`` replaces it.

Cell cost
---------

``sh eco/sequencer_cells.sh`` synthesizes ``wr_sequencer`` alone at
``FFT_POINTS_PER_CYCLE = 4`` with Yosys (``read_slang``, ``synth -flatten``)
to generic cells, from ``rtl/`` and from ``build/revb/rtl``.

.. list-table::
   :header-rows: 1

   * - Sequencer
     - Generic cells
     - Flops
   * - Revision A
     - 2,956
     - 439
   * - First revision-B patch
     - 2,940
     - 440
   * - Revision B
     - 2,897
     - 440

Revision B costs one flop, ``cancel_running``. The generic cell count falls
by 59 (2.0%), which is within the scatter of the logic optimizer for changes
of this size, so it should not be read as a saving. The block has 98,342
cells at width 4 after mapping, so the sequencer's change is far below one
per mille of it.
