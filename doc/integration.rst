wakerobin-eq integration guide
==============================

``wakerobin_eq`` is delivered as one hard block for sky130hd, 4,035 by
1,834 um, with its signal pins on three edges and its supply at the ends of
its met5 straps. This guide gives what you need to place it on a chip: the
views, the pins, the power connection, the clocks, the resets and the bus
rules. The ports and registers themselves are described in the interface
document.

Views
-----

You build the views of both revisions with ``make views``. Each revision's
views are written from its routed database to ``build/views/revision_a`` or
``build/views/revision_b``, and ``make views-a`` or ``make views-b`` builds
one of them. Revision A's database is the flow's ``build/final.odb`` and
revision B's is the ECO's ``build/eco/final.odb``. Another database can be
named with ``REVISION_A_DB`` or ``REVISION_B_DB`` on make's command line, and
its GDS is taken from beside it. A revision whose database or GDS is missing
fails the target. The views are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``wakerobin_eq.gds``
     - the flow's stream (``make gds``, or ``make eco-gds`` for revision B), copied
   * - Abstract
     - ``wakerobin_eq.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Netlist
     - ``wakerobin_eq.v``
     - ``write_verilog``, without fill and tap cells
   * - Netlist with supplies
     - ``wakerobin_eq_pg.v``
     - ``write_verilog -include_pwr_gnd``, without fill and tap cells
   * - Timing models
     - ``wakerobin_eq_<corner>.lib``
     - ``write_timing_model``, one OpenROAD session per corner
   * - Parasitics
     - ``wakerobin_eq_<corner>.spef``
     - OpenRCX with the kit's rules for the corner (``flow/extract.tcl``)
   * - Constraints
     - ``wakerobin_eq_func.sdc``, ``wakerobin_eq_shift.sdc``
     - ``write_sdc`` after the mode's constraints are read on the routed design
   * - Sources
     - ``sources.sha256``
     - checksums of the database and the GDS

``make views`` ends with ``scripts/check_views.tcl``, which reads every view
and checks the pins against the floorplan, the supplies, the netlists, the
constraints and the timing models. ``make check-views`` also shows that the
check fails on each bad case in ``tests/cases/views_*.tcl``.

The abstract blocks every layer that the block uses, the wells, li1 and met1
to met5, each with one rectangle from the south edge up to the top of the
block's own shapes (y = 1,822.64 um in run N2). The pins lie at the die edge
inside that rectangle. You can therefore route nothing over the block. This
is the abstract that OpenROAD-flow-scripts makes for its own hierarchical
flows. One with the exact wires would list about 930,000 wire shapes.

Both netlists leave out the fill cells and the ``tapvpwrvgnd_1`` tap cells.
Neither kind has a signal pin, and the kit's SPICE netlist gives both without
a device, so they add nothing that LVS of the GDS compares.

The handed-over constraints stand alone. The project's constraint files
count every port budget from the clock's mean arrival at the block's
registers through a helper procedure of the sign-off. The written files give
the result instead, as ``-reference_pin`` on a register clock pin, chosen
with all three corners loaded. The timing models are made from the written
``func`` file, read without the helper, and any timer warning stops them.
The constraints of the ``func`` mode are the
ones to time the block with. The ``shift`` mode is for scan test at 25 MHz.
It holds ``test_mode`` and both resets at 1 and leaves ``scan_en`` free, so
that its tree, the shift through the scan inputs and the capture through the
data inputs are all checked at that period.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell library
     - Extraction rules
     - Files
   * - slow
     - ``ss_100C_1v60``
     - ``max``
     - ``wakerobin_eq_ss_100C_1v60.lib``, ``.spef``
   * - typical
     - ``tt_025C_1v80``
     - ``nom``
     - ``wakerobin_eq_tt_025C_1v80.lib``, ``.spef``
   * - fast
     - ``ff_n40C_1v95``
     - ``min``
     - ``wakerobin_eq_ff_n40C_1v95.lib``, ``.spef``

