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

What would close it, not tried: a patch that decides the abort a cycle
ahead from registered terms (the latest-cycle compare is the same one as
``start_allowed``'s), which changes the cycle of the abort and needs the
specification's rule for abandoning a pass to be read again; or an ECO that
may resize and move revision-A cells on the abort paths, which the
``[frozen]`` placement rule and the cell limit count.
