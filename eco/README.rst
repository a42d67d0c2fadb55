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
nets that the rest of the sequencer reads as they are. The patch adds 57
lines and removes 15, 41 and 10 of them in ``wr_cancel_start.sv``, 10 and 3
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
- The drop is written with ``held`` (the reference of a pass that the
  engine does not accept in that cycle) in place of the reference, so that
  it does not wait for the reference's gates, and the abort leaves out the
  drop for a missing set, which needs an idle engine, so that the engine's
  busy is not on its path. Both are the same functions of the registers as
  the plain forms; the record of ECO runs E4 and E5 gives the equivalence
  check that showed it.

A pass without its symbols must not start in its latest cycle. Such a
start comes when its replayed window is ready one cycle before the latest
cycle on an idle engine. The drop would then wait a cycle for the start,
and symbols that came one cycle after the latest cycle would give the pass
a reference cycle past the limit, so it would be kept instead of dropped.

The issue unit takes the abort in its own cycle and gates the abandoned
job's pulses with it, except ``job_done`` and ``symbols_consumed``. An
abort comes only while a cancellation pass runs ahead of its symbols. The
sequencer's abort needs ``running``, which the reference clears in the
cycle that starts the regenerator, and the regenerator's done level, which
the issue unit waits for before its first soft read, is cleared by every
release of the store, so it is low when a pass is accepted. A cancellation
pass sets ``issued_all`` only in its inverse transform, after the
regenerated phase. Neither output can therefore meet the abort. They are
left ungated because gating ``job_done`` would put the abort on a path
from the sequencer through the issue unit and back to the sequencer's tap
decisions in one cycle.

``sh tests/eco/run_issue_abort.sh`` proves with SymbiYosys, by k-induction,
that the abort is low in every cycle of ``job_done`` and of
``symbols_consumed`` of the revision-B issue unit, given that the
sequencer abandons only cancellation passes and none after the
regenerator's done has been seen in the job. The same proof must not
close on a copy whose soft reads do not wait for the regenerator's done.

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
     - 2,963
     - 440

Revision B costs one flop, ``running`` in ``wr_cancel_start``. The generic
cell count rises by 111 (3.9%), most of it for the comparison that keeps a
pass without its symbols from starting in its latest cycle. The script
flattens ``wr_cancel_start`` into the sequencer, where the block's synthesis
keeps it apart. The block has about 97,600 cells at width 4 after mapping,
so the sequencer's change is about one per mille of it.

The sequencer's last two tap steps take an abandon from ``drop_now`` and
not from ``job_abort``, which is the constant 0 in revision A. Both are
outputs of ``wr_cancel_start``, whose boundary synthesis keeps. Without
that boundary, synthesis folds ``drop_now`` into the enables and place
selects of the tap request's registers, and the ECO would have to copy the
revision-B cones of their inputs, which needs more cells than the limit
allows.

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
layout would be copied into the layout as well.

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
    A net of two or more pins that the incremental global route leaves
    with neither wires nor a route was never marked for it, and
    connecting its pins again does not mark it. Its pins therefore move to
    a net made anew under the same name, which a second incremental global
    route then routes (``route_skipped_nets`` in
    ``flow/clear_access.tcl``). The timing rounds and the antenna rounds
    do the same after their global routes. After each detailed route, and
    on the database that each timing round and the antenna step read, the
    ECO stops if a signal net of two or more pins has no wires
    (``check_nets_routed``).
12. ``timing.tcl`` repairs setup on the ECO's own extraction, in up to
    four rounds, as described in section Setup on the extraction. The
    results are ``timed.odb`` to ``timed4.odb``.
13. ``antennas.tcl`` then mends the antennas with up to three rounds
    (``ECO_ANTENNA_ROUNDS``) of ``check_antennas``, ``repair_antennas``
    with one iteration inside an incremental global route,
    ``check_placement`` and ``global_connect``. As in the flow's diode
    rounds, the nets that took a diode and the kept wires over their pins
    are cleared and routed again, globally and then in detail. It places
    the fill and writes ``final.odb``, ``final.def`` and ``final.v``.
    The script runs in a session of its own, because ``repair_antennas``
    can crash in the ECO's session after the sweep has deleted cells.
    During each round the free diode names below the highest one are held
    by placeholders. ``repair_antennas`` numbers its diodes
    ``ANTENNA_<n>`` on from the count of diodes already there and crashes
    when a name is taken, and the sweep leaves gaps in the numbers.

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
before an SRAM input needs antenna diodes of its own.

