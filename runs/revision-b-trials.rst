Revision-B ECO trials before release 1.4
========================================

Before release 1.4, revision B's physical ECO was tried on the databases
of runs B4 and N2, and the patch was checked at commit 9915792, before the
fault of ``replay_claimed`` was mended. The ECO on run R1's repaired
database and on run R2's final database is recorded in the run record
*Revision-B ECO within the cell limit, and its timing*, sections Timing
and Timing closure on run R2.

Trial on run B4
---------------

The script was tried on the first full layout's database (run B4), with
``ECO_CELL_LIMIT=300`` so that the run could go on past the budget check.
The layout was not finished, so no sign-off figures existed.

========================================  ============================
Step                                      Result
========================================  ============================
Synthesis, revision A / B                 98,342 / 98,120 cells, 2 min 14 s each
Registers changed (first comparison)      45 inputs and 2 cut points, 1 new flop
Cells added after the first comparison    162
Registers still different after it        44 (``noise``, ``request_tap_noise``,
                                          ``request_slot``, ``job_kind`` and others)
Cells added after the second round        290, over the limit of 250
Cells removed                             280
Check of the patched netlist              equal to revision B (ABC ``cec``)
Check of the unpatched B4 netlist         fails (``cancel_running`` missing)
New flop                                  ``clknet_leaf_226_core_clk_regs``, scan chain 2
Detailed route                            stopped with DRT-1231
========================================  ============================

The 44 registers of the second round differ from revision A only when the
replayed window is ready and the soft symbols are not, which the random
patterns never met. Their cones were copied bit by bit, so the patch grew
by 128 cells. Fixing them at the shared select net instead was the open
step that would bring the patch under the limit.

The detailed route stopped on ``cancel_timer[7]``, a locked flop of the
patch, with DRT-1231 (its ``RESET_B`` pin has no access point) after
about 10 minutes. A site of padding around every new cell did not change
this. The sign-off trial (``--only frozen,layout``) was not run, because
no routed revision-B database existed.

First patch, commit b86d213
---------------------------

The first patch started a pass whose replayed window became ready one
cycle before the latest cycle on an idle engine in the latest cycle. Its
drop waited a cycle for that start, and symbols that came one cycle after
the latest cycle then gave it a reference cycle past the limit, so it was
kept instead of dropped. The patch no longer starts such a pass
(``start_allowed``).

Earlier patch, commit 9915792
-----------------------------

The abandon testbench ``tests/eco/seq_abandon_tb.sv`` found a fault in the
earlier patch. A pass that was abandoned before its replayed window was
consumed, that is in the replay pair's first stage (up to 129 cycles after
its accept), left the register ``replay_claimed`` set, because only
``replay_consumed`` cleared it. While it was set, ``replay_stale`` was never
raised, so a replayed window that completed after its pass was dropped was
not freed, and the pass of every later period was dropped for want of its
window. The specification requires that a late window costs only its own
pass. The fixed patch also clears ``replay_claimed`` with ``drop_now``, and
``tests/eco/run_revb.sh`` passes whole on it (every bench run, both
sequencer testbenches, the revision-A failures and the four-state check).

The figures below were taken on the earlier patch at commit 9915792, where
the abandon testbench failed with 13 errors. Of the sign-off items, only
those on the ECO layout were then run on the fixed patch (section Run N2).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``tests/eco/run_revb.sh``, bench runs
     - all 14 runs of ``design_revb.json`` pass, latencies 1,100 and 1,400 with a spread of 0
   * - ``tests/eco/run_revb.sh``, ``seq_revb_tb``
     - passes, and fails on the revision-A sequencer (13 errors)
   * - ``tests/eco/run_revb.sh``, ``seq_abandon_tb``
     - fails (13 errors, described above). The revision-A sequencer (25 errors) and a revision-B sequencer that never abandons (74 errors) fail it too.
   * - ``tests/eco/run_revb.sh``, four-state reset check
     - ``reset_idle`` passes on ``build/revb/rtl``, and ``xprop_bad`` fails as it must
   * - ``make synth-revb``
     - 98,578 cells with the nine SRAMs and 9,016 flops, against 98,309 and 9,015 for revision A from the same run (sources unchanged since 72b334f)
   * - Sign-off ``bench``
     - 18 of 18 items pass
   * - Sign-off ``coverage``
     - lines 97.5% (1,805 of 1,852), branches 96.6% (796 of 824), floors 90%
   * - Sign-off ``gatesim`` on the synthesized netlist
     - all 14 runs pass from every start state (three seeds and all ones)
   * - Sign-off ``mutants``
     - 27 of 30 caught (90%, floor 85%) and 18 of 20 in control logic (90%, floor 70%, one proved equivalent and replaced)
   * - Sign-off ``lock`` and ``design`` (commit 34c9fff)
     - pass, 1 and 14 items

