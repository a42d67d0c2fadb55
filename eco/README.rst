Revision B
==========

Revision B lets a cancellation pass start before its soft symbols are
complete. The pass starts once the engine is free and its replayed window is
ready. Only the regenerator and the regenerated-chip transform wait until the
soft-symbol store reports the window complete, and the pass's reference
cycle, from which the output timer counts 1,400 cycles, is the later of the
cycle the pass starts from and that report. A pass whose symbols have not come
by the period's latest reference cycle is dropped there, abandoned if it has
started, and the tap transforms follow at once. The rules are in the
specification, sections Block period, Latency and Latest reference cycle.

The change ships as ``revision_b.patch`` against the frozen RTL, and
``make revb-rtl`` applies it to a copy in ``build/revb/rtl``. The patch
changes three files, ``wr_cancel_start.sv``, ``wr_sequencer.sv`` and
``wr_fft_issue.sv``. You regenerate it with ``diff -u`` of each file against
its copy in ``rtl/``, under the labels ``a/`` and ``b/`` followed by the file
name.

Revision A keeps the start and drop of a cancellation pass in a module of
its own, ``wr_cancel_start`` in ``rtl/wr_cancel_start.sv``. Synthesis
keeps every module's boundary, so the module's outputs (the reference
cycle, the drop, the request, the abort and the regenerator's start) stay
nets that the rest of the sequencer reads as they are. The patch adds 48
lines and removes 14, 32 and 9 of them in ``wr_cancel_start.sv``, 10 and 3
in ``wr_sequencer.sv`` and the rest in ``wr_fft_issue.sv``:

- A cancellation pass starts once its replayed window is ready.
- The regenerator starts when the soft symbols are ready, so the
  regenerated-chip transform, which waits for its chips, is the only job held.
- The reference cycle is the later of the pass start and the cycle the
  symbols are ready. A new register in the module, ``running``
  (``cancel_running`` in the sequencer), marks a pass that runs ahead of
  its symbols.
- A pass dropped while it runs is abandoned, its areas are freed, and the tap
  transforms start in the next cycle.
- A pass without its symbols is not started in its latest cycle
  (``start_allowed``, no register).
- The issue unit's ``job_done`` and ``symbols_consumed`` are not gated by
  the abort.

The last item fixes a miss of the first patch (commit b86d213). A pass whose
replayed window became ready one cycle before the latest cycle on an idle
engine was started in the latest cycle. Its drop waited a cycle for that
start, and symbols that came one cycle after the latest cycle then gave it a
reference cycle past the limit, so it was kept instead of dropped.

The issue unit takes the abort in its own cycle and gates the abandoned
job's pulses with it, except ``job_done`` and ``symbols_consumed``. An
abort comes only while a cancellation pass runs ahead of its symbols. The
sequencer's abort needs ``running``, which the reference clears in the
cycle that starts the regenerator, and the regenerator's done level, which
the issue unit waits for before its first soft read, is cleared by every
release of the store, so it is low when a pass is accepted. A cancellation
pass sets ``issued_all`` only in its inverse transform, after the
regenerated phase. Gated by the abort, ``job_done`` carried it from the
sequencer to the issue unit and back to the sequencer's tap decisions in
one cycle, and on a copy of release run R14's final database the ECO's
timing rounds left -0.317 ns at ss on that path.

``sh tests/eco/run_issue_abort.sh`` proves with SymbiYosys, by k-induction,
that the abort is low in every cycle of ``job_done`` and of
``symbols_consumed`` of the revision-B issue unit, given that the
sequencer abandons only cancellation passes and none after the
regenerator's done has been seen in the job. The same proof must not
close on a copy whose soft reads do not wait for the regenerator's done.

Status
------

The abandon testbench ``tests/eco/seq_abandon_tb.sv`` found a fault in the
earlier patch. A pass that was abandoned before its replayed window was
consumed, that is in the replay pair's first stage (up to 129 cycles after
its accept), left the register ``replay_claimed`` set, because only
``replay_consumed`` cleared it. While it was set, ``replay_stale`` was never
raised, so a replayed window that completed after its pass was dropped was
not freed, and the pass of every later period was dropped for want of its
window. The specification requires that a late window costs only its own
pass. The patch now also clears ``replay_claimed`` with ``drop_now``, and
``tests/eco/run_revb.sh`` passes whole on it (every bench run, both sequencer
testbenches, the revision-A failures and the four-state check).

