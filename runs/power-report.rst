Power on the bench's workload
=============================

The flow reports the block's power at the typical corner on the bench's
workload, at three points: the detailed placement, the clock tree and the
final database. Each report runs the workload on the stage's own netlist, so
the activity belongs to the cells that the stage has, and reads it into
OpenROAD with that stage's parasitics. You can therefore judge a change by
the figure that sign-off gives, long before sign-off can run.

Running the report
------------------

``make power-place``, ``make power-cts`` and ``make power-final`` report on
``detail_place.odb``, ``cts.odb`` and ``final.odb``. ``make power
POWER_STAGE=NAME`` reports on any other stage, and ``POWER_DB`` names a
database of another build. ``detail_route``, ``repair_routed*``,
``electrical`` and ``final`` are extracted at typical with the kit's nominal
rules (``flow/extract.tcl``), as sign-off extracts. ``POWER_SPEF`` takes
another extraction instead. The other stages take the placement estimate.
Each target writes into ``build/power/STAGE/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``netlist.v``
     - the stage's netlist without fill and tap cells (``flow/power_netlist.tcl``)
   * - ``workload.saif``, ``workload.log``
     - the activity of the whole workload run, and the bench's log of it
   * - ``typical.spef``
     - the extraction at typical, for a routed stage
   * - ``power.txt``
     - the report: groups, OpenSTA's own table, the ten largest units and the ten largest nets
   * - ``breakdown.txt``
     - the group table alone, which the target prints

``make check-power`` runs the report on its bad cases after the good one.

Activity
--------

``flow/power_activity.sh`` builds the testbench with Verilator on the
netlist, the kit's cell models and the SRAM models, and runs
``+test=workload`` with ``+period_ns=12.121`` last, as sign-off runs it. The
module ``wr_power_dump`` (``flow/power_dump.sv``) instantiates the testbench
and dumps ``bench.dut`` as SAIF from the start of the run to its end. The
activity is kept only when the run ends with BENCH PASS.

Three faults of the tools needed a workaround:

- Verilator runs the kit's flop and latch tables with blocking assignments
  and ignores their unit delay. In a test of three flops in a row, a bit
  passed two of them in one edge. ``flow/power_primitives.v`` stands in for
  the seven tables with modules that assign nonblocking, and the script
  strips the tables from a copy of the kit's primitives. A flop behind a
  clock gate then takes the data from before the edge, which is what the
  unit delay gives the scan test in Icarus.
- With tracing on, Verilator 5.046 stops on the netlist build with an
  internal error in V3Localize, at the testbench's forked
  ``run_reset_events`` (the RTL build does not). Switching localization off
  gave a crash later. ``-ftaskify-all-forked`` avoids both.
- Verilator writes the flat netlist's names as they stand, with ``/``,
  ``.``, ``$`` and brackets (``u_bank_switch/bank_port0_write_data[0]$_DFFE_PP_``),
  and OpenSTA's SAIF reader stops on them (STA-0169). The report spells these
  characters out in a copy of the file and in the instance names for the
  read, then restores the names.

Power
-----

``flow/report_power.tcl`` reads the stage, the cells' typical Liberty
(``sky130_fd_sc_hd__tt_025C_1v80``), the SRAMs' typical views from
``flow/kit_views.tcl``, the extraction, and then ``constraints/func.sdc``,
with propagated clocks once the stage has a clock tree. The extraction is
read before the constraints, as sign-off reads it. An unrouted stage takes
the placement estimate with the mean of the slow and fast wire values of
``flow/settings.tcl``, because the kit's max and min rules stand about 10%
either side of its nominal ones (0.213 and 0.175 fF/um of signal wire give
0.194 fF/um).

OpenSTA computes each instance's power from the annotated activity, and the
report then adds 4 mW to each of the nine SRAMs, on top of what their
Liberty views give, as sign-off's ``[power.macro_mw]`` does. The groups are
OpenSTA's. The clock network holds the tree's buffers and the clock gates,
the registers hold the flops, and leakage is given for the cells alone.
OpenSTA counts power by instance, so a net that a port drives is in no
group. The report gives these nets' switching power apart. At the placement
it is 1.95 mW, mostly ``core_clk`` before it has a tree.

