Run R16, release 1.6
====================

Run R16 is ``make signoff THREADS=12`` from a clean checkout of commit
c0afb9d, with ``build/`` an empty cache folder. It started at 02:17 and
wrote revision A's final database at 05:54 (detailed placement 02:42 to
03:13, global route at 03:49). Revision B's ECO started beside revision
A's sign-off at 05:56, on four threads (``REVB_THREADS``). The make ended
at 08:43 without an error: both revisions give SIGNOFF PASS, and the scan
flush and views of both, and revision A's four-state and layout checks,
pass.

Revision A
----------

The commit changes no input of revision A's flow against run R15, and
the final DEF is byte for byte R15's and R14's (``md5sum`` of
``final.def``: a0fabbf44d41c7555e2813cf301a4509; of ``final.odb``:
9b5c8522e4a5d7f24b8759d29f19306f, the same as the database on which ECO
runs E4 and E5 ran). The repair rounds on their extractions repeat R14's::

    [repair_routed_unrouted] extracted: setup WNS -0.541 ns, TNS -1.8 ns at slow; hold WNS -0.014 ns, TNS -0.0 ns at fast; 324 slew and capacitance misses
    [repair_routed2_unrouted] extracted: setup WNS -0.063 ns, TNS -0.3 ns at slow; hold WNS 0.091 ns, TNS 0.0 ns at fast; 0 slew and capacitance misses
    [repair_routed3_unrouted] extracted: setup WNS 0.008 ns, TNS 0.0 ns at slow; hold WNS 0.095 ns, TNS 0.0 ns at fast; 1 slew and capacitance misses
    [repair_routed4_unrouted] extracted: setup WNS 0.011 ns, TNS 0.0 ns at slow; hold WNS 0.099 ns, TNS 0.0 ns at fast; 0 slew and capacitance misses

Revision A's sign-off, ``signoff run signoff/wakerobin_eq.toml -j 8
--record`` (05:56 to 07:06, DRC the last item at 4,161 s)::

    SIGNOFF PASS wakerobin_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal R14's recorded row, so ``runs/signoff.csv`` kept
revision A's rows unchanged: setup 0.0108 ns at ss (func; tt 2.666, ff
3.637; shift 1.948 at ss), hold 0.1003 ns at ff (0.376 at ss, 0.170 at
tt), 97,609 cells after synthesis (94,395 logic cells, 8,993 registers),
108,357 placed cells at 46.69%, power 95.713 mW (an estimate), IR drop
0.377% (6.785 mV), DRC 0, block period 2,976 cycles, latencies 1,100 and
1,400 cycles with spread 0, mutants 90% and 85%.

The rest of make's checks on revision A, in the run's log:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush (``tests/scan/run.sh``)
     - 8,993 flops on the chains; each of the eight shifts exactly its
       length (1,252 on chains 0 to 6, 229 on chain 7), and the copy with
       chain 3 cut short is rejected
   * - Four-state check (``tests/xprop/run.sh``)
     - ``reset_idle`` passes (5,000 ``core_clk`` and 3,031 ``hclk`` cycles
       without X or Z); ``xprop_bad`` fails as it must
   * - Layout check (``make check-layout``)
     - utilization, outline and clock figures pass at every corner (3 of 3
       each); 108,357 standard cells, 852,372 um2
   * - Views (``make check-views``)
     - 7 passed, 0 failed; each of its six bad cases fails

Revision B
----------

The ECO's inputs are those of runs E4 and E5: revision B's synthesized
netlist equals theirs but for source paths, and the start database is
the same file. Its routed patch is not byte for byte theirs: the
incremental global route gave 1,234,862 route guides against their
1,234,865, the ECO's log being equal to E4's up to that line, and the
detailed route then left one antenna violation where E4 and E5 left none.
So the ECO does not repeat exactly at four threads from one run to the
next, though E4 and E5 did. The patch itself is E4's and E5's::

    [routed]  293 s: 4762 register inputs or ports restructured, 1 of them changed, 1 new registers
    [routed]  294 s: 170 cells added, 64 nets of revision A reused, 2 of them matched by simulation
    [routed]  294 s: 104 dead cells removed
    [routed]  948 s: patch sized: 141 cells added, 9 old cells resized, worst slack max -2.994
    [routed] 1678 s: 141 cells added, 9 resized and 0 moved: 150 of 250

The timing rounds on the ECO's own extraction::

    [timed_unrouted] extracted: setup WNS -1.451 ns, TNS -5.094 ns at slow; hold WNS 0.100 ns at fast
    [timed_unrouted] buffered: setup WNS 0.052 ns, TNS 0.000 ns at slow; hold WNS 0.100 ns at fast
    [timed_unrouted] 5 cells added and 0 old cells resized here: 155 of 250 with the ECO's
    [timed2_unrouted] extracted: setup WNS 0.057 ns, TNS 0.000 ns at slow; hold WNS 0.100 ns at fast
    [timed3_unrouted] extracted: setup WNS 0.057 ns, TNS 0.000 ns at slow; hold WNS 0.100 ns at fast
    [timed4_unrouted] extracted: setup WNS 0.057 ns, TNS 0.000 ns at slow; hold WNS 0.100 ns at fast