Each timing model is written in a session that holds only its own corner's
cell library and extraction. A session with several corners can give every
model the slow clock-to-output, and the fast model would then hide hold
misses at the chip. The models are made from the ``func`` constraints
without their driving cells. A model counts the driving cell into every
input arc, so you would otherwise count a driver twice. Output arcs are
tables over the load, from 0.5 fF to 1.19 pF. Setup and hold at the inputs
are single values for an ideal input edge, so keep the transition at every
input well inside the 1.5 ns limit of the constraints.

The SRAM macros have a typical view only (1.8 V, 25 C). The flow times them
with that view at every corner, with a 10% derate either way, and the power
figures take each macro at 4 mW. Every figure of a path through an SRAM, in
the slow and fast models as in the sign-off, is therefore an estimate, as is
the block's power.

Pins
----

Every signal pin lies on the die edge, horizontal layer met3 on the west and
east edges and vertical layer met2 on the south edge. No pin is on the north
edge. The floorplan fixes the edges and the ranges, and the pin placer
chooses the tracks within them, so the positions below can move from run to
run. They are those of run N2's abstract.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Position (um)
     - Clock
     - Budget outside the block (ns)
   * - ``s_chip_*``, ``s_replay_*``
     - west, met3
     - y 782 to 973
     - ``core_clk``
     - 5.5
   * - ``s_tap_*``
     - west, met3
     - y 782 to 974
     - ``core_clk``
     - 4.8
   * - ``s_llr_*``
     - east, met3
     - y 859 to 1,007
     - ``core_clk``
     - 6.6
   * - ``m_eq_*``
     - east, met3
     - y 878 to 1,010
     - ``core_clk``
     - 6.1
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_in[7]``, ``scan_out[7]``
     - south, met2
     - x 838 to 1,521, below the register block
     - ``hclk``
     - 8.0; chain 7 10.0
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - south, met2
     - x 2,305 to 2,308, below the gap between FFT banks 0 and 1
     - 
     - 
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - south, met2
     - x 1,621 to 1,634, below the FFT banks
     - ``core_clk``
     - 6.061

The budget is the largest delay that you may spend outside the block, on an
input from the launching register or on an output up to the capturing
register. It counts from the clock's mean arrival at the block's registers,
and the minimum is 0 ns in every case. The table gives the ``func`` mode. In
the ``shift`` mode every port has 10 ns on either clock at 25 MHz, except
``scan_en``, which reaches the scan-enable pins of both clocks. It has no
budget against a clock edge: its delay from the port to every scan-enable pin
is bounded by 10 ns, so change it between the shift and the capture, at
least 10 ns before a rising edge of either clock and at least 10 ns after
one. Hold is not checked against it. Inputs are driven in the block's
sign-off by a ``sky130_fd_sc_hd__buf_2`` and outputs see a 20 fF load.

Power
-----

The block has one supply, ``VDD`` at 1.8 V, and its ground ``VSS``. Both are
pins on met5 at the west and east ends of the block's met5 straps, 1.6 um
wide and 10 um long, at the die edge. There are 66 ``VDD`` straps and 67
``VSS`` straps at a 27.2 um pitch for each net, interleaved. The chip's met5
grid should continue every strap at both ends, since the sign-off feeds the
block at every pin at once.

The static drop inside the block, from the strap ends to the worst cell, must
stay within 3% of the supply per rail with every macro taken at 4 mW. This
is the block's whole share of the chip's budget, and the chip's grid must
deliver the supply at the strap ends within what remains. The sign-off of
run R14 (commit 4fca330, release 1.4) found at most 0.377% (6.785 mV) with
ideal supplies at every pin, for a block power of 95.7 mW with every macro
at 4 mW. Release 1.0's revision B (run R7) drew 130.5 mW, with 0.476% on
``VDD`` and 0.472% on ``VSS``; revision B of the current RTL in run R16
(release 1.6) drew 98.3 mW, with 0.383% (6.895 mV).

Clocks
------

