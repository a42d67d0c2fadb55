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

Timing closure on run R2
------------------------

The ECO on run R2's final database, with the scripts of commit 43b0558,
failed sign-off (``signoff run signoff/wakerobin_eq_eco.toml --only
slack,electrical``) on setup at ss, by 1.401 ns over 56 endpoints, and on
the electrical limits, with 58 slew and 10 capacitance pins over at ss.
R2's own sign-off has 41 and 4 of these, on revision A's nets.

Causes
~~~~~~

The cut point ``regenerator_start`` was patched by moving its loads in the
regenerator to the new net one at a time. The loads of each buffer of the
flow's repeater chain went over singly, so the new driver
(``eco_mapped_117``) drove the head of the chain at x = 1191 um and the
regenerator's gates at x = 3100 um at once, and was placed between them at
x = 2514 um. The inverter ``eco_mapped_4`` that the sequencer's
``store_owner`` logic reads took its input from the far end of the chain.
``store_owner[0]`` and the regenerator's ``sample`` bits paid a round trip
of about 5 ns::

    2  75.39  0.4588  0.6634  11.6231 ^ u_sequencer/eco_mapped_117/Y (nor2_8)
    1 266.29  0.4176  0.5679  12.1910 ^ u_regenerator/max_length6737/X (buf_16)
    ...
    2 149.81  0.3775  0.4608  15.5060 ^ u_regenerator/wire1095/X (buf_8)
    2 138.21  0.1766  0.2440  15.7499 v u_sequencer/eco_mapped_4/Y (inv_12)
    1 105.82  0.1131  0.3525  16.5253 v u_sequencer/wire6712/X (buf_16)
                                      -1.1650   slack (VIOLATED)

The sizing held every old cell, so old gates that now drive the patch or
that the abort now reaches kept their revision-A drive.
``u_sequencer/_3940_`` (``xor2_1``) drove 88 fF to the patch at a slew of
2.74 ns, and ``u_fft_issue/_0974_`` (``nand2_2``, 11 loads) sat on every
abort path into the issue unit. The placement also put a new gate at the
mean of every pin on the nets it touches, so the 25 other loads of
``u_sequencer/_2568_`` drew ``eco_mapped_124`` of the ``job_kind`` path
60 um away from the rest of its cone.

Changes
~~~~~~~

- A buffer of the flow whose loads all move to the new net of a cut point
  moves in their place (``branch_heads``), so the new signal keeps the
  repeater chain and its driver sits at the chain's head.
- New cells are placed at the mean of their drivers and loads only.
- Resizes of old cells by ``repair_design`` and ``repair_timing`` are
  kept where the larger cell fits on its own sites, or the largest smaller
  drive that fits, and count as resized. Old gates on the patch's nets are
  free for the timing repair, without pin swaps.
- ``repair_design`` works with a margin of 10% on slew and capacitance.
- The timing repair may buffer the patch's nets last, up to the limit less
  30 cells for the antenna diodes.
- Old nets over the limits at the estimate get a larger driver in place,
  and are not buffered.

The sizing is described in ``eco/README.rst``, section Sizing.

Results
~~~~~~~

The sizing was tried on the unsized patch (``ECO_UNSIZED_DB``) before each
whole run. Its estimate, which the log's ``patch sized`` line gives, is
the worst slack on placement parasitics in func mode.

.. list-table:: Sizing on the unsized patch, ECO on run R2's final database
   :header-rows: 1

   * - Sizing
     - Cells added and resized
     - Estimated setup
   * - Before (commit 43b0558)
     - 189 and 0
     - -1.743 ns, ``cancel_dropped[15]``
   * - Resizes of old cells kept where they fit
     - 193 and 2
     - -1.507 ns, ``sample[4]``
   * - And whole buffers of ``regenerator_start`` moved
     - 184 and 2
     - -1.004 ns, the regenerator's clock gate
   * - And old gates on the patch's nets free, buffers unbounded
     - 228 and 7
     - -0.529 ns, ``scan_out[6]``
   * - And buffers within the limit, smaller drives kept
     - 188 and 8
     - -0.529 ns, then ``job_kind[1]`` at -0.096 ns
   * - And placement by drivers and loads
     - 185 and 9
     - -0.529 ns, no other endpoint