The figures below were taken on the earlier patch at commit 9915792, where
the abandon testbench failed with 13 errors. Of the sign-off items, only
those on the ECO layout have been run on the fixed patch (section Run on run
N2).

These were run on revision B at commit 9915792:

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
34c9fff, caught 26 of 30 and 17 of 20. Two of its survivors are now caught by
the two runs added since: the tap input's choice of a cancelled place (mutant
25, by ``revb_late`` with ``+cancelled_sets``) and the sequencer's job kind
while a tap request waits in the live-taps step (mutant 110, by
``revb_workload`` with ``+malformed_first``). The five that survive cannot be
observed at the ports. The reasons are given in the verification document,
section Mutants.

These have not been run for revision B:

- The sign-off items that need the ECO layout (``build/eco/final.odb``):
  ``equiv`` and the gate-level runs on the final netlist (``gatesim``
  item ``final/build``). Both ended with ERROR because the file did not
  exist, so neither is a pass. ``equiv`` has since passed on the ECO
  layout of the fixed patch (section Run on run N2), and the gate-level
  runs on its final netlist have not been made.
- Timing, the layout checks and every other sign-off item after synthesis.
- The revision-A ``late`` run, whose own LLR placement the revision-A vectors
  do not describe on revision B. ``revb_late`` replaces it, and its extra
  cancelled tap sets now run with ``revb_late`` (``+cancelled_sets``).
- An abandon at the top level. The bench cannot place a replayed window to
  the cycle, because the chip input takes a window's last replayed beat
  three cycles after it is offered, so the abandon testbench covers it at
  the sequencer.

Cell cost
---------

``sh eco/sequencer_cells.sh`` synthesizes ``wr_sequencer`` alone at
``FFT_POINTS_PER_CYCLE = 4`` with Yosys (``read_slang``, ``synth -flatten``)
to generic cells, from ``rtl/`` and from ``build/revb/rtl``.

.. list-table::
   :header-rows: 1

   * - Sequencer
     - Generic cells
     - Flops
   * - Revision A
     - 2,852
     - 439
   * - Revision B
     - 2,947
     - 440

Revision B costs one flop, ``running`` in ``wr_cancel_start``. The generic
cell count rises by 95 (3.3%), most of it for the comparison that keeps a
pass without its symbols from starting in its latest cycle. The script
flattens ``wr_cancel_start`` into the sequencer, where the block's synthesis
keeps it apart. The block has about 97,600 cells at width 4 after mapping,
so the sequencer's change is about one per mille of it.

The sequencer's last two tap steps take an abandon from ``drop_now`` and
not from ``job_abort``, which is the constant 0 in revision A. Both are
outputs of ``wr_cancel_start``. Before the module was split off, synthesis
folded ``drop_now`` into the enables and place selects of the tap request's
registers, and on run R11 the ECO copied the revision-B cones of 39 of their
inputs, which took the patch over its cell limit.

Physical ECO
------------

Revision B is laid out as a change to the routed revision-A database, with
macros, clock tree and power grid left as they are. You run it with::

    make synth-revb REVB_BASE=<commit of the layout's RTL>
    make eco ECO_START_DB=<routed revision-A final.odb>
    make eco-gds
    make eco-equiv
    make eco-signoff

The patch must be applied to the RTL that the routed layout was
synthesized from, which ``REVB_BASE`` names by commit. Without it the
worktree's ``rtl/`` is patched, and any other change made there since the
layout (such as the butterfly of commit 90bccc0 after run N2) would be
copied into the layout as well.

