Wire estimates calibrated on run N2
===================================

Run N2 (flow of e22d21f) met setup by +0.064 ns on placement parasitics after
the clock tree, read -7.044 ns on the global route's estimate before the
repair there, and -1.120 ns on its extracted detailed route. Both estimates
then came from the platform's ``setRC.tcl``, one set of values for every
corner. This record compares them with N2's extraction (the kit's OpenRCX
max rules at ss, min rules at ff, the process's via resistances) and derives
the values that ``flow/settings.tcl`` now holds.

Three N2 databases were timed at the slow corner with the ``func``
constraints and propagated clocks: ``repair_timing.odb`` on placement
parasitics, ``global_route.odb`` on global-route parasitics and
``detail_route.odb`` on its two SPEF files. Because the repair on the global
routes changes the netlist, ``detail_route.odb`` was also timed on placement
parasitics, which gives the placement estimate on exactly the extracted
netlist. For the net-by-net comparison each estimate was written as SPEF
(``estimate_parasitics -spef_file``) and compared with the extracted SPEF over
all 102,674 nets, with each net's length per layer from ``report_wire_length``
on the global and detailed routes.

Net by net
----------

The table gives the estimate's total over the nets divided by the
extraction's, for capacitance (C) and for the sum of the resistors (R).
"Long" nets have a Steiner length of 100 um or more. A net's layer is the one
that carries most of its detailed route.

.. list-table::
   :header-rows: 1

   * - Nets
     - Corner
     - Placement C, before / after
     - Placement R, before / after
     - Global route C, before / after
     - Global route R, before / after
   * - 100,989 signal
     - ss
     - 0.82 / 1.01
     - 0.65 / 0.78
     - 1.08 / 1.09
     - 1.01 / 1.33
   * - 100,989 signal
     - ff
     - 1.01 / 1.02
     - 0.84 / 0.75
     - 1.33 / 1.14
     - 1.31 / 1.34
   * - 9,308 long signal
     - ss
     - 0.81 / 1.00
     - 0.69 / 1.06
     - 0.94 / 0.97
     - 0.78 / 1.12
   * - 9,308 long signal
     - ff
     - 0.98 / 1.00
     - 0.99 / 1.09
     - 1.15 / 1.00
     - 1.11 / 1.14
   * - 3,236 long, mostly met1
     - ss
     - 0.87 / 1.08
     - 0.53 / 0.77
     - 0.99 / 0.95
     - 0.77 / 1.13
   * - 2,526 long, mostly met2
     - ss
     - 0.84 / 1.04
     - 0.54 / 0.79
     - 0.93 / 0.97
     - 0.77 / 1.13
   * - 2,875 long, mostly met3
     - ss
     - 0.76 / 0.94
     - 1.17 / 1.94
     - 0.97 / 0.97
     - 0.81 / 1.11
   * - 671 long, mostly met4
     - ss
     - 0.74 / 0.91
     - 1.29 / 2.22
     - 0.80 / 0.98
     - 0.77 / 1.09
   * - 1,685 clock
     - ss
     - 0.99 / 1.09
     - 0.58 / 0.86
     - 1.07 / 1.12
     - 0.98 / 1.29
   * - 1,685 clock
     - ff
     - 1.20 / 1.09
     - 0.74 / 0.84
     - 1.31 / 1.16
     - 1.27 / 1.31

Causes
------

``setRC.tcl`` gives met1 and met2 0.893 ohm/um and met3 and met4
0.157 ohm/um at every corner. The kit's rules give 1.665 and 0.232 ohm/um at
ss and 0.937 and 0.127 ohm/um at ff, and a fit of the extracted resistance to
each net's routed length per layer returns the same values (1.668, 1.655,
0.222, 0.215 ohm/um at ss). The extracted resistance at ss was therefore up to
1.9 times the estimate, while its capacitance (0.16 to 0.21 fF/um) was close
to ``setRC.tcl``'s except on met4 (0.205 against 0.148 fF/um). At ff the
extraction has 19% less capacitance than at ss, which one set of values
cannot follow.

Via resistance is the same in both. ``setRC.tcl`` has 0.38 ohm for via3 and
0.006 ohm for via4 where the extraction uses 3.41 and 0.38 ohm. The
placement estimate has no vias at all, and the fit gives about 4.7 ohm per
via and 4.9 ohm per pin, so short nets extract at 5.8 ohm per Steiner um.
Those nets are too short for it to matter.

The global router's lengths are 1.33 times the detailed routes' in all
(1.92 times on nets under 20 um, 1.10 times over 500 um), nearly all of it on
met1 and met2, so its layer assignment puts more wire low than the detailed
router does. That made its total capacitance look right with ``setRC.tcl``
and hid the missing resistance.

