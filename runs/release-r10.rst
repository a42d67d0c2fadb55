Run R10, make signoff of the mended RTL with the stream control held east
=========================================================================

Run R10 is ``make signoff THREADS=12`` from a clean checkout of commit
7f84e8b, with ``build/`` an empty cache folder. Beside R9's checkout (the
placement padding and the mended RTL of the tap sets and replayed windows)
it has two flow changes:

- Global placement holds the soft mapper's 43 stream control registers
  600 um west of the core's east edge, level with the LLR pins, and the 67
  LLR port buffers at their pins, and releases them to the legalization
  (commit 2f823df). On R9 the control had been placed beside the
  sequencer, 3 mm from ``s_llr_tvalid``.
- Each repair round gives a register whose clock pin sees more than
  0.22 ns of slew at the slow corner a ``clkbuf_8`` of its own (commit
  7f84e8b).

R10 started at 05:33 and wrote its final database at 07:39, 2 h 06 min
later. Revision A passed every sign-off check but one: the goals item
failed only because the pending list still held the power row, and the
power goal was met (97.158 mW against 115.0). Revision B's ECO stopped
over the cell limit (288 cells added and 22 resized against 250), so
revision B has no layout from this run.

Stages
------

Setup at ``ss_100C_1v60`` in ``func`` and hold at ``ff_n40C_1v95``, from
the flow's own reports (``build/logs``); the times are those of the stage
logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Ended
     - Note
   * - synthesis to scan stitching
     -
     -
     - 05:37
     - 43 registers and 67 port buffers held in global placement
   * - detailed placement
     - -0.650
     - -0.138
     - 06:09
     - placement estimate (R9: -0.926); worst path inside the bin unit
   * - after the tree's repair
     - -0.502
     - 0.037
     - 06:16
     - placement estimate, propagated clocks (R9: -0.838)
   * - global route, before and after its repair
     - -0.934, then -0.428
     - -0.165, then -0.010
     - 06:26
     - 0 overflow
   * - global route, after the antenna step
     - -0.421
     - -0.008
     - 06:26
     - worst path inside the bin unit (R9: -0.683 on ``s_llr_tvalid``)
   * - detailed route
     -
     -
     - 06:42
     - 0 violations after iteration 7, 15.5 min on 12 threads; 144 antenna nets
   * - extraction of the detailed route (round 1)
     - -0.873, then +0.082 after round 1's repair
     - -0.056
     - 06:56
     - 116 misses; 424 cells added, 58 resized; one register given a clock buffer; routed in attempt 1
   * - extraction of round 1 (round 2)
     - 0.060
     - 0.089
     - 07:19
     - 15 misses; 18 cells added; diode rounds of 126 and 7 nets (136 and 7 diodes), each routed in attempt 1
   * - extraction of round 2 (round 3)
     - 0.092
     - 0.099
     - 07:27
     - 0 misses; 3 cells added; 0 antenna nets
   * - extraction of round 3 (round 4)
     - 0.092
     - 0.100
     - 07:34
     - 0 misses; 1 cell added
   * - electrical stage
     -
     -
     - 07:37
     - 0 drivers over a limit
   * - sign-off
     - 0.089
     - 0.077 (at tt)
     -
     - see below

The route's violations after iterations 0 to 7 were 49,179, 23,448,
21,575, 1,611, 59, 14, 14 and 0. Every incremental route of the rounds
routed in its first attempt.

The worst path of round 1's extraction ran inside the butterfly, from
``g_slot[0].cosine_1[0]`` to ``g_slot[0].p1_2[45]`` (-0.873 ns), whose
capture clock came 1.8 ns before its launch clock; round 1's repair sized
it to +0.082 ns. The stream input's path, R9's worst, reads 2.72 ns of
slack at the typical corner in sign-off, and is no longer among the worst
at the slow corner.

Revision A's sign-off
---------------------

