Clock tree and global route on run 3 (B1)
=========================================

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

The average use is 25%, so the 336 overflowing edges are local hot spots. Their
cause had not been found when the session ended, and no repair on the routes'
parasitics, antenna repair or detailed route ran on the real design.
