Revision B's setup at its cause: runs E4 and E5
===============================================

Runs E1 and E2 (record *Revision B's open net*) ended revision B's timing
rounds at -0.544 and -0.529 ns at ss on their own extractions, at 224 and
225 of 250 cells, worst at ``u_sequencer/cancel_dropped[12]`` and then
``u_fft_issue/bank_write_enable[1]``. This record holds the reading of
those paths, the changes that answer them, and the ECO runs with them.

All runs start from copies of the final database of revision A that
``make final THREADS=12`` made at commit 55c26a2 (byte for byte that of
runs R13 to R15, record *Revision B's open net*) and of revision A's
synthesized netlist, with revision B synthesized again at the run's
commit, ``ECO_CELL_LIMIT=250``, ``THREADS=4`` and ``ECO_THREADS=4``, as
``make signoff`` runs revision B.

The paths on E2's final database
--------------------------------

Read with OpenSTA on E2's ``final.odb`` and its third round's extraction
at ss (``report_checks`` and each point's cell and place):

- ``cancel_dropped[12]``, -0.529 ns: from ``expected_cancel_block[7]``
  through the window comparison (``u_sequencer/_0007_``, the replayed
  window ready for the cancelled block, at 10.10 ns), then the patch: six
  gates to ``eco_reference_now`` (12.25 ns), which left through two
  buffers of revision A's repeater tree of the reference
  (``load_slew7494``, ``wire1026``, 0.40 ns) and came back into three
  more gates to ``eco_drop_now`` (13.19 ns). From there to the counter's
  carry chain, revision A's two repeaters of the drop had become five:
  the patch's design repair had cut the 1,000 um wire from ``wire661`` to
  ``wire658`` into three and buffered the last branch
  (``max_length7491``), 1.46 ns where revision A's final database takes
  0.90 ns. In revision A the same endpoint has +0.563 ns, with four gates
  of ``wr_cancel_start`` (1.33 ns) in place of the patch's nine gates and
  three buffers (3.10 ns).
- ``bank_write_enable[1]``, -0.360 ns: from ``u_sequencer/job_request``
  across the die into the issue unit (``engine_busy``), back into the
  sequencer's ``drop_missing_set`` (10.28 ns), through three gates of the
  patch to ``job_abort`` (12.10 ns, a ``nor4b_4`` driving 0.85 ns of wire)
  and across the die again into the issue unit's copy and write-enable
  logic.

The patch had read the drop from the reference because revision B's
synthesis built ``drop`` from the module's ``reference`` output, as its
RTL wrote it, and the ECO copies that cone with the reference as a cut
point. The new gates that read a buffered signal take the branch nearest
them, and one gate of the patch that reads the drop sat on the first
branch of the drop's repeater tree, so the design repair, which buffered
every net that a new cell touches for length, took that branch for a
patch net.

The changes
-----------

Commit 3da3832:

- Revision B's patch writes the drop with ``held`` (the reference of a pass
  that the engine does not accept in that cycle) in place of the
  reference, and leaves the drop for a missing set out of the abort. The
  issue unit takes ``job_abort`` only while its ``busy`` flop is set, and
  ``drop_missing_set`` needs ``!engine_busy``, where ``engine_busy`` is
  ``job_request | busy``, so that drop never reaches the issue unit as an
  abort. ``sh eco/check_equiv.sh`` with the revision-B netlist synthesized
  before the change as gold and the new one as gate: ``8994 gold and
  8994 gate registers, 0 paired by output net, 0 unpaired``, ``Networks
  are equivalent``, PASS. ``tests/eco/run_issue_abort.sh`` (proof PASS,
  and the ungated copy fails as it must) and ``tests/eco/run_revb.sh``
  (every check passed, with the revision-A and never-abandoning failures)
  pass on the new patch. ``eco/sequencer_cells.sh``: revision B's
  sequencer 2,963 generic cells and 440 flops (2,852 and 439 in revision
  A).
- The patch's design repair buffers wires for length only by the flow's
  rule (``repair_long_wires``): nets that reach an SRAM input or a port,
  or whose slew is over two thirds of the limit.

Commit 1a18626: each timing round clears the wires of its free nets before
its incremental global route opens (section E4, round 1).

E4: the patch and round 1 at 3da3832
------------------------------------

E4 started at 21:47 in a clone at 3da3832. The patch mapped to 106 cells
and 3 buffers or ties for 167 copied gates (104 and 3 for 158 in E1 and
E2), and was sized to 141 added and 9 old cells resized at -2.994 ns on
the placement estimate. The design repair held 187 and then 195 nets from
the long-wire rule. The patch's route cleared 248 nets; the incremental
global route left no net without a route, and the detailed route went
from 853 violations to 0, with every signal net of two or more pins
wired. ``routed.odb``: 150 of 250.

Round 1 read on its extraction::

    [timed_unrouted] extracted: setup WNS -1.412 ns, TNS -4.883 ns at slow; hold WNS 0.100 ns at fast

against -2.477 and -2.487 ns in E1 and E2 (TNS -52.8 and -51.5 ns). Eight
endpoints were under 0.03 ns: ``bank_write_enable[1]`` (-1.412),
``bank_write_enable[3]`` (-1.184), ``issue_banks`` (-1.034),
``bank_write_enable[0]`` (-0.783), ``bank_write_enable[2]`` (-0.177) and
``cancel_dropped[15]``, ``[13]``, ``[14]`` (-0.159, -0.128, -0.006). The
drop's path now left the patch at 12.31 ns through revision A's two
repeaters (``wire661``, ``wire658``), 0.88 ns earlier than in E2. The
abort's worst path ran from ``u_sequencer/period_cycle[1]`` through the
patch's own comparison with the latest reference cycle (eight gates, 7.15
to 10.32 ns) to ``job_abort`` at 11.69 ns, and then through the issue
unit's ``nand2_1`` cells ``_1120_`` (1.18 ns) and ``_1243_`` (0.69 ns).

The round's buffering warned RSZ-0075 on ``u_fft_issue/_1120_``,
``_1243_`` and ``_0970_`` and stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_sequencer/period_cycle\[1\]$_DFFE_PN0P_/Q' and net 'u_sequencer/period_cycle\[1\]' at grid (810750, 665850): found route to 1 pins, expected 8

so it ran again with sizing alone: +0.035 ns before the resizes of old
cells were cut to their room, -0.198 ns after (``_1120_`` and ``_1243_``
to ``nand2_2``, ``rebuffer3360`` to ``buf_4``), 153 of 250.

A copy of the same round in a scratch session, with the wires of the
nets driven by ``_1120_``, ``_1243_``, ``_0970_`` and ``_0969_``
destroyed before ``global_route -start_incremental``, buffered without a
warning::

    [timed_unrouted] buffered: setup WNS 0.031 ns, TNS 0.000 ns at slow; hold WNS 0.100 ns at fast

(5 buffers, 155 of 250). Commit 1a18626 therefore clears the wires of
every free net of a round before its incremental global route; the route
after the round lays them again along their guides. E4's rounds 2 to 4
ran with it, from round 1's database:

=====  ==========================  ==========================================
Round  Extraction at ss            Change
=====  ==========================  ==========================================
2      -0.248 ns, TNS -0.266 ns    233 nets' wires cleared, 2 buffers, no
                                   warning; estimate +0.054 ns, 155 of 250
3      +0.055 ns                   no endpoint under 0.03 ns
4      +0.055 ns                   no endpoint under 0.03 ns
=====  ==========================  ==========================================

The antenna stage added 3 diodes on 2 nets, after which no net was over
the rule. ``count_changes.tcl``: 146 added, 104 removed, 12 resized, 0
moved, so 158 of 250; the moved copy failed the count (409). ``final.odb``
was written at 23:11.

E5: the ECO at 1a18626
----------------------

E5 started at 21:59 in a second clone at 3da3832 and was stopped in its
first round; its ``routed.odb`` was byte for byte E4's (``md5sum``), and
its first extraction read E4's -1.412 ns and TNS -4.883 ns, so the ECO
repeats at a fixed thread count. It went on from that ``routed.odb``
with 1a18626's ``eco/timing.tcl``, as ``make eco`` at 1a18626 runs:

=====  ==========================  ==========================================
Round  Extraction at ss            Change
=====  ==========================  ==========================================
1      -1.412 ns, TNS -4.883 ns    254 nets' wires cleared, 5 buffers, no
                                   warning; estimate +0.031 ns, 155 of 250
2      -0.016 ns, TNS -0.016 ns    2 buffers; estimate +0.056 ns, 157 of 250
3      +0.056 ns                   no endpoint under 0.03 ns
4      +0.056 ns                   no endpoint under 0.03 ns
=====  ==========================  ==========================================

The antenna stage took two rounds (1 diode each), after which no net was
over the rule. ``count_changes.tcl``: 150 added, 104 removed, 9 resized,
0 moved, so 159 of 250; the moved copy failed the count (410).
``eco/frozen_except.tcl`` wrote 83 names, the same for E4 and E5.

Revision B's sign-off on E4
---------------------------

In E4's clone, after ``make eco``, the steps of ``make signoff-b`` that
follow it: ``eco/frozen_except.tcl`` (83 names), ``make eco-signoff``
with ``SIGNOFF_CORES=5`` and without ``--record``, the scan flush on
``build/eco/final.odb`` and ``make views-b``, with the start database and
netlists held by ``make -o``. ``signoff run
signoff/wakerobin_eq_eco.toml -j 5`` (23:13 to 00:35) gave::

    SIGNOFF FAIL wakerobin_eq_eco (not signed off): 26 passed; failed: lvs, parasitics, slack, record; not applicable: lock, rebuilt, levels, faults

Every check of ``lvs``, ``parasitics`` and ``slack`` passed; each of the
three failed only on its own row of ``signoff/pending`` (``nothing fails
under the pending row wakerobin_eq_eco:lvs: remove the row``, and the same
for the other two). ``record`` failed because the run did not record:
five figures differ from revision B's recorded row of run R7 (power
98.292 mW against 130.53, timed endpoints 49,710 against 41,081, wire
length 5.239 against 4.194 m, excepted endpoints 18,762 against 662,
exceptions 12 against 11). The other items passed, among them bench 16 of
16, gatesim 24 of 24, mutants 2 of 2, frozen 9 of 9 (1 clock-tree and 82
placement changes allowed), routing 6 of 6, antenna, electrical 19 of
19, drc 3 of 3 (78 minutes) and goals 9 of 9. Its figures: bench block
period 3,564 cycles, first-pass latency 1,100 and cancellation latency
1,400 cycles with spread 0, setup +0.0565 ns and hold +0.100 ns.