``ECO_START_DB``, ``ECO_START_NETLIST`` (revision A's synthesized netlist)
and ``ECO_NETLIST`` (revision B's) default to the build folder's
``final.odb`` and the two ORFS results. The outputs are written to
``build/eco``: ``routed.odb`` (the routed patch), ``final.odb`` with its
antenna diodes and fill, ``final.def``, ``final.v`` (without fill and
taps), ``final.gds`` and the report ``revision_b.rpt``, which lists every
cell added, resized, removed and moved. At most 250 cells may be added,
resized or moved together, and the script stops before routing when the
patch needs more.
``ECO_CELL_LIMIT`` sets the limit at which the scripts stop, and
``make signoff-b`` sets it to ``ECO_BUILD_LIMIT``, 250, the limit that the
cell count at the end of ``make eco`` (section Cell count) holds.

The script ``revision_b.tcl`` works as follows:

1. Both synthesized netlists are flattened with Yosys. Registers are matched
   by name, and a register that synthesis kept under another name of a
   merged set is matched through its output net.
2. The inputs of every register, macro and output port are compared, first
   by structure and then on 3,072 random patterns. Signals that cross a module
   boundary under the same name in both revisions (the outputs of
   ``wr_cancel_start``) are compared as cut points, and a changed one is
   patched where the other modules read it. Where the flow buffered such a
   signal across the die, the highest buffer whose loads all move is moved
   instead of its loads, so the new signal keeps the flow's repeaters. In each module with a changed
   input, every other restructured input is proved equal by ABC, because a
   change that needs a rare condition passes the random patterns. The
   proof takes the cut points that enter a module as shared inputs, as the
   random patterns do, so an input that differs only behind a changed cut
   point is left to the move of that cut point's loads.
3. For each changed input ABC finds a pattern that tells the revisions
   apart, and the patterns are added to the simulation.
4. The changed inputs are mended where their cones share a net. Each gate
   input in revision A's cones is forced to 0 and to 1, which gives the word
   it must carry for every endpoint after it to equal revision B. A net with
   several gate inputs is forced as a whole too: with all its gate inputs,
   and with those of each register bus that it alone reaches, less the gate
   inputs whose endpoints neither level mends. An enable that each bit of a
   bus reads at two gate inputs is thus mended at once, where no single
   gate input could be. A net of either revision (or its inverse) that
   carries the word is connected there instead, the net that mends most
   endpoints first. ABC proves each such change on every endpoint it
   reaches before it is made, and the same input of the gate's clones from
   the timing repair is moved too. A select net shared by a bus is thus
   mended once, and the rest of each cone stays in place.
5. The revision-B cone of each input that nothing mends is copied into the
   database. Revision-A nets are reused where the structure is equal, or
   where the random patterns are equal (or inverse) and ABC proves the pair
   equal. A net that an earlier mend has changed is not reused, nor one
   after the gate inputs being mended, and a net that would still close a
   loop through them in the database is not connected.
6. Gates left without loads are removed with their antenna diodes.
7. Each new flop is clocked from the nearest leaf of the clock tree that
   clocks revision A's flops of the same clock, and is inserted into the
   nearest scan chain of its clock at the place that lengthens it least.
   The chains are written to ``build/eco/logs/scan_stitch.log`` in the
   stitch stage's form, for the scan test.
8. The patched netlist is checked against revision B with
   ``check_equiv.sh``, and every register that still differs is patched in
   a further round.
9. The new gates are mapped again for area. Copies follow revision B's
   synthesis, which built each cone for its own endpoints, so cones copied
   side by side repeat logic. The new gates are written as one block (its
   inputs the nets they read, its outputs the nets that anything else
   reads, in ``build/eco/patch_logic.blif``), Yosys maps it with ABC to the
   cells that synthesis used, and the mapped block replaces the gates when
   it is smaller. An output that the mapping leaves equal to another net
   hands its loads to that net. The patched netlist is checked against
   revision B again, and a difference stops the ECO.
10. New cells are placed at the mean of their drivers and loads, the
    drivers counted twice. An input that reads a net which the flow
    buffered takes the branch nearest its cell, and the cells are then
    placed again from those branches and take the nearest branches once
    more. They are legalized with every other cell locked and
    a site kept free on either side of each new cell.
    Fillers are removed before and placed again after.
    Before legalization the patch is sized on placement estimates, as
    described in section Sizing.
11. Wires are cleared on every net whose pins changed, and the design is
    routed incrementally (``global_route -start_incremental`` and
    ``-end_incremental``, then a plain ``detailed_route`` that keeps the other
    nets' wires). The result is ``routed.odb``, without fill.
12. ``timing.tcl`` repairs setup on the ECO's own extraction, in up to
    four rounds, as described in section Setup on the extraction. The
    results are ``timed.odb`` to ``timed4.odb``.
13. ``antennas.tcl`` then mends the antennas in a session of its own, with
    up to three rounds (``ECO_ANTENNA_ROUNDS``) of ``check_antennas``,
    ``repair_antennas`` with one iteration inside an incremental global
    route, ``check_placement`` and ``global_connect``. As in the flow's
    diode rounds, the nets that took a diode and the kept wires over their
    pins are cleared and routed again, globally and then in detail. It places the fill and writes ``final.odb``, ``final.def``
    and ``final.v``. ``repair_antennas`` stopped with a segmentation fault
    when it ran in the ECO's own session, after the sweep had deleted cells.

``ECO_PATCH_ONLY=1`` stops the script after the sizing, before
legalization, and lists the patch in ``build/eco/reports/patch.rpt``. It
takes about six minutes, and its last line gives the worst slack of the
placement estimate. ``ECO_UNSIZED_DB`` names a database that the script
writes just before the sizing, so that the sizing can be tried again on it
alone.

Sizing
~~~~~~

The mapped patch drives long wires from small cells, so it is sized before
legalization with the new cells at their points. Every old net is held
(dont-touch) except those that new cells touch.

An old net over the slew or capacitance limit at the estimate gets a
larger driver of the same kind first, up to four times its drive, if the
larger cell fits in place. Such nets are not buffered, because a buffer
before an SRAM input needs antenna diodes of its own. On run R2 this
mends the write enable of ``u_chip_buffer0`` (``wire6661``, ``clkbuf_1``
to ``clkbuf_2``), which fails the slew limit at sign-off in revision A
already.

``repair_design`` then repairs the patch's nets with a margin of 10% on
slew and capacitance, since the routed wires came out longer than the
estimate. It may resize an old cell that drives a patch net. The resize
is kept when the larger cell fits on free sites to the right of its own
origin, or else the largest smaller drive of the same cell that fits.
Otherwise it is undone, the cell is held and the repair runs again, which
then buffers the net. A kept resize counts against the limit, and the
cell keeps its place.

``repair_timing -setup`` then sizes the new gates and the old gates that
share a net with them, flops, buffers and diodes aside. These passes
insert no buffers and swap no pins, so that old gates keep their wiring,
and the same rule as above decides which resizes of old gates are kept.
Last, with every old cell held, the repair may buffer the patch's nets,
within what the limit leaves after 30 cells kept for the antenna diodes
of the route (``-max_buffer_percent``). Without that bound the repair
spent 44 buffers on paths it could not mend, such as revision A's scan
path to ``scan_out[6]``, which misses by 0.53 ns on the placement
estimate and meets at sign-off.

Setup on the extraction
~~~~~~~~~~~~~~~~~~~~~~~

The sizing above works on placement estimates, and on run R5's database
it left -0.302 ns at sign-off on three endpoints. The paths run from the
engine's ``busy`` flop through the patch into revision A's drop counter
and abort gating, and the estimate had put them above zero. So the routed
patch is extracted at the slow and fast corners (``flow/extract.tcl``)
and ``timing.tcl`` repairs every endpoint under 0.03 ns on that
extraction. On R5's extraction the flow's timer read -0.297 ns where
sign-off read -0.302, and revision A's own paths from 0.047 ns up are
left alone by the margin.

The extraction is read before the constraints. The SDC's input and output
budgets count from the register nearest the mean ``core_clk`` arrival,
which it measures when it is read. Read ahead of the extraction, on R6's
ECO, the SDC took ``u_bin_unit/hg_k1_3[0][18]``, 0.13 ns earlier at the
slow corner than sign-off's ``u_fft_butterfly/point2_out[1]``, and the
stage read the input path from ``s_chip_tvalid`` to
``u_sequencer/job_kind[1]`` at +0.12 ns where sign-off read -0.004 ns.
With the extraction first, a session of its own on the same ECO's routes
and sign-off's SPEF read that path at 0.00 ns, against sign-off's
-0.004 ns. The stage logs the register it takes as ``port budgets of
core_clk count from``. The input port at the start of
such a path has no cell, and the stage leaves it out of the cells that it
frees.

Drivers of nets that touch the ECO's cells and break the slew or
capacitance limit on the extraction, in either mode, are mended in the
same round. The ECO's own cell takes a larger drive of its kind, an old
cell one that fits on its own sites, and otherwise a ``buf_8`` beside the
driver takes every load. On R6's ECO the ``job_done`` driver that the
patch extends (``u_fft_issue/_1127_``, 104.6 fF against 91.56) got such a
buffer.

The cells that the ECO added are free for the repair, and so is every
old cell on a net of the paths or of the added cells. Every other cell
and net is held. Neither repair swaps a gate's inputs, since a swap
connects a pin to a net that may be held (ODB-0373) and leaves wires
that the route does not clear. The repair first buffers, within what the limit leaves
after the diode reserve and 15 resized cells, and resizes nothing. It
then sizes, with each old cell that has no room to grow on its own sites
held. An old cell that it resizes keeps the largest drive of its kind
that fits between its origin and the next cell in its row, no larger
than the repair's choice, or its own. No old cell moves. New buffers and
the ECO's own cells that the repair resized are legalized alone, with a
free site on either side, and the changed nets
and the kept wires over their pins are cleared and routed by
``flow/route_changes.sh``, as in the flow's repair rounds. Every net is
estimated from its placement before the extraction is read, so that the
nets that the repair makes or changes are timed with wires.

No resize is undone between the two repairs, because a repair after an
undone resize stopped with RSZ-0074 on the undone cell's net. A buffering
that stops leaves its last move half made, so the round is then dropped
unsaved and exits with 3, and make runs it again without buffering
(log ``ROUND_sized.log``). A sizing that stops is reported and the round
goes on from where it stopped. A round that finds no
endpoint under the margin, or keeps no change, exits with 2 and the
database is copied on. The second round repairs on the extraction of
the first round's routes, because a resize cut back to its room leaves
the first round's estimate short, and the third and fourth each repair
what the routes of the round before leave under the margin. Each round writes
``build/eco/reports/timed.rpt`` to ``timed4.rpt`` with the
endpoints it found and the cells that it added or resized, and each reads
the reports of the rounds before it so that all count against the limit.

Cell count
~~~~~~~~~~

``make eco`` ends with ``count_changes.tcl``, which compares the cells of
the start database and the ECO's database by name, filler aside. A cell is
added, removed, resized (another master) or moved (another place or
orientation). Added, resized and moved cells count against the limit of
250 together, because a resized cell is a changed cell too. The diodes of
the antenna repair are added cells. Removed cells
are reported but not counted. The names go to ``build/eco/changes.txt``,
and ``tclsh eco/frozen_except.tcl build/eco/changes.txt
signoff/wakerobin_eq_eco.toml`` writes into the sign-off's ``[frozen]``
exceptions the names that its check counts as changes: removed, resized and
moved cells, and added flops, which join the clock tree. The check takes
added gates and removed antenna diodes for no change and fails a name that
matches none, so these are left out. The target also runs the count on a copy with 251 cells moved
(``tests/cases/eco_moved_cells.tcl``), which must fail.

Equivalence
~~~~~~~~~~~

``make eco-equiv`` compares ``build/eco/final.v`` with revision B's
synthesized netlist. Both netlists are flattened with scan held off, every
flop, SRAM and clock gate is cut into ports named after its instance, and
ABC proves the logic between them equal (``cec``). When they differ, a
miter swept by SAT lists every register or port that differs. The target
also runs the check on the unpatched revision-A netlist, which must fail.

Run on run R2
~~~~~~~~~~~~~

The ECO on run R2's final database with the sizing above is recorded in
the run record *Revision-B ECO within the cell limit, and its timing*,
section Timing closure on run R2, with its cell count, sign-off slack,
electrical figures and what is left.

Run on run R1's repaired database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With net targets, the mapping for area and the sizing (steps 4, 5, 9 and
the sizing before legalization), the ECO on a copy of run R1's database
after one repair round and its diode rounds adds 187 cells: 137 gates, 34
buffers, the flop ``cancel_running`` and 15 diodes; 53 cells are removed,
none resized or moved, and ``count_changes.tcl`` passes it (187 of 250).
The patched netlist equals revision B (``check_equiv.sh``), the route after
it has 0 violations and two diode rounds leave 0 antenna nets. Setup misses
by 5.080 ns at ss on the extraction, on revision A's abort logic in the
issue unit, which revision B is the first to time. The run record
*Revision-B ECO within the cell limit, and its timing* gives the figures,
the path and what would close it. That database was not signed off.

Run on run N2
~~~~~~~~~~~~~

The ECO was run with the fixed patch on a copy of run N2's routed database
(``final.odb``), with the scripts of commit fd64287 and 3 threads:

.. code-block:: sh

    make BUILD_DIR=<build folder> THREADS=3 REVB_BASE=72b334f synth-revb
    ECO_CELL_LIMIT=300 make BUILD_DIR=<build folder> THREADS=3 ECO_THREADS=3 \
      ECO_START_DB=<copy of N2's final.odb> eco

Revision A's netlist is N2's own synthesized netlist, which is equal byte
for byte to the one of the earlier run. Revision B is the RTL of commit
72b334f, from which N2 was built, with the patch applied. The main branch's
RTL now has the butterfly of commit 90bccc0 as well, which is not part of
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

The patch is over the limit of 250 by 42 cells before any antenna diode.
The fix adds one term to the clear of ``replay_claimed``, and no net of
revision A carries the new word, so that register's input is now copied
from revision B. The rest of the growth comes from the new synthesis of
revision B. The nets that the connections take from it lie further from
revision A's logic, so the same kinds of connections need more cells than
before (33, 36 and 41 cells where the earlier run needed 3, 18 and 1).

Antennas
~~~~~~~~

N2's own database has 77 nets over the antenna rule (``check_antennas``
on N2's ``final.odb``). The routed ECO has 105, and all 77 of N2's nets
are among them, so 28 are caused by the ECO. Of these, 8 are new nets of
the patch and 20 are nets of revision A whose wires the ECO drew again
(``regenerator_start``, ``replay_claimed``, ``replay_consumed`` and others).

``repair_antennas`` stopped with a segmentation fault again, this time in
``antennas.tcl``'s own session, inside ``RepairAntennas::setDiodeLoc``. It
names its diodes ``ANTENNA_<n>`` on from the number of diodes already
there, and the sweep had removed 13 of N2's diodes, so the first new name
was taken. ``antennas.tcl`` now holds the free names with placeholders
during each repair. With these, one repair round inserted 280 diodes for
the 105 nets and moved no cell. The ECO with its diodes therefore adds 572
cells, which is more than twice the limit of 250. Mending only the 28 nets
of the ECO would still leave the patch over the limit.

The detailed route after the diodes did not converge. It began with 2,261
violations and stayed at 143 (97 shorts and 46 spacing violations, 113 of
them on met1) from its seventh to its ninth iteration, about 25 minutes
into the stage, and it was stopped there. The ECO's ``final.odb`` for the
checks below was therefore written with ``ECO_ANTENNA_ROUNDS=0``, that is
without diodes and with the 105 antenna nets.

The GDS of this database was written (``make eco-gds``). On it, the
sign-off's ``routing`` check passes 6 of 6 items and ``antenna`` fails with
the 105 nets, for example::

    FAIL  antenna      0 of 1 items passed, 143 s
            fail nets: 105 nets break an antenna rule: bank_port0_read_data[106]
            on met3 at u_bank_switch/_5355_/A2 (ratio 417.86, at most 400.00), ...
    PASS  routing      6 of 6 items passed, 370 s

DRC and LVS (``signoff run signoff/wakerobin_eq_eco.toml --only drc,lvs``)
were started on the same GDS but stopped before they finished, so neither
is a pass.

Not run on the ECO layout: timing, IR and power, the gate-level runs on the
final netlist, the scan shift, and the sign-off items of the layout other
than those above. Open are a patch within 250 cells, an antenna repair
whose route converges, and the question of whether N2's own 77 antenna
nets are to be mended by the ECO at all.

Trial on run B4
~~~~~~~~~~~~~~~

The script was tried on the first full layout's database (run B4), with
``ECO_CELL_LIMIT=300`` so that the run could go on past the budget check.
The layout is not finished, so no sign-off figures exist yet.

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
patterns never met. Their cones are copied bit by bit, so the patch grows
by 128 cells. Fixing them at the shared select net instead is the open
step that would bring the patch under the limit.

The detailed route stopped on ``cancel_timer[7]``, a locked flop of the
patch, with DRT-1231 (its ``RESET_B`` pin has no access point) after
about 10 minutes. A site of padding around every new cell did not change
this. The sign-off trial (``--only frozen,layout``) has not been run,
because no routed revision-B database exists yet.