``scan_out[6]`` is revision A's scan path from
``u_soft_store/port1_read_data[25]``, which has no new cell on it and
meets at sign-off (+0.455 ns).

Whole runs, each the ECO, ``antennas.tcl`` with three rounds,
``count_changes.tcl``, ``check_equiv.sh`` on ``build/eco/final.v`` and the
sign-off's ``slack`` and ``electrical`` items:

.. list-table:: ECO on run R2's final database
   :header-rows: 1

   * - Item
     - Commit 43b0558, before
     - Commit 01f231f
     - Commit 9d19a28
   * - Cells added (of them diodes)
     - 208 (19)
     - 264 (68)
     - 201 (17)
   * - Old cells resized, moved
     - 0, 0
     - 9, 0
     - 8, 0
   * - ``count_changes.tcl``
     - PASS, 208 of 250
     - FAIL, 273 of 250
     - PASS, 209 of 250
   * - Estimated setup at sizing
     - -1.743 ns
     - -0.529 ns
     - -0.529 ns
   * - Setup at ss, func
     - -1.401 ns, 56 endpoints, TNS -22.4 ns
     - -0.341 ns, 2 endpoints, TNS -0.572 ns
     - -0.507 ns, 6 endpoints, TNS -1.019 ns
   * - Setup at ss, shift
     - +5.777 ns
     - +5.777 ns
     - +5.816 ns
   * - Slew and capacitance pins over at ss
     - 58 and 10
     - 13 and 5
     - 12 and 4
   * - ``check_equiv.sh`` on ``final.v``
     - not run here
     - passes
     - passes

The first column is the ECO made with the scripts of commit 43b0558, from
its sign-off reports. Commit 9d19a28 differs from commit 586a8bc in a
comment only. Hold meets at every corner in both later runs (+0.060 ns at
ff). Sign-off of commit 9d19a28, setup at ss::

    fail setup/func/ss_100C_1v60: -0.50704 ns (at least 0),
      u_sequencer/latest_offset[2]$_DFFE_PN1P_/Q to u_sequencer/hl_valid$_DFFE_PN0P_/D;
      6 of 19830 endpoints miss, by 1.019 ns in all

What is left
~~~~~~~~~~~~

Setup still misses at ss in func mode. On commit 9d19a28 the worst path
ends in the patch gate ``eco_mapped_50`` (``a21oi_1``), which drives
32.6 fF to ``hl_valid`` at a slew of 1.10 ns and takes 1.30 ns. The
placement estimate put the same endpoint within the period, so the
routed wire is longer than the estimate. On commit 01f231f the misses
were ``job_kind[1]`` and ``job_kind[0]`` (-0.341 ns), from the input
``s_chip_tvalid`` through six patch gates. Each run moved the worst
endpoint to another short path of the patch, which suggests a sizing
margin on the patch's own gates rather than a timing margin. A margin of
0.3 ns on ``repair_timing`` was tried on the estimate and left
``job_kind[1]`` where it was, with 15 buffers more.

The electrical items fail on 12 slew and 4 capacitance pins at ss. Of
these, 10 and 3 are revision A's nets, which R2's own sign-off fails too
(``u_bin_unit/regenerated_code_2[12]``, 123.5 fF, and ``_57899_``,
``_74936_``). The placement estimate does not see them over the limit, so
the ECO leaves them. Two are the ECO's, on ``u_fft_issue/_1127_`` (102.1
fF, at most 91.6 fF), whose net ``job_done`` the patch now reads. The
design repair gave it the buffer ``wire6724`` about 170 um away, and the
route to it is longer than the estimate. The
write enable of ``u_chip_buffer0`` (2.39 ns on R2) now meets.

Commit 01f231f was over the limit with 273 cells. It let the design repair
buffer five SRAM data nets that were over the slew limit on the estimate
alone, and the antenna rounds then added 11 diodes to each. Commit 586a8bc
resizes drivers of such nets instead. Its own run stopped at the report,
after the route, because the script file was changed while OpenROAD was
still reading it; commit 9d19a28 was run from a copy of the script.

