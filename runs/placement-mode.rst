Global placement by wire length
===============================

Run T1 placed the first full netlist (149,166 cells, before the Booth
multipliers) with ``global_placement -timing_driven``. The first timing-driven
pass repaired the design in a few minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 3642 buffers in 1472 nets.

The placer then started its rebuffering pass and printed no progress for 20
minutes, at 29,200 of 146,163 pins::

       0 |     +0.0% |       0 |        0 |    146163
   14600 |     +0.0% |      21 |      280 |    131563
   29200 |     +0.1% |      61 |      525 |

The run was stopped after 34 minutes.

The stage now places by wire length alone, and the detailed placement stage
runs ``repair_design`` on the placed netlist. Run T2 finished global placement
in 7 minutes and the repair and legalization in 13 minutes.

T2 showed a second fault. ``buffer_ports`` had chosen
``sky130_fd_sc_hd__clkdlybuf4s15_1``, a delay cell, for every port::

   0.78    6.35 v input230/X (sky130_fd_sc_hd__clkdlybuf4s15_1)

Ports are now buffered with ``sky130_fd_sc_hd__buf_4`` (0.57 ns on the same
input in run 2).

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Repair and legalization
     - Port buffer delay
   * - T1
     - stopped after 34 min
     - not reached
     - 0.78 ns
   * - T2
     - 7 min
     - 13 min
     - 0.78 ns
   * - 2
     - 1 min (106,213 cells)
     - 19 min
     - 0.57 ns

Timing-driven placement was not tried again on the Booth netlist. The net
weighting it gives is lost, and whether it would now finish is open.