The report fails when the workload's log does not end with BENCH PASS, when
the activity file is missing or cannot be read, and when the workload
annotates fewer than 95% of the pins, clock pins included. Pins without an
annotation would take OpenSTA's propagated activity, which is no
measurement.

Units are summed by the first level of the instance name. Every cell on a
clock other than a clock gate goes to the clock tree wherever its name sits,
since the tree's buffers for the SRAM clocks and the gates' delay buffers
carry the names of units. Buffers that the flow adds (``wire*``,
``load_slew*``, ``hold*``, antenna diodes and the like, port and scan-enable
buffers) are grouped by the last level of their names. The SRAMs are left
out of the units.

Rebuild of run R7
-----------------

A rebuild of run R7 (``make gds THREADS=12`` of commit 9f843ac) was reported
at each stage with ``POWER_DB`` naming its databases, with 2 threads. The
workload passed on every netlist (block period 2,976 cycles, the same
figures as on the RTL) and annotated every pin of every stage. The detailed
route, before the four repair rounds, was reported as well. The figures are in
mW. The macros are the SRAMs' 39.771 mW from Liberty and the 36 mW added.
Leakage of the cells is under 0.001 mW at every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics, clocks
     - Clock network
     - Registers
     - Combinational
     - Macros
     - Total
     - Pins annotated
   * - ``detail_place``
     - placement estimate, ideal
     - 0.517
     - 17.229
     - 12.738
     - 75.771
     - 106.254
     - 323,460 of 323,460
   * - ``cts``
     - placement estimate, propagated
     - 20.918
     - 17.149
     - 12.827
     - 75.771
     - 126.663
     - 327,964 of 327,964
   * - ``detail_route``
     - extracted at typical, propagated
     - 20.483
     - 17.065
     - 14.937
     - 75.771
     - 128.255
     - 336,318 of 336,318
   * - ``final``
     - extracted at typical, propagated
     - 20.509
     - 17.072
     - 15.054
     - 75.771
     - 128.405
     - 336,819 of 336,819

The clock tree adds 20.4 mW in 1,705 cells, its twins and split buffers
included. Up to the detailed route, the repair after the tree and on the
global routes adds 5,584 buffers and diodes, which take the repair group
from 3.9 to 6.3 mW, while the extraction reads the clock tree 0.4 mW below
the placement estimate.

The four repair rounds and the electrical stage add 320 buffers and diodes
and 0.15 mW.

Sign-off of run R7 gave 128.5 mW on its final database. The report on the
rebuild's final database gives 128.405 mW, 0.07% below it. Read with the
finish stage's ``final.spef``, which comes from the platform's rules, the
same activity gives 128.713 mW (0.17% above), and the detailed route read
with those rules gave 128.569 mW against 128.255 with the kit's nominal
ones.

The report on the final database (``build/power/final/power.txt``):

::

   group                 internal switching  total mW   share
   clock network           11.042     9.466    20.509   16.0%
   registers               15.462     1.610    17.072   13.3%
   combinational logic      5.255     9.800    15.054   11.7%
   macros                  39.619     0.000    75.771   59.0%
   leakage                                     0.0004    0.0%
   total                                      128.405  100.0%

Ten largest units on the final database, in mW, the SRAMs left out:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Total
   * - clock tree
     - 1,705
     - 11.030
     - 9.465
     - 20.495
   * - ``u_fft_butterfly``
     - 22,891
     - 3.747
     - 3.444
     - 7.191
   * - repair buffers
     - 8,139
     - 2.879
     - 3.600
     - 6.479
   * - ``u_bin_unit``
     - 42,896
     - 2.020
     - 1.775
     - 3.795
   * - ``u_bank_switch``
     - 3,718
     - 0.996
     - 1.088
     - 2.084
   * - ``u_chip_in``
     - 1,470
     - 1.823
     - 0.145
     - 1.968
   * - ``u_sequencer``
     - 3,915
     - 1.665
     - 0.024
     - 1.689
   * - ``u_fft_issue``
     - 2,040
     - 1.162
     - 0.367
     - 1.529
   * - ``u_regs``
     - 1,670
     - 1.229
     - 0.000
     - 1.230
   * - port buffers
     - 489
     - 0.529
     - 0.413
     - 0.942

