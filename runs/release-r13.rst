Run R13, revision A signed off with its tap-noise clocks delayed
================================================================

Run R13 is ``make signoff THREADS=12`` from a clean checkout of commit
24f1c43, with ``build/`` an empty cache folder. It started at 00:08,
wrote revision A's final database at 02:10, and was stopped at 02:57,
during revision A's scan flush and revision B's second timing round, once
the cause of revision B's stops was found (below). It is not a release
run: release 1.4 is run R14 (record *Run R14, release 1.4*). Against
release 1.3 (run R12) the commit changes:

- the routed repair rounds: no pin swaps, and from the second round a
  ``clkbuf_2`` that delays the clock of a register which misses setup
  from an input port while clocked more than 0.1 ns before the mean
  (document Clock tree, section on the routed wires);
- revision B's ECO: the build limit of 250, placement estimates for the
  nets that a timing round changes, a round whose buffering stops dropped
  and run again without buffering, four timing rounds, and every net of a
  buffer tree that holds a path's net freed for the repair;
- ``wr_cancel_start`` in a file of its own (the netlist differs from
  R12's only in a source attribute), the datapath clock-enable test, and
  documents.

Revision A
----------

Every stage up to the global route gave R12's figures: -0.293 ns after
the global route's repair and -0.419 ns after its antenna repair, at the
slow corner. The flow's own reports (``build/logs``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Changes
   * - global route, after its antenna repair
     - -0.419
     - 0.012
     -
   * - round 1, extracted before its repair
     - -0.541
     - -0.014
     - 324 slew and capacitance misses; 244 cells added, 72 resized or moved, two slow clock pins on a ``clkbuf_8`` each
   * - round 2, extracted before its repair
     - -0.063
     - 0.091
     - seven ``request_tap_noise`` registers of the sequencer on three ``clkbuf_2``, which the step read at +0.008 ns; 19 cells added, 9 resized or moved
   * - round 3, extracted before its repair
     - 0.008
     - 0.095
     - 8 added, 3 resized or moved
   * - round 4, extracted before its repair
     - 0.011
     - 0.099
     - 2 added, 1 resized or moved
   * - electrical stage
     -
     -
     - 0 drivers over a limit

``signoff run signoff/wakerobin_eq.toml -j 8 --record`` in make gave
SIGNOFF PASS (28 passed; not applicable: lock, frozen, rebuilt, levels,
faults, record):

.. list-table::
   :header-rows: 1

   * - Item
     - R12
     - R13
   * - Setup at ss, tt, ff (ns), func
     - -0.067, 2.668, 3.639
     - 0.011, 2.666, 3.637
   * - Hold at ss, tt, ff (ns)
     - 0.376, 0.142, 0.101
     - 0.376, 0.170, 0.100
   * - Setup in shift at ss (ns)
     - not recorded
     - 1.948
   * - Clock pin slew (ps), port skew (ns)
     - 126.8, 0.491
     - 122.9, 0.494
   * - Power (mW, an estimate)
     - 95.700
     - 95.713
   * - IR drop
     - 0.377%
     - 0.377% (6.785 mV)
   * - Utilization (sign-off's figure), placed cells
     - 46.69%
     - 46.69%, 108,357
   * - Synthesized cells, registers
     - not recorded
     - 97,609, 8,993
   * - Mutants
     - 27 of 30, 17 of 20
     - 27 of 30 (90%), 17 of 20 (85%)
   * - DRC, LVS, antennas
     - pass
     - 0, 11 of 11, pass

The scan flush had passed all eight chains when the run was stopped in
its cut-chain case; the four-state check, the layout check and the views
did not run. Run R14 repeats this layout.

Revision B
----------

The patch mapped to 106 cells and 3 buffers or ties for 154 gates, and
the ECO routed 148 added and 16 resized cells with 0 violations, 164 of
250, with 7 nets over the antenna rule. The extraction missed setup by
1.702 ns on 65 endpoints. Every buffering and every sizing of the first
two timing rounds stopped::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_fft_issue/_0892_
    [timed_unrouted] buffering stopped: ODB-0373; the round is dropped

The buffer trees freed by the commit were not the cause: the held net
``u_fft_issue/_0892_`` has three pins, the ``nand2_2`` that drives it and
inputs of the ``o21ai_4`` and of the ``nor3_4`` that drives ``job_done``,
which lies on the paths. The repair's pin swap connects a gate's pin to
its other input's net. With no net held, a trial on a copy of the routed
patch swapped the pins of four gates, whose wires the route does not
clear. The two sizing-only rounds ended on estimates of -0.804 and
-0.446 ns, at 184 and 194 of 250.

Commit 4fca330 turns pin swaps off in both repairs, removes the buffer
trees, and undoes resizes of old cells, those with the most slack at
their outputs first, where a round's changes and the 30 cells kept for
diodes pass the limit. On a copy of R13's routed patch its first round
buffered with 42 cells (-1.702 to -0.494 ns estimated), sized, kept the
resizes that fit in place (-0.251 ns), and undid 7 of its 21 resizes of
old cells to end at 220 of 250.
