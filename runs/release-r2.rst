Run R2
======

Run R2 is ``make signoff THREADS=10 --record`` (the target's default flags)
from a clean checkout of commit 7e8701d, with ``build/`` an empty cache
folder. It is the first run of the repair on extracted routes in two rounds
with incremental routing in sessions of its own, of the SRAM capture stage
in a routed layout, and of the calibrated wire estimates from the start. It
ran from 07:03 to 10:20 through sign-off, the scan flush, the four-state
check and the layout check, and was stopped while it built revision A's
views, so that the third repair round could start from its database.

Stages
------

Figures are the flow's own reports (``build/logs``), setup at
``ss_100C_1v60`` in ``func`` and hold at ``ff_n40C_1v95``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - -0.214
     - -1.9
     - -0.094
     - placement estimate
   * - clock tree, before its repair
     - -1.914
     - -22.7
     - -0.278
     - 102 branch ends split, 18 SRAM clock pins on twins of leaves
   * - after the tree's repair
     - -0.077
     - -0.1
     - 0.040
     - placement estimate
   * - global route, before its repair
     - -0.862
     - -32.7
     - -0.003
     - calibrated estimate
   * - global route, after repair and antenna repair
     - -0.264
     - -1.1
     - 0.050
     - no overflow
   * - detailed route, extracted
     - -0.135
     - -0.2
     - 0.039
     - 42 min at 10 threads, 0 violations, 92 antenna nets, 758 slew and capacitance misses
   * - repair round 1, extracted
     - 0.140
     - 0.0
     - 0.100
     - 109 cells added, 81 resized or moved; routed in the third attempt (``incremental-route.rst``); 83 slew and capacitance misses
   * - repair round 2
     - see sign-off
     -
     -
     - 11 cells added, 6 resized or moved; routed in the second attempt; antennas 106, 10, 1, then 0 nets

Sign-off
--------

``signoff run signoff/wakerobin_eq.toml --record`` on the final database:

    SIGNOFF FAIL wakerobin_eq (not signed off): 25 passed; failed: antenna, slack, clocks, record; open: electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ss_100C_1v60
     - 0.139
     - 0.387
   * - func, tt_025C_1v80
     - 2.442
     - 0.176
   * - func, ff_n40C_1v95
     - 3.428
     - 0.094
   * - shift, ss_100C_1v60
     - 5.817
     - 0.387
   * - shift, tt_025C_1v80
     - 8.007
     - 0.176
   * - shift, ff_n40C_1v95
     - 8.797
     - 0.094

TNS is 0 in every mode and corner. The worst slacks are read from the
sign-off's own reports (``build/signoff/wakerobin_eq/timing``).

- Failed only on their pending rows, which no longer fail: antenna (0 nets),
  slack (setup met), clock slew, record (R2's figures were written to
  ``runs/signoff.csv``). The rows are removed.
- Electrical, open: 45 pins over the 1.5 ns slew limit at ss in both modes,
  42 of them on two nets of the scan enable's buffer tree (worst 2.401 ns
  at ``scan_enable_buffer3103/A``, with the diodes of the antenna rounds on
  them) and 3 at most 0.006 ns over; 2 pins over their capacitance limits
  (``u_fft_butterfly/_31280_/Y`` 95.36 fF against 93.39,
  ``u_bin_unit/_74936_/Y`` 66.46 against 65.01).
- Clocks, failed: port skew 0.783 ns against 0.5 ns in func at ss, on
  ``u_chip_buffer0/port1_read_data[28]``, the first flop of scan chain 0
  and an SRAM capture register on a late leaf; 1 of 622 port registers.
