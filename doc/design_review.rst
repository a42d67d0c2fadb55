Design review
=============

The plan was reviewed against the requirements before design work started,
and again later from the requirements and the plan alone. Each row gives a
case that failed on the plan, its severity, the change that the
specification now carries, and the test or run that must show the change
holds. Bench runs are named by their ``+test`` argument (see the
verification guide, section Runs), and model tests are in ``tests/model/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Keeping points 64 to 255 suits a causal filter. With one path at delay 40 the MMSE output needs chips 40 ahead, so 40 of every 192 kept chips wrap.
     - serious
     - Windows carry 32 guard points on each side (points 32 to 223 kept), and the bin unit rotates the output by 32 so that the inverse transform's outputs 0 to 191 are the kept points. This trades part of R1's margin for the wrap fix of case S1 below.
     - model accuracy tests at delays 0, 32, 40 and 63 and a 64-chip spread; every bench run compares the RTL with the model
   * - R2
     - Replayed windows on the live stream hold ``s_chip_tready`` low for thousands of cycles and delay the next block.
     - serious
     - Replayed chips have their own stream and buffer area. A live chip waits at most for the 128-cycle read of the live window.
     - ``replay_burst`` (longest live ``tready`` low time, constant latency)
   * - R3
     - A lag of exactly one TTI leaves the decoder 50 us, so the first passes of each TTI are dropped.
     - serious
     - ``LAG`` is a register (1 to 99 blocks), streams carry block and slot tags, and the tap store holds two cancelled sets beside the two live ones.
     - ``lag40``, ``lag50``
   * - R4
     - A soft-symbol report that comes late, or never, in revision B delays the next first pass or stalls the engine.
     - serious
     - A latest reference cycle per period (``S + 2717``, ``2195``, ``1673`` or ``1151``). A pass whose reference has not come by then is dropped, abandoned if it has started, and its areas freed, and the tap transforms follow. Revision B starts no pass without its symbols in the latest cycle.
     - ``late`` (revision A). Revision B: ``revb_late`` and ``revb_late_taps`` with the report in the latest cycle (kept), one cycle after it and never (dropped), without and with tap transforms, pass with first-pass latency 1,100 and the 130-cycle live bound held; ``seq_revb_tb`` for the start one cycle before the latest cycle
   * - R5
     - Counting revision B's latency from the report gave latencies from 854 to 1,390 cycles.
     - serious
     - Both revisions offer the first cancellation beat exactly 1,400 cycles after the reference cycle.
     - ``cancel_latency_spread`` of 0 in ``workload``, and in ``revb_workload`` with the symbols ready at the pass start, 290 and 790 cycles after it, with and without back-pressure (revision B)
   * - R6
     - Slot changes inside blocks 13 and 26 were missed, and after reset the first bin sweep read channel regions that nobody wrote.
     - serious
     - A block belongs to the slot of its first kept chip (changes before blocks 0, 14 and 27). A first pass needs the live slot's spectra, and the live tap transforms run before it when they are missing.
     - ``tti``, ``reset_core``, gate-level runs from random starts
   * - R7
     - Writing three outputs per last-stage butterfly one at a time pushed the cancellation latency to about 1,506 cycles.
     - serious
     - The last inverse stage runs at full rate. Output ``b`` goes straight to the reorder buffer and two more are copied behind the reader.
     - latency figures of every run
   * - R8
     - After a core reset in mid-frame the core lost the block's place in the frame, so the scrambling code was off.
     - serious
     - Block indices on the chip, replay, LLR and output streams, slot indices on the tap stream. A window whose index does not match its pass is discarded and counted.
     - ``reset_core``
   * - R9
     - A reset of one domain could cut the configuration crossing, so the core took reset values or a mix of bits.
     - serious
     - Four-phase handshake whose data register is loaded with the request and not cleared by ``hresetn``. The core asks for a configuration with a level (see S4).
     - ``config``, ``reset_hclk``, ``reset_both``, register unit test
   * - R10
     - The banks' read-address pins did not face the issue logic, so 8 of the loop's 40 pins stood in the outer channels.
     - serious
     - Every macro's port-0 edge faces the middle channel, and banks 1 and 3 are mirrored about the 120 um gap. Read data is registered on the outer edge.
     - placed timing of the issue loop at ss, floorplan check
   * - R11
     - At 2 points per cycle a slot-change period needs more than 4,125 cycles for the first pass and tap transforms alone.
     - serious
     - At width 2 one block in two is cancelled, with the pass suspended after its bin sweep and resumed behind the next first pass. Width 2 is not the delivered configuration.
     - ``tests/width2/run.sh``: ``width2_workload``, ``width2_late`` and ``width2_reset`` pass with the resumed passes' first beats 700 cycles after the resume (spread 0), and ``width2_bad_latency`` fails as it must; the engine unit test at width 2
   * - R12
     - With a write 2 cycles after the read and offsets 0 and 2, half of the bins met on one bank's port 0.
     - minor
     - The bin unit's pipeline is exactly 16 cycles and ``G`` and ``Y`` have equal offsets, so the read at ``p`` and the write at ``p - 16`` are never in one bank.
     - Murphi issue model, ``cancel_latency_spread``
   * - R13
     - The cell estimates were below the multiplier counts, and the table sum was wrong.
     - minor
     - The estimate is about 39,500 cells, and the outline is sized again at RTL freeze.
     - first synthesis at both widths
   * - R14
     - Starting the cancellation inside the inverse transform's last stage made its latency depend on the start.
     - minor
     - The last stage runs at full rate and the output timer sets the latency.
     - ``cancel_latency_spread``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With taps 1 at delay 0 and 0.8 at delay 40 and perfect soft symbols, the regenerated spectrum wraps chips 216 to 255 onto points 0 to 39, so cancellation adds an echo of power 1.28 to 40 kept chips.
     - serious
     - 32 guard points at each end of the window, so no kept point carries a wrapped echo for delays up to 32 chips. The model reports the remaining edge error at a 64-chip spread and holds it to a limit.
     - model accuracy tests (cancellation with perfect symbols)
   * - S2
     - The modulation came from the configuration, which changes at block boundaries, so a window that spans two TTIs was mapped with one modulation.
     - serious
     - ``s_llr_tuser`` carries the modulation and the code gain on every beat, and unused codes are marked.
     - ``modulation``, ``tti``
   * - S3
     - A cancelled tap set with no free place held the shared tap stream, so the next live set waited behind it while the decoder was stalled.
     - serious
     - A cancelled set is always accepted, overwriting the older cancelled place, and a pass whose set is lost is dropped.
     - ``late``
   * - S4
     - With both resets released core first, the register block never resent the configuration, and with an hclk reset alone it would have sent reset values to a running core.
     - serious
     - The core drives a configuration-needed level from its reset until it holds a configuration. The register block sends whenever it sees that level, and otherwise only after a software write.
     - ``config``, ``reset_both``, register unit test
   * - S5
     - One late LLR window shifted the stream so that every later pass was dropped.
     - serious
     - Each period expects one block index, set by ``LAG``. Older windows are accepted and discarded through tlast, newer ones wait, and a dropped pass frees what it had received.
     - ``late``
   * - S6
     - After a core reset the live slot's taps were lost and the estimator would not send them again, so the core either hung or used old spectra.
     - serious
     - After a reset the core drops whole live blocks until a complete new tap set for the block's slot has arrived.
     - ``reset_core``
