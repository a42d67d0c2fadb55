Next outline (run P2)
=====================

Run B4 filled 52.2% of the first outline's core after routing
(``first-pass.rst``). Run P2 takes the same netlist (RTL of 90639fd) onto the
outline sized from it, 4,035 by 1,834 um, with the flow of 8682f02:

- The extra 109 um of height goes to the middle channel (549.5 to 659.9 um),
  where B4's logic stood densest and its detailed route began with 44,585
  met1 shorts.
- The three narrow column gaps grow from 55 to 100 um, and the east margin
  from 29 to 134 um. The issue gap stays at 120 um.
- The placement density falls from 0.60 to 0.55, to spread the middle
  channel's cells over the added room.

.. list-table::
   :header-rows: 1

   * - Stage
     - B4 (first outline)
     - P2 (next outline)
   * - Placed, setup WNS / TNS at ss (ns)
     - -0.17 / -1.3 (run 4)
     - -0.237 / -1.0
   * - Placed utilization
     - 51%
     - 45%
   * - After the tree and repair, setup / hold (ns)
     - +0.052 / +0.037
     - +0.044 / +0.035
   * - Global route, met1 / met2 / met3 / met4 use
     - 25.7 / 20.2 / 20.6 / 8.1%, no overflow
     - 22.5 / 17.8 / 15.6 / 7.3%, no overflow
   * - After antenna repair at global route, setup WNS / TNS (ns)
     - -0.377 / -4.5
     - -0.514 / -4.0
   * - Detailed route, violations after the first iteration
     - 80,351
     - 48,569

The floorplan check and the early sign-off (``signoff run --early`` on the
placed database) pass on P2. Its detailed route was still running at 4
threads when this was written, so it has no routed figures yet. Setup at
global route is 0.14 ns worse than B4's, from longer wires around the wider
gaps. Note that B4's global-route figure (-0.377 ns) was 0.2 ns better than
its sign-off figure (-0.575 ns), so P2's routed result may be worse still.