The first round's route of its changed nets also mended the antenna
violation, so the antenna stage found no net over the rule and added no
diode. The count: 146 added, 104 removed, 9 resized, 0 moved, so 155 of
250 (``count_changes: PASS``), and the moved copy fails it (406).
``eco/frozen_except.tcl`` wrote the same 83 names as for E5, so
``signoff/wakerobin_eq_eco.toml`` is unchanged. Revision B's final
database was written at 06:55.

Revision B's sign-off, ``signoff run signoff/wakerobin_eq_eco.toml -j 5
--record`` (from about 07:00, DRC the last item at 4,557 s)::

    SIGNOFF PASS wakerobin_eq_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

It wrote revision B's 18 figures to ``runs/signoff.csv`` (the rows of
run R7 before them). Bench 16 of 16, coverage 3 of 3 (lines 97.5%,
branches 96.5%), gatesim 24 of 24 (the twelve runs on the synthesized and
on the final netlist, each from every start state), mutants 2 of 2 (27 of
30; 16 of 20 and one more proved equivalent; survivors 16, 18, 29, 92,
95, 102 and 106), equiv 6 of 6, frozen 9 of 9, antenna, electrical 19 of
19, clocks 16 of 16, routing 6 of 6, LVS 11 of 11, DRC 3 of 3, IR 2 of 2
and goals 9 of 9 passed. Its figures: block period 3,564 cycles,
latencies 1,100 and 1,400 cycles with spread 0, 97,982 cells after
synthesis (94,768 logic cells, 8,994 registers), 108,399 placed cells at
46.71%, power 98.291 mW (an estimate), IR drop 0.383% (6.895 mV), DRC 0.

=========  ====================  ====================  ====================
Mode       ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
=========  ====================  ====================  ====================
func       setup 0.0565,         setup 2.6651,         setup 3.6364,
           hold 0.3851           hold 0.1680           hold 0.1003
shift      setup 1.9489,         setup 5.5223,         setup 7.2887,
           hold 0.3851           hold 0.1680           hold 0.1003
=========  ====================  ====================  ====================

The ``rtl`` item of both sign-offs notes that it is not a full proof:
332 of 27,380 compare points of revision A and 333 of 27,374 of revision
B (the bin unit's ``energy_3`` among them) rest on 20,000 random cycles.

``make eco-equiv``, which ``make eco-signoff`` runs after the sign-off::

    Networks are equivalent.  Time =    18.60 sec
    check_equiv: PASS .../build/eco/final.v equals .../build/orfs/results/sky130hd/wakerobin_eq/revb/1_2_yosys.v
    check_equiv: u_sequencer/u_cancel_start/running is missing from the gate netlist
    check_equiv: no miter, the netlists' ports and registers differ
    check_equiv: FAIL .../build/final.v against .../build/orfs/results/sky130hd/wakerobin_eq/revb/1_2_yosys.v

so revision A's netlist fails it as it must. The scan flush on
``build/eco/final.odb``: 8,994 flops on the chains, each of the eight
shifting exactly its length (1,253 on chain 1, which holds the new flop,
1,252 on chains 0 and 2 to 6, 229 on chain 7), and the copy with chain 3
cut short is rejected.

``make views-b`` wrote revision B's views from ``build/eco/final.odb``
and its GDS, and ``check_views.tcl`` gave ``7 passed, 0 failed``. The
run's make ended at 08:43 without an error.

Revision B's layout check and four-state check
----------------------------------------------

``make signoff`` runs the layout check and the four-state check on
revision A only; ``make test`` runs the four-state check on revision B's
RTL. After the make ended, both were run on this run's revision B, in the
run's checkout:

- ``scripts/check_layout.tcl`` on ``build/eco/final.odb`` with the
  typical extraction of revision B's views, at each corner, as
  ``make check-layout`` runs it with make's environment: ``3 passed, 0
  failed`` at slow, typical and fast; 108,399 standard cells, 853,127 um2,
  46.71% of the core; ``core_clk`` insertion 5.246 to 6.807 ns at slow,
  3.027 to 3.961 at typical and 2.095 to 2.750 at fast.
- ``tests/xprop/run.sh`` on ``build/revb/rtl`` (the files of
  ``eco/design_revb.json``), as ``tests/eco/run_revb.sh`` runs it:
  ``reset_idle`` passes (5,000 ``core_clk`` and 3,031 ``hclk`` cycles
  without X or Z), ``xprop_bad`` fails as it must, and the elaborated
  netlist holds revision B's ``cancel_running``.