``core_clk`` (82.5 MHz) and ``hclk`` (50 MHz) are asynchronous to each other
and enter on the south edge. Each drives a tree of its own inside the block.
The table gives the insertion delay from the clock pin to the registers and
SRAM clock pins, as ``make check-layout`` reads it on run R7's final
database, with the typical extraction of that database and each corner's cell
library. The late arrival includes the 5% derate of the constraints.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - ``core_clk``
     - slow
     - 3.805
     - 4.265
     - 5.020
   * - ``core_clk``
     - typical
     - 2.199
     - 2.471
     - 2.949
   * - ``core_clk``
     - fast
     - 1.514
     - 1.707
     - 2.058
   * - ``hclk``
     - slow
     - 1.526
     - 1.590
     - 1.648
   * - ``hclk``
     - typical
     - 0.875
     - 0.913
     - 0.949
   * - ``hclk``
     - fast
     - 0.602
     - 0.631
     - 0.656

The port budgets count from the mean, so balance the chip's tree to the
block's clock pins as sinks with the mean insertion delay of each corner.
The chip's registers that talk to the block are then clocked with the block's
registers. The timing models carry the insertion delay of their own corner's
extraction, without the derate, as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin (see Build record). If your
tree treats the clock pin as an ordinary sink instead, every block register
is clocked later than yours by the insertion delay. The models then show
this as hold requirements of several nanoseconds at the inputs (2.50 ns at
``s_chip_tdata[0]`` in the slow model), which you would have to meet with
delay.

Resets and bus
--------------

``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires, and arrive within the AHB budget of 8 ns after the rising edge.
The block's address-phase flag and ``hclk`` reset synchronizer take the port
directly, and their recovery and removal are timed against ``hclk`` on this
budget, so release it from a register clocked by ``hclk``. ``core_rst_n``
may be asserted and released at any time, and its delay into the block is
bounded to 10 ns.
Either reset must stay low for at least 4 cycles of its own clock.

The register block is an AHB-Lite slave with a 12-bit address. Every
transfer must be 32 bits (``ahb_hsize`` 2), and ``ahb_hburst`` and
``ahb_hprot`` are ignored. A transfer may start in the first cycle after
``hresetn`` is released. The master must drive IDLE until then. Keep
``scan_en`` and ``test_mode`` low in operation. The ``func`` constraints hold
them at 0.

Choosing a revision
-------------------

The two revisions have the same ports, pins, floorplan and power grid, and
the same clock trees apart from the one flop that revision B adds. They
differ only in the sequencer, which is described in the document Revision B.

- Revision A starts a cancellation pass only once all of the window's soft
  symbols are in the block. It suits a turbo decoder that delivers a TTI's
  soft symbols together.
- Revision B starts the pass once the engine is free and the replayed window
  is ready, and only the regenerator waits for the soft symbols. It suits a
  decoder that delivers soft symbols per code block, later in the period.

Both have the same first-pass and cancellation latencies, 1,100 and 1,400
cycles. Revision B is laid out as a change to revision A's routed database.
Revision B's routed database is made by ``make eco`` on revision A's final
database (document Revision B, section Physical ECO). On run R7's database,
before the mends of release 1.2, it signed off with 209 changed cells.
Revision B of the current RTL is signed off in run R16, the release run
of 1.6 (``runs/release-r16.rst``), with 155 changed cells on that run's
final database of revision A.

Build record
------------

Revision A's views were built by ``make check-views`` in run R16, the
release run of 1.6: ``make signoff THREADS=12`` from a clean checkout of
commit c0afb9d. The check passed them (7 passed) while each of its six
bad cases failed it, and the layout gives SIGNOFF PASS; its final database
is byte for byte that of run R14 (``runs/release-r14.rst``). Revision B's
views were built by ``make views-b`` in the same run, from the ECO on
that run's database, and the check passed them (7 passed)
(``runs/release-r16.rst``). The table gives figures that the check read from revision A's
timing models, at the smallest load for the clock-to-output arc and for a
rising edge.

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk`` to ``m_eq_tdata[0]``
     - 9.719
     - 5.244
     - 3.409
   * - ``s_chip_tdata[0]`` setup to ``core_clk``
     - -3.923
     - -2.330
     - -1.551
   * - ``s_chip_tdata[0]`` hold to ``core_clk``
     - 3.972
     - 2.352
     - 1.564
   * - ``core_clk`` clock tree path, min to max
     - 5.026 to 6.640
     - 2.825 to 3.714
     - 1.864 to 2.410