The first sign-off run of the same draw, with the twelve runs of commit
34c9fff, caught 26 of 30 and 17 of 20. Two of its survivors were caught by
the two runs added since: the tap input's choice of a cancelled place
(mutant 25, by ``revb_late`` with ``+cancelled_sets``) and the sequencer's
job kind while a tap request waits in the live-taps step (mutant 110, by
``revb_workload`` with ``+malformed_first``). The five that survive cannot
be observed at the ports. The reasons are given in the verification
document, section Mutants.

These were not run for revision B at that commit:

- The sign-off items that need the ECO layout (``build/eco/final.odb``):
  ``equiv`` and the gate-level runs on the final netlist (``gatesim``
  item ``final/build``). Both ended with ERROR because the file did not
  exist, so neither is a pass. ``equiv`` later passed on the ECO layout
  of the fixed patch (section Run N2), and the gate-level runs on its
  final netlist were not made there.
- Timing, the layout checks and every other sign-off item after synthesis.
- The revision-A ``late`` run, whose own LLR placement the revision-A vectors
  do not describe on revision B. ``revb_late`` replaces it, and its extra
  cancelled tap sets run with ``revb_late`` (``+cancelled_sets``).
- An abandon at the top level. The bench cannot place a replayed window to
  the cycle, because the chip input takes a window's last replayed beat
  three cycles after it is offered, so the abandon testbench covers it at
  the sequencer.

Run N2
------

The ECO was run with the fixed patch on a copy of run N2's routed database
(``final.odb``), with the scripts of commit fd64287 and 3 threads:

.. code-block:: sh

    make BUILD_DIR=<build folder> THREADS=3 REVB_BASE=72b334f synth-revb
    ECO_CELL_LIMIT=300 make BUILD_DIR=<build folder> THREADS=3 ECO_THREADS=3 \
      ECO_START_DB=<copy of N2's final.odb> eco

Revision A's netlist is N2's own synthesized netlist, which is equal byte
for byte to the one of the earlier run. Revision B is the RTL of commit
72b334f, from which N2 was built, with the patch applied. The main branch's
RTL then had the butterfly of commit 90bccc0 as well, which is not part of
the ECO.

The first run, with the limit of 250, stopped before placement with 292
cells added. The run was repeated with ``ECO_CELL_LIMIT=300`` to obtain the
route and antenna figures, and the count was then run with the limit of
250 again. The earlier run, on the patch before the ``drop_now`` fix, was
made at commit 72b334f of main with 4 threads.

========================================  ==========================  ==========================
Step                                      Earlier patch               Fixed patch
========================================  ==========================  ==========================
Synthesis of revision B                   98,578 cells, 9,016 flops   98,761 cells, 9,016 flops
Changed register inputs                   93 (48 by ABC), 2 cut       the same 93 and 2 cut
                                          points, 1 new flop          points, 1 new flop
Nets connected in place                   24, mending 75 inputs       23, mending 74 inputs
Inputs copied from revision B             18                          19 (``replay_claimed`` added)
Cells added / removed by the patch        243 / 89 (11 diodes)        292 / 96 (13 diodes)
Check of the patched netlist              equal to revision B         equal to revision B
New flop                                  leaf 239, scan chain 2      leaf 239, scan chain 2
Detailed route                            0 violations, 12 min,       0 violations, 17 min,
                                          440 nets cleared            521 nets cleared
Antenna nets after the route              103                         105 (77 of N2, 28 new)
Cell count, ``count_changes.tcl``         243 added, 0 resized,       292 added, 0 resized,
                                          0 moved: PASS               0 moved: FAIL (over 250)
``make eco-equiv``                        passes, N2's netlist fails  passes, N2's netlist fails
Sign-off ``frozen``                       9 of 9 (79 exceptions)      9 of 9 (84 exceptions)
Sign-off ``equiv``                        6 of 6                      6 of 6
========================================  ==========================  ==========================

