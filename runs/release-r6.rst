Run R6
======

Run R6 is ``make signoff THREADS=12`` from a clean checkout of commit
8d31633, with ``build/`` an empty cache folder, the first clean-checkout
run with the fourth repair round and the electrical stage. It started at
19:58 and stopped at 22:13 in the second repair round, so it did not reach
sign-off. It was then continued in its own build with the fix below.

Stages
------

Up to the second round's pin stage R6's figures are R3's, since nothing
that those stages read changed. Setup at ``ss_100C_1v60`` in ``func``,
hold at ``ff_n40C_1v95``, from the flow's own reports (``build/logs``):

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
     - 143 cells added, 152 resized; routed in attempt 3 (DRT-1231 twice); 32 misses

Where it stopped
----------------

The second round's repair and its route passed, and the pin stage buffered
its SRAM pins and routed them in a second attempt. The first diode round
then found 113 nets over the rule and added 135 diodes, and its detailed
route, which ran in the same session as the diodes, stopped::

    [ERROR DRT-1231] Pin u_sequencer/tap_errors\[5\]$_DFF_PN0_/RESET_B does not have access point
    Error: antennas.tcl, 22 DRT-1231

The same flop had stopped the round's own route and its pin stage, and
each time a retry in a new session routed it after the flop's nets and the
wires over their pins were cleared (``flow/route_changes.sh``). The diode
rounds had no such retry. R3, at commit 43b0558, routed its first diode
round of the same 113 nets in one attempt. Why R6's route found no access
to that pin and R3's did was not looked into.

Fix
---

Commit 3ec8ebf splits the diode rounds into sessions
(``flow/antenna_rounds.sh``). Each round adds diodes in a session of its
own (``flow/antenna_diodes.tcl``, one ``repair_antennas`` iteration), clears
the nets that took a diode and the wires over their pins, and leaves the
route to ``flow/route_changes.sh`` with its retries. ``flow/antennas.tcl``
now only checks and reports. The repair rounds and the electrical stage
use it alike.

On R6's database before the diode rounds, at 12 threads, the new rounds
gave:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the rule
     - Diodes
     - Route
   * - 1
     - 113
     - 135 (1,394 nets cleared with those over their pins)
     - attempt 1 stopped at ``tap_errors[5]``, attempt 2 routed
   * - 2
     - 12
     - 12
     - the same
   * - 3
     - 2
     - 2
     - the same
   * - check
     - 0
     -
     -

Continuation
------------

This result was taken as the second round's database, since the stage's
recipe at commit 3ec8ebf runs the same scripts on the same input at the
same thread count, and its logs are in ``build/logs`` under the stage's
names. R6's checkout was then moved to commit 3ec8ebf and make continued
with ``make -o build/repair_routed.odb -o build/repair_routed2.odb signoff
THREADS=12`` at 23:20. The first round's database was kept because its
recipe only checks antennas, which the new scripts do alike. R6 is
therefore not a clean-checkout run of one commit.

The second round's repair and route at 12 threads had given R3's figures
(-0.041 ns and 0.101 ns extracted after round 1, 12 cells added, 12
resized). The later rounds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - round 3, extracted before its repair
     - 0.050
     - 0.094
     - 9 slew and capacitance misses; 5 cells added, 4 resized; routed in attempt 2; no pin over the antenna rule; diode round 0 nets
   * - round 4, extracted before its repair
     - 0.050
     - 0.102
     - 5 misses; 1 cell added; routed in attempt 2; diode round 0 nets
   * - electrical stage
     -
     -
     - 2 drivers over a limit: ``u_bank_switch/wire4761`` to ``buf_12``, and a buffer beside ``u_bin_unit/_74936_``; routed in attempt 1; 0 antenna nets
   * - sign-off
     - 0.050
     - 0.102
     - SIGNOFF PASS

Every stop of the router in R6 was at ``u_sequencer/tap_errors[5]``'s
``RESET_B`` pin, except one at ``u_chip_in/taken_block[7]`` in round 1, and
each second or third attempt routed. The final database was written at
23:49.

Sign-off of revision A
----------------------

``signoff run signoff/wakerobin_eq.toml -j 8 --record`` in R6's make
signoff gave::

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
   * - core_clk insertion delay (ns), ``make check-layout``
     - 3.805 to 5.020
     - 2.199 to 2.949
     - 1.514 to 2.058

