Long-wire repair on SRAM, port and slow nets
============================================

Run R11's routed block fills 47.42% of the core, within the outline's
46% +/- 1 but 0.62 points above the 46.8% wanted for margin. Most of the
growth after the clock tree came from the 440 um long-wire rule of
``repair_design``, which was derived for the SRAM buses but applied to every
net. The rule now applies only to nets that reach an SRAM input or a port,
or whose slew is over 1.0 ns.

Cause
-----

The repair after R11's tree found few electrical misses and many long wires:

::

  [INFO RSZ-0034] Found 24 slew violations.
  [INFO RSZ-0036] Found 23 capacitance violations.
  [INFO RSZ-0037] Found 1749 long wires.
  [INFO RSZ-0038] Inserted 2440 buffers in 1782 nets.

R11's ``cts.odb`` and ``repair_timing.odb`` were timed at ss on the placement
estimate. Of the 1,825 nets with a half-perimeter over 440 um after the
tree, 75 reach an SRAM input, 1,324 are driven by an 8x to 16x buffer (most
of them repeaters of the slew repair at detailed placement) and 1,440 have a
slew under 0.75 ns. The repair added 2,361 repeaters named ``wire*``: 925
buf_16, 261 buf_12, 566 buf_8 and 591 buf_6. Their median output slew is
0.16 to 0.20 ns by size and the highest is 0.555 ns, against the 1.5 ns
limit. A typical one is ``u_bin_unit/wire7504``, a buf_16 with 8 loads on
91.5 fF at 0.163 ns and 2.93 ns of slack. The rule therefore buffered many
nets that needed no repeater, and the resizer then chose repeaters far
stronger than the limit needs.

The rule does matter where a net can pass the limit after routing. Routes to the SRAM pins run up to
twice their Steiner length, which the placement estimate cannot see (record
Wire estimates calibrated on run N2, section Long wires). A port is driven
from outside the block by the constraints' buf_2, which no repair can
resize. With the rule on SRAM nets alone (trial S below), ``s_tap_tuser[5]``
drove 184 fF at a 1.394 ns slew, just under the limit, and the tap input
path stayed at -0.131 ns after legalizing:

::

  Fanout   Cap    Slew   Delay    Time   Description
       2  0.184  1.394   1.106  12.378 ^ s_tap_tuser[5] (in)
       2  0.019  0.086   0.540  12.918 ^ input343/X (sky130_fd_sc_hd__buf_16)

Fix
---

Both repair stages now run a plain ``repair_design`` and then
``repair_long_wires`` (``flow/open.tcl``). It holds every net that neither
reaches an SRAM input, nor connects to a port, nor has a slew over
``long_wire_slew`` (1.0 ns, two thirds of the limit) at any pin, runs
``repair_design -max_wire_length 440`` and releases the held nets. After the
tree 96,683 nets are held and the rule finds 194 long wires. On the global
routes 98,254 are held and it finds 38.

The slew term was added after trial SP, which held the rule to SRAM and port nets
alone. SP's global route ended with 334 slew and capacitance misses on its
own estimate against R11's 132. Of them, 230 were antenna diodes on 12 long
nets, most driven by an ``o21ai_4`` or an ``inv_1`` and each carrying up to
27 diodes past the limit. With the slew term the count is 97.

Trials
------

Every trial took R11's ``cts.odb`` through ``flow/repair_timing.tcl`` with
4 threads, and the three marked with a global route went on through
``flow/global_route.tcl``. Utilization is that of
``scripts/check_layout.tcl`` (standard cells, taps and macros over the
core). Setup is the worst slack and total at ss, and hold the worst slack at
ff. "After repair" is the figure after the hold repair in the first stage
and after the repair on the global routes in the second.

