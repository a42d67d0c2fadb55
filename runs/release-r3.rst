Run R3
======

Run R3 is ``make signoff THREADS=12`` (with the target's default
``--record``) from a clean checkout of commit 43b0558, with ``build/`` an
empty cache folder. It is the first run with the revision-B patch that
decides the abort without the engine's accept, the twelve revision-B bench
runs, the buffer at an SRAM pin over the antenna rule
(``antenna-pins.rst``) and revision B's sign-off beside revision A's checks.
It started at 13:34 and reached the final database at 16:49.

Stages
------

Up to the detailed route, R3's figures are R2's to the picosecond, since
nothing that those stages read changed. Setup at ``ss_100C_1v60`` in
``func``, hold at ``ff_n40C_1v95``, from the flow's own reports
(``build/logs``):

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
     - 0 violations, 92 antenna nets, 758 slew and capacitance misses
   * - round 1, extracted after its route
     - -0.041
     - 0.101
     - 143 cells added, 152 resized; routed in attempt 3 (DRT-1231 twice); 32 misses
   * - round 2, extracted after its route
     - 0.068
     - 0.092
     - 12 added, 12 resized; 12 SRAM pins buffered; diode rounds 113, 6, 1 nets; 9 misses
   * - round 3, at sign-off
     - 0.067
     - 0.102
     - 7 added, 3 resized; no SRAM pin over the rule; diode rounds 2, 1, 1 nets, 1 left

Each DRT-1231 stop was at an ``sdfrtp`` ``RESET_B`` pin, as in R2
(``incremental-route.rst``), and the retry in a new session routed it.

Sign-off of revision A
----------------------

The verdict::

  SIGNOFF FAIL wakerobin_eq (not signed off): 27 passed; failed: antenna;
  open: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R2 after its third round
   * - Setup WNS, func, ss / tt / ff (ns)
     - 0.067 / 2.435 / 3.424
     - 0.015 / 2.373 / 3.386
   * - Setup WNS, shift, ss / tt / ff (ns)
     - 5.817 / 8.007 / 8.797
     - 5.817 / 8.007 / 8.797
   * - Hold WNS, both modes, ss / tt / ff (ns)
     - 0.386 / 0.175 / 0.102
     - 0.357 / 0.126 / 0.060
   * - TNS
     - 0 everywhere
     - 0 everywhere
   * - Slew, capacitance pins over at ss
     - 4, 1
     - 41, 4
   * - Antenna nets
     - 1
     - 0
   * - DRC, LVS
     - 3 of 3, 11 of 11
     - 3 of 3, 11 of 11
   * - IR drop VDD, VSS
     - 0.474%, 0.471%
     - 0.47%, 0.47%
   * - Power
     - 128.5 mW
     - 128.5 mW
   * - Cell area, utilization
     - 856,992 um2, 46.76%
     - 857,410 um2, 46.76%

The misses:

- Antenna: ``net5238`` (``wire5245`` to ``u_sequencer/_6221_/B1`` and
  ``counters_snapshot``) runs 263 um on met1 at y = 540.4 um, a side-area
  ratio of 1166.95 against 400. Three diode rounds each added a diode,
  which the router joined to other met1 pieces of the net, so the ratio
  of the long piece never changed.
- Slew and capacitance: ``u_bank_switch/wire4760/A`` at 1.867 ns and
  ``u_bin_unit/_74936_/Y`` at 1.722 ns and 78.6 fF against 65.01, on nets
  that the third round changed and routed without timing them again.

The scan flush passed on the final database (9,009 flops on eight chains,
each shifting exactly its length).

Revision B in R3
----------------

Revision B ran beside revision A's checks, with the ECO of commit 43b0558:
207 cells added, resized or moved (``count_changes.tcl`` passes, and fails
the 458-cell moved copy), antennas 0 after its diode rounds. Its sign-off
process was stopped by the kernel's out-of-memory killer (12.4 GB) after
the ``grid`` check, while four sign-off runs shared the machine's 47 GB, so
R3 has no verdict for revision B. Every check that had finished passed
(``design`` with the twelve runs, ``bench``, ``frozen``, ``antenna``,
``gatesim``, ``equiv``). The scan flush on its database passed (9,010 flops,
chain 3 has 1,255) and ``eco-equiv`` ran. Its timing is the earlier ECO's,
about -1.4 ns at ss (``revision-b-eco.rst``).

Run R4: R3 continued with a fourth round
----------------------------------------

Run R4 is ``make -o build/repair_routed3.odb signoff THREADS=6
SIGNOFF_CORES=6 REVB_THREADS=4 REVB_SIGNOFF_CORES=4`` at commit 1743d32,
in a copy of R3's build with the checkout's files dated before it, so that
make rebuilt only what follows R3's third round. It adds the fourth round
and the buffer at a cell pin whose net keeps breaking the antenna rule,
and it runs revision B with the ECO's sizing changes of that commit.

The fourth round found the 5 misses on the third round's extraction,
added 3 cells and resized 1, and routed them in one attempt. The pin stage
put a ``buf_16`` at ``u_sequencer/_6221_/B1``, and one diode round then
found 0 nets over the rule.

