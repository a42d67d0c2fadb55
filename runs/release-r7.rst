Run R7, the release run
=======================

Run R7 is ``make signoff THREADS=12`` from a clean checkout of commit
255ff8b, with ``build/`` an empty cache folder. It builds revision A from
the RTL, signs it off, and runs revision B's ``make signoff-b`` beside
revision A's sign-off (4 threads, 5 sign-off cores), as the target does.
It started at 04:29 and make ended with status 0 at 09:58, in one make,
with no stop and no continuation. Both revisions give SIGNOFF PASS.

Revision A
----------

Every stage of R7 gave R6's figures, from synthesis (97,579 cells by
sign-off's count) to the final database, now in one make: the diode rounds
route in sessions of their own with the retries of commit 3ec8ebf. Setup
at ``ss_100C_1v60`` in ``func`` and hold at ``ff_n40C_1v95``, from the
flow's own reports (``build/logs``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - -0.214
     - -0.094
     - placement estimate
   * - after the tree's repair
     - -0.077
     - 0.040
     -
   * - global route, after repair
     - -0.263
     - 0.052
     - 0 overflow
   * - detailed route, extracted
     - -0.135
     - 0.039
     - 758 slew and capacitance misses
   * - round 1, extracted after its route
     - -0.041
     - 0.101
     - 143 cells added, 152 resized; routed in attempt 3
   * - round 2
     -
     -
     - 12 added, 12 resized; its SRAM pin stage routed in attempt 2; diode rounds of 113, 12 and 2 nets (135, 12 and 2 diodes), each routed in attempt 2 after a stop at ``u_sequencer/tap_errors[5]``'s ``RESET_B``
   * - round 3, extracted before its repair
     - 0.050
     - 0.094
     - 9 misses; 5 cells added, 4 resized; routed in attempt 2; 0 nets over the antenna rule
   * - round 4, extracted before its repair
     - 0.050
     - 0.102
     - 5 misses; 1 cell added; routed in attempt 2
   * - electrical stage
     -
     -
     - 2 drivers over a limit; a buffer beside ``u_bin_unit/_74936_``; routed in attempt 1; 0 antenna nets
   * - sign-off
     - 0.050
     - 0.102
     - SIGNOFF PASS

The final database was written at 07:48, 3 h 19 min after the start.

``signoff run signoff/wakerobin_eq.toml -j 8 --record`` gave::

    SIGNOFF PASS wakerobin_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup WNS, func (ns)
     - 0.050
     - 2.434
     - 3.423
   * - Setup WNS, shift (ns)
     - 5.812
     - 8.005
     - 8.796
   * - Hold WNS, both modes (ns)
     - 0.385
     - 0.175
     - 0.102
   * - Slew, capacitance, fanout: pins over
     - 0
     - 0
     - 0

TNS is 0 at every corner. The worst setup path is
``u_bin_unit/channel_stage[1][3]`` to ``square_low_2[2][15]``; worst slew
1.413 ns at ``u_soft_store``'s ``addr0[7]`` (limit 1.5), worst capacitance
25.19 fF at ``u_fft_butterfly/_26109_/Y`` (limit 26.56), both at ss.
Antennas: 0 nets. DRC 3 of 3 (236 KLayout rules), LVS 11 of 11 (665,016
instances, 103,109 nets, 371 ports compared). IR drop 0.474% on ``VDD``,
0.471% on ``VSS``. Power 128.5 mW at typical. Clock slew 140.75 ps at
typical, ``core_clk`` port skew 0.407 ns at ss. The bench's workload period
is 2,976 cycles, first-pass latency 1,100 and cancellation latency 1,400
cycles, spread 0. Mutants: 27 of 30 and 17 of 20 caught. The record wrote
the same 18 figures as R6, so ``runs/signoff.csv`` did not change.

The project's own checks in the same make: the scan flush on the final
database passed (9,009 flops on eight chains of 1,254 to 1,255 and 229,
each shifting exactly its length, and a netlist with chain 3 cut short
rejected); the four-state reset check passed (2 passed); the layout check
passed 3 of 3 at each corner (46.76% of the core, 105,129 placed cells;
``core_clk`` insertion delay 3.805 to 5.020 ns at ss, as in R6); and ``check_views.tcl``
passed revision A's views (7 passed), while its five bad cases failed.

Revision B
----------

