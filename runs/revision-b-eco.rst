Revision-B ECO within the cell limit, and its timing
====================================================

The ECO of revision B (``eco/revision_b.tcl``, ``eco/README.rst``) added 292
cells on run N2's database with the fixed patch, against the limit of 250,
and 280 diodes more for its antennas. This record gives what that count was
made of, the changes to the script that brought it within the limit, and
the timing of the result, which is the ECO's open item.

Where the cells came from
-------------------------

On N2, 18 register inputs had their whole revision-B cone copied
(``cancel_timer_block[0..7]``, seven bits of ``cancel_dropped``,
``replay_claimed``, ``store_owner[1]``, ``hc_valid``, ``hl_valid``), and four
mends cost 33 to 41 cells each. Read from the two synthesized netlists
(``build/eco/flat_A.blif`` and ``flat_B.blif``), each bit of
``cancel_timer_block`` is ``o21ai(!cancel_block, en_n, nand(en_n, q))`` in
both revisions, where ``en_n`` is the inverted load enable
(``reference_now``). The enable enters every bit at two gate inputs, so no
single gate input could be mended, and the script mended only single gate
inputs. The copies themselves followed revision B's synthesis cone by cone,
so logic that several copies needed, such as the two 8-bit block compares,
was built more than once.

Changes
-------

- A net is a mend target as a whole (its gate inputs through synthesis
  buffers), and so are the gate inputs of each register bus that it alone
  reaches; gate inputs whose endpoints neither level mends are dropped.
  The forced values are computed with every forced input at once
  (``forced_pins``). On ``u_sequencer/_2568_`` (26 gate inputs) this left
  24 inputs over 16 endpoints, and ``replay_claimed`` and
  ``cancel_state[0]``, whose revision-B functions differ, on their own.
- A copy never reuses a revision-A net that an earlier mend has changed, or
  one after the gate inputs being mended, and a net that would still close
  a loop through them in the database is not connected. The first run with
  net targets on R1's database gave a netlist with a combinational loop,
  which ABC refused (``cec``: network contains a combinational loop).
- The new gates are mapped again for area as one block with Yosys and ABC,
  to the cells that synthesis used, and the equivalence check runs again.
- The patch is sized for its loads before legalization (below).

Patch sizes, ``ECO_PATCH_ONLY=1`` unless noted:

.. list-table::
   :header-rows: 1

   * - Start database
     - Script
     - Cells added
     - Copied endpoints
     - Check against revision B
   * - N2 ``final.odb``
     - before these changes (commit 0011133)
     - 292
     - 18
     - pass
   * - N2
     - net targets
     - 236
     - 5
     - pass
   * - N2
     - and the mapping for area
     - 155 (150 cells, 4 buffers or ties, 1 flop)
     - 5
     - pass
   * - R1 repaired (``antennas.odb``, not signed off)
     - and the mapping, whole ECO (route, antennas)
     - 138 after placement; 216 with 78 diodes
     - 5
     - pass
   * - R1 repaired
     - and the sizing, whole ECO
     - 187: 137 gates, 34 buffers, 1 flop, 15 diodes; 53 removed, 0 resized, 0 moved
     - 5
     - pass

The last row is ``make eco`` with ``ECO_START_DB`` set to R1's repaired
database; ``count_changes.tcl`` passes it (187 of 250) and fails the copy
with 251 cells moved, as it must. The new flop ``cancel_running`` joins
leaf ``clknet_leaf_230_core_clk_regs`` and scan chain 2. The route after the
patch had 0 violations, and two diode rounds left 0 antenna nets.

Timing
------

Unsized, the mapped patch drove long wires from small cells: one
``o21bai_1`` drove 0.32 pF at a slew of 9.95 ns, and the placement estimate
put setup at -32.6 ns. The sizing step holds every old net (dont-touch),
runs ``repair_design`` (a resize it makes to an old cell is undone) and then
``repair_timing -setup`` with every old cell held, so that only new gates
are sized. On R1 it inserted 43 buffers and sized 20 cells in the design
repair (3 old-cell resizes undone) and sized 37 more in the timing repair,
for -4.861 ns at the placement estimate.

Extracted after the route and antenna rounds (``flow/extract.tcl`` and
``flow/report_routed.tcl`` on ``build/eco/final.odb``), setup is -5.080 ns
at ss (TNS -194.6 ns), hold +0.043 ns at ff. The worst path runs from
``u_sequencer/expected_cancel_block[6]`` through eight revision-A gates of
the sequencer (to 12.0 ns), the patch (12.9 to 14.4 ns), and thirteen
revision-A gates of ``u_fft_issue`` to ``bank_write_enable[1]`` (14.9 to
20.7 ns, required 15.6 ns). Revision B makes ``job_abort`` a live signal,
which revision A ties to 0; the issue unit's ``abort`` gating of
``issue_next``, ``job_done``, ``replay_consumed``, ``symbols_consumed`` and
the bank write enables was therefore never on a timed path in revision A,
and its cells are small and placed for their other inputs. In one cycle
revision B goes from the sequencer's registers through the drop decision to
the issue unit's registers, and back through ``symbols_consumed`` to
``store_owner``. Sizing the patch alone cannot close 5 ns of old logic.

Abort decided without the engine's accept
-----------------------------------------

In the patch, ``job_abort`` was ``drop_now && cancel_running``, and
``drop_now`` reads ``cancel_accept`` twice, through ``reference_now`` and
directly. ``cancel_accept`` is the engine's accept of the same cycle
(``job_request & ~busy`` in the issue unit), so the abort path ran from the
sequencer's ``job_request`` into the issue unit, back to the sequencer's drop
decision and into the issue unit's abort gating again. The issue unit takes
an abort only while it is busy (``abort = job_abort & busy``), and a busy
engine accepts no job and holds ``engine_busy`` high, so ``cancel_accept``
and ``half_drop`` are low in every cycle in which the abort counts. The
patch now writes the abort without them::

  assign job_abort = cancel_running && cancel_state == CANCEL_WAIT && !symbols_here
                  && (at_latest || malformed || drop_missing_set);

This is ``drop_now && cancel_running`` in every busy cycle. The revision-B
netlist synthesized from it equals the one before
(``eco/check_equiv.sh``: ``Networks are equivalent``, 9,010 registers on
each side, commit 43271ef), so no run of the testbench changes.

On run R2's final database (``make eco`` at 43271ef, then ``signoff run
signoff/wakerobin_eq_eco.toml --only slack,electrical``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Earlier patch (R2, e32a33d)
     - Abort without the accept (43271ef)
   * - Cells added, removed
     - 185, 54
     - 208 (19 of them diodes), 58
   * - Sizing estimate, worst setup
     - -4.663 ns
     - -1.743 ns
   * - Setup at ss, func
     - -4.893 ns, 118 endpoints, -200.4 ns
     - -1.401 ns, 56 endpoints, -22.4 ns
   * - Slew, capacitance pins at ss
     - 48, 7
     - 58, 10

The worst paths now start at the engine's accept and end at
``cancel_dropped``, ``store_owner[0]`` and the regenerator's ``sample``. On
the way to ``cancel_dropped`` four small patch gates take 3.7 ns after
``cancel_accept``. The ``store_owner[0]`` path takes ``regenerator_start``
through the regenerator's old repeater chain across the die and back to
the sequencer through a patch inverter placed at the far end, about 5 ns.
The slew and capacitance misses are on old cells whose nets the patch gave
new loads; the sizing step upsized some of them and then undid every resize
of an old cell.