Worst slack from the reports of ``timing/``:

=========  ====================  ====================  ====================
Mode       ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
=========  ====================  ====================  ====================
func       setup 0.0565,         setup 2.6649,         setup 3.6361,
           hold 0.3851           hold 0.1686           hold 0.1003
shift      setup 1.9447,         setup 5.5201,         setup 7.2876,
           hold 0.3851           hold 0.1686           hold 0.1003
=========  ====================  ====================  ====================

The ``make eco-equiv`` that ``make eco-signoff`` then runs is a make of
its own, to which ``make -o`` does not pass, so in the clone, which holds
no stage of revision A before ``final.odb``, it began to make revision A's
flow again and was stopped. Its two checks, run by hand: ``check_equiv.sh``
passed ``build/eco/final.v`` against revision B's synthesized netlist
(``Networks are equivalent``) and failed revision A's ``final.v`` against
it (``no miter, the netlists' ports and registers differ``), as it must.
In ``make signoff`` from a clean checkout every stage is made before, so
the inner make finds them.

Revision B's sign-off on E5
---------------------------

The same steps in E5's clone (23:39 to 01:00 for the sign-off) gave::

    SIGNOFF FAIL wakerobin_eq_eco (not signed off): 26 passed; failed: lvs, parasitics, slack, record; not applicable: lock, rebuilt, levels, faults

with the same four failures as E4's and nothing else: each of ``lvs``,
``parasitics`` and ``slack`` failed only on its own row of
``signoff/pending``, and ``record`` on the five figures that differ from
R7's recorded row. ``eco/frozen_except.tcl`` wrote the same 83 names as
for E4. Bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, frozen 9 of 9,
mutants 2 of 2 (all: 27 of 30 caught; control: 16 of 20 caught and one
proved equivalent), electrical 19 of 19, clocks 16 of 16, routing 6 of 6,
ir 2 of 2 (``VDD`` 0.38%, 6.90 mV), drc 3 of 3 (77 minutes) and goals 9 of
9 passed. Its figures: block period 3,564 cycles, latencies 1,100 and
1,400 cycles with spread 0, 97,982 cells after synthesis, power 98.294 mW,
setup +0.0557 ns and hold +0.0998 ns.

=========  ====================  ====================  ====================
Mode       ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
=========  ====================  ====================  ====================
func       setup 0.0557,         setup 2.6650,         setup 3.6362,
           hold 0.3850           hold 0.1653           hold 0.0998
shift      setup 1.9444,         setup 5.5201,         setup 7.2875,
           hold 0.3850           hold 0.1653           hold 0.0998
=========  ====================  ====================  ====================

The inner make of ``make eco-equiv`` was stopped as in E4, and its two
checks by hand passed ``build/eco/final.v`` (``Networks are equivalent``)
and failed revision A's ``final.v``. The scan flush passed: 8,994 flops on
the chains, each of the eight shifting exactly its length (1,253 on chain
1, which took the new flop ``running``, 1,252 on chains 0 and 2 to 6, 229
on chain 7), and the copy with chain 3 cut short was rejected.
``make views-b`` wrote revision B's views, and ``check_views.tcl`` gave
``7 passed, 0 failed``. E4's scan flush and views gave the same.

Since the three rows' items pass on both layouts, the commit of this record
removes them, which leaves ``signoff/pending`` empty. A ``make signoff``
from a clean checkout, with ``--record``, is what signs revision B off.