Not run on these databases: the sign-off items other than ``slack`` and
``electrical`` (DRC, LVS, antenna, frozen, the gate-level runs). The
``[frozen]`` exceptions of the sign-off must take the 8 resized cells
(``tclsh eco/frozen_except.tcl``) before the frozen check is run.

Setup on the ECO's extraction, run R5
-------------------------------------

The ECO on run R5's final database (``make signoff-b`` at commit 1213f6c)
was within its limit and equal to revision B, and failed sign-off on setup
alone::

    fail setup/func/ss_100C_1v60: -0.3021 ns (at least 0),
      u_fft_issue/busy$_DFFE_PN0P_/Q to u_sequencer/cancel_dropped[15]$_DFF_PN0_/D;
      3 of 19830 endpoints miss

The worst path leaves the engine's ``busy`` flop through its inverter
``u_fft_issue/_1469_`` (``inv_2``, 88.4 fF, 0.70 ns), crosses to the
sequencer on revision A's repeaters, runs through six patch gates, one of
them a ``nor4_4`` that drove 45.6 fF in 1.29 ns, and ends in revision A's
ripple increment of the drop counter. The second path starts at
``cancel_state[2]`` (``sdfrtp_1``, 83.4 fF, 1.42 ns) and ends at
``bank_write_enable[0]``. The sizing had judged both on placement
estimates, which put them inside the period.

The fix is a stage after the ECO's route that repairs setup on the routed
patch's own extraction (``eco/timing.tcl``, ``eco/README.rst``, section
Setup on the extraction), in two rounds. It was run by ``make signoff-b``
in R5's checkout with ``eco/timing.tcl`` and ``flow/eco.mk`` of commit
e63f57c, the other scripts being equal to that commit's.

.. list-table:: Revision B on run R5's final database
   :header-rows: 1

   * - Step
     - Before (commit 1213f6c)
     - With the stage (commit e63f57c)
   * - Setup on the routed patch's extraction, flow's timer
     - -0.297 ns, 3 endpoints
     - first round: 2 old cells resized in place (``_1469_`` to ``inv_4``,
       ``cancel_state[2]`` to ``sdfrtp_2``), 0.047 ns estimated; its routes
       extracted at 0.053 ns, so the second round changed nothing
   * - Cells added, resized, moved (``count_changes.tcl``)
     - 198, 7, 0 (205 of 250)
     - 199, 9, 0 (208 of 250), 58 removed, 15 diodes from the antenna round
   * - Sign-off setup, func, ss / tt / ff (ns)
     - -0.302 at ss, TNS -0.607 (the other corners' reports were not kept)
     - 0.017 / 2.439 / 3.426, TNS 0
   * - Sign-off setup, shift, ss / tt / ff (ns)
     - not kept
     - 5.816 / 8.007 / 8.797
   * - Sign-off hold, both modes, ss / tt / ff (ns)
     - 0.101 at ff
     - 0.386 / 0.175 / 0.102
   * - Verdict
     - SIGNOFF FAIL (29 passed; failed: slack)
     - SIGNOFF PASS (30 passed)

The worst path at sign-off is now revision A's ``job_request`` to the
regenerator's clock gate (0.017 ns, 0.047 in the flow's timer), which the
margin of 0.03 ns leaves alone. Electrical 0 pins over, antennas 0 nets,
DRC and LVS (11 of 11) pass, IR drop 0.476% on VDD and 0.472% on VSS,
130.5 mW. The frozen check passed with the 58 names of the ECO's
exceptions, since resizes in place do not count there. The equivalence
check passed on ``build/eco/final.v``, and revision A's netlist failed it.
The scan flush passed on the ECO's database (9,010 flops; the new
``cancel_running`` joined chain 1, which grew to 1,255 shifts).

The buffering of both rounds stopped at once with RSZ-0074 on
``u_fft_issue/_0245_``, the net of ``_1469_``, whose global route reached
one of its three pins. The stage goes on with the sizing then, so only
sizes were used here. The cause inside the global router is not known.

