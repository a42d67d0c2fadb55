Revision B
==========

Revision B lets a cancellation pass start before its soft symbols are
complete. The engine holds only the regenerated-chip transform until the
soft-symbol store reports the block complete, and the pass's latency counts
from that report. The change ships as ``revision_b.patch`` against the frozen
RTL, and ``make revb-rtl`` applies it to a copy in ``build/revb/rtl``.

The patch changes ``wr_sequencer.sv`` alone (34 changed lines, one new
register, ``cancel_running``):

- A cancellation pass starts once its replayed window is ready.
- The regenerator starts when the soft symbols are ready, so the
  regenerated-chip transform, which waits for its chips, is the only job held.
- The reference cycle, and with it the output timer, is the later of the pass
  start and the cycle the symbols are ready.
- A pass dropped while it runs is abandoned, its areas are freed, and the tap
  transforms start in the next cycle.

Status
------

The patch is not yet verified. The model has no revision-B mode, so no
revision-B case exists. Four revision-A cases were run on the patched copy
with the top-level testbench: ``workload``, ``stalls`` and ``tti`` passed
(latencies 1,100 and 1,400, spreads 0), and ``late`` failed on
``ENGINE_CYCLES_MAX`` (3,907 against the case's 2,976). That run is expected
to differ, because the pass whose symbols come at the latest reference cycle
now holds the engine from ``S + 1062`` until the symbols come. Its cell cost
has not been synthesized.
