Run R8, release run of 1.1, stopped in its detailed route
=========================================================

Run R8 is ``make signoff THREADS=12`` from a clean checkout of commit
cc50ef9, with ``build/`` an empty cache folder. It started at 07:32 and
was stopped at 13:18, 5 h 46 min in, still in its detailed route. After
the route, R7's repair rounds took about 50 minutes and its sign-off of
both revisions a further 2 h 10 min, so R8 would have ended well over
eight hours after its start. R8 gives no verdict. Release 1.1 has no
finished release run yet.

Stages up to the global route
-----------------------------

Every database up to the global route is byte for byte the one of an
earlier run with the same scripts: floor plan, grid, scan and global
placement equal run W4's, and the detailed placement, the tree, its
repair and the global route equal trial V5p's (MD5 of the databases)::

    f0360248789682ca4c029fdfc6788c54  detail_place.odb
    753d134a1d519f41db93af6c325f7cda  cts.odb
    8dbcc7cd139b37d88589b80cb410bc25  repair_timing.odb
    218ff14babba7cc0042f0561f0e19ab2  global_route.odb

So V5p's power report on the global route, 95.525 mW on the bench's
workload (``runs/clock-tree-balance.rst``), is R8's. Setup at
``ss_100C_1v60`` in ``func`` and hold at ``ff_n40C_1v95``, from the flow's
own reports (``build/logs``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Ended
     - Note
   * - detailed placement
     - -0.683
     - -0.129
     - 08:14
     - placement estimate (W1, release 1.0's flow: -0.214)
   * - after the tree's repair
     - -0.368
     - 0.028
     - 08:29
     - placement estimate, propagated clocks (W1: -0.077)
   * - global route, after repair
     - -0.192
     - 0.031
     - 08:44
     - 0 overflow
   * - global route, after the antenna step
     - -0.507
     - -0.037
     - 08:44
     - worst path between two leaves of the butterfly's gated branch
   * - detailed route
     -
     -
     - not ended
     - stopped at 13:18; see below

The global route's demand is 618,068 against W1's 568,165 (+8.8%), with
met3 at 17.10% against 14.91% and met4 at 7.68% against 6.56%; the
wire length is 5,817,431 um against 5,438,773 um. Clock nets route on met3
and met4 only.

The worst path after the antenna step runs from
``u_fft_butterfly/g_slot[2].p1_2[8]`` to ``g_slot[2].turned_real[18]``, both
behind the butterfly's gate ``u_fft_butterfly/u_clock_gate``: launched at
6.54 ns and captured at 4.72 ns. On placement parasitics the two clock
paths part at the gated branch's third level: the launch leaf hangs from a
``clkbuf_16`` with 0.25 pF of load and a ``clkbuf_8`` split buffer
(0.50 and 0.63 ns), the capture leaf from one with 0.06 pF and a
``clkbuf_4`` (0.29 and 0.32 ns). The tree stage's report gives that
gated branch 5.078 to 6.117 ns at ss on placement parasitics, the
widest of the 17 register gates.

Detailed route
--------------

The detailed route started at 08:44 and had not ended at 13:18, when
the run was stopped. Its
violations after each iteration against run W1's (release 1.0's flow,
the same router settings):

.. list-table::
   :header-rows: 1

   * - Iteration
     - R8 violations
     - R8 minutes
     - W1 violations
     - W1 minutes
   * - 0
     - 80,174
     - 10.6
     - 72,888
     - 11.2
   * - 1
     - 56,727
     - 11.6
     - 50,584
     - 11.7
   * - 2
     - 51,931
     - 12.5
     - 46,856
     - 11.9
   * - 3
     - 16,800
     - 17.0
     - 13,666
     - 15.7
   * - 4
     - 6,898
     - 9.3
     - 3,257
     - 5.9
   * - 5
     - 3,431
     - 6.2
     - 1,136
     - 4.0
   * - 7
     - 1,736
     - 4.3
     - 307
     - 1.7
   * - 10
     - 567
     - 9.0
     - 35
     - 3.4
   * - 15
     - 174
     - 6.1
     - 4
     - 0.0
   * - 21
     - 82
     - 3.1
     - 0
     - 0.8
   * - 42
     - 1
     - 0.1
     -
     -
   * - 46
     - 1 (one met1 short)
     - 23.8
     -
     -

W1's route ended with 0 violations after iteration 21, 76 minutes in.
R8's reached 1 violation after iteration 42, 4 h 07 min in, and then
ran the router's whole-die passes for that one short (iteration 46 took
23.8 minutes). The two routes part from iteration 4 on: the first four
iterations, which route everything, take the same time, while the later
ones, which route only around the remaining violations, are slow and
leave more behind. The violations are therefore few places that are hard
to route, rather than more routing overall.