The patch was over the limit of 250 by 42 cells before any antenna diode.
The fix adds one term to the clear of ``replay_claimed``, and no net of
revision A carries the new word, so that register's input was copied from
revision B. The rest of the growth came from the new synthesis of
revision B. The nets that the connections took from it lie further from
revision A's logic, so the same kinds of connections needed more cells
than before (33, 36 and 41 cells where the earlier run needed 3, 18 and 1).

Antennas
~~~~~~~~

N2's own database has 77 nets over the antenna rule (``check_antennas``
on N2's ``final.odb``). The routed ECO had 105, and all 77 of N2's nets
were among them, so 28 were caused by the ECO. Of these, 8 were new nets
of the patch and 20 were nets of revision A whose wires the ECO drew again
(``regenerator_start``, ``replay_claimed``, ``replay_consumed`` and others).

``repair_antennas`` stopped with a segmentation fault again, this time in
``antennas.tcl``'s own session, inside ``RepairAntennas::setDiodeLoc``. It
names its diodes ``ANTENNA_<n>`` on from the number of diodes already
there, and the sweep had removed 13 of N2's diodes, so the first new name
was taken. ``antennas.tcl`` was changed to hold the free names with
placeholders during each repair. With these, one repair round inserted
280 diodes for the 105 nets and moved no cell. The ECO with its diodes
therefore added 572 cells, which is more than twice the limit of 250.
Mending only the 28 nets of the ECO would still have left the patch over
the limit.

The detailed route after the diodes did not converge. It began with 2,261
violations and stayed at 143 (97 shorts and 46 spacing violations, 113 of
them on met1) from its seventh to its ninth iteration, about 25 minutes
into the stage, and it was stopped there. The ECO's ``final.odb`` for the
checks below was therefore written with ``ECO_ANTENNA_ROUNDS=0``, that is
without diodes and with the 105 antenna nets.

The GDS of this database was written (``make eco-gds``). On it, the
sign-off's ``routing`` check passed 6 of 6 items and ``antenna`` failed
with the 105 nets, for example::

    FAIL  antenna      0 of 1 items passed, 143 s
            fail nets: 105 nets break an antenna rule: bank_port0_read_data[106]
            on met3 at u_bank_switch/_5355_/A2 (ratio 417.86, at most 400.00), ...
    PASS  routing      6 of 6 items passed, 370 s

DRC and LVS (``signoff run signoff/wakerobin_eq_eco.toml --only drc,lvs``)
were started on the same GDS but stopped before they finished, so neither
is a pass.

Not run on the ECO layout: timing, IR and power, the gate-level runs on the
final netlist, the scan shift, and the sign-off items of the layout other
than those above. Left open were a patch within 250 cells, an antenna
repair whose route converges, and the question of whether N2's own 77
antenna nets are to be mended by the ECO at all.

Sizing on run R2
----------------

On run R2's database the sizing mended the write enable of
``u_chip_buffer0`` (``wire6661``, ``clkbuf_1`` to ``clkbuf_2``) with a
larger driver in place. That net fails the slew limit at sign-off in
revision A already.

Without a bound on its buffers, the last pass of the timing repair spent
44 buffers on paths it could not mend, such as revision A's scan path to
``scan_out[6]``, which missed by 0.53 ns on the placement estimate and
meets at sign-off. The sizing trials on R2's unsized patch in the run
record *Revision-B ECO within the cell limit, and its timing* list the
same path.

Constraints read before the extraction, run R6
----------------------------------------------

The SDC's input and output budgets count from the register nearest the
mean ``core_clk`` arrival, which the SDC measures when it is read. Read
ahead of the extraction, on R6's ECO, the SDC took
``u_bin_unit/hg_k1_3[0][18]``, 0.13 ns earlier at the slow corner than
sign-off's ``u_fft_butterfly/point2_out[1]``, and the timing stage read
the input path from ``s_chip_tvalid`` to ``u_sequencer/job_kind[1]`` at
+0.12 ns where sign-off read -0.004 ns. With the extraction first, a
session of its own on the same ECO's routes and sign-off's SPEF read that
path at 0.00 ns, against sign-off's -0.004 ns. Commit 5bebda2 made the
stage read the extraction first.