``make signoff-b`` started when revision A's final database was written.
The ECO on that database added 184 cells and resized 7 in place before
its timing stage, as on R5 and R6. The timing stage then ran its three
rounds (commit 255ff8b added the third), each on the extraction of the
round before's routes, with the extraction read before the constraints
(commit 5bebda2):

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted setup WNS (ns)
     - Endpoints under 0.03 ns
     - Change
     - Estimated after (ns)
   * - 1
     - -0.527 (``hl_valid``)
     - 8
     - a ``buf_8`` beside the ``job_done`` driver (electrical), a ``clkbuf_2`` split, 3 old cells resized in place; buffering stopped with RSZ-0074
     - -0.054
   * - 2
     - -0.050 (``cancel_dropped[15]``)
     - 2
     - 2 old cells resized in place (``cancel_state[2]`` to ``sdfrtp_2``); RSZ-0074 again
     - 0.016
   * - 3
     - 0.019 (``cancel_dropped[15]``)
     - 1
     - ``u_sequencer/_4744_`` to ``nor2_4``; RSZ-0074 again
     - 0.039

Each round routed in attempt 1. The antenna stage found 10 nets over the
rule and added 10 diodes, after which 0 nets were over it.
``count_changes.tcl``: 196 added, 13 resized, 0 moved, 58 removed, so 209
of 250 cells; the moved copy of the case failed the count as it must
(460 over the limit). ``eco/frozen_except.tcl`` wrote the same 58 names
that the committed ``signoff/wakerobin_eq_eco.toml`` holds.

``signoff run signoff/wakerobin_eq_eco.toml -j 5 --record`` gave::

    SIGNOFF PASS wakerobin_eq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup WNS, func (ns)
     - 0.037
     - 2.424
     - 3.418
   * - Setup WNS, shift (ns)
     - 5.811
     - 8.004
     - 8.796
   * - Hold WNS, both modes (ns)
     - 0.385
     - 0.175
     - 0.102
   * - Slew, capacitance, fanout: pins over
     - 0
     - 0
     - 0

TNS is 0 at every corner. The worst setup path at ss is the input path
from ``s_chip_tvalid`` to ``u_sequencer/job_kind[1]``, which R6's
revision B missed by 0.0038 ns; the flow's timer, with the extraction
read first, kept it above the stage's margin of 0.03 ns in rounds 2 and 3.
Antennas 0 nets, DRC 3 of 3, LVS 11 of 11 (665,189 instances, 103,240
nets, 371 ports), frozen 9 of 9 (its notes: the exceptions allow 57
placement changes and 1 clock-tree change; 0 listed names match no
change), IR drop 0.476% on ``VDD`` and 0.472% on ``VSS``, power 130.5 mW,
the revision-B bench runs pass (workload period 3,564 cycles, 3,385 to
3,907; first-pass latency 1,100 and cancellation latency 1,400 cycles,
spread 0), mutants 27 of 30 and 18 of 20 caught. Sign-off's own count of
the change: 186 added, 57 removed, 13 resized, 0 moved, 815 nets routed
again. The equivalence check passed the ECO's netlist against the
synthesized revision B, and revision A's netlist failed it
(``cancel_running`` missing). The record changed revision B's rows of
``runs/signoff.csv`` (setup 0.037312 ns where R6's revision B had
-0.003839).

The scan flush on revision B's final database passed: 9,010 flops on eight
chains, ``u_sequencer/cancel_running`` joined chain 1 (``core_clk``)
between ``u_regs/scrambling_init[12]`` and
``u_regs/u_config_crossing/u_request_sync/data_out``, so chain 1 shifts
1,255 bits, and a netlist with chain 3 cut short was rejected.
``check_views.tcl`` passed revision B's views (7 passed).

Hashes of both revisions' final databases and GDS, as make printed them::

    4b2e3493cae8066bafec32b11977c8fd49385cdff4b558c2a9f9f64b1bef0ae2  build/final.odb
    702bc5e2f2d03c7ac96b8d823129c300a5d4ce544cd283fe3670c6631c289b6a  build/final.gds
    cbd254a7598572bf08b4174887a4e559d84fe83563aa9f53e2fb2c8b72996ed3  build/eco/final.odb
    fe369096fc824dd23eefa88f93d90b5db097fbf822b68db7b9935ad598b20d3d  build/eco/final.gds

Open after R7
-------------

- Revision A's repair rounds and electrical stage read the constraints
  before the extraction, so their port budgets count from a register
  chosen on unextracted parasitics, as the ECO's timing stage did before
  commit 5bebda2. Sign-off reads the SPEF first. These stages were left as
  they are, so that the release run reproduces R6's revision A; R7's
  revision A passes sign-off with them.
- The ECO's buffering stopped with RSZ-0074 in all three rounds, on the
  nets of ``u_fft_issue/_1469_`` and of ``busy``, whose global routes do
  not reach every pin, so the timing stage used sizing and the electrical
  buffer only.
