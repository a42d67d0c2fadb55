Run R14, release 1.4
====================

Run R14 is ``make signoff THREADS=12`` from a clean checkout of commit
4fca330, with ``build/`` an empty cache folder. It started at 02:58,
wrote revision A's final database at 04:57 and ended at 06:04 with status
2. Revision A is signed off. Revision B's ECO stopped in its second timing
round, so revision B has no layout from the run.

Revision A
----------

The commit changes no input of revision A's flow against run R13, and
the final DEF is byte for byte R13's (``md5sum`` of both ``final.def``
files: a0fabbf44d41c7555e2813cf301a4509). The stage figures are therefore
those of the record *Run R13, revision A signed off with its tap-noise
clocks delayed*. Make's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/wakerobin_eq.toml -j 8 --record``
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   * - Setup at ss, tt, ff (ns)
     - func 0.011, 2.666, 3.637; shift at ss 1.948
   * - Hold at ss, tt, ff (ns)
     - 0.376, 0.170, 0.100
   * - Clock pin slew, port skew
     - 122.9 ps, 0.494 ns
   * - Power, IR drop
     - 95.713 mW (an estimate), 0.377%
   * - Cells
     - 97,609 after synthesis, 108,357 placed, 852,372 um2
   * - Mutants
     - 27 of 30 and 17 of 20; survivors 15, 17, 29, 93, 102 and 106
   * - Scan flush (``tests/scan/run.sh``)
     - all eight chains shift exactly their length (1,252 and 229), and the cut chain fails
   * - Four-state check (``tests/xprop/run.sh``)
     - ``reset_idle`` passes, ``xprop_bad`` fails as it must
   * - Layout check (``make check-layout``)
     - utilization 46.69%, outline and clock figures at every corner pass
   * - Views (``make check-views``)
     - 7 passed, and its six bad cases fail

Revision B
----------

``make signoff-b`` ran beside the sign-off. The ECO routed 148 added and
16 resized cells with 0 violations, 164 of 250, and the first timing
round repaired the extraction's -1.702 ns::

    [timed_unrouted] buffered: setup WNS -0.494 ns, TNS -13.773 ns at slow
    [timed_unrouted] within the limit: setup WNS -0.251 ns, TNS -4.808 ns at slow; 220 of 250
    [timed2_unrouted] extracted: setup WNS -0.311 ns, TNS -6.523 ns at slow
    [timed2_unrouted] within the limit: setup WNS -16.161 ns, TNS -871.758 ns at slow; 221 of 250
    Error: timing.tcl, 472 221 cells changed, with 30 kept for diodes over the limit of 250

The second round read an earlier round's escaped name
(``u_fft_butterfly/g_slot\[1\].u_twiddle_rom/_0585_``) without its
backslashes and counted that cell again, and the seven resizes it undid
to fit left the timer at -16.161 ns. The count, sign-off, scan flush and
views of revision B did not run.

Commit 42a3965 reads the names whole, holds every old cell from the sizing
when the limit leaves no room, and releases a held cell that is resized
for its net's limits. Its ECO was run on a copy of R13's final database,
which is byte for byte R14's, with R13's routed patch (``make eco``,
``ECO_CELL_LIMIT=250``, 4 threads):

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted before (ns)
     - Estimated after (ns)
     - Cells of 250
   * - 1
     - -1.702
     - -0.251
     - 220 (42 buffers; 7 of 21 old-cell resizes undone)
   * - 2
     - -0.311
     - -0.333
     - 220
   * - 3
     - -0.320
     - -0.348
     - 220
   * - 4
     - -0.317
     - -0.348
     - 220

The antenna round added 22 diodes for 9 nets, and the count passed at 242
(212 added, 30 resized, 0 moved; 90 removed). ``make eco-signoff`` on it
(3 cores) failed on three checks of the layout:

- slack: -0.317 ns at ss, from ``u_sequencer/expected_cancel_block[5]``
  through the patch and the issue unit's ``job_done`` to
  ``u_sequencer/tap_place[0]``, 29 endpoints;
- lvs and parasitics: ``net7506`` in 16 pieces and
  ``u_fft_issue/eco_job_abort`` in 2, two nets that the ECO's routes left
  open;
- design, bench, coverage, mutants, rtl, gatesim, power, ir and two items
  of macros ended in ERROR because the copy held no ``build/revb/rtl``, so
  they are not passes.

Structure, equiv, crossings, grid, frozen (9 of 9), antenna, placement,
electrical, corners and the rest of slack passed.

A further trial delayed, in the first round, the clocks of registers that
miss setup while clocked more than 0.1 ns before the mean, as the routed
repair does for revision A. It put 16 ``clkbuf_2`` on the noise and
tap-request registers (-1.702 to -1.611 ns), and the buffering then
inserted 43 buffers where the stage allowed 25, so the round came over the
limit. ``max_buffer_percent`` does not hold the buffering to its budget
(42 for 41 in the round above). The step was not kept. The frozen check
accepts such a clock buffer once it and its registers are listed under
``except``.