TNS is 0 at every corner. The worst setup path is
``u_bin_unit/channel_stage[1][3]`` to ``square_low_2[2][15]``. Slew,
capacitance and fanout have 0 pins over (worst slew 1.413 ns at ss, at
``u_soft_store``'s ``addr0[7]``), antennas 0 nets, DRC 3 of 3 and LVS 11
of 11 pass, IR drop is 0.474% on ``VDD`` and 0.471% on ``VSS``, power
128.5 mW, clock slew 140.75 ps at typical, and the bench's workload
period 2,976 cycles. Mutants: 27 of 30 and 17 of 20 caught.

The scan flush on the final database passed (9,009 flops on eight
chains, each shifting exactly its length, and a netlist with chain 3 cut
short rejected), the four-state check passed (2 passed), and the layout
check passed 3 of 3 at each corner (46.76% of the core, 105,129 placed
cells).

Revision B beside it
--------------------

``make signoff`` starts revision B's ``make signoff-b`` in the background
as a second make, and make passes no ``-o`` to it. It found the first
round's database older than the new antenna scripts and began to build
the repair rounds again at 4 threads, while revision A's sign-off read the
final database. It was stopped at 23:57, when it had written only
``repair_routed_unrouted.odb`` again, an intermediate that no later stage
reads. The first round's database and its extraction were then dated
after the new scripts (``touch``), so that make takes them as current, as
the continuation's ``-o`` did, and ``make signoff-b THREADS=4
SIGNOFF_CORES=5`` was run by hand at 00:08.

Revision B on R6
----------------

``make signoff-b`` at commit 3f3cad6, on R6's final database. The ECO
added 184 cells and resized 7 in place before its timing stage, as on R5.
The routed patch's extraction read -0.543 ns over 6 endpoints under
0.03 ns. The first round resized 5 old cells in place (among them the
busy inverter to ``inv_4`` and ``cancel_state[2]`` to ``sdfrtp_2``) and
legalized one of the patch's own resized cells. Its routes extracted at
-0.018 ns, and the second round resized ``u_sequencer/_3896_`` to
``inv_6`` (-0.009 ns estimated). The buffering stopped with RSZ-0074 in
both rounds, as on R5. ``count_changes.tcl``: 193 added, 12 resized, 0
moved, 58 removed (205 of 250)::

    FAIL  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 2 pins over; worst wire6724/A 1.676 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_fft_issue/_1127_/Y 104.6 fF (at most 91.56)
    FAIL  slack        41 of 42 items passed
        fail setup/func/ss_100C_1v60: -0.001437 ns (at least 0),
          s_chip_tvalid to u_sequencer/job_kind[1]$_DFFE_PN0P_/D; 2 of 19830 endpoints miss
    SIGNOFF FAIL wakerobin_eq_eco (not signed off): 28 passed; failed: slack, electrical

Setup at tt and ff is 2.432 and 3.422 ns, shift 5.811, 8.004 and 8.796 ns,
hold 0.385, 0.175 and 0.101 ns. Antennas, DRC, LVS, frozen, IR drop (VDD
0.476%, VSS 0.472%) and the bench items pass.

Both misses are on nets that the patch extends and that the timing stage
does not mend. ``u_fft_issue/_1127_`` drives ``job_done``, which the patch
now reads, through the ECO's buffer ``wire6724``, and the same net missed
the capacitance limit on run R2's ECO. The stage repairs setup only, so
a slew or capacitance miss on the extraction is left as it is. The setup
miss starts at the input port ``s_chip_tvalid`` and runs through six patch
gates to ``job_kind[1]``, as on commit 01f231f's ECO of R2. It was above
the stage's margin of 0.03 ns on the flow's timer, or below it without a
cell that had room to grow. Commit b6e3c41 adds an electrical repair of the patch's nets on the
same extraction to the stage. Run as a third round on the second
round's routes of R6's ECO, with the extraction of those routes, it put
a ``buf_8`` beside ``u_fft_issue/_1127_`` and one buffer of the setup
repair, whose buffering did not stop this time (198 of 250 cells before
the antenna repair). Its routes, extracted again, read 0 slew and
capacitance misses and 0.042 ns of setup in the flow's timer, and
``job_kind[1]`` 0.13 ns. Sign-off was not run on it. The flow's timer
reads that input path about 0.13 ns better than sign-off, so the stage's
margin of 0.03 ns does not cover it.

``make signoff-b`` at commit 2c0f4f5 in R6's build (02:12, ``THREADS=8
ECO_THREADS=8 SIGNOFF_CORES=10``, with ``ECO_START_DB`` naming a copy of
R6's final database and its netlist with their dates, so that the ECO's
own routed database stayed current) ran both rounds with the electrical
repair. The first round buffered ``u_fft_issue/_1127_`` and resized the
same 5 old cells; the second extracted at -0.016 ns, buffered once and
resized ``u_sequencer/_3896_`` to ``inv_8``. ``count_changes.tcl``: 195
added, 12 resized, 0 moved, 58 removed (207 of 250)::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        41 of 42 items passed
        fail setup/func/ss_100C_1v60: -0.003839 ns (at least 0),
          s_chip_tvalid to u_sequencer/job_kind[1]$_DFFE_PN0P_/D; 1 of 19830 endpoints miss
    SIGNOFF FAIL wakerobin_eq_eco (not signed off): 29 passed; failed: slack

The electrical misses are gone. The one miss left is the input path from
``s_chip_tvalid``, which the flow's timer reads about 0.13 ns better than
sign-off, so the stage's margin does not reach it. Why the two timers
differ on that input path was not found in this run.