``repair_design`` then repairs the patch's nets with a margin of 10% on
slew and capacitance, because the routed wires are longer than the
estimate. Wires are buffered for length only by the flow's rule
(``repair_long_wires``): on nets that reach an SRAM input or a port, or
whose slew is over two thirds of the limit. An old repeater net that a new
cell reads is a patch net too, and buffering its wire for length would
only slow the path that it carries. It may resize an old cell that drives a patch net. The resize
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
of the route (``-max_buffer_percent``). The bound keeps the repair from
spending buffers on paths that it cannot mend, such as revision A's scan
path to ``scan_out[6]``, which misses on the placement estimate and meets
at sign-off.

Setup on the extraction
~~~~~~~~~~~~~~~~~~~~~~~

The sizing above works on placement estimates, and a path of the patch
that meets on the estimate can miss once it is routed. The routed patch is
therefore extracted at the slow and fast corners (``flow/extract.tcl``),
and ``timing.tcl`` repairs every endpoint under 0.03 ns on that
extraction.

The extraction is read before the constraints. The SDC's input and output
budgets count from the register nearest the mean ``core_clk`` arrival,
which the SDC measures when it is read. Read after the extraction, as in
sign-off, it takes the same register as sign-off. The stage logs that
register as ``port budgets of core_clk count from``. The input port at the
start of such a path has no cell, and the stage leaves it out of the cells
that it frees.

Drivers of nets that touch the ECO's cells and break the slew or
capacitance limit on the extraction, in either mode, are mended in the
same round. The ECO's own cell takes a larger drive of its kind, an old
cell one that fits on its own sites, and otherwise a ``buf_8`` beside the
driver takes every load.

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

The buffering builds each net's tree from the incremental global route,
which on a net that keeps its detailed wires can miss pins (RSZ-0075),
and the repair then stops with RSZ-0074. The free nets' wires are
therefore cleared before the incremental route opens, and the route after
the repair lays them again along their guides.

No resize is undone between the two repairs, because a repair after an
undone resize can stop with RSZ-0074 on the undone cell's net. A buffering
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

What is checked
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Command
   * - Bench runs of ``eco/design_revb.json`` on the patched RTL, the
       sequencer testbenches ``seq_revb_tb`` and ``seq_abandon_tb``, which
       revision A and a sequencer that never abandons must fail, and the
       four-state reset check on ``build/revb/rtl``
     - ``sh tests/eco/run_revb.sh``
   * - Proof that the abort is low with ``job_done`` and
       ``symbols_consumed``, which must not close on a copy whose soft reads
       do not wait for the regenerator's done
     - ``sh tests/eco/run_issue_abort.sh``
   * - Cell count against the limit of 250, which the copy with 251 cells
       moved must fail
     - ``make eco``
   * - Equivalence of ``build/eco/final.v`` with revision B's synthesized
       netlist, which revision A's netlist must fail
     - ``make eco-equiv``
   * - Sign-off of ``signoff/wakerobin_eq_eco.toml``, followed by the
       equivalence check
     - ``make eco-signoff``
   * - Scan flush on the ECO's database
     - ``BUILD_DIR=build/eco sh tests/scan/run.sh build/eco/final.odb``
   * - Hand-off views of revision B, read by ``scripts/check_views.tcl``
     - ``make views-b``

The two test scripts run in ``make test``. ``make signoff-b`` runs the
other checks with ``ECO_CELL_LIMIT`` set to ``ECO_BUILD_LIMIT``. It runs
``make synth-revb`` and ``make eco``, writes the ``[frozen]`` exceptions
from the ECO's changes, and then runs ``make eco-signoff`` (which ends
with ``make eco-equiv``), the scan flush and ``make views-b``. ``make
signoff`` runs ``make signoff-b`` beside revision A's sign-off on the same
final database.
