Power recovery
==============

Release 1.0 draws 128.5 mW on the bench's workload at typical (run R7,
sign-off's figure, revision A), of which 36 mW is the nine SRAMs at the
specification's 4 mW each. The goal of release 1.1 is 115.0 mW or less
with the same function, cycle counts, outline, pins, macros and timing
targets. This record covers the power report that judges each idea before
sign-off, the breakdown of run R7, and the trials that followed.

The trials start from run W1, ``make gds THREADS=12`` of commit 9f843ac (the
documents after release 1.0, with the flow of 255ff8b) in a clean clone with
an empty build folder. Every stage of W1 that was compared gave R7's figures
(detailed placement -0.214 ns, the tree's repair -0.077 ns, the global
route's repair -0.263 ns, the round-1 route stopping at
``u_chip_in/taken_block[7]`` and then ``u_sequencer/tap_errors[5]``).

Power report
------------

``make power-place``, ``make power-cts`` and ``make power-final`` (or ``make
power POWER_STAGE=NAME``, with ``POWER_DB`` naming any database) write the
stage's netlist, run the bench's workload on it with Verilator and the kit's
cell models, and read the activity into ``flow/report_power.tcl`` at
``tt_025C_1v80`` in the ``func`` mode, with each SRAM at 4 mW. Routed stages
are extracted at typical first; the others use the flow's placement
estimate. The report fails when the bench does not pass on the netlist or
when fewer than 95% of the pins have activity, and ``make check-power`` runs
its bad cases (``tests/cases/power_*.tcl``), each of which must fail.

Breakdown of run R7
-------------------

The report on W1's extracted detailed route (the last stage before the
repair rounds, which change a few hundred cells) gives 128.255 mW, against
sign-off's 128.5 mW on R7's final database, and on W1's final database
128.405 mW, 0.07% below sign-off's figure (``runs/power-report.rst``). All 336,318 pins had activity,
and the workload ran 2,976-cycle block periods on the netlist, as on the
RTL::

    group                 internal switching  total mW   share
    clock network           11.041     9.441    20.483   16.0%
    registers               15.461     1.604    17.065   13.3%
    combinational logic      5.208     9.729    14.937   11.6%
    macros                  39.619     0.000    75.771   59.1%
    total                                      128.255  100.0%

The macros' line is their Liberty power, 39.619 mW, and the 4 mW a macro
that the limits add on top of it. Leakage is under 1 uW for the cells. The
largest units, with the SRAMs left out: the clock tree 20.469 mW (1,705
cells), the butterfly 7.208, the repair buffers 6.344, the bin unit 3.800,
the bank switch 2.075, the chip input 1.968, the sequencer 1.689, the issue
unit 1.529, the register block 1.230 and the port buffers 0.937. The
largest nets are all clock nets, the pin buffer's trunk (0.073 mW, 273 fF)
and leaf nets of 190 to 270 fF.

The three largest consumers that can be recovered:

1. The SRAMs' clock pins, 39.6 mW. The typical views charge 13.8 pJ for
   each edge at each of the 18 clock pins, whatever ``csb`` is, so about
   2.2 mW a pin, and every pin is clocked in every cycle. On the workload
   the ports are enabled in 1.2% (tap store) to 42% (FFT banks' read
   port) of the cycles.
2. The clock tree, 20.5 mW, of which 11.0 mW is the internal power of its
   1,813 buffers, 1,727 of them ``clkbuf_16``.
3. The registers, 17.1 mW, almost all the internal power of clock pins:
   on the workload 87% of the clock edges that reach a flop leave it
   unchanged (``scripts/activity.py``), and 2,614 flops have no gate.

Clock tree
----------