Detours decide the rest. Over the long nets the detailed route is 1.03 times
the Steiner length at the median, 1.18 at the 95th percentile and 2.0 at the
99th, and the worst are 3 to 3.8 times. These are the butterfly nets between
its cells in the bottom outer channel (y = 100 to 160 um) and those in the
middle channel (y = 600 to 715 um), which the Steiner tree takes straight
across bank 1 (x = 2,424 to 3,108 um) and the router takes around it. Four of
them lie on the worst path, the nets driven by ``load_slew1398``,
``_23388_``, ``load_slew1059`` and ``wire603`` in ``u_fft_butterfly``, with
Steiner lengths of 469 to 684 um and routes of 1,218 to 1,603 um. The global route sees those detours and the
placement estimate cannot, whatever its values.

The 5% net derate and the 10% SRAM derate apply to all three parasitics
alike, so they do not part the estimates. The clock estimates were close in
capacitance but low in resistance. On the routed netlist the placement
estimate put the worst path's clock 0.12 to 0.15 ns early at both ends, and
the error largely cancelled in skew.

Calibration
-----------

The layer values serve ``estimate_parasitics -global_routing``. Resistance is
the rules' value for a minimum-width wire at each corner, and capacitance is
the per-layer fit of the extracted capacitance to the detailed routes'
lengths. The via values are the extraction's. The wire values serve the
placement estimate. They are the extracted totals over the long nets divided
by their Steiner length, so they take in the usual layer mix, vias and the
median detour. Clock nets get their own values, from the clock nets over
100 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``setRC.tcl`` (ohm/um, fF/um)
     - ss (ohm/um, fF/um)
     - ff (ohm/um, fF/um)
   * - met1
     - 0.893, 0.172
     - 1.665, 0.159
     - 0.937, 0.140
   * - met2
     - 0.893, 0.136
     - 1.665, 0.157
     - 0.937, 0.129
   * - met3
     - 0.157, 0.215
     - 0.232, 0.210
     - 0.127, 0.176
   * - met4
     - 0.157, 0.148
     - 0.232, 0.205
     - 0.127, 0.171
   * - signal wire (placement)
     - as met1
     - 1.69, 0.213
     - 1.18, 0.175
   * - clock wire (placement)
     - as met3
     - 1.36, 0.214
     - 1.01, 0.177

Vias are 9.3 ohm (mcon), 4.5 ohm (via), 3.41 ohm (via2 and via3) and
0.38 ohm (via4) at both corners.

Slack at the 20 worst endpoints
-------------------------------

The endpoints are the 20 worst setup endpoints of N2's extraction, all in
``u_fft_butterfly/g_slot[2]`` (the ``$_DFF_P_/D`` pins). Every column is
an N2 database. The routed-netlist columns time ``detail_route.odb`` on
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Extracted
     - Placement, setRC
     - Placement, calibrated
     - Global route, setRC
     - Global route, calibrated
     - Routed netlist, placement, setRC
     - Routed netlist, placement, calibrated
   * - ``turned_real[17]``
     - -1.120
     - +0.158
     - -0.857
     - -0.676
     - -1.137
     - +0.839
     - -0.035
   * - ``turned_real[18]``
     - -0.829
     - +0.238
     - -0.710
     - -0.363
     - -0.833
     - +1.192
     - +0.443
   * - ``turned_real[15]``
     - -0.780
     - +0.460
     - -0.527
     - -0.281
     - -0.746
     - +1.143
     - +0.300
   * - ``turned_real[13]``
     - -0.745
     - +0.545
     - -0.405
     - -0.189
     - -0.660
     - +1.233
     - +0.381
   * - ``minus_1[7]``
     - -0.677
     - +1.094
     - +0.205
     - -0.126
     - -0.550
     - +1.211
     - +0.265
   * - ``turned_real[11]``
     - -0.535
     - +0.758
     - -0.220
     - +0.042
     - -0.424
     - +1.429
     - +0.590
   * - ``turned_real[16]``
     - -0.534
     - +0.483
     - -0.443
     - -0.083
     - -0.548
     - +1.487
     - +0.759
   * - ``turned_imag[18]``
     - -0.298
     - +0.942
     - -0.215
     - +0.059
     - -0.195
     - +1.343
     - +0.467
   * - ``turned_real[14]``
     - -0.286
     - +0.730
     - -0.195
     - +0.260
     - -0.209
     - +1.738
     - +1.009
   * - ``turned_real[9]``
     - -0.285
     - +1.003
     - +0.080
     - +0.269
     - -0.204
     - +1.670
     - +0.841
   * - ``minus_1[2]``
     - -0.274
     - +0.608
     - -0.265
     - +0.217
     - -0.022
     - +0.746
     - -0.080
   * - ``minus_1[3]``
     - -0.227
     - +0.314
     - -0.731
     - +0.268
     - -0.043
     - +0.982
     - +0.103
   * - ``minus_1[5]``
     - -0.173
     - +1.439
     - +0.538
     - +0.282
     - +0.047
     - +1.546
     - +0.550
   * - ``plus_1[0]``
     - -0.150
     - +0.552
     - -0.431
     - +0.365
     - +0.096
     - +0.853
     - -0.126
   * - ``minus_1[0]``
     - -0.148
     - +0.556
     - -0.427
     - +0.367
     - +0.098
     - +0.855
     - -0.124
   * - ``minus_1[10]``
     - -0.114
     - +0.717
     - -0.260
     - +0.458
     - +0.095
     - +1.399
     - +0.518
   * - ``turned_imag[17]``
     - -0.113
     - +0.862
     - -0.349
     - -0.015
     - -0.180
     - +1.226
     - +0.315
   * - ``turned_real[7]``
     - -0.056
     - +1.354
     - +0.455
     - +0.416
     - -0.055
     - +1.862
     - +1.055
   * - ``plus_1[10]``
     - -0.037
     - +0.750
     - -0.140
     - +0.647
     - +0.440
     - +0.907
     - +0.019
   * - ``turned_real[12]``
     - -0.024
     - +0.928
     - -0.001
     - +0.516
     - +0.033
     - +1.969
     - +1.240

