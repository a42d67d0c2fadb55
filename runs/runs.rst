Flow runs
=========

Each row is one run of the flow through placement, judged before any clock
tree or routing. Setup is the worst slack at ``ss_100C_1v60`` in the ``func``
mode, with the 5% OCV derates, the 10% SRAM derate and 0.35 ns of
uncertainty, on placement parasitics and ideal clocks. Hold is the worst slack
at ``ff_n40C_1v95``. Overflow is the global placer's final overflow, and the
global router's for runs B1 to B4. Only B4 was routed in detail. Area is that of every placed cell,
taps and macros included, and its share of the core.

Runs B1 to B4 continue a placement run through the clock tree and global
route, and B4 through detailed route to GDS, where its figures are
sign-off's own (extracted, per corner). P2 is the first run on the next
outline. Their figures are the last full report of the stage reached, with
propagated clocks: B2's on placement parasitics after the repair that
follows the tree, B1's and B3's on global-route parasitics.

Runs marked *trial* used the RTL of the working tree before the top level was
committed, with the first synthesis settings. The others used the committed
RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Power (mW)
   * - T1 (trial)
     - 149,166 cells, area script without adder map
     - global placement, stopped after 34 min in timing-driven rebuffering
     - n/a
     - n/a
     - n/a
     - 0.195 when stopped
     - not routed
     - n/a
     - not measured
   * - T2 (trial)
     - as T1
     - detailed placement and stitching
     - -3.57
     - -310.7
     - 0.108
     - 0.0995
     - not routed
     - 3,461,962 (54%)
     - not measured
   * - 1
     - 106,213 cells, Booth multipliers
     - detailed placement and stitching
     - -5.82
     - -1,467.4
     - 0.057
     - 0.0996
     - not routed
     - 3,301,000 (51%)
     - not measured
   * - 2
     - as 1, synthesis buffers removed
     - detailed placement and stitching
     - -6.41
     - -754.8
     - 0.057
     - 0.0987
     - not routed
     - 3,294,313 (51%)
     - not measured
   * - 3
     - 106,527 cells, chip window registered before the sequencer
     - detailed placement and stitching, setup repaired
     - -0.53
     - -15.4
     - 0.059
     - 0.0994
     - not routed
     - 3,297,456 (51%)
     - not measured
   * - 4
     - 98,342 cells, shared Booth codes in the bin unit (RTL of 90639fd)
     - detailed placement and stitching, setup repaired
     - -0.17
     - -1.3
     - 0.057
     - 0.0994
     - not routed
     - 3,277,024 (51%)
     - not measured
   * - B1
     - run 3's placement, trunk rule at global route
     - global route; stopped by GRT-0229 after the repair on route parasitics
     - -5.55
     - -1,052.6
     - 0.003
     - 0
     - not routed
     - 3,338,501 (52%)
     - not measured
   * - B2
     - run 4's placement
     - global route, failed with congestion
     - 0.073
     - 0.0
     - 0.037
     - 336 edges
     - not routed
     - not recorded
     - not measured
   * - B3
     - as B2, met2 and met4 adjustments lowered
     - global route and repair; stopped in antenna repair on ``scan_en``
     - -0.393
     - -1.3
     - -0.128
     - 0
     - not routed
     - not recorded
     - not measured
   * - B4
     - run 4's placement, scan enable buffered (flow of 8cfd237)
     - GDS and the whole sign-off; four detailed routes for antennas
     - -0.575
     - 21 endpoints, -4.0 in all
     - -0.033
     - 0
     - 0 (sign-off DRC passes)
     - 3,352,461 (52.2%)
     - 127.1 (sign-off)
   * - P2
     - RTL of 90639fd, die 4,035 by 1,834 um, density 0.55 (flow of 8682f02)
     - global route, repair and antenna repair; detailed route stopped at iteration 8 (545 violations), superseded by N1
     - -0.514
     - -4.0
     - 0.020
     - 0
     - not routed
     - 3,293,354 placed (45%)
     - not measured
   * - N1
     - register arrays mapped per word (98,206 cells), P2's floorplan (flow of 7ccca53)
     - global route, repair and antenna repair; stopped
     - -13.509
     - -159.3
     - 0.041
     - 0
     - not routed
     - not recorded
     - not measured
   * - N2
     - every flop kept (98,309 cells), wide gaps blocked (flow of e22d21f, repair stage of 7b7f5f8)
     - GDS and the whole sign-off, after a repair on its extracted routes and one full route (77 antenna nets)
     - -4.824 (sign-off); -0.125 placed (shift +5.834); -1.120 extracted before repair
     - 19 endpoints, -73.3 in all
     - pass at every corner
     - 0
     - 0 after each detailed route
     - 3,381,531 (46.49%)
     - 128.7 (sign-off)
   * - E2
     - N2's clock tree, calibrated estimates and a 440 um wire limit (flow of 156a854)
     - global route, repair and antenna repair; not routed in detail
     - -0.751 (global-route estimate)
     - not recorded
     - 0.036
     - 0
     - not routed
     - 47% placed
     - not measured
   * - C1
     - N2's netlist, SRAM capture registers placed at their pins (flow of f774b84, tree split fixed as in 474d8f9)
     - global route, repair and antenna repair; not routed in detail
     - -0.500 (global-route estimate); -0.128 placed
     - -3.6
     - 0.053
     - 0
     - not routed
     - 3,281,918 placed
     - not measured
   * - R1
     - butterfly restructured (commit 90bccc0, 97,588 cells), calibrated estimates, ``hresetn`` timed (commit e92fd27; repair stage of 767cbb5)
     - detailed route signed off; the repair on its extracted routes stopped (DRT-1231, then no convergence)
     - -0.004 (sign-off, before any routed repair); -0.130 extracted at the stage; -0.181 at global route
     - 1 endpoint, -0.004 in all
     - pass at every corner
     - 0
     - 0 after the detailed route
     - 3,398,773 (46.73%)
     - 128.3 (sign-off)

   * - R2
     - as R1, with the SRAM capture stage and the calibrated estimates from the start (``make signoff`` of commit 7e8701d from a clean checkout)
     - signed off after two repair rounds on extracted routes, each routed incrementally (``release-r2.rst``)
     - 0.139 (sign-off); -0.135 extracted after the detailed route; -0.264 at global route
     - 0.0
     - 0.094 at ff (sign-off)
     - 0
     - 0 after each route; DRC 3 of 3 at sign-off
     - 3,400,372 (46.75%)
     - 128.5 (sign-off)

   * - R3
     - revision-B patch without the engine's accept, twelve revision-B runs, buffers at SRAM pins over the antenna rule (``make signoff`` of commit 43b0558 from a clean checkout)
     - GDS and the whole sign-off after three repair rounds: antenna 1 net, 4 slew and 1 capacitance pins (``release-r3.rst``)
     - 0.067 (sign-off)
     - 0.0
     - 0.102 at ff (sign-off)
     - 0
     - 0 after each route; DRC 3 of 3 at sign-off
     - 46.76% (layout check)
     - 128.5 (sign-off)

   * - R4
     - R3's build continued by make with a fourth round and a buffer at a cell pin over the antenna rule (commit 1743d32)
     - sign-off open only on R3's 4 slew and 1 capacitance pins; antennas pass
     - 0.067 (sign-off)
     - 0.0
     - 0.102 at ff (sign-off)
     - 0
     - DRC 3 of 3 at sign-off
     - 46.76%
     - not measured

   * - R5
     - R4's build continued by make with the last electrical stage (commit b3201c6)
     - SIGNOFF PASS of revision A
     - 0.067 (sign-off)
     - 0.0
     - 0.102 at ff (sign-off)
     - 0
     - DRC 3 of 3 at sign-off
     - 46.76%
     - 128.5 (sign-off)

   * - R6
     - ``make signoff`` from a clean checkout of 8d31633; stopped in the second round's first diode route (DRT-1231), then continued by make at commit 3ec8ebf
     - second repair round, first diode route
     - -0.041 (extracted, after round 1)
     - 0.0
     - 0.101 at ff (extracted, after round 1)
     - 0
     - DRT-1231 at the route
     - n/a
     - 128.5 (sign-off, after its continuation)

   * - R7
     - ``make signoff`` from a clean checkout of 255ff8b, both revisions, in one make
     - SIGNOFF PASS of both revisions (revision B by ECO: setup 0.037 ns at ss, 209 of 250 cells)
     - 0.050 (sign-off)
     - 0.0
     - 0.102 at ff (sign-off)
     - 0
     - DRC 3 of 3 at sign-off
     - 46.76% (layout check)
     - 128.5 (sign-off); revision B 130.5

   * - W1
     - ``make gds THREADS=12`` of commit 9f843ac (R7's flow) in a clean clone, the base of the power trials
     - final database; every stage compared equals R7's
     - -0.263 at global route; -0.135 extracted after the detailed route
     - -1.2 at global route
     - 0.052 at global route
     - 0
     - round-1 route stopped at ``u_chip_in/taken_block[7]``, then ``u_sequencer/tap_errors[5]``, routed in attempt 3, as R7
     - as R7
     - 128.405 on its final database (report; sign-off of R7: 128.5), 128.255 on the extracted detailed route (``runs/power-report.rst``)

   * - W3
     - commit be2c63c: the new clock tree and the register gates of both rounds, no SRAM gates
     - global route
     - -0.321 after its repair; -0.361 after the tree's repair
     - -1.5
     - -0.006
     - 0
     - not routed
     - n/a
     - 122.464 at global route (``runs/power-recovery.rst``)

   * - W4
     - commit dff8bae: W3 with the SRAM clock gates
     - global route
     - -0.744 after its repair; -0.683 at detailed placement (ideal clocks)
     - -10.7 at global route
     - -0.003 at global route
     - 0
     - not routed
     - n/a
     - not measured

   * - V5a
     - W4's placement, the SRAM gates beside their pins (trial)
     - global route
     - -0.438 after its repair
     - -10.1
     - -0.081
     - 0
     - not routed
     - n/a
     - 95.963 at global route (``make power``)

   * - V5c
     - V5a with the late branches' delay buffers taken out (trial)
     - global route
     - -0.244 after its repair
     - -3.0
     - 0.005
     - 0
     - not routed
     - n/a
     - not measured

   * - V5p
     - W4's placement, the tree stage of commit 0277744 (trial)
     - global route
     - -0.507 after its repair and antenna step (-0.192 before it); -0.400 after the tree's repair
     - -3.5
     - -0.037
     - 0
     - detailed route unfinished when written: 1,736 violations after 8 iterations (``clock-tree-balance.rst``)
     - n/a
     - 95.525 at global route (``make power``)

   * - R8
     - commit cc50ef9, clean checkout, ``make signoff THREADS=12``; every database up to the global route equals V5p's
     - detailed route, stopped after 5 h 46 min with 1 violation left after 46 iterations (W1: 0 after 21, 76 min)
     - -0.507 at global route after its repair and antenna step (-0.192 before it)
     - -3.5
     - -0.037
     - 0
     - not ended (``release-r8.rst``)
     - n/a
     - 95.525 at global route (V5p's database)

   * - G1
     - commit 1f6966b's RTL, cells padded by one site in global placement and one in legalization (trial)
     - detailed route: 0 violations after iteration 8, 41 min on 6 threads
     - -0.325 at global route after its repair and antenna step
     - -2.1
     - 0.031
     - 0
     - 0 router violations, 116 antenna nets before the repair rounds
     - 3,420,248 (47%)
     - 97.541 at global route (``make power``)

   * - G2
     - as G1, two sites in global placement and one in legalization (trial; the settings of commit ff12fe1)
     - detailed route: 0 violations after iteration 5, 33 min on 6 threads
     - -0.180 at global route after its repair and antenna step
     - -1.7
     - 0.024
     - 0
     - 0 router violations, 169 antenna nets before the repair rounds
     - 3,446,646 (47%)
     - 99.530 at global route (``make power``)

   * - R9
     - commit ff12fe1 (padding and the mended RTL), clean checkout, ``make signoff THREADS=12``
     - stopped in its third repair round when the session ended
     - -0.410 on round 2's extraction (-0.683 at global route after its repair and antenna step)
     - -1.4
     - 0.055
     - 0
     - 0 router violations after iteration 8 (``release-r9.rst``)
     - n/a
     - not measured

   * - R10
     - commit 7f84e8b (R9's with the stream control held east and clock buffers for slow clock pins), clean checkout, ``make signoff THREADS=12``
     - sign-off of revision A: every check but goals, which failed on a pending row under which nothing failed; revision B's ECO over its cell limit (288 added, 22 resized); layout check failed on utilization
     - 0.089 at sign-off (-0.421 at global route after its repair and antenna step)
     - 0
     - 0.077
     - 0
     - 0 violations after iteration 7 of the route; sign-off DRC 0 (``release-r10.rst``)
     - 3,448,661 (47%; 47.42% by ``check_layout.tcl``, over its 46% +/- 1)
     - 97.158 at sign-off (revision A)

   * - R11
     - commit 542b4bd (R10's flow, with revision B's ECO built up to 400 cells), clean checkout, ``make signoff THREADS=12``; release 1.2
     - sign-off of revision A: SIGNOFF PASS in make; layout identical to R10's; revision B's ECO stopped in its sizing (RSZ-3006), and again at ecdabfe in its timing stage (-4.280 ns extracted, -3.054 after sizing, 453 cells against the build limit of 400); layout check failed on utilization
     - 0.089 at sign-off (-0.421 at global route after its repair and antenna step)
     - 0
     - 0.077
     - 0
     - 0 violations after iteration 7 of the route; sign-off DRC 0 (``release-r11.rst``)
     - 3,448,661 (47%; 47.42% by ``check_layout.tcl``, over its 46% +/- 1)
     - 97.158 at sign-off (revision A)

   * - R12
     - commit c9cdd9d (``wr_cancel_start`` kept apart, long-wire rule held to SRAM inputs, ports and slow nets), clean checkout, ``make signoff THREADS=12``; release 1.3
     - sign-off of revision A: every check but slack (5 endpoints, -0.067 ns at ss on an input path from ``s_chip_tvalid``); layout check passes at 46.69%; revision B's ECO routed 164 changed cells and stopped in its timing stage with ODB-0368
     - -0.067 at sign-off (-0.419 at global route after its repair and antenna step)
     - -0.217
     - 0.101
     - 0
     - 0 violations after the route's last iteration; sign-off DRC 0 (``release-r12.rst``)
     - 3,395,954 (47%; 46.69% by ``check_layout.tcl``)
     - 95.700 at sign-off (revision A)

   * - R13
     - commit 24f1c43 (routed repair rounds without pin swaps and with delayed clocks for early port registers; revision B's ECO at 250 with four timing rounds), clean checkout, ``make signoff THREADS=12``; stopped after revision A's sign-off
     - sign-off of revision A: SIGNOFF PASS in make; revision B's timing rounds stopped with ODB-0373 in every buffering and sizing (pin swaps onto held nets), and the run was stopped in its second round
     - 0.011 at sign-off (-0.419 at global route after its repair and antenna step)
     - 0
     - 0.100
     - 0
     - 0 violations after the route's last iteration; sign-off DRC 0 (``release-r13.rst``)
     - 46.69% by sign-off's figure, 108,357 placed cells
     - 95.713 at sign-off (revision A)

   * - R14
     - commit 4fca330 (R13's flow; revision B's timing rounds without pin swaps and with resizes undone to fit the limit), clean checkout, ``make signoff THREADS=12``; release 1.4
     - sign-off of revision A: SIGNOFF PASS in make, final DEF byte for byte R13's; scan flush, four-state check, layout check and views pass; revision B's ECO stopped in its second timing round at 221 of 250 with 30 kept for diodes
     - 0.011 at sign-off (-0.419 at global route after its repair and antenna step)
     - 0
     - 0.100
     - 0
     - 0 violations after the route's last iteration; sign-off DRC 0 (``release-r14.rst``)
     - 46.69% by ``check_layout.tcl``, 108,357 placed cells
     - 95.713 at sign-off (revision A)

Records of the runs that decided something:

- ``synthesis-mapping.rst``: Booth multipliers with the full-adder extraction left out (before run 1)
- ``rtl-check.rst``: register names and kept flops for the RTL-to-layout check (before N2)
- ``incremental-route.rst``: the repair on extracted routes routed incrementally, the cause of DRT-1231 and the antenna rounds (trials on N2's databases)
- ``butterfly-restructure.rst``: the twiddle product turned before the products (commit 90bccc0), synthesized timing before and after
- ``sram-read-nets.rst``: SRAM capture registers placed at their pins (C1)
- ``release-r1.rst``: run R1, the release run of ``make signoff``
- ``release-r2.rst``: run R2, ``make signoff`` with two repair rounds on extracted routes, and its third round
- ``release-r3.rst``: run R3 from a clean checkout, and runs R4 and R5, which continue its build to SIGNOFF PASS of revision A
- ``release-r6.rst``: run R6 from a clean checkout, its stop in the diode rounds and their routes in sessions of their own
- ``release-r7.rst``: run R7, the release run: both revisions from one clean-checkout ``make signoff``
- ``release-r8.rst``: run R8, the first release run of 1.1, stopped in its detailed route, whose slow convergence it records
- ``release-r9.rst``: run R9, the first make signoff with the padding and the mended RTL, stopped in its third repair round
- ``release-r10.rst``: run R10, revision A of the mended RTL signed off but for a stale pending row, and revision B's ECO over its cell limit
- ``release-r11.rst``: run R11, the release run of 1.2: revision A signed off in make, revision B over its cell limit, and the three attempts on the patch's size
- ``release-r12.rst``: run R12, the release run of 1.3: utilization within its target, revision A short by 0.067 ns on one input path, and revision B's patch within its cell limit until its timing stage stopped
- ``release-r13.rst``: run R13: revision A signed off with the tap-noise registers' clocks delayed, and revision B's timing rounds stopped by pin swaps onto held nets
- ``release-r14.rst``: run R14, the release run of 1.4: revision A signed off in make, revision B's ECO stopped in its second timing round, and the ECO at 42a3965 on a copy of the same database
- ``release-r15.rst``: run R15, the release run of 1.5: revision A's final database byte for byte R14's, revision B's ECO in its second timing round at -0.535 ns when recorded
- ``eco-skipped-net.rst``: runs E1 to E3, revision B's ECO on run R15's final database made again: the net that the incremental global route skipped (net7481), the change that routes it, and the routing check on the repaired route
- ``eco-setup.rst``: runs E4 and E5, revision B's ECO on run R15's final database made again: the paths that missed setup, the patch's drop and abort, the long-wire rule of its design repair, the timing rounds' buffering, and revision B's sign-off on both runs
- ``release-r16.rst``: run R16, the release run of 1.6: revision A's final database byte for byte R15's, both revisions SIGNOFF PASS in one make, revision B by ECO at 155 of 250 cells with setup +0.056 ns at ss, and revision B's layout and four-state checks after the make
- ``route-padding.rst``: cell padding in placement, which brings the gated netlist's detailed route to 0 violations after 5 iterations (G1, G2)
- ``power-report.rst``: the power report on the bench's workload, and its figures on W1
- ``power-recovery.rst``: R7's power breakdown, the clock-tree trials, the RTL and SRAM clock gates, runs W3 and W4, and the scan-enable constraints in ``shift``
- ``clock-tree-balance.rst``: the tree with the SRAM gates, its branches balanced and its registers on port paths near the clock's mean (trials V5a to V5p on W4's placement)
- ``revision-b-eco.rst``: the revision-B ECO brought within its cell limit, and its timing (trials on N2's, R1's and R2's databases, and its setup repair on its own extraction on R5's)
- ``revision-b-trials.rst``: the revision-B ECO tried on B4's and N2's databases (the earlier and the fixed patch, N2's antennas), the patch's checks at commit 9915792, and notes on R2's sizing and R6's timing stage
- ``antenna-pins.rst``: SRAM inputs over the antenna rule buffered at the pin in place of diodes (trial on R2's third round)
- ``estimates.rst``: wire estimates calibrated on run N2's extraction, and the 440 um wire limit (stage runs E1 and E2 from N2's clock tree)
- Long-wire repair on SRAM, port and slow nets: the 440 um rule held to the nets that need it, with trials from R11's clock tree through global route
- ``second-outline.rst``: runs N1 and N2 on the outline of 4,035 by 1,834 um, and the repair on extracted routes tried on B4
- ``next-outline.rst``: run P2, the outline of 4,035 by 1,834 um through global route
- ``first-pass.rst``: run B4, the first full pass to GDS and sign-off, every class of violation, and the outline for 46%
- ``route-trunk-rule.rst``: clock tree and global route on runs 3 and 4 (B1: tree, repair to -0.29 ns, global route without overflow, -5.55 ns on route parasitics, GRT-0229 after repair; B2: tree, repair to +0.073 ns setup and +0.037 ns hold, global route with 336 overflowing edges)
- ``placement-mode.rst``: wire-length global placement and plain port buffers (T1, T2)
- ``synthesis-buffers.rst``: removing the synthesis buffers before placement (1, 2)
- ``placement-repair.rst``: setup repair after placement, and run 4 in both modes (3, 4)

``placed.png`` shows run 4: the SRAMs in their two rows, each port-0 edge (light
band) on the middle channel and each port-1 address group (orange) towards
the issue gap or the east, the placed cells in grey and the met5 straps.
