Clock tree and global route (B1 to B3)
======================================

Run B1 on run 3
---------------

Run B1 took the placed database of run 3 (106,527 cells) through
``flow/cts.tcl``, ``flow/repair_timing.tcl`` and ``flow/global_route.tcl``
with 8 threads. The tree then split only the builder's ``__leaf`` nets, and
the global route gave the clock trunks (nets that drive only clock buffers)
a rule with double spacing on met3 and met4.

The tree took 1.5 minutes and the repair after it 5 minutes::

   [repair_timing] before repair: setup WNS -3.864 ns, TNS -71.1 ns at slow; hold WNS -0.179 ns, TNS -17.6 ns at fast
   [repair_timing] after design repair: setup WNS -0.691 ns, TNS -66.9 ns at slow; hold WNS -0.179 ns, TNS -17.6 ns at fast
   [repair_timing] after setup repair: setup WNS -0.291 ns, TNS -0.3 ns at slow; hold WNS -0.179 ns, TNS -17.6 ns at fast
   [repair_timing] after hold repair: setup WNS -0.291 ns, TNS -0.3 ns at slow; hold WNS 0.051 ns, TNS 0.0 ns at fast

The -3.86 ns before repair was the enable of the butterfly datapath's clock
gate, whose clock input the tree reaches about 2.3 ns before the gate's
registers. The path left at -0.29 ns is a chain of 40 NAND gates in the bin
unit, ending at ``u_bin_unit/scaled_high_9[0][41]``.

Global routing took 6.5 minutes and ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            653842        196573           30.06%             0 /  0 /  0
   met2            669466        177485           26.51%             0 /  0 /  0
   met3            640391        170379           26.61%             0 /  0 /  0
   met4            453611         62866           13.86%             0 /  0 /  0
   [global_route] global route: setup WNS -5.545 ns, TNS -1052.6 ns at slow; hold WNS 0.003 ns, TNS 0.0 ns at fast

On the routes' parasitics setup fell from -0.29 to -5.55 ns, because nets
that the placement estimate takes straight across a macro must go around it.
The repair on those parasitics brought it back to -0.41 ns in 30 minutes,
with 880 buffers, 3,684 resized cells and 28 hold buffers. The incremental
route of the changed nets then stopped::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (277, 22) usage=65535 limit=2200

Such rules on clock nets have stopped the router after repair before, so the
trunk rule was dropped and the stage now routes afresh after the repair
instead of incrementally (about 7 minutes).

Without any split, the tree on this placement had 1,265 clock pins over
150 ps at the typical corner with placement parasitics. B1's split left 400,
and 286 of them were on branch ends of the butterfly's gated tree that the
builder does not name ``__leaf``. The split now takes every net that reaches
leaf buffers or registers from a branch buffer, and places each pair's buffer
halfway between the driver and the pair. On the same placement that left 121
pins over the limit, the worst at 0.20 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at ss (ns)
     - TNS (ns)
     - Hold WNS at ff (ns)
     - Parasitics
   * - placed (run 3)
     - -0.53
     - -15.4
     - 0.059
     - placement, ideal clocks
   * - after the tree
     - -3.86
     - -71.1
     - -0.179
     - placement
   * - after repair
     - -0.29
     - -0.3
     - 0.030
     - placement
   * - global route
     - -5.55
     - -1,052.6
     - 0.003
     - global routes
   * - after repair at global route
     - -0.41
     - not reported
     - not reported
     - global routes

The stage stopped before antenna repair, so no antenna or DRC figure exists
for this run, and the last row is the repair's own figure.

Run B2 on run 4
---------------

Run B2 took run 4's placement through the tree with the wider branch-end
split, and the repair after it met both corners on placement parasitics::

   [repair_timing] after hold repair: setup WNS 0.055 ns, TNS 0.0 ns at slow; hold WNS 0.050 ns, TNS 0.0 ns at fast
   [repair_timing] setup WNS 0.073 ns, TNS 0.0 ns at slow; hold WNS 0.037 ns at fast

Its global route, without the trunk rule, ended with overflow::

   met2            669466        182433           27.25%             0 /  2 / 98
   met3            640391        162579           25.39%             2 /  1 / 114
   Total          2416178        603624           24.98%             4 /  5 / 336
   [ERROR GRT-0116] Global routing finished with congestion.

The average use is 25%, so the 336 overflowing edges are local hot spots.
The congestion report puts 270 of them between x = 1,800 and 2,700 um, at the
issue gap's south mouth (y = 100 to 200 um) and at the gap's north end on the
middle channel (y = 500 to 600 um). There the butterfly datapath's nets run
vertically past the corners of FFT banks 0 and 1, and 166 of the edges lie in
gcells that a macro covers entirely (capacity 0).

The global route alone was then tried on the B2 database with four sets of
layer adjustments, 4 threads each, without timing:

.. list-table::
   :header-rows: 1

   * - met1
     - met2
     - met3
     - met4
     - Clock layers
     - Overflowing edges
   * - 0.45
     - 0.35
     - 0.15
     - 0.10
     - met1 to met4
     - 269
   * - 0.35
     - 0.25
     - 0.10
     - 0.05
     - met3 and met4
     - 6
   * - 0.30
     - 0.25
     - 0.05
     - 0.05
     - met3 and met4
     - 4
   * - 0.35
     - 0.20
     - 0.10
     - 0.00
     - met3 and met4
     - 0

The last set is now in ``flow/global_route.tcl``. The vertical layers carry
the gap's traffic, so met2 and met4 needed the capacity.

Run B3 on run 4
---------------

Run B3 ran the global route stage again on B2's repaired database with those
adjustments. The route took 2.9 minutes without overflow, and the repair on
its parasitics and the fresh route after it gave::

   [global_route] global route: setup WNS -1.388 ns, TNS -106.5 ns at slow; hold WNS 0.044 ns, TNS 0.0 ns at fast
   [global_route] after repair: setup WNS -0.393 ns, TNS -1.3 ns at slow; hold WNS -0.128 ns, TNS -0.3 ns at fast

The antenna repair then ran for 45 minutes in its first check without a
message. A stack sample showed it inside the antenna checker, and the check
of ``scan_en`` alone took 110 s on a development layout where that net had
1,978 loads. In run 4 the scan enable port drove all 8,945 scan flops
directly, because case analysis holds it constant in both modes and the
placement repair leaves constant nets alone. B3 was stopped, and
``flow/cts.tcl`` now buffers the scan enable first, as a tree of ``buf_8``
cells with at most 24 loads on a net (512, 32, 2 and 1 buffers by level).
