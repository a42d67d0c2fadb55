Run R11, release 1.2 with revision B over its cell limit
========================================================

Run R11 is ``make signoff THREADS=12`` from a clean checkout of commit
542b4bd, with ``build/`` an empty cache folder. It started at 16:46 and
wrote revision A's final database at 19:18, 2 h 32 min later. The flow's
inputs for revision A are those of run R10 (commit 7f84e8b), and at the
same thread count the run repeated R10 exactly: every stage log gave R10's
figures, and the final DEF is byte for byte R10's. The run took 26 minutes
longer than R10 because five processes of an unrelated logic-mapping trial
held five of the 15 cores until 18:19.

Beside R10's checkout the commit has two changes to revision B's ECO and
the interface documents of the chip stream:

- The cell count at the end of ``make eco`` always holds 250, and ``make
  signoff-b`` runs the ECO scripts up to 400 cells (``ECO_BUILD_LIMIT``),
  so that revision B of the mended sequencer is laid out and checked while
  its count fails and stands in the pending list.
- The patch's new cells are placed again from the nearest branches of the
  buffered nets that they read.

Revision A
----------

``signoff run signoff/wakerobin_eq.toml -j 8 --record`` in make gave::

    PASS  drc          3 of 3 items passed, 2782 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS wakerobin_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal R10's, since the layout is the same: setup 0.089 ns at ss
(to ``scan_out[6]``), 2.716 at tt and 3.650 at ff; hold 0.255, 0.077 and
0.100 ns; clock pin slew 120.8 ps at tt; ``core_clk`` port skew 0.470 ns
at ss; 0 slew, capacitance and fanout misses; 97.158 mW on the bench's
workload at typical (an estimate, because the SRAMs have a typical view
only); IR drop 0.387%; DRC 0, LVS 11 of 11, 0 antenna nets; mutants 27 of
30 and 16 of 20; 97,616 cells after synthesis.

Make's own steps on revision A:

- The scan flush passed on all eight chains (1,252 flops on each of seven
  and 229 on the eighth), and the netlist with a chain cut short was
  rejected (10 passed, 0 failed).
- The four-state reset check passed (5,000 ``core_clk`` and 3,031
  ``hclk`` cycles without X or Z), and its deliberately bad case failed.
- The layout check failed on utilization at every corner (47.42%, section
  Utilization) and passed the outline and clock figures (2 passed, 1
  failed).
- The views check passed 7 of 7 on revision A's views, and each of its six
  bad cases failed it, review finding 1's case (``views_fast_as_slow``,
  fast Liberty written with slow delays) among them.

Make ended at 20:36 with status 2, from revision B and the layout check.

Revision B
----------

In make, ``make signoff-b`` ran the ECO with its build limit of 400
cells. The patch came out as on R10, and the sizing then had room for 45
buffers, so its buffering repair ran, which it had never done under the
limit of 250. It stopped at once::

    [routed]  998 s: timing repair with up to 45 buffers (0.02651238422925553% of the cells)
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_sequencer/_6702_/B1' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net9993
    Error: revision_b.tcl, 3080 RSZ-3006

The sign-off and views steps after it needed the ECO's database, so make
ran the ECO again for them, but without the build limit, and that run
stopped at the sizing check (288 added and 37 resized, over 250). Revision
B has no layout from make's own run. Two fixes followed. Commit ecdabfe
catches the buffering repair's error and goes on with the sizing alone, as
the ECO's timing stage already did, and commit 974c157 exports the build
limit to every step of ``make signoff-b``.

With ecdabfe, ``make signoff-b THREADS=4 SIGNOFF_CORES=5`` ran again in
R11's checkout and build from 20:08, on R11's revision-A database. Its
first 28 minutes overlapped make's second ECO run in the same folder, whose
files are the same up to the sizing.

The ECO's own steps on R11's database::

    [routed]  461 s: patch mapped again: 215 cells and 7 buffers or ties for 266 gates
    [routed] 1558 s: buffering stopped: RSZ-3006
    [routed] 1630 s: patch sized: 331 cells added, 37 old cells resized, worst slack max -4.531
    [routed] 1978 s: 0 routing violations in .../eco/reports/detail_route.drc
    [routed] 1978 s: 331 cells added, 37 resized and 0 moved: 368 of 400
    [timed_unrouted] extracted: setup WNS -4.280 ns, TNS -302.666 ns at slow; hold WNS 0.099 ns at fast
    [timed_unrouted] 147 endpoints under 0.03 ns, 608 cells on their paths
    [timed_unrouted] sized: setup WNS -3.054 ns, TNS -164.418 ns at slow; hold WNS 0.099 ns at fast
    [timed_unrouted] 1 cells added and 87 old cells resized here: 453 of 400 with the ECO's
    Error: timing.tcl, 413 453 cells changed, with 30 kept for diodes over the limit of 400

