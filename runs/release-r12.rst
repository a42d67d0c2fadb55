Run R12, release 1.3 with revision A short by 0.067 ns
=====================================================

Run R12 is ``make signoff THREADS=12`` from a clean checkout of commit
c9cdd9d, with ``build/`` an empty cache folder. It started at 22:38, wrote
revision A's final database at 00:33 and ended at 01:24 with status 2.
Against release 1.2 (run R11) the commit has two changes:

- The start and drop of a cancellation pass are a module of their own,
  ``wr_cancel_start``, whose outputs synthesis keeps as nets. Revision A's
  netlist proves equal to R11's (``eco/check_equiv.sh``, 8,993 registers
  paired by name), and ``make test`` passes. Revision B's patch changes the
  module, and the ECO moves the loads of its outputs.
- The 440 um long-wire rule holds only for nets that reach an SRAM input
  or a port, or whose slew is over 1.0 ns (record *Long-wire repair on
  SRAM, port and slow nets*).

Revision A
----------

``signoff run signoff/wakerobin_eq.toml -j 8 --record`` in make gave::

    FAIL  slack        41 of 42 items passed, 588 s
            fail setup/func/ss_100C_1v60: -0.066628 ns (at least 0), s_chip_tvalid to u_sequencer/request_tap_noise[10]$_DFFE_PN0P_/D; 5 of 19626 endpoints miss, by 0.2171 ns in all
    SIGNOFF FAIL wakerobin_eq (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The five endpoints are bits of the tap request's noise, on an input path
that starts at ``s_chip_tvalid`` with its 5.5 ns port budget, runs through
the chip input's window logic (``nand2_8``, ``nor3_4``, two repeaters) and
the sequencer's tap-step enable, and ends at an ``o21ai_0`` before each
flop. The global route's repair had ended at -0.293 ns and the antenna
step at -0.419 ns. The four repair rounds on the extraction did not close
it. Every other check passed, and make's own checks passed:

.. list-table::
   :header-rows: 1

   * - Item
     - R11
     - R12
   * - Setup at ss, tt, ff (ns)
     - 0.089, 2.716, 3.650
     - -0.067, 2.668, 3.639
   * - Hold at ss, tt, ff (ns)
     - 0.255, 0.077, 0.100
     - 0.376, 0.142, 0.101
   * - Clock pin slew (ps), port skew (ns)
     - 120.8, 0.470
     - 126.8, 0.491
   * - Power (mW, an estimate)
     - 97.158
     - 95.700
   * - IR drop
     - 0.387%
     - 0.377%
   * - Utilization by ``check_layout.tcl``
     - 47.42% (fail)
     - 46.69% (pass)
   * - Standard cells
     - 108,291, 904,907 um2
     - 108,337, 852,200 um2
   * - Mutants
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - Scan flush, four-state check, views
     - pass
     - pass (8 chains; the cut chain fails; 7 of 7 views, six bad cases fail)

Survivor 28 of this draw is new: the constant 1 of ``bin_activity``'s
count-down in ``wr_fft_issue`` inverted, so the bin unit's clock gate stays
open once opened. It changes power and nothing at the ports. A proof that
both datapath gates close 24 cycles after the engine goes idle was tried
after the run and failed on the unchanged RTL in frame 24, so the property
as written is wrong. It was not committed, and the survivor has no test yet.

Revision B
----------

On the new netlists one register input (``replay_claimed``) and five cut
points differ. The patch maps to 106 cells and 3 buffers or ties (R11: 215
and 7). The ECO sized it to 148 cells added and 16 resized, routed it with
0 violations, and counted 164 of the build limit of 400::

    [routed]  760 s: 148 cells added, 16 resized and 0 moved: 164 of 400

Its extraction missed setup by 1.637 ns on 45 endpoints. The timing stage
buffered (-0.936 ns) and sized (-0.041 ns) and then stopped::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance u_fft_issue/busy$_DFFE_PN0P_
    Error: timing.tcl, 341 ODB-0368

The sizing had resized a cell that the stage holds, and the step that keeps
each resize within the cell's room swapped its master without releasing it.
Commit d9c7542 releases such a cell while its size is set and holds it
again. ``make eco`` was started again in R12's build with that commit
(``ECO_CELL_LIMIT=400 make eco THREADS=8``). Its three timing rounds gave::

    [timed_unrouted] extracted: setup WNS -1.637 ns, TNS -49.430 ns at slow; hold WNS 0.099 ns at fast
    [timed_unrouted] resizes kept in place: setup WNS -0.153 ns, TNS -0.495 ns at slow; hold WNS 0.099 ns at fast
    [timed2_unrouted] extracted: setup WNS -0.375 ns, TNS -1.777 ns at slow; hold WNS 0.098 ns at fast
    [timed2_unrouted] resizes kept in place: setup WNS 0.034 ns, TNS 0.000 ns at slow; hold WNS 0.098 ns at fast
    [timed3_unrouted] extracted: setup WNS -0.422 ns, TNS -2.755 ns at slow; hold WNS 0.099 ns at fast
    [timed3_unrouted] resizes kept in place: setup WNS 0.052 ns, TNS 0.000 ns at slow; hold WNS 0.099 ns at fast
    [timed3_unrouted] 1 cells added and 0 old cells resized here: 191 of 400 with the ECO's

Each round's route took back what its estimate had gained, so the third
round's routes may miss as well; no extraction after them has run. The
antenna rounds were still routing when this record was written, so the
count with the antenna diodes, the sign-off, the scan flush and the views
of revision B have not run. Revision B is not signed off from R12.
