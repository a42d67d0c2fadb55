Clock tree with the SRAM gates: trials V5a to V5n
=================================================

Run W4 (commit dff8bae, the RTL with the 17 register gates and the 18
SRAM port gates) built its tree with the tree stage of that commit and
reached the global route at -0.744 ns of setup at ss after repair, against
-0.263 ns on run W1 (release 1.0's flow). Its tree stage's report showed
two causes:

- Three SRAM port gates stood where the placer left them, 550 to 1,000 um
  from their macro pins (``u_tap_store/u_port1_gate`` at x = 1,198 um,
  y = 911 um, its pin at 1,492 and 1,663). Their pins saw up to 4.6 ns of
  slew at ss, and ``u_tap_store`` ``clk1`` came 2.768 ns after its capture
  registers.
- The builder hangs the 17 register gates and the ungated registers on one
  top tree, and balances them with chains of ``delaybuf_*`` buffers
  (``CTS-0036``: 35 on ``core_clk``), coarsely. The ungated registers sat
  behind six of them. At ss the branches' mean arrivals ran from 5.730 ns
  (the bin unit's gate, behind no chain) to 7.252 ns (the bank switch's
  reorder gate), and the worst path at the global route ran from a
  butterfly register clocked at 7.18 ns to one clocked at 5.35 ns.

Every trial below starts from W4's detailed placement, with the tree stage
changed as listed, and runs the tree, its repair and the global route with
the committed scripts at 4 threads. Arrivals are the flow's placement
estimates at ss from the tree stage's report (``build/logs/cts.log``).
The port register columns give the earliest and latest register on a
port path against the clock's mean, as the stage's own report of the
trial gave it: the late arrival against the mean of all ``core_clk``
clock pins, macros and gates included, both with the 5% derate. The setup
figures are the flow's worst slack at ss after the tree's repair (RT) and
after the global route's repair and antenna step (GR).

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage
     - Ungated (ns)
     - Gated means (ns)
     - Port registers (ns)
     - RT (ns)
     - GR (ns)
   * - W4
     - commit dff8bae
     - 5.880 to 6.969
     - 5.730 to 7.252
     - not reported
     - -0.313
     - -0.744
   * - V5a
     - SRAM gates beside their pins
     - 5.880 to 7.110
     - 5.730 to 7.252
     - not reported
     - -0.312
     - -0.438
   * - V5b
     - V5a with release 1.0's tree settings
     - 6.238 to 7.134
     - 5.732 to 7.299
     - not reported
     - -0.398
     - -0.653
   * - V5c
     - V5a, delay buffers taken out of late branches
     - 4.981 to 6.211
     - 5.730 to 7.035
     - -1.00 to +0.76
     - -0.369
     - -0.244
   * - V5d
     - V5b with the same
     - 5.339 to 6.236
     - 5.732 to 7.083
     - -0.44 to +0.84
     - -0.667
     - -0.443
   * - V5h
     - V5c, delay put in early branches, port registers on other leaves
       or behind a ``clkbuf_4``
     - 5.010 to 6.507
     - 5.983 to 6.837
     - -0.23 to +0.50
     - -0.327
     - -0.450
   * - V5j
     - V5h, late gates hung higher on their own chain
     - 5.010 to 6.507
     - 5.699 to 6.642
     - -0.28 to +0.56
     - -0.362
     - -0.357
   * - V5m
     - V5c, gates early or late hung on any net of the ungated tree
       within 300 um, in three passes, no delay put in
     - 5.001 to 6.386
     - 5.415 to 6.739
     - -0.56 to +0.75
     - not run
     - not run
   * - V5n
     - V5m with the gates hung after the buffers' sizing, then the port
       registers, then sizing again
     - 4.980 to 6.211
     - 5.731 to 6.482
     - -0.33 to +0.44
     - -0.489
     - stopped
   * - V5o
     - V5n, port registers only onto leaves driven from within 120 um
     - 5.070 to 6.211
     - 5.731 to 6.482
     - -0.39 to +0.48
     - -0.492
     - stopped
   * - V5p
     - V5o, each gate judged by its registers on port paths where it has
       any (committed)
     - 5.070 to 6.211
     - 5.555 to 6.482
     - -0.35 to +0.43
     - -0.400
     - -0.507 (-0.192 before the antenna step)

V5a placed each SRAM port gate just outside its macro's halo, level with
the pin, as a ``sdlclkp_4``, and hung its clock input on the branch of the
capture registers' leaf in place of the twin buffer: every SRAM pin came
within 0.21 ns of its capture registers. On its global route the workload
power was 95.963 mW (``make power`` at the global route: clock network
17.375, registers 14.346, combinational logic 17.086, macros 47.155),
against 128.912 mW on W1's global route.

V5c took out of each late branch the delay buffers that served only late
branches: 14 of 30 on ``core_clk``. Its global route met the release 1.0
level (-0.244 ns, 0 overflow), but sign-off holds every register on a
port path to 0.5 ns of the clock's mean at every corner, and V5c's output
words (``u_eq_out/words``, behind the output unit's gate) came 0.76 ns late
and the chip input's first registers 1.00 ns early.

The later trials moved the port registers towards the mean, at a cost in
setup of 0.1 to 0.2 ns at the global route. Moving a gate or a register
onto another net changes that net's delay for all its loads, so a greedy
pass overshoots: in V5m the chip input's gates, hung on nets that then took
other gates too, came out 0.75 ns late.

V5n moved port registers onto leaves up to 400 um away; the leaves' wires
spread, and 291 clock pins came over 0.2 ns of slew at ss (up to 0.339 ns
on a leaf of 23 registers), against 0.244 ns at most in V5c. V5o kept the
moves within 120 um and came back to 0.244 ns. In V5o the output words'
gate was still judged by the mean of all 128 of its registers, and the
LLR registers behind the soft mapper's gate, 422 registers of which 50 are
on port paths, came 0.48 ns late; V5p judges each gate by its port
registers where it has any.

The tree stage committed with this record is V5p's. Its own report, which
takes the mean as sign-off does (``mean_clock_arrival``, midway between
early and late, macros and gates left out) and the late arrival divided by
the 5% derate, gives for V5p's tree at ss::

    core_clk: 624 registers on port paths, mean 5.539 ns at slow,
      earliest -0.336 ns (u_tap_in/beat[3]), latest +0.417 ns (u_eq_out/words[0][26])
    hclk: 183 registers on port paths, mean 2.309 ns at slow,
      earliest -0.130 ns (u_regs/irq_status[1]), latest +0.130 ns (u_regs/shown_engine_cycles[2])

and, measured the same way at ff, -0.127 to +0.192 ns on ``core_clk``.
These are placement estimates; sign-off judges the extracted layout. The
SRAM clock pins came -0.198 to +0.204 ns from their capture registers'
mean at ss, and the worst clock pin slew at ss was 0.250 ns (the
butterfly's gate), 0.244 ns on the ungated registers.

Trial V5r moved only gates that hold at least eight registers on port
paths, so that gates without them keep their branch's skew to their
neighbours. One gate moved, the mean came 0.16 ns later, and the output
words came +0.528 ns from it at ss, over sign-off's 0.5 ns; the trial was
stopped after the tree.

On V5p's global route the flow's repair reached -0.192 ns, and its
antenna step -0.507 ns: the worst path then runs inside the butterfly,
from ``g_slot[2].p1_2[8]`` clocked at 6.54 ns to ``g_slot[2].turned_real[17]``
clocked at 4.72 ns. The butterfly's gate was one of those hung earlier.

The workload power on V5p's global route (``make power`` with
``POWER_STAGE=global_route``, 100% of 339,216 pins annotated from the
workload's activity) is 95.525 mW: clock network 17.113, registers 14.395,
combinational logic 16.862, macros 47.155 (their Liberty power and the
specification's 4 mW a macro), leakage 0.0004. On W1's global route, with
release 1.0's RTL and tree, the same report gave 128.912 mW.

V5p's global route was routed in detail in a scratch build (``make`` of
the repair round's database from V5p's global route, 12 threads), to see
the router on the gated design before a release run. Its violations after
each of the first eight iterations were 80,174, 56,727, 51,931, 16,800,
6,898, 3,431, 2,264 and 1,736, against W1's 72,888, 50,584, 46,856,
13,666, 3,257, 1,136, 622 and 307 on release 1.0's design: the gated
design converges more slowly from the fifth iteration on. The ninth
iteration had run for over 15 minutes when this record was written, and
the route's end, its extraction and the repair rounds are not known.
