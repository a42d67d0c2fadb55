Run R1, the release run
=======================

Run R1 was to be the release run: one ``make signoff THREADS=10`` from a
clean checkout of commit e92fd27, with the restructured butterfly (commit
90bccc0, 97,588 cells after synthesis), the calibrated wire estimates and
the 440 um wire limit, and ``hresetn`` timed against ``hclk``. It did not
finish as one run.

- The make was stopped once the detailed route was written (03:44) and
  started again at commit 5bb67f4, so that only the last round of the repair
  on extracted routes would mend antennas. It rebuilt only what follows the
  detailed route.
- That repair stopped with DRT-1231 on ``u_regs/shown_cancel_done[4]``'s
  reset pin (``incremental-route.rst``). The stage was changed to clear the
  stuck flop's nets and try again (commit a311c9a, taken into the run as
  commit 767cbb5 on branch ``release-r1``), and the make was started a third
  time. The second attempt of the route, in the same session as the first,
  did not converge: from its ninth iteration it stayed at 19,539
  violations, and it was stopped after 40 minutes.
- To have a sign-off of this layout in the session, the detailed route
  itself was finished (fill, final views and GDS, ``flow/finish.tcl``) and
  signed off, without the repair on extracted routes and without antenna
  repair after the route. That sign-off is not recorded in
  ``runs/signoff.csv``, because no ``make signoff`` made the layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - TNS (ns)
     - Hold WNS at ff (ns)
     - Note
   * - detailed placement
     - -0.242
     - -2.0
     - -0.094
     - placement estimate
   * - clock tree, before its repair
     - -1.645
     - -32.5
     - -0.214
     - 102 branch ends split, 18 SRAM clock pins hung on twins
   * - after the tree's repair
     - -0.015
     - 0.0
     - 0.037
     - placement estimate
   * - global route, before its repair
     - -0.908
     - -36.0
     - -0.020
     - calibrated estimate; N2 read -7.044 here
   * - global route, after repair and antenna repair
     - -0.181
     - -1.3
     - 0.043
     - no overflow, 16.3% of the routing resources used
   * - detailed route, extracted
     - -0.130
     - -0.3
     - 0.026
     - 0 violations after 74 min at 10 threads; 873 slew and capacitance
       misses (N2: -1.120 ns, 2,008 misses); 130 antenna nets
   * - sign-off of the detailed route
     - -0.004
     - -0.004
     - pass
     - see below

Against run N2 the extracted setup slack before any routed repair improved
from -1.120 to -0.130 ns, and the misses of slew and capacitance fell from
2,008 to 873. The butterfly restructure removed N2's worst path, and the
calibrated estimates let the repairs before routing see what the routes
would cost.

Sign-off of the detailed route
------------------------------

``signoff run signoff/wakerobin_eq.toml -j 12`` in the checkout of branch
``release-r1`` (commit 767cbb5), on the final database, GDS and netlist that
``flow/finish.tcl`` and the GDS rule made from ``detail_route.odb``, and the
synthesized netlist of commit e92fd27's synthesis. Its lines::

    OPEN  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.003519 ns (at least 0), u_bin_unit/channel_stage[1][17]$_DFF_P_/Q to u_bin_unit/channel_sum_2[1][16]$_DFF_P_/D; 1 of 19828 endpoints miss
    OPEN  electrical   9 of 19 items passed
            fail slew/func/ss_100C_1v60: 771 pins over; worst u_fft_bank0/u_macro/din0[31] 3.428 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 102 pins over; worst u_bank_switch/bank_port0_write_data[31]$_DFFE_PP_/Q 184.4 fF (at most 107.1)
            fail capacitance/func/ff_n40C_1v95: 1 pins over; worst u_fft_bank1/u_macro/dout0[3] 28.63 fF (at most 27.56)
    OPEN  antenna      0 of 1 items passed
            fail nets: 130 nets break an antenna rule
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 151.43 ps (at most 150), u_chip_buffer1/port1_read_data[19]$_DFFE_PP_/CLK; 4 of 9009 pins over

Worst slack per mode and corner, from the sign-off's timing reports (ns;
TNS is 0 wherever the worst slack is positive, and -0.004 at func ss):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - ss_100C_1v60
     - -0.004
     - 0.247
   * - func
     - tt_025C_1v80
     - 2.455
     - 0.065
   * - func
     - ff_n40C_1v95
     - 3.441
     - 0.026
   * - shift
     - ss_100C_1v60
     - 5.719
     - 0.247
   * - shift
     - tt_025C_1v80
     - 7.954
     - 0.065
   * - shift
     - ff_n40C_1v95
     - 8.780
     - 0.026