``signoff run signoff/wakerobin_eq.toml -j 8 --record`` in make gave::

    FAIL  goals        9 of 10 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row wakerobin_eq*:goals:power_mw: remove the row
    SIGNOFF FAIL wakerobin_eq (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed. The figures of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, worst slack
     - 0.089 ns at ss (to ``scan_out[6]``), 2.716 at tt, 3.650 at ff; internal paths 0.117 ns at ss
   * - hold, worst slack
     - 0.255 ns at ss, 0.077 at tt, 0.100 at ff
   * - clock pin slew at tt
     - 120.8 ps (at most 150), 0 of 8,993 pins over
   * - port skew of core_clk
     - 0.470 ns at ss (at most 0.5), 0.260 at tt, 0.178 at ff
   * - slew, capacitance, fanout
     - 0 pins over at every corner (worst slew 1.473 ns at ss)
   * - power on the workload at tt
     - 97.158 mW (internal 39.007, switching 22.000, clock 19.312, leakage 0.152), an estimate because the SRAMs have a typical view only
   * - IR drop
     - VDD 0.387%, VSS 0.375%
   * - DRC, LVS, antennas
     - 0 violations (236 rules), 11 of 11 items, 0 nets
   * - mutants
     - 27 of 30 and 16 of 20 caught
   * - cells after synthesis
     - 97,616 by sign-off's count

The pending row was removed (commit 45b7d21), and sign-off was run again
on R10's databases at that commit; its result is given under
*Sign-off again at 45b7d21*.

Sign-off again at 45b7d21
-------------------------

With the row removed, ``signoff run signoff/wakerobin_eq.toml -j 8
--record`` ran again in R10's checkout, moved to commit 45b7d21, on the
same databases (08:42 to 09:27)::

    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS wakerobin_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal the first run's, and its ``runs/signoff.csv`` rows of
``wakerobin_eq`` are committed. The commits between 7f84e8b and 45b7d21
change documents, the sequencer testbenches, the layout picture and the
pending list, and no input of the flow. This is sign-off of R10's
revision A, but not a release: make's own run failed, and revision B has
no layout.

Revision B's ECO
----------------

``make signoff-b`` synthesized revision B (97,353 cells) and ran the ECO
on R10's final database. It stopped at its cell limit::

    [routed]  381 s: 267 cells added, 203 nets of revision A reused, 87 of them matched by simulation
    [routed]  518 s: patch mapped again: 207 cells and 7 buffers or ties for 266 gates
    [routed]  643 s: patch at its points, unsized: worst slack max -52.287
    [routed] 1099 s: patch sized: 288 cells added, 22 old cells resized, worst slack max -5.148
    Error: revision_b.tcl, 3100 288 cells added and 22 resized after sizing, over the limit of 250

R7's ECO, on the RTL before the tap-set mends, added 184 cells and resized
7 at the same point. Two things grew:

- The patch itself: 214 cells after mapping. Revision B changes
  ``drop_now``, which in the mended sequencer also decides the tap jobs,
  so 96 register inputs differ between the revisions. Among the mends are
  the 16 endpoints of ``noise`` and the one of ``replay_release``, with
  41 cells each.
- The sizing's design repair inserted 91 buffers in 54 nets (60 slew, 20
  capacitance and 23 long-wire misses on the estimate). Of the patch's
  414 nets, 68 span more than 300 um at the new cells' points. Some are
  old nets that gain a load in the sequencer from a driver far off:
  ``symbols_malformed`` (1,847 um, from the soft mapper, whose stream
  control R10 holds about 2.5 mm east of the sequencer), ``job_done`` (1,248 um)
  and ``replay_malformed`` (1,009 um).

Make's other steps
------------------

Make ended at 08:58 with status 2, from revision A's goals item, the
layout check and revision B. Its other steps on revision A:

- The scan flush passed on all eight chains (1,252 flops on each of seven
  chains and 229 on the eighth), and the netlist with a chain cut short was
  rejected.
- The four-state reset check passed (5,000 ``core_clk`` and 3,031 ``hclk``
  cycles without X or Z), and its deliberately bad case failed.
- The views check passed 7 of 7 on revision A's views, and each of its six
  bad cases failed it.
- The layout check (``scripts/check_layout.tcl``) failed on utilization at
  every corner, and passed the outline and clock figures::

    check_layout: 108291 standard cells 904907 um2, taps 76734 um2, macros 2467020 um2
    check_layout: utilization 47.42% of the core
    check_layout: FAIL utilization
      utilization 47.42%, target 46% +/- 1

  R7 stood at 46.76% with 105,129 placed cells. The 3,162 further cells
  have not been broken down. Since R7 the RTL gained the power work's
  clock gates, the tree serves them with 1,411 ``clkbuf_16``, 121
  ``clkbuf_8`` and 1,112 ``clkbuf_4``, and R10's round 1 added 424 cells,
  363 of them hold buffers.

A trial of the sizing alone, on the same inputs with the ECO's design
repair given no wire-length limit and no slew or capacitance margin,
ended at 265 cells added and 34 resized, still over the limit, so the
patch itself has to shrink. The net that took 12 buffers, of a new
inverter (``u_sequencer/eco__0613__inverted``, 2,254 um at the cells'
points), drives three sequencer pins and an old wire buffer
(``wire1265``) far from them; the patch is mapped again as one block, so
one gate can serve loads that stand far apart. That reading comes from the
nets of the unsized database, and no change was tried on it.

Not run or not known
--------------------

- Revision B's route, timing rounds, sign-off, scan flush and views.
- Power of revision B.