- Passed: lock, design, size, bench (16 of 16), coverage, structure, equiv,
  crossings, mutants, gatesim (24 of 24), grid, placement, macros,
  parasitics, corners, power (128.4 mW), rtl, ir, routing, constrained,
  exceptions, sdc, lvs (11 of 11), drc (3 of 3; SRAM interiors are the
  kit's black boxes, density not checked), goals.
- Project checks of the same make: the scan flush through all eight chains
  (10 passed, 0 failed; chain lengths 1,254 to 1,255 and 229, a cut chain 3
  rejected), the four-state reset check (``reset_idle`` passes,
  ``xprop_bad`` fails as it must), and the layout check at each corner (3
  passed, 0 failed; utilization 46.75%, ``core_clk`` insertion 3.808 to
  5.017 ns at ss, skew 1.208 ns, of which the SRAMs' late leaves are the
  tail).

Why each miss is left, and the fix
----------------------------------

- The scan enable's tree: ``func.sdc`` holds ``scan_en`` at 0 by case
  analysis, so the design repair of every round left its nets alone, and
  the antenna diodes on two of them added load. The third round lifts the
  case for its design repair.
- The three slew and two capacitance pins just over: the extraction after
  the route read a little more than the repair's estimate. The third round
  keeps 5% from both limits.
- The port register: the round's rehang of late port registers took its
  list from the timer's fanout of the ports, which case analysis cuts at
  the scan input, and looked registers up by the timer's name, which drops
  the escapes of a bus index. The third round also takes every register
  whose data pin a port reaches through buffers, by its database name.

Third repair round
------------------

The third round (``flow/backend.mk``, ``repair_routed3``) was run by
``make`` in R2's build at commit e32a33d, with the two earlier rounds'
databases kept (``make -o`` on them, then ``touch`` in their order so that
the later targets do not remake them; the earlier rounds ran with the
earlier ``flow/repair_routed.tcl``). Two starts stopped before the route:
the rehang then took every register that the scan enable reaches as a port
register and moved six SRAM read flags, and a resized FIRM capture register
could not move (DPL-0033); both were fixed in the script (commits 296fc97
and e32a33d). The third start:

- Rehung ``u_chip_buffer0/port1_read_data[28]`` (0.783 ns after the mean)
  from ``clknet_leaf_277_core_clk_regs`` to ``clknet_leaf_280_core_clk_regs``.
- 56 cells added, 37 resized or moved; 239 nets cleared and 3,184 over
  their pins; routed in the first attempt (22 minutes); antennas 18, 1, 1,
  then 0 nets.
- ``make signoff`` in the same build then signed it off:

    SIGNOFF FAIL wakerobin_eq (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

``clocks`` failed only on its pending row for the port skew, which now
passes, and the row is removed; the verdict with the new list is open on
electrical alone. Setup WNS / hold WNS (ns): func ss 0.015 / 0.357, tt
2.373 / 0.126, ff 3.386 / 0.060; shift ss 5.817 / 0.357, tt 8.007 / 0.126,
ff 8.797 / 0.060; TNS 0. Antennas 0 nets, DRC 3 of 3, LVS 11 of 11, IR drop
0.47% on each rail, power 128.5 mW, cell area 857,410 um2; the figures are
recorded in ``runs/signoff.csv``.

Electrical, open: 41 slew pins at ss in both modes and 4 capacitance pins.

- ``u_chip_buffer0/u_macro/web0``, 2.391 ns, driven by
  ``u_chip_buffer0/wire6661`` (98.16 fF against 81.49): the one net that
  every antenna round of rounds 2 and 3 left over the rule, which now
  carries 30 diodes (``ANTENNA_3095`` to ``ANTENNA_3124``).
- ``u_bin_unit/regenerated_code_2[12]/Q``, 123.5 fF against 102.5 and a
  slew of 1.80 ns, and ``u_bin_unit/_57899_/Y``, 31.16 fF against 26.56: nets
  that the round's clearing routed again, which the repair had not seen on
  their new wires.
- ``u_bin_unit/_74936_/Y``, 66.38 fF against 65.01, as before the round.

The third round's setup slack fell from 0.139 to 0.015 ns at ss. What
would close the rest, not tried: an SRAM input pin's antenna mended by a
layer jump or a buffer at the pin rather than by diodes; a last repair on
the extraction of the nets that a round routed again, with no clearing of
other nets.

Revision B
----------

``make synth-revb eco THREADS=4 ECO_THREADS=4`` ran in R2's build on the
final database of the third round (commit e32a33d), beside the make
signoff. The ECO (``eco/revision_b.tcl``):

- added 185 cells: 137 gates, 33 buffers, 1 flop and 14 diodes; removed 54;
  resized 0; moved 0. ``count_changes.tcl`` passes it (185 of 250) and
  fails the copy with 251 cells moved. The patched netlist equals revision
  B (``check_equiv.sh``).
- The new flop ``u_sequencer/cancel_running`` joins leaf
  ``clknet_leaf_231_core_clk_regs`` and scan chain 2, which grows from
  1,254 to 1,255 flops.
- The route after the patch had 0 violations; one diode round left 0
  antenna nets. The sizing put setup at -4.663 ns on placement estimates.

``tclsh eco/frozen_except.tcl`` then wrote the 54 names of the
``[frozen]`` exceptions, and ``make eco-signoff THREADS=4`` signed it off
(``signoff run signoff/wakerobin_eq_eco.toml --record``). The make signoff's
own ``eco-signoff`` step stopped at once, since that run was using the
folder. Setup WNS / hold WNS (ns): func ss -4.893 / 0.359, tt 2.374 /
0.128, ff 3.386 / 0.061; shift ss 5.816 / 0.359, tt 8.007 / 0.128, ff
8.797 / 0.061.

- Failed: design (``bench/runs``: 14 runs, at most 12, since
  ``eco/design_revb.json`` has the two runs added to catch mutants 25 and
  110), slack (func ss -4.893 ns from ``u_sequencer/job_request`` to
  ``u_fft_issue/bank_write_enable[0]``, 118 of 19,830 endpoints, -200.4 ns
  in all), electrical (48 slew and 7 capacitance pins at ss; worst
  ``u_sequencer/_6215_/Y``, a revision-A gate whose net the patch extended,
  at 115.4 fF against 63.18 and 2.631 ns).
- Passed: lock, bench (18 of 18), size, structure, grid, mutants, equiv,
  crossings, gatesim (28 of 28), coverage, antenna, frozen (9 of 9),
  placement, parasitics, corners, macros, power, constrained, clocks,
  exceptions, sdc, rtl, ir, routing, lvs (11 of 11).

The verdict::

    SIGNOFF FAIL wakerobin_eq_eco (not signed off): 27 passed; failed: design, slack, electrical; not applicable: rebuilt, levels, faults, record

DRC passed 3 of 3. The bench's block period is 3,564 engine cycles on
revision B's runs (limit 4,125), the latencies 1,100 and 1,400 with a
spread of 0, and power 130.5 mW; the figures are recorded in
``runs/signoff.csv`` under ``wakerobin_eq_eco``. In the same make signoff,
``make eco-equiv`` passed (and revision A's final netlist failed it, as it
must), the scan flush on the ECO's database passed (10 passed, 0 failed;
chain 2 now 1,255 flops), and revision B's views were built and checked
(7 passed).

The cause of the setup miss is in the run record *Revision-B ECO within
the cell limit, and its timing*.