Every other item passed: lock, design, size, bench (block period 2,976,
latencies 1,100 and 1,400, spreads 0), structure, coverage, equivalence,
crossings, mutants (27 of 30 and 17 of 20), the gate-level bench on the
synthesized and final netlists, grid, placement, macros, parasitics,
corners, hold at every corner in both modes, port skew, constraints,
exceptions, SDC, RTL-to-final, routing, power, IR drop (VDD 0.48%, VSS
0.47% of the supply), power (128.3 mW), LVS (11 of 11), DRC (3 of 3, SRAM
interiors being the kit's black boxes, density not checked) and the goals
(8 of 8, the die area among them). The ``record`` item failed, because
``runs/signoff.csv`` holds run N2's figures and this run was not recorded
(setup -0.004 against -4.824 ns, cell area 855,020 against 837,780 um2,
wire 4.14 against 4.38 m, 662 against 670 excepted endpoints). The verdict
line::

    SIGNOFF FAIL wakerobin_eq (not signed off): 25 passed; failed: clocks, record; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The slew and capacitance misses are those that the repair on extracted
routes exists to mend, on long SRAM data nets and bin-unit nets. The
capacitance miss at ff is an SRAM read-data pin, which the capture stage
that R1 was placed without would have shortened. The project's own checks
on the same database pass: ``scripts/check_layout.tcl`` (utilization
46.73%, outline, core_clk insertion 3.941 to 4.872 ns at ss, skew 0.931 ns)
and the scan flush through all eight chains, with a chain cut short
rejected (10 passed, 0 failed). The scan test's chain cut had to follow a
buffer that the repair put on chain 3's input, and the fixed script is the
one committed with this record.

The repair, routed in a new session
-----------------------------------

Once the route retry in a new session had been found
(``incremental-route.rst``), R1's repair was run again by hand with the
scripts that ``flow/repair_routed.tcl``, ``flow/route_changes.tcl`` and
``flow/clear_stuck.tcl`` became in commit cf1f994: the same repair (132
cells added, 103 resized or moved), attempt 1 stopped on the same pin,
6 + 116 nets were cleared, and attempt 2 routed with 0 violations. That
database was finished without antenna rounds and signed off in the same
way as the detailed route (``signoff run -j 10``, not recorded).

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 as routed
     - R1 after one repair round
   * - setup WNS at func ss (ns)
     - -0.004, 1 endpoint
     - -0.800, 4 endpoints, -1.657 in all
   * - hold WNS at ff, func and shift (ns)
     - 0.026
     - 0.044
   * - slew pins over at ss / tt
     - 771 / 6
     - 271 / 9
   * - capacitance pins over at ss / tt / ff
     - 102 / 5 / 1
     - 31 / 2 / 0
   * - clock pins over 150 ps at tt
     - 4 (151.4 ps)
     - 9 (155.6 ps)
   * - antenna nets
     - 130
     - 133
   * - IR drop VDD / VSS
     - 0.48% / 0.47%
     - 0.48% / 0.47%
   * - LVS
     - 11 of 11
     - 11 of 11
   * - DRC
     - 3 of 3
     - 3 of 3
   * - power (mW)
     - 128.3
     - 128.5
   * - verdict
     - SIGNOFF FAIL: 25 passed; failed: clocks, record; open: antenna, slack, electrical
     - the same

The round mended most slew and capacitance misses, but the nets that it made
were timed without wires, and their routes made new misses: the worst
setup path now runs through the bin unit, and ``u_bank_switch/_4780_``
drives 395.5 fF against 115.4. This is what the second round exists for, so
the flow runs two rounds again (commit after cf1f994), the second on the
first round's extraction. The antenna rounds were run on the repaired
database on their own (``flow/antennas.tcl``, 5 threads): 133 nets before
the first round, 7 after it and 2 after the second and the third, each
route ending with 0 violations. That database was not signed off.

What was not run
----------------

The hand-off views of R1 were not built, and the revision-B ECO was not run
on it. ``make signoff`` as a whole, with its record in ``runs/signoff.csv``,
has not been run on this layout, so the recorded sign-off is still run N2's.