.. list-table::
   :header-rows: 1

   * - Trial
     - Long-wire rule
     - After the tree's repair
     - Setup after repair (ns)
     - Setup after legalizing (ns)
     - Global route
     - Setup after repair (ns)
     - Setup after antenna repair (ns)
   * - R11
     - every net
     - 47.02%
     - +0.051, 0.0
     - -0.502, -2.8
     - 47.35%
     - -0.428, -2.3
     - -0.421, -2.5
   * - B
     - every net, repeaters up to buf_4
     - 46.62%
     - +0.051, 0.0
     - -0.622, -2.7
     - 46.85%
     - -0.459, -1.9
     - -0.284, -2.2
   * - B2
     - every net, repeaters up to buf_2
     - 46.55%
     - -0.185, -0.2
     - -0.551, -2.8
     - not run
     -
     -
   * - S
     - SRAM inputs
     - 46.39%
     - -0.105, -0.4
     - -0.132, -0.6
     - 46.67%
     - -0.141, -1.1
     - -0.507, -2.7
   * - H
     - SRAM inputs, slack under 1.0 ns
     - 46.46%
     - -0.281, -1.0
     - -0.519, -2.7
     - not run
     -
     -
   * - W
     - SRAM inputs, slew over 0.75 ns
     - 46.50%
     - -0.396, -0.4
     - -0.324, -0.7
     - not run
     -
     -
   * - W5
     - SRAM inputs, slew over 0.5 ns
     - 46.60%
     - -0.253, -0.3
     - -0.192, -0.6
     - not run
     -
     -
   * - WH
     - SRAM inputs, slew over 0.75 ns, slack under 1.0 ns
     - 46.56%
     - -0.281, -0.5
     - -0.515, -2.0
     - not run
     -
     -
   * - SP
     - SRAM inputs and ports
     - 46.39%
     - +0.050, 0.0
     - +0.035, 0.0
     - 46.67%
     - -0.188, -1.3
     - -0.507, -2.2
   * - SPW (flow)
     - SRAM inputs, ports, slew over 1.0 ns
     - 46.41%
     - +0.050, 0.0
     - +0.021, 0.0
     - 46.68%
     - -0.182, -1.2
     - -0.268, -1.6

Every trial repaired hold to +0.050 ns at the end of the first stage and
+0.037 ns after legalizing, as R11 did. After the global route's repair,
hold reads -0.010 ns (TNS 0.0) on R11, +0.018 ns on B, +0.037 ns on S and
SP, and -0.033 ns (TNS -0.2 ns) on SPW, whose hold repair there met its
margin before the legalization and the second route moved it. The slew and
capacitance misses on the global-route estimate after the second stage are
132 on R11, 334 on SP and 97 on SPW.

SP's global-route stage ends its repair 0.240 ns better than R11 in setup,
but the antenna repair then takes it to -0.507 ns on
``u_bin_unit/turned_12[0][33]``. That endpoint's last net is driven by an
``o21ai_4`` over about 465 um (1.32 ns of delay), which R11's rule had
buffered and SP's did not. SPW buffers it again.

Trials B and B2 keep the rule on every net and take the larger buffers out
of its choice. B saves 0.40 points after the tree where SP saves 0.63, and
it ends the global route's repair 0.031 ns below R11. B2's weaker repeaters
leave setup short after the tree. Trials H, W, W5 and WH give the rule to
nets whose slack or slew suggests a weak driver, and each left a clock-gate
enable path (``u_fft_butterfly`` or ``u_bin_unit``) short after the setup
repair. On that path an inverter drives 27 loads on 0.26 pF, which R11's
repeaters had split. Running the setup repair a second time on trial S
changed nothing. SP is S with the ports added, and SPW, the flow now, adds
the nets over 1.0 ns.

Not checked
-----------

The detailed route, extraction, antenna rounds and sign-off were not run,
so the routed utilization is estimated at 46.75% from SPW's global route
and R11's 0.07 points between global route and the final database. The
committed scripts were run again through both stages from R11's tree and
gave SPW's figures exactly (46.68%, the same stage reports). Setup after the tree's repair is
0.001 ns below R11's, because both runs stop at the repair's 0.05 ns
margin. Hold after the global route's repair is 0.023 ns below R11's.