Revision A::

  SIGNOFF OPEN wakerobin_eq (not signed off): 28 passed; open: electrical;
  not applicable: frozen, rebuilt, levels, faults, record

Antennas passed. The electrical misses were R3's own pins at the same
figures (``u_bank_switch/wire4760/A`` 1.867 ns, ``u_bin_unit/_74936_/Y``
1.722 ns and 78.6 fF), and were open only because ``signoff/pending`` still
held R2's rows. The round's design repair did not change them. It times a
net that it changes without wires (``EST-0027``), so it judged those two
nets mended without touching them. Setup at ss was 0.067 ns, hold at ff
0.102 ns, every other figure as R3's.

Revision B on R4's final database, with the ECO's sizing of
``revision-b-eco.rst`` (section *Timing closure on run R2*): 207 cells
added, resized or moved, and::

  setup/func/ss_100C_1v60: -0.53418 ns, u_tap_in/place_slot[1] to
  u_sequencer/hl_valid, 6 of 19830 endpoints miss, by 1.211 ns in all

``frozen`` failed on 7 exception names that matched no change. These are
old cells that the ECO resized in their place, which the check does not
count as changed; ``eco/frozen_except.tcl`` now leaves them out. The
electrical misses were revision A's pins above and ``u_fft_issue/_1127_/Y``
at 104.9 fF against 91.56, a net of ``job_done`` that the patch extends.

Run R5: the last electrical stage
---------------------------------

The fourth round's repair left the two nets as they were, so
``flow/fix_electrical.tcl`` now mends what the fourth round's own
extraction still shows over a limit: a driver gets the next larger cell of
its kind, and a driver without one gets a ``buf_8`` beside it that takes
every load. The cells are legalized alone, their nets routed in sessions of
their own and checked for antennas (``flow/backend.mk``, stage
``electrical``). The stage mended both nets: ``u_bank_switch/wire4761``
went from ``buf_8`` to ``buf_12``, and ``u_bin_unit/_74936_`` (a ``nor4_4``)
got a buffer. The route took one attempt, and the antenna check found 0
nets.

Run R5 is ``make -o build/repair_routed4.odb build/final.gds THREADS=6`` at
commit b3201c6 in a copy of R4's build, with the checkout's files dated
before it, then ``signoff run signoff/wakerobin_eq.toml -j 8 --record``,
the scan flush and ``make check-layout``. ``signoff/pending`` is empty at
that commit. The verdict::

  SIGNOFF PASS wakerobin_eq: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
   * - Setup WNS, func, ss / tt / ff (ns)
     - 0.067 / 2.435 / 3.424
   * - Setup WNS, shift, ss / tt / ff (ns)
     - 5.817 / 8.007 / 8.797
   * - Hold WNS, both modes, ss / tt / ff (ns)
     - 0.386 / 0.175 / 0.102
   * - TNS
     - 0 everywhere
   * - Slew, capacitance, fanout pins over
     - 0, 0, 0 (worst slew 1.416 ns at ``u_soft_store/u_macro/addr0[7]``, worst capacitance 25.08 fF against 26.56)
   * - Antenna nets
     - 0
   * - DRC, LVS
     - 3 of 3 (236 KLayout rules), 11 of 11 (665,022 instances, 103,112 nets)
   * - IR drop VDD, VSS
     - 0.474%, 0.471%
   * - Power
     - 128.5 mW
   * - Cells (synthesis, placed), cell area, utilization
     - 97,579 and 105,127, 857,076 um2, 46.76%

The scan flush passed on R5's final database (9,009 flops on eight chains), and the layout check passed 3 of 3 at each corner (46.76%; core_clk insertion 3.811 to 5.015 ns at ss, 1.516 to 2.046 ns at ff).
R5 did not build revision A's views; R3 built and checked them on its own
final database (``check_views.tcl``: 7 passed). R5 is not a clean-checkout
run. Its stages through the third round are R3's, made from a clean
checkout of 43b0558, and ``flow/antenna_pins.tcl`` changed after that: at
b3201c6 the second and third rounds also buffer a cell pin whose net has
diodes and still breaks the rule, so a clean run of b3201c6 can differ
from R5 from the second round on.

Revision B on R5
----------------

``make signoff-b THREADS=4 SIGNOFF_CORES=5`` in R5's checkout at commit
1213f6c (the ECO's frozen fix in) ran revision B on R5's final database.
The ECO added 198 cells, resized 7 old cells in place and moved none (205
of 250, and the 456-cell moved copy fails the count); the scan flush and
the equivalence check ran in the same target. Its sign-off passed
``frozen``, ``electrical`` (0 pins over), ``antenna``, LVS 11 of 11 and
every other check but ``slack``::

  setup/func/ss_100C_1v60: -0.3021 ns, u_fft_issue/busy to
  u_sequencer/cancel_dropped[15], 3 of 19830 endpoints miss, by 0.607 ns

The three endpoints are ``cancel_dropped[15]`` (-0.302), ``[14]``
(-0.133) and ``u_fft_issue/bank_write_enable[0]`` (-0.172). Each path runs
from the engine's accept or the sequencer's cancel state through patch
gates into revision-A logic (the drop counter's increment, the abort
gating), whose cells stay frozen unless the ECO resizes them in place.