The 28 units hold 52.635 mW. The ten largest nets by switching power are
all on the ``core_clk`` tree, which toggles 0.165 times a nanosecond:

.. list-table::
   :header-rows: 1

   * - Net
     - mW
     - Capacitance (fF)
   * - ``core_clk_pin3127``
     - 0.074
     - 278.4
   * - ``clknet_5_26__leaf_core_clk_regs``
     - 0.073
     - 271.3
   * - ``clknet_5_8__leaf_core_clk_regs_split_23178``
     - 0.072
     - 270.3
   * - ``clknet_1_1_0_core_clk``
     - 0.070
     - 262.2
   * - ``clknet_5_8__leaf_core_clk_regs``
     - 0.065
     - 245.0
   * - ``clknet_5_31__leaf_core_clk_regs``
     - 0.065
     - 242.4
   * - ``clknet_5_23__leaf_core_clk_regs``
     - 0.059
     - 218.9
   * - ``clknet_5_16__leaf_core_clk_regs``
     - 0.055
     - 205.3
   * - ``clknet_5_28__leaf_core_clk_regs_split_03281``
     - 0.051
     - 190.2
   * - ``clknet_5_2__leaf_core_clk_regs_split_33144``
     - 0.050
     - 185.3

The 103,016 nets carry 21.086 mW of switching, 0.210 mW of it on nets that
ports drive.

Bad cases
---------

``make check-power`` on the clock tree's report (the final database's gives
the same verdicts, with 195,819 of 336,819 pins, 58.14%, for the cut
activity):

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``tests/cases/power_no_activity.tcl``, the activity file missing
     - fails: no activity at ``.../workload_missing.saif``
   * - ``tests/cases/power_cut_unit.tcl``, the activity without the bin unit's cells
     - fails: 187,166 of 327,964 pins annotated (57.07%), under 95%
   * - ``tests/cases/power_bench_fail.tcl``, a bench log that ends in BENCH FAIL
     - fails: the workload did not pass the bench
   * - the clock tree's own activity
     - passes: 327,964 of 327,964 pins annotated

The activity script was also run once on the detailed placement's netlist
with the output buffer of ``m_eq_tdata[3]`` made an inverter. The bench
ended with ``BENCH FAIL pass 10 first beat 0: tdata fcf306fa ... expected
tdata fcf306f2`` and the script stopped without writing the activity.

Run times
---------

Wall times with 2 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - netlist (``flow/power_netlist.tcl``)
     - 3 s
   * - Verilator build of the testbench on the netlist
     - 654 to 689 s; 887 to 920 s with Verilator's default ``-Os``
   * - workload run with the SAIF dump
     - 72 to 103 s (5.6 s without the dump)
   * - extraction at typical
     - 53 s (detailed route), 54 s (final)
   * - report
     - 61 to 113 s
   * - ``make power-place``, ``make power-cts`` from the netlist on
     - 13 min 36 s, 14 min 2 s
   * - ``make power-final`` from the start
     - 15 min 35 s (netlist 4 s, build 677 s, run 86 s, extraction 54 s, report 113 s)
   * - ``make check-power`` on the final database
     - 94 s

The detailed route was reported before the build took ``-O1``. On the clock
tree's netlist the SAIF came out the same byte for byte with ``-Os``,
``-O1`` and ``-O0``, and on the detailed placement's with ``-Os`` and
``-O1``.

What was not checked
--------------------

The activity covers the whole run, reset and configuration included, which
is sign-off's default window. Sign-off's own activity and its per-instance
power were not compared with these, only its total, and sign-off was not run
on the rebuild. Glitches are not
counted, because the cells have no delay. The SRAM models drive their
outputs unknown one nanosecond after each clock edge, which Verilator takes
as 0, so a read-data pin that reads 1 falls and rises again in each read
cycle, as in the bench on the RTL.