The patch routed without violations, but its extraction missed setup by
4.28 ns on 147 endpoints, and the first timing round, after resizing 87
old cells, still missed by 3.05 ns and went over even the build limit.
The worst paths are those of the placement estimate: from the soft
mapper's ``symbols_block`` through the copied cones (13 levels of mapped
gates, among them a ``nor4_1`` that drives 0.49 pF at the cells' points)
to ``u_sequencer/tap_place[1]``. Revision B therefore has no final
database, sign-off, scan flush or views from R11. The patch must shrink
before it can be laid out; sizing cannot close it.

Trials on the patch's size
--------------------------

Three attempts on R10's database, which R11 repeats, left the patch over
its limit. Each ran the ECO alone up to its sizing (``ECO_PATCH_ONLY``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Mapped patch (cells)
     - Design repair buffers
     - After sizing
   * - the ECO as R10 ran it
     - 207 and 7 buffers or ties
     - 91 in 54 nets
     - 288 added, 22 resized
   * - sizing without wire-length limit or margins
     - 207 and 7
     - not counted
     - 265 added, 34 resized
   * - new cells placed again from the nearest branches (kept)
     - 215 and 7
     - 82 in 50 nets
     - 288 added, 37 resized
   * - one-gate corrections in the mend search (not kept)
     - 215 and 7
     - 82
     - 288 added, 37 resized
   * - R11's ECO under the build limit of 400, with its buffering repair
     - 215 and 7
     - 82, and 43 more in the buffering repair before it stopped
     - 331 added, 37 resized

The area mapping of the patch was tried with other ABC scripts on R10's
patch block (266 gates). The default script gave 207 cells, and none of
``dch -f; map -a``, ``amap``, ``&nf -a`` or 60 s of ``&deepsyn`` gave
fewer than 201 mapped cells; a script ending in ``mfs2`` left unmapped
logic. The default script stays.

The one-gate correction offered, where no net carries the word that a gate
input must carry, a 2-input gate of that input's net and a net of either
revision, proved by ABC on every endpoint it reaches. Of 49 candidates that
fit the simulated patterns, none passed the proof. One refuted candidate
was an ``xor2`` of ``u_sequencer/_2742_`` and revision B's
``u_sequencer/_0011_`` at ``u_sequencer/_6328_/C``. Taken without the
proof, it left 26 registers different at the patch's equivalence check.
The 39 copied endpoints (``tap_place``, ``request_tap_noise``,
``request_slot``, the step, ``job_kind``, ``job_cancelled_taps``,
``hl_valid``, ``hc_valid``, ``cancel_state``, ``replay_claimed``,
``store_owner[1]`` and two bits of ``cancel_dropped``) need a change at two
points at once. In revision A's netlist ``request_tap_noise[0]`` is
``o21ai(A1 = mux of place_noise, A2 = enable, B1 = nand(enable, q))``, and
revision B changes both the enable (``u_sequencer/_2976_``) and the bus's
place selects, since synthesis folded ``drop_now``, which the tap-job steps
read, into both. For ``request_tap_noise``, 319 of the 328 gate inputs in
the cones have no word that would mend them. The code of this trial was not
kept, because it changed nothing.

Utilization
-----------

Revision A's layout check fails on utilization, as on R10, at 47.42%
against 46% +/- 1. The die is fixed by the outline, so only the cells can
change it. From the stage databases of R10 (which R11 repeats), with
standard cells, taps and macros over the core:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Buffers (um2)
     - Clock buffers (um2)
     - Hold buffers (um2)
     - Diodes (um2)
   * - after scan stitching
     - 94,822
     - 44.43%
     - 2,387
     - 673
     - 0
     - 0
   * - detailed placement
     - 97,824
     - 45.49%
     - 61,625
     - 3,085
     - 0
     - 0
   * - clock tree
     - 101,015
     - 46.23%
     - 69,838
     - 48,408
     - 0
     - 0
   * - repair after the tree
     - 104,285
     - 47.02%
     - 117,799
     - 48,941
     - 7,567
     - 0
   * - global route
     - 107,688
     - 47.35%
     - 130,998
     - 49,700
     - 9,729
     - 6,028
   * - final
     - 108,291
     - 47.42%
     - 131,890
     - 49,815
     - 13,443
     - 6,386

The repair after the tree inserted 2,440 buffers in 1,782 nets, 1,749 of
them long wires under the 440 um limit of ``flow/settings.tcl``, and took
setup at the placement estimate from -11.041 to -3.404 ns. The design
repair at detailed placement inserted 2,912 buffers for 2,864 slew and 613
capacitance misses. Buffers are 131,890 um2 of the final 904,907 um2 of
standard cells, 1.8% of the core. No change was tried in this run.