Against the extraction, the calibrated global-route estimate gives a WNS of
-1.137 ns for -1.120 ns and a TNS of -7.5 ns for -7.4 ns. Its error at the 20
endpoints averages +0.12 ns (optimistic), and 12 of them are within 0.112 ns,
which is 10% of the extracted WNS. The largest miss is +0.48 ns at
``plus_1[10]``. With ``setRC.tcl`` the same database read -0.676 ns, and only
one endpoint was within 0.112 ns.

The placement estimate is not within 10% and cannot be made so by its
values. On the routed netlist its mean error falls from +1.65 to +0.80 ns,
and what is left is the detours around bank 1. On ``repair_timing.odb`` it
now reads -1.039 ns where it read +0.062 ns, so the repair after the tree
sees most of what the global route used to find. Paths that cross a macro are
judged correctly only from the global route on, until the placement keeps
the butterfly's cells out of the outer channel under bank 1.

Long wires
----------

With the calibrated estimates alone (run E1 below), ``repair_design`` after
the tree found 358 slew and 142 capacitance misses where N2's found 8 and 22,
and inserted 246 buffers. Of the nets that reach an SRAM pin, 96 over 300 um
(half-perimeter) were driven straight by a flop or gate on N2's
``repair_timing.odb``, and 38 still were on E1's, some over 700 um. Under the
placement estimate each of those was within its limits, but routes to the
SRAM pins run up to twice the Steiner length. On N2's extraction such a net
(``bank_port0_write_data[46]``, a 1x flop with 434 um of Steiner length and
999 um of route) reached 3.87 ns at bank 1's ``din0[14]``.