What was looked at, and what it showed:

- Pin access: 4 standard-cell pins without an access point in R8
  (``#stdCellPinNoAp``), against 0 in W1. Every connected pin of every
  cell on V5p's global route (the same database) has an access point
  after ``pin_access``, so the 4 are unconnected pins. They do not
  explain the route.
- The SRAM port gates (``sky130_fd_sc_hd__sdlclkp_4``) stand 2 to 21 um
  from their macro clock pins, with up to 4 of the macro's signal pins
  within 15 um of the gate.
- Placement density in 20 um squares on V5p's global route, against W1's:
  27 squares over 90% of their area (W1: 20), 104 over 80% (W1: 80).
  The squares with the most clock buffers lie at the chip-input queues
  at the west edge (x = 60 to 120 um, y = 820 to 940 um: up to 9 clock
  cells and 104% of the square's area by cell centres) and at the output
  words at the east edge (x = 3,920 to 3,980 um). Each holds one
  ``clkbuf_16`` of a gated branch's own tree and up to eight
  ``clkbuf_4`` of the split of its branch ends, several of which drive
  one register. In W1 those registers hang on leaves of the ungated tree.
- Where the violations are. After R8 was stopped, trial D1 routed V5p's
  global route (the same database) again, on 12 threads, with the
  router's settings of the flow and a report after every iteration
  (``-drc_report_iter_step 1``), to stop after eight iterations. It gave
  the same counts as R8 (80,174, 56,727, 51,931, 16,800, 6,898, 3,431,
  2,264, 1,736); its reports after iterations 4, 5 and 7 are used here. The
  remaining violations gather in a few places, and those places hold
  signal nets of the logic, not the clock tree:

  .. list-table::
     :header-rows: 1

     * - 100 um square (x, y in um)
       - After iteration 4
       - After iteration 5
       - After iteration 7
       - Nets named in the violations
     * - 2,300, 800
       - 917
       - 589
       - 343
       - the butterfly's ``g_slot[0].u_twiddle_rom``, then the bank switch
     * - 2,300, 900
       - 535
       - 256
       - 158
       - ``g_slot[0].u_twiddle_rom``
     * - 2,700, 600
       - 372
       - 367
       - 296
       - butterfly logic, and ``VSS``/``VDD`` shapes
     * - 2,700, 100
       - 372
       - 319
       - 203
       - butterfly logic
     * - 2,800, 100
       - 231
       - 185
       - 181
       - butterfly logic
     * - 2,200, 900
       - 236
       - 173
       - 136
       - ``g_slot[0].u_twiddle_rom``, bin unit
     * - the eight fullest squares
       - 3,145 of 6,898
       - 2,126 of 3,431
       - 1,443 of 1,736
       -

  Clock nets make under 1% of the nets that the violations name (53 of
  6,488 after iteration 5, 6 of 3,292 after iteration 7). The cells in those
  squares are the butterfly's and bin unit's gates (``nand2``, ``xor2``,
  ``o22ai``); their placement density in 10 um squares (up to 50 pins
  and 94% of the area) is within the range of the whole die and of W1's
  (W1's densest 10 um square holds 70 pins, V5p's 69).

The slow route therefore comes from routing demand in the butterfly's
first twiddle ROM and its neighbours, and in two butterfly places at
the die's south edge and at y = 600 um, rather than from the clock
tree's cells. The same places were not looked at in W1's route, whose
reports were not kept, so why they route worse here than with release
1.0's netlist and placement is not shown: the RTL gates changed the
butterfly's and bank switch's netlists, and the placement of the gated
netlist (run W4's) is a different one.

Open after R8
-------------

- The release run. With R7's stages and this route, a clean-checkout
  ``make signoff`` takes more than eight hours. The route must come back
  to about W1's time (76 minutes, 0 violations) before a release run is
  started. The next step is a placement change in the squares above (the
  twiddle ROM and its neighbours: cell padding or a lower placement
  density there), judged by a route of its own, with setup and power at
  the global route.
- Setup with the gates: -0.507 ns at the global route after the antenna
  step, inside the butterfly's gated branch (above). The repair rounds on
  the extracted routes have not run on a gated layout.
- Power: no routed layout with the gates has been measured. The
  figure at the global route is 95.525 mW (V5p = R8).
- Review findings 2 and 3 have not been exercised by a whole run.
- Revision B's ECO has not run on the gated design.
