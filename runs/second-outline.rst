Runs N1 and N2, and repair on extracted routes
==============================================

Runs N1 and N2 take the outline of 4,035 by 1,834 um (run P2's floorplan) with
the synthesis changes of ``rtl-check.rst``. Both start from the RTL. Run B4's
detailed route was used to build and try the repair on extracted routes
before N2 reached it.

Run N1: butterfly logic in the issue gap
----------------------------------------

N1 synthesized register arrays per word (98,206 cells). It placed at
-0.193 ns and repaired to +0.019 ns after the clock tree on placement
parasitics, but the global route's parasitics gave -20.5 ns, and the repair
there left -13.5 ns::

  [global_route] global route: setup WNS -20.461 ns, TNS -651.4 ns at slow
  [global_route] after antenna repair: setup WNS -13.509 ns, TNS -159.3 ns at slow

The worst path ran through the butterfly's twiddle product, with an
``xor2_1`` taking 10.52 ns and an ``or3_1`` 3.92 ns. Those cells stood at
x = 2,339 to 2,353 um, y = 240 to 333 um, deep in the bottom half of the
120 um issue gap between banks 0 and 1, where the placer had put butterfly
logic. Their nets left the gap by long detours, and the path ended through
five ``buf_16`` wire buffers along the bottom outer channel. The routing
layers had no overflow (met1 23%, met2 18%, met3 16%, met4 8%).

The issue gap holds the issue logic only next to the middle channel, where
the banks' read-address pins stand. N2's floorplan adds a soft blockage over
each wide gap except its 120 um next to the middle channel, seven soft
blockages in all. N1 was stopped.

Run N2
------

N2 keeps every flop in synthesis (98,309 cells, 9,015 flops) and has the new
blockages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - TNS (ns)
     - Hold WNS at ff (ns)
   * - detailed placement (placement parasitics, ideal clocks)
     - -0.125
     - -0.6
     - 0.058
   * - clock tree and repair (placement parasitics)
     - +0.064
     - 0.0
     - 0.042
   * - global route (route parasitics), before repair
     - -7.044
     - -423.6
     - 0.022
   * - after repair and antenna repair
     - -0.676
     - -7.5
     - 0.053

The floorplan check and the early sign-off pass on N2's placed database
(utilization 45.3%). The detailed route, once and without antenna rounds,
took about 70 minutes at 8 threads and ended with no violation (48,601 after
the first iteration) and 165 nets over the antenna rule. Extracted with the
kit's rules, the repair stage's first report read::

  [repair_routed] extracted: setup WNS -1.120 ns, TNS -7.4 ns at slow; hold WNS 0.019 ns,
                  TNS 0.0 ns at fast; 2008 slew and capacitance misses

The worst path is again the butterfly's twiddle product, from
``g_slot[2].quadrant_2[1]`` to ``g_slot[2].turned_real[17]``, about 30 gates
deep, launched 0.43 ns later than it is captured. No port register came more
than 0.46 ns after the mean. The repair added 172 cells and resized or moved
223, and by its own estimate left +0.028 ns of setup and +0.100 ns of hold.
After antenna repair on the new global route (311 diodes, 35 nets still over
on the global route) the whole design was routed again in about 70 minutes,
to no violation, but the stage then stopped::

  [ERROR ODB-0269] Unable to open $report_dir/$name.drc to write markers

The route command had been passed to ``tee`` in braces, so its marker path was
never substituted, and the routed database was not written. The stage now
passes the command as a list and was run again at 12 threads, with no
antenna round after its full route.

Repair on extracted routes
--------------------------

On run B4 the flow's own estimate after the global route missed most of what
sign-off found (setup -0.377 ns against -0.575 ns, 193 slew misses against
2,041). The flow now extracts the routed design at the slow and fast corners
with the kit's worst and best rules (``flow/extract.tcl``), and the stage
``flow/repair_routed.tcl`` repairs on those parasitics. On B4's detailed
route its first report equalled sign-off's::

  [repair_routed] extracted: setup WNS -0.575 ns, TNS -3.8 ns at slow; hold WNS -0.033 ns,
                  TNS -0.0 ns at fast; 2270 slew and capacitance misses

2,270 is sign-off's 2,041 slew and 229 capacitance misses. The stage moved
the core reset synchronizer to a nearby leaf (its clock came 0.534 ns after
the mean), buffered the scan enable at its port, and added 195 cells and
resized or moved 201.

Routing the changes incrementally failed: the router stopped on pins without
an access point (DRT-1231) about eight minutes into each attempt, on new
buffers and on unchanged cells near them (``load_slew1529``,
``clkbuf_leaf_172_core_clk_regs``, a butterfly gate), although its pin
access step had found a point for every pin. Dropping the wires around each
such cell, and then padding new cells by a site, only moved the failure to
other pins. The stage now routes once incrementally and, on that failure,
drops every signal wire and routes the whole design along the incremental
global route's guides.

The repeat, at 12 threads, added the same 172 cells and resized or moved the
same 223, inserted 311 diodes on the new global route, routed the whole
design in 74 minutes to no violation, and left 77 nets over the antenna rule.
Utilization on the routed layout is 46.49% (``scripts/check_layout.tcl``),
and the scan flush through all eight chains passes on it.

Sign-off of run N2
------------------

The whole ``signoff run signoff/wakerobin_eq.toml --record`` on N2's final
database (commit 342ebe0's testbench, the flow of 7b7f5f8):

.. list-table::
   :header-rows: 1

   * - Check
     - Run B4
     - Run N2
   * - setup at ss_100C_1v60
     - -0.575 ns, 21 endpoints
     - -4.824 ns, 19 endpoints, -73.3 ns in all
   * - hold at every corner
     - -0.064 ns at tt, one endpoint
     - pass
   * - slew at ss / capacitance at ss
     - 2,041 / 229 pins over
     - 267 / 53 pins over
   * - clock slew at tt, port skew
     - 4 pins at 178 ps; 0.534 ns
     - pass
   * - RTL-to-final check
     - 3,417 registers unproved
     - pass
   * - antennas
     - pass
     - 77 nets over
   * - utilization
     - 52.16%
     - 46.49%
   * - DRC, LVS, IR drop, power
     - pass, pass, pass, 127.1 mW
     - pass, pass, pass, 128.7 mW

The run ended ``SIGNOFF FAIL``. Besides the misses above, its clock, hold and
RTL-to-final checks failed because run B4's pending rows for them had no miss
left under them; those rows were removed.

Nearly all of N2's setup miss is one net. ``u_fft_butterfly/_23615_``, a
``nor2_2`` in the twiddle product, drives 258 fF, with a slew of 4.3 ns::

  2    0.26    4.32    3.34   15.23 ^ u_fft_butterfly/_23615_/Y (sky130_fd_sc_hd__nor2_2)
  5    0.24    0.41    1.47   16.70 ^ u_fft_butterfly/wire603/X (sky130_fd_sc_hd__clkbuf_16)

The repair had reported +0.028 ns for this path. It timed every net that it
changed without wire (``EST-0027: no estimated parasitics. Using wire load
models``), so a buffer that it placed far from its driver looked free, and the
full route that followed drew the net at its true length. The next step is a
second round on the new extraction, with the changed nets estimated from the
incremental global route, and, for the path itself (about 30 gates), the RTL
restructure noted in the README.