Both repair steps, after the tree and on the global routes, now run
``repair_design -max_wire_length 440``. A 1x scan flop (``sdfxtp_1``), the
weakest driver of those buses, reaches the 1.5 ns transition limit at ss on
103 fF. Less the SRAM pin (6.9 fF) and two antenna diodes (1 fF each), that
leaves 440 um at 0.213 fF/um. The delay-optimal repeater spacing with these
values is about 1,080 um at ss (the buffers' 0.21 ns intrinsic delay), and
the resizer's own limit from the 1.5 ns transition is 2,025 um, so neither
would have buffered these nets.

Stage runs
----------

Runs E1 and E2 took N2's ``cts.odb`` through ``flow/repair_timing.tcl`` and
``flow/global_route.tcl`` with 4 threads, E1 with the calibrated estimates
alone and E2 with the 440 um limit too (flow of 156a854). The repair after the
tree took 3.5 minutes in E2 and the global-route stage 13 minutes, with no
overflow. E2's long-wire repair inserted 1,781 buffers in 1,562 nets after
the tree and 759 in 472 nets on the global routes, and its utilization after
the tree is 47% (N2's 46%). The last row is each stage's final database timed
with the calibrated global-route estimate, and the misses are its slew and
capacitance violations there.

.. list-table::
   :header-rows: 1

   * - Step (setup WNS at ss, ns)
     - N2
     - E1
     - E2
   * - before repair after the tree (placement)
     - -3.117
     - -5.182
     - -5.182
   * - after repair after the tree (placement)
     - +0.064
     - -0.012
     - -0.332
   * - global route, before repair
     - -7.044
     - -3.857
     - -4.765
   * - after repair on the global routes
     - -0.742
     - -0.858
     - -0.788
   * - after antenna repair
     - -0.676
     - -0.941
     - -0.751
   * - final database, calibrated global-route estimate
     - -1.137
     - -0.941
     - -0.751
   * - slew and capacitance misses there
     - 1,514
     - 992
     - 261

N2's own figures used ``setRC.tcl``, E1's and E2's the calibrated values. The
gap between the placement estimate at the end of the first stage and the
global route before repair fell from 7.1 ns to 3.8 ns (E1) and 4.4 ns (E2),
and what is left is again the butterfly's detours around bank 1. E2 ends
0.33 ns short after the tree because legalizing its 1,781 new buffers moved
cells on the butterfly's worst path (it read +0.051 ns before
``detailed_placement``). Of E2's 261 misses, 145 are antenna diodes, 30 are
SRAM pins (25 of them ``dout`` pins over their 0.03 pF limit) and 86 are
flop and gate pins, 61 of which miss by more than 0.05. E2's slack at N2's 20 endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - N2 extracted
     - N2 placement, setRC
     - N2 global route, setRC
     - E2 placement
     - E2 global route
   * - ``turned_real[17]``
     - -1.120
     - +0.158
     - -0.676
     - -0.227
     - -0.751
   * - ``turned_real[18]``
     - -0.829
     - +0.238
     - -0.363
     - -0.222
     - -0.590
   * - ``turned_real[15]``
     - -0.780
     - +0.460
     - -0.281
     - +0.121
     - -0.454
   * - ``turned_real[13]``
     - -0.745
     - +0.545
     - -0.189
     - +0.185
     - -0.346
   * - ``minus_1[7]``
     - -0.677
     - +1.094
     - -0.126
     - +0.063
     - +0.181
   * - ``turned_real[11]``
     - -0.535
     - +0.758
     - +0.042
     - +0.425
     - -0.177
   * - ``turned_real[16]``
     - -0.534
     - +0.483
     - -0.083
     - +0.093
     - -0.518
   * - ``turned_imag[18]``
     - -0.298
     - +0.942
     - +0.059
     - -0.267
     - -0.175
   * - ``turned_real[14]``
     - -0.286
     - +0.730
     - +0.260
     - +0.352
     - -0.239
   * - ``turned_real[9]``
     - -0.285
     - +1.003
     - +0.269
     - +0.670
     - -0.292
   * - ``minus_1[2]``
     - -0.274
     - +0.608
     - +0.217
     - +0.281
     - +0.140
   * - ``minus_1[3]``
     - -0.227
     - +0.314
     - +0.268
     - -0.220
     - +0.129
   * - ``minus_1[5]``
     - -0.173
     - +1.439
     - +0.282
     - +0.256
     - +0.158
   * - ``plus_1[0]``
     - -0.150
     - +0.552
     - +0.365
     - -0.332
     - -0.102
   * - ``minus_1[0]``
     - -0.148
     - +0.556
     - +0.367
     - -0.330
     - -0.101
   * - ``minus_1[10]``
     - -0.114
     - +0.717
     - +0.458
     - +1.085
     - +0.338
   * - ``turned_imag[17]``
     - -0.113
     - +0.862
     - -0.015
     - -0.062
     - -0.083
   * - ``turned_real[7]``
     - -0.056
     - +1.354
     - +0.416
     - +0.861
     - -0.081
   * - ``plus_1[10]``
     - -0.037
     - +0.750
     - +0.647
     - +0.299
     - -0.038
   * - ``turned_real[12]``
     - -0.024
     - +0.928
     - +0.516
     - +0.564
     - +0.143

Not checked
-----------

E1 and E2 were not routed in detail or extracted (about 70 minutes at 8
threads), so their slack after routing is not known. The detailed route of
E2's ``global_route.odb`` followed by ``flow/extract.tcl`` would show whether
the calibrated estimate holds on a new netlist and whether the slew and
capacitance misses after extraction fall from N2's 2,008. The fast corner was
calibrated from the same nets, but hold was only looked at through the
stages' own reports (E2 +0.036 ns after antenna repair). The estimate values
were derived from one routed run, and the stages before the tree (global and
detailed placement, clock tree) also use them now but were not run again.