The tree of R7 has 1,813 buffers, 1,727 of them ``clkbuf_16``. The tree
builder chose ``clkbuf_16`` for every level, and the branch-end split of
``flow/cts.tcl`` added about 590 more, one for each pair of loads, also
``clkbuf_16``. Variants of the tree stage were run on W1's detailed
placement at 2 or 3 threads. The power column is the tree's own power
(the timer's clock group) with every clock running and no data activity,
on placement parasitics at typical, so it compares trees but is not the
workload's figure.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Clock group (mW)
     - Worst clock pin slew at typical (ns)
     - ``core_clk`` registers at ss (ns)
   * - R7 (W1's ``cts.odb``)
     - 1,727 ``clkbuf_16``, 86 ``clkbuf_8``, 25 smaller
     - 34.0
     - 0.145
     - 4.665 to 5.413
   * - builder with ``clkbuf_4`` and ``clkbuf_8`` only, split ``clkbuf_8``
     - 2,481 ``clkbuf_8``, 181 ``clkbuf_16``
     - 30.8
     - 0.241 (3 pins over 0.150)
     - 5.192 to 6.399
   * - builder with ``clkbuf_8`` only, split ``clkbuf_4``
     - 903 ``clkbuf_4``, 1,601 ``clkbuf_8``, 181 ``clkbuf_16``
     - 28.2
     - 0.401 (3 over)
     - 5.223 to 6.806
   * - R7's builder, split ``clkbuf_8``
     - 1,133 ``clkbuf_16``, 680 ``clkbuf_8``
     - 30.5
     - 0.213 (1 over)
     - 4.655 to 5.659
   * - leaves of up to 24 sinks within 60 um, split ``clkbuf_8``
     - 988 ``clkbuf_16``, 623 ``clkbuf_8``
     - 27.7
     - 0.273 (5 over)
     - 4.374 to 5.529
   * - R7's builder, split ``clkbuf_4``
     - 1,133 ``clkbuf_16``, 617 ``clkbuf_4``
     - 28.7
     - 0.363 (1 over)
     - 4.687 to 6.110
   * - leaves of 24 within 60 um, SRAM twins before the split, split
       ``clkbuf_4`` sized up for slew (committed)
     - 994 ``clkbuf_16``, 147 ``clkbuf_8``, 504 ``clkbuf_4``
     - 26.5
     - 0.148 (0 over)
     - 4.395 to 5.494

The pins over the limit in the cheaper trees were of two kinds. A split
buffer that drives an SRAM twin and a register next to the macro was placed
halfway to them, about 450 um short, and a ``clkbuf_4`` split that also fed
the twins (hung on the branch net after the split) drove four loads. The
committed tree hangs the twins before the split, so they take a split stage
like every register, places a split buffer three quarters of the way to a
pair that holds a register, and sizes every clock buffer up, one step a
pass, while a load sees more than 0.18 ns at the slow corner (0.35 ns at a
buffer input). On W1's placement the sizing took three passes (67, 6 and 0
cells).

The committed tree was carried through the tree's repair and the global
route on W1's placement. The port budgets and the rest of the flow were
unchanged:

.. list-table::
   :header-rows: 1

   * - Stage
     - R7 (W1) setup / hold (ns)
     - New tree setup / hold (ns)
   * - after the tree's repair
     - -0.077 / 0.040
     - -0.002 / 0.034
   * - global route, before repair
     - -0.862 / -0.003
     - -0.819 / -0.008
   * - global route, after repair
     - -0.263 / 0.052
     - -0.200 / 0.041
   * - overflow, wire length
     - 0, 5.439 m
     - 0, 5.416 m

On the workload, at the global route with its own estimate, the report
gave the table below. These two runs were made before the report added the
macros' Liberty power (39.771 mW in both), so their totals leave it out:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - R7 (W1)
     - New tree
   * - clock network
     - 20.943
     - 16.669
   * - registers
     - 17.074
     - 17.071
   * - combinational logic
     - 15.125
     - 15.123
   * - macros
     - 36.000
     - 36.000
   * - total
     - 89.141
     - 84.861

The tree's own power fell by 4.3 mW on the workload, and the other groups
are the same within 0.05 mW.

RTL clock gates
---------------

``scripts/activity.py`` runs the bench's workload on the RTL and counts,
for every register bit, the clock edges that reach it and the edges that
change it. Two rounds of gates followed, each with ``scan_en`` on the test
enable and each checked by the whole bench (every output the same in every
cycle of the twelve runs), ``make test`` and sign-off's function groups:

.. list-table::
   :header-rows: 1

   * - Round (commit)
     - Gates
     - Clock edges to flops on the workload
     - Clock-pin power, estimate (mW)
   * - before (R7's RTL)
     - 5
     - 161.3 M
     - 15.22
   * - 1 (bce5ded)
     - bin unit's G-times-H path, butterfly input points and operands, bank switch write, hold and reorder registers
     - 152.5 M
     - 14.44
   * - 2 (be2c63c)
     - chip input queues and staging, output words, register block configuration and shown counters
     - 134.1 M
     - 12.74

Round 1 also stops the bin unit's products in first passes (12.3% of its
operand changes had an unused result, 0.1% after) and the butterfly's in
bubbles (4.3% to 0.4%).

SRAM clock gates
----------------

Each macro clock pin now has its own ``wr_clock_gate`` (commit dff8bae).
A gate takes its port's registered enable where there is one, and
otherwise a wider flag from registers outside the issue loop, so nothing
is added to the loop's path to the FFT banks' ``addr1`` and ``csb1``. On
the workload the gates are open 1.2% (tap store) to 51.5% (FFT banks'
read ports) of the cycles, and ``scripts/sram_gates.py`` estimates 29.8 of
the pins' 41.0 mW saved at 2.28 mW per pin. ``tests/unit/run_gates.sh``
fails any run in which an enabled port has no clock edge, and fails its
bad case. No layout has been measured with these gates yet, so the figure is an
estimate from the views, not a measured one.

Run W4 is commit dff8bae through the clock tree. Its detailed placement
read -0.683 ns of setup at ss with ideal clocks (W3: -0.284). The tree
stage hung all 18 SRAM gates' clock inputs on twins of their capture
registers' leaves, as commit 06c0771 intends, but a gate stays where the
placer put it, and some stand far from their macro: ``u_tap_store``'s
``clk1`` arrived 2.768 ns after its capture registers at ss, and both chip
buffers' ``clk1`` about 1.6 ns after (the other pins 0.17 to 0.50 ns). Each
macro's gates must be placed beside its clock pins before the tree, and
the ``core_clk`` registers' insertion (5.88 to 6.97 ns at ss) brought
closer to the gated branches, before the release run.

Layout with the gates
---------------------

Run W3 is the flow of commit be2c63c (the new tree and both rounds of RTL
gates, no SRAM gates) from synthesis to the global route, at 6 threads.
With 17 gates the tree builder made 2,122 buffers and balanced the gated
branches with 28 delay buffers, and the ``core_clk`` registers' insertion
rose to 5.11 to 6.29 ns at ss (W1: 4.67 to 5.41). After the tree's repair
setup was -0.361 ns at ss: input paths from ``s_llr_tvalid`` to
soft-mapper registers whose clock arrives 0.63 ns before the registers'
mean, from which the port budget counts. The spread of the register tree,
and not the new logic, set that miss; it is the next thing to close,
before the release run. After the global route's repair W3 read -0.321 ns
of setup and -0.006 ns of hold (-0.263 and 0.050 on W1), with 0 overflow.

Its workload power at the global route, against W1's at the same stage
with the macros' Liberty power added to it (128.912 mW):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - W1
     - New tree alone (W1's placement)
     - W3, new tree and register gates
   * - clock network
     - 20.943
     - 16.669
     - 17.095
   * - registers
     - 17.074
     - 17.071
     - 14.292
   * - combinational logic
     - 15.125
     - 15.123
     - 15.308
   * - macros, Liberty and 4 mW each
     - 75.771
     - 75.771
     - 75.771
   * - total
     - 128.912
     - 124.632
     - 122.464

The register gates took 2.8 mW from the registers and added 0.4 mW to the
tree, which has 2,122 buffers with their branches. The SRAM gates come on
top of this, against the macros' 39.6 mW of Liberty power.

Power recovery by sizing
------------------------

``repair_timing -recover_power 100`` after the setup repair of the tree's
stage, on the committed tree over W1's placement, resized 4,168 cells and
cut 14,865 um2 of area. Setup after the stage's legalization read -0.497
ns at ss (-0.002 without it), and after the global route's repair -0.166
ns (-0.200 without it). Its workload power at the global route was 124.222
mW against 124.632 mW without it, 0.41 mW less, nearly all in the
combinational logic. The sizing is not in the flow, since the gates give
far more and its timing after legalization needs a closer look.

Scan enable in the shift mode
-----------------------------

The ``shift`` mode held ``scan_en`` at 1, and ``func`` at 0, so its tree
of about 9,000 loads was timed in neither. Commit afcf3fe left it free in
``shift`` with the 10 ns budget against both clocks and a false path for
each pairing of one clock's delay with the other's flops. On W1's
extracted detailed route the flow's timer gave the scan-enable paths 19.8
ns of setup slack at ss and 0.88 ns of hold slack at ff, with the mode's
worst setup (5.814 ns) and hold (0.044 ns) unchanged. Early sign-off on the
stitched placement of commit dff8bae then failed::

    FAIL  constrained  18 of 19 items passed
            fail crossings/shift: core_clk to hclk: no bound on the paths to
            u_hclk_reset_sync/stage1$_DFF_PN0_/SCE, ... and 229 more; hclk to
            core_clk: no bound on the paths to engine_active$_DFF_PN0_/SCE, ...
            and 8814 more
    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 12 exceptions match no path in any mode

A crossing must keep a bound of at most 10 ns, and the input budget alone
is 10 ns, so a path from ``scan_en`` into the other clock's flops cannot
meet it, with or without the false paths. The change was reverted (commit
42878a9), and early sign-off passed again on the same placement. In the
``shift`` mode both clocks come from the tester's one time base, so the
next attempt times them together there and keeps the crossing bounds of
``constraints/common.sdc`` to ``func``, which also puts the hold between
the two trees (``core_clk`` about 3 ns later than ``hclk`` at ss) under
check.

The second attempt leaves ``scan_en`` free in ``shift`` with no budget
against either clock. Its delay from the port to every scan-enable pin is
bounded by ``set_max_delay 10.0 -ignore_clock_latency -from [get_ports
scan_en]``, with ``set_false_path -hold`` from it, as for the core reset in
``func``: the tester changes it between the shift and the capture, at least
10 ns before and after any rising edge of either clock. The crossing bounds
of ``constraints/common.sdc`` stay as they are in both modes. Early sign-off
on the stitched placement of run W4 passed with it::

    PASS  exceptions   3 of 3 items passed, 170 s
    PASS  sdc          23 of 23 items passed, 171 s
    PASS  constrained  19 of 19 items passed, 190 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, scan_en
    PASS  placement    2 of 2 items passed, 228 s
    figures: timed_endpoints=49797 exceptions=12 excepted_endpoints=18756 max_delays_ns=10

(40,750 timed endpoints with ``scan_en`` held). The shift figures before
and after, from the flow's timer on W1's fourth repair round with its own
extraction (``repair_routed4``, slow and fast), the constraints read after
the parasitics:

.. list-table::
   :header-rows: 1

   * - ``shift``
     - endpoints
     - setup WNS at ss
     - hold WNS at ff
   * - ``scan_en`` held at 1
     - 22,867
     - 5.812 ns (``u_regs/irq_status[1]``, crossing bound)
     - 0.102 ns
   * - ``scan_en`` bounded to 10 ns
     - 31,895
     - 2.115 ns (``scan_en`` to ``u_chip_buffer1/port0_read_data[26]/SCE``)
     - 0.102 ns

The scan-enable tree takes 7.44 ns at ss to its furthest pin, through
``buf_8`` buffers of 16 to 18 loads with up to 1.18 ns of slew. The handed-over
shift constraints are checked for the bound, the hold exception and the
absence of case analysis on ``scan_en`` (``scripts/check_views.tcl``), and
the new bad case ``tests/cases/views_scan_enable_held.tcl`` holds it again
and must fail; that check was run on a shift file written by ``write_sdc``
from W1's final database, not yet in ``make check-views``.

Reading order of the repair rounds
----------------------------------

Commit 4a93486 made the repair rounds, the electrical stage and the
routed report read the extraction before the constraints, as sign-off and
the ECO's timing stage do, so that the port budgets count from the register
nearest the mean on extracted wires. Round 1's repair
(``flow/repair_routed.tcl`` of commit 0277744, which also takes its port
registers from ``flow/port_registers.tcl``) was run alone on W1's detailed
route with W1's slow and fast extraction, at 3 threads:

.. list-table::
   :header-rows: 1

   * - Round 1 on W1's detailed route
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Port register moved
     - Cells added
   * - W1's own round (constraints first)
     - -0.135
     - 0.039
     - ``u_chip_buffer0/port1_read_data[28]``, 0.792 ns late
     - 143
   * - commit 0277744 (extraction first)
     - -0.135
     - 0.044
     - the same, to the same leaf
     - 124

The round's route was not run. No whole run has used the new order yet.
