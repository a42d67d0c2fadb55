Clock tree
==========

The ``core_clk`` tree clocks the block's registers, the register gates
and, through a gate each, the 18 clock pins of the nine SRAMs. The
``hclk`` tree clocks the 229 registers of the register block, two of its
groups through gates. You build both with ``make cts``, which runs
``flow/cts.tcl`` on the placed database. The script runs OpenROAD's tree
builder and then adds what the builder does not provide, in this order:

1. a place beside its macro pin for each SRAM port's gate, before the tree;
2. a buffer at each clock pin;
3. the balance of the builder's branches (section Branch balance);
4. each SRAM port's gate on the branch of its capture registers;
5. a split of every branch end, and the buffers' sizing;
6. the registers on port paths brought near the clock's mean (section
   Registers on port paths), and the buffers' sizing again.

It ends with a table of latency and slew by clock source, a table of the
SRAM clock pins and the registers on port paths against the clock's mean,
all in ``build/logs/cts.log``.

Roots
-----

Both clocks enter at the south edge. The ``core_clk`` pin lies below the
issue gap between FFT banks 0 and 1, and a ``clkbuf_16`` placed just inside
the pin drives the trunk north up the gap. The builder places the root buffer
of the register tree at the centre of its sinks, which is in the middle
channel near the middle of the die (about x = 1,900 um, y = 800 um), so the
trunk runs about 800 um before it branches. The ``hclk`` pin lies below the
register block, and its tree stays in the strip below the bottom row of
macros.

The buffer at the pin is needed because the SDC drives every input through a
``buf_2``. Without it the root buffer saw a slew of 2 ns at the slow corner.

Buffers
-------

The root buffer is a ``sky130_fd_sc_hd__clkbuf_16``, and the builder may use
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` for the rest. Sinks are
clustered by 24 within 60 um.

The builder ends each branch on a net to up to 15 leaf buffers or registers.
Between the macros such a net spreads over 500 um or more, and it gave 0.4 ns
of slew at the typical corner, against the sign-off limit of 150 ps on every
clock pin. The script therefore splits every such branch end. Its loads are
cut into pairs by position, and each pair gets a ``clkbuf_4`` halfway
between the branch's driver and the pair, or three quarters of the way
where the pair holds a register. Every register gains exactly one stage,
so the balance of the tree is kept. Each clock buffer is then sized up, one
drive step a pass, while any of its loads sees more than 0.18 ns of slew at
the slow corner at a register or SRAM pin, or 0.35 ns at a buffer input.
Release 1.0's tree split with ``clkbuf_16`` throughout, which made up a
third of its buffers (``runs/power-recovery.rst``).

The tree is judged again on the routed wires. Each repair round on the
extracted parasitics gives a register whose clock pin sees more than
0.22 ns of slew at the slow corner, about 0.14 ns at the typical corner, a
``clkbuf_8`` of its own beside the pin, driven from the same net. On run
R9's second round four nets each had one such register, 50 to 570 um from
a ``clkbuf_16``, at 0.30 to 0.47 ns; with the buffers in place none of
the four read over 0.22 ns on the same parasitics, the buffers' new short
nets having none until the next extraction. Such a register gains one stage
of latency, and the round's timing repair follows. The clock gates' own
clock pins are not changed by this step.

From the second round on, a register that misses setup on a path from an
input port, and whose clock comes more than 0.1 ns before the mean at the
slow corner, has its clock delayed by a ``clkbuf_2`` of its own, shared
with the other such registers of its leaf net. The port budgets count from
the mean, so such a register loses the difference from its input's budget.
A register is delayed once, and only where its outputs keep 1 ns of setup
slack and its other inputs 0.15 ns of hold slack. The buffer adds about
0.2 ns at the slow corner, so the register stays within the 0.5 ns of the
mean that sign-off allows registers on port paths. On run R13's second
round the step gave seven ``request_tap_noise`` registers of the
sequencer, fed from ``s_chip_tvalid``, three such buffers, and the round
read +0.008 ns where its extraction had read -0.063 ns
(``runs/release-r13.rst``).

SRAM clock pins
---------------

Each SRAM's read data is registered beside the macro in its wrapper
(``port0_read_data`` and ``port1_read_data``), one cycle after the read. The
SRAM clock pin and these capture registers should therefore see the same
latency. Each pin is driven by its port's gate (``u_port0_gate``,
``u_port1_gate``). The builder would put the 18 pins on a macro tree of
their own and balance it with long chains of delay buffers, so the script
takes the gates' clock inputs off the clock net before the tree is built
and hangs each one back afterwards:

1. Before the tree, it stands each gate just outside the macro's halo,
   level with the pin, as a ``sdlclkp_4``. The placer leaves a gate near its
   enable's logic: on run W4 three gates stood 550 to 1,000 um from their
   pins, which then saw up to 4.6 ns of slew at the slow corner.
2. After the tree, it finds the leaf buffers that clock the capture
   registers of the pin's port, takes the one nearest to the pin, and hangs
   the gate's clock input on that leaf buffer's branch. The gate then takes
   the leaf buffer's place, and the pin and its capture registers have the
   same number of stages from the root. A pin without a gate would get a
   twin of the leaf buffer there instead.

At the slow corner every SRAM clock pin is within 0.21 ns of the mean of its
capture registers (table below). An SRAM that is clocked late gives its
address and write paths more time and its read path less. The read path
starts only at the falling edge, so it has the larger margin.

Clock gates
-----------

Every gate is a ``wr_clock_gate`` wrapper around
``sky130_fd_sc_hd__sdlclkp_1``, and every gate takes ``scan_en`` on its test
enable, so that a shift clocks every register. The table lists the gates
with their enables. The two gates of the register block are on ``hclk`` and
the others are on ``core_clk``. Flop bits are those of the elaborated RTL,
and the open share is the share of the clock's edges that pass the gate in
the bench's workload (42,512 ``core_clk`` and 25,767 ``hclk`` edges). Both
come from ``python3 scripts/activity.py`` on the RTL with all seventeen
gates.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flop bits
     - Enable
     - Open
   * - ``u_bin_unit/u_clock_gate``
     - 2,421
     - ``clock_enable`` from the issue unit, while a bin is in the pipeline
     - 10.1%
   * - ``u_bin_unit/u_cancel_gate``
     - 899
     - a cancellation bin at the input or in stages 1 to 8 (``cancel_busy``)
     - 5.0%
   * - ``u_fft_butterfly/u_clock_gate``
     - 1,345
     - ``clock_enable`` from the issue unit, while a butterfly is in the
       pipeline
     - 40.4%
   * - ``u_fft_butterfly/u_input_gate``
     - 128
     - a butterfly at the input (``valid_in``)
     - 38.5%
   * - ``u_fft_butterfly/u_operand_gate``
     - 294
     - a butterfly's twiddle cycles, the first one registered a cycle ahead
       (``twiddle_load``)
     - 38.5%
   * - ``u_bank_switch/u_hold_gate``
     - 64
     - a chip or soft-store read in the cycle before (``hold_read``)
     - 7.3%
   * - ``u_bank_switch/u_write_gate``
     - 128
     - ``write_capture``
     - 48.2%
   * - ``u_bank_switch/u_reorder_gate``
     - 32
     - ``reorder_capture``
     - 7.2%
   * - ``u_regenerator/u_clock_gate``
     - 786
     - a window that starts or is regenerated (``running``, ``start``)
     - 6.0%
   * - ``u_soft_mapper/u_clock_gate``
     - 422
     - a window that fills, or symbols in the pipeline
     - 4.6%
   * - ``u_tap_in/u_clock_gate``
     - 96
     - a tap set that fills
     - 1.2%
   * - ``u_chip_in/u_live_queue_gate``
     - 96
     - a live beat moving from the staging register into the queue
       (``live_pending``)
     - 4.1%
   * - ``u_chip_in/u_replay_staging_gate``
     - 40
     - ``s_replay_tready``, or the replayed window's last beat in FILL
     - 4.9%
   * - ``u_chip_in/u_replay_queue_gate``
     - 96
     - a replayed beat moving into the queue (``replay_pending``)
     - 4.8%
   * - ``u_eq_out/u_word_gate``
     - 128
     - a reorder buffer word arriving for the output queue (``read_delay2``)
     - 7.2%
   * - ``u_regs/u_config_gate``
     - 27
     - an AHB write to CONTROL, LAG or SCRAMBLING_INIT, or the ``hclk``
       reset
     - 0.1%
   * - ``u_regs/u_shown_gate``
     - 126
     - a counter copy from the core (``counter_valid``), or the ``hclk``
       reset
     - 0.1%

The register block's gates are held open in the ``hclk`` reset. Their
registers have an asynchronous reset, and a simulator applies such a reset
only at a clock edge, so a reset held from time zero would otherwise never
reach them. The shown counters also keep ``counter_valid`` on their data
path, which leaves the counter crossing in its qualified form. The
crossings' data and synchronizer registers are not gated.

Each of the 18 SRAM clock pins has a gate of its own in the SRAM wrapper,
``u_port0_gate`` before ``clk0`` and ``u_port1_gate`` before ``clk1`` (for
example ``u_fft_bank0/u_port1_gate``). They are not in the table above. Their
enables are listed in the specification (section Macro clocks) and their open
shares in the verification guide (section SRAM clock gates). They clock no
register; section SRAM clock pins gives their place in the tree.

The builder gives each register gate's output a tree of its own and treats
the gates' clock inputs as sinks of the ``core_clk`` tree, beside the root of
the ungated registers' tree. It balances them with chains of delay buffers
(``delaybuf_*``), and a gate's clock input is therefore reached 1.5 to 3 ns
before its registers at the slow corner. The enable path into the gate must
meet setup against that earlier edge; the repair after the tree closes it
by buffering.

Branch balance
--------------

The builder's balance is coarse. On run W4's placement, the branches' mean
arrivals at the slow corner ran from 5.73 ns (the bin unit's gate, behind no
delay chain) to 7.25 ns (the bank switch's reorder gate), the ungated
registers sat behind six delay buffers, and the worst path at the global
route ran from a register clocked at 7.18 ns to one clocked at 5.35 ns
(``runs/clock-tree-balance.rst``). The script takes delay buffers out in
two passes. The branches that no delay buffer serves set the target, their
mean weighted by their registers. A delay buffer goes where every branch
that it serves is later than the target by at least three quarters of its
delay, and no other branch on its input net is more than 0.1 ns late, since
its loads then slow the buffer that drives that net. On W4's placement this
took out 14 of 30 delay buffers, and setup after the global route's repair
went from -0.438 to -0.244 ns at the slow corner.

Registers on port paths
-----------------------

Sign-off holds every register on a port path to 0.5 ns of its clock's mean
arrival at every corner (the mean of all registers, midway between early and
late, macros and gates left out). The gated branches hold many of them: the
output words behind the output unit's gate, the LLR registers behind the soft
mapper's gate, and the chip input's queues. With the branches balanced as
above, the output words still came 0.76 ns late and registers on the live
chip valid 1.00 ns early. After the split and the sizing, the script:

1. hangs the clock input of each gate whose port registers (or, where it
   has none, all its registers) are more than 0.15 ns from the mean on the
   net of the ungated tree, within 300 um of the gate, that brings them
   nearest the mean, one gate to a net, in three passes;
2. hangs each register on a port path that is still more than 0.3 ns from
   the mean on another leaf of its own branch, driven from within 120 um,
   whose registers are nearest the mean, at most two to a leaf;
3. puts a ``clkbuf_4`` in front of the port registers of a leaf that are
   still more than 0.3 ns early, in two passes, and sizes the buffers again.

The late arrival at the slow corner carries the SDC's 5% derate and is
divided by 1.05 before it is compared. On W4's placement the 624 ``core_clk``
port registers then came -0.336 to +0.417 ns from the mean at the slow
corner, and the 183 on ``hclk`` -0.130 to +0.130 ns, on placement parasitics.
Moving a gate or a register costs some setup, since paths inside a branch
are not looked at: after the tree's repair -0.369 ns became -0.400 ns, and
the trials in ``runs/clock-tree-balance.rst`` give the figures at the global
route.

Routing rule
------------

The clock nets are routed on met3 and met4 and reach their pins through the
lower layers. They keep the default rule. A first run gave the trunks double
spacing at global routing, and the route after timing repair then stopped
with GRT-0229, so the rule was dropped.

Latency
-------

The table gives the latency at the clock pins after the tree, from the tree
stage's report on trial V5p (the committed tree stage on run W4's placement,
``runs/clock-tree-balance.rst``), with placement parasitics. A source is the
clock pin for ungated registers, or the gate that clocks them; the SRAM
port gates are left out, and the SRAM pins are in the next table.

.. list-table::
   :header-rows: 1

   * - Source
     - Sinks
     - Slow min (ns)
     - Slow mean (ns)
     - Slow max (ns)
     - Fast min (ns)
     - Fast max (ns)
   * - ``core_clk``
     - 2,015
     - 5.070
     - 5.636
     - 6.211
     - 1.724
     - 2.093
   * - ``hclk``
     - 76
     - 2.289
     - 2.354
     - 2.459
     - 0.780
     - 0.840
   * - ``u_bank_switch/u_hold_gate``
     - 64
     - 5.629
     - 5.682
     - 5.757
     - 1.920
     - 1.963
   * - ``u_bank_switch/u_reorder_gate``
     - 32
     - 5.929
     - 5.948
     - 5.961
     - 2.005
     - 2.018
   * - ``u_bank_switch/u_write_gate``
     - 128
     - 5.818
     - 5.903
     - 5.991
     - 1.985
     - 2.045
   * - ``u_bin_unit/u_cancel_gate``
     - 848
     - 6.113
     - 6.482
     - 6.592
     - 2.040
     - 2.197
   * - ``u_bin_unit/u_clock_gate``
     - 2,337
     - 5.366
     - 5.731
     - 5.932
     - 1.842
     - 2.032
   * - ``u_chip_in/u_live_queue_gate``
     - 96
     - 5.816
     - 5.863
     - 5.987
     - 1.978
     - 2.046
   * - ``u_chip_in/u_replay_queue_gate``
     - 96
     - 5.841
     - 5.875
     - 5.906
     - 1.983
     - 2.008
   * - ``u_chip_in/u_replay_staging_gate``
     - 40
     - 5.918
     - 5.955
     - 5.994
     - 2.008
     - 2.034
   * - ``u_eq_out/u_word_gate``
     - 128
     - 6.195
     - 6.225
     - 6.254
     - 2.136
     - 2.157
   * - ``u_fft_butterfly/u_clock_gate``
     - 1,273
     - 5.078
     - 5.555
     - 6.117
     - 1.727
     - 2.066
   * - ``u_fft_butterfly/u_input_gate``
     - 128
     - 5.641
     - 5.694
     - 5.745
     - 1.916
     - 1.952
   * - ``u_fft_butterfly/u_operand_gate``
     - 294
     - 5.416
     - 5.819
     - 5.981
     - 1.851
     - 2.035
   * - ``u_regenerator/u_clock_gate``
     - 786
     - 5.595
     - 6.014
     - 6.081
     - 1.883
     - 2.052
   * - ``u_regs/u_config_gate``
     - 27
     - 2.426
     - 2.450
     - 2.463
     - 0.813
     - 0.825
   * - ``u_regs/u_shown_gate``
     - 126
     - 2.414
     - 2.462
     - 2.561
     - 0.810
     - 0.849
   * - ``u_soft_mapper/u_clock_gate``
     - 422
     - 5.710
     - 6.123
     - 6.221
     - 1.952
     - 2.123
   * - ``u_tap_in/u_clock_gate``
     - 96
     - 5.599
     - 5.643
     - 5.699
     - 1.895
     - 1.927

With the gated branches, the ``core_clk`` registers span 5.070 to 6.592 ns
at the slow corner and 1.724 to 2.197 ns at the fast corner. Hold is
repaired against this spread in ``flow/repair_timing.tcl``, which reads the
constraints again once the tree is built, so that the port delays count
from the registers' mean arrival.

.. list-table:: SRAM clock pins against their capture registers, slow corner, trial V5p
   :header-rows: 1

   * - SRAM
     - ``clk0`` (ns)
     - ``clk1`` (ns)
   * - ``u_chip_buffer0``
     - +0.06
     - -0.10
   * - ``u_chip_buffer1``
     - -0.04
     - -0.13
   * - ``u_tap_store``
     - -0.01
     - -0.20
   * - ``u_fft_bank0``
     - -0.15
     - +0.20
   * - ``u_fft_bank1``
     - -0.01
     - +0.10
   * - ``u_fft_bank2``
     - +0.02
     - -0.16
   * - ``u_fft_bank3``
     - -0.16
     - -0.11
   * - ``u_reorder_buffer``
     - -0.13
     - -0.07
   * - ``u_soft_store``
     - -0.05
     - +0.05

Routed skew
-----------

``make check-layout`` runs ``scripts/check_layout.tcl`` on the final
database with its extracted parasitics. It gives the insertion delay of
every clock pin, registers and SRAM clock pins, by clock source, and the
five earliest and latest pins. The table gives its figures for run N2
(4,035 by 1,834 um), read with the typical extraction of the final
database and each corner's cell library. The late arrival carries the
SDC's 5% derate.

.. list-table::
   :header-rows: 1

   * - Source
     - Pins
     - Slow min (ns)
     - Slow mean (ns)
     - Slow max (ns)
     - Fast min (ns)
     - Fast max (ns)
   * - ``core_clk``, ungated
     - 2,614
     - 4.024
     - 4.449
     - 5.010
     - 1.640
     - 2.063
   * - ``u_bin_unit`` gate
     - 3,185
     - 4.371
     - 4.469
     - 4.617
     - 1.752
     - 1.866
   * - ``u_fft_butterfly`` gate
     - 1,701
     - 4.066
     - 4.289
     - 4.663
     - 1.630
     - 1.891
   * - ``u_regenerator`` gate
     - 786
     - 4.335
     - 4.403
     - 4.459
     - 1.728
     - 1.783
   * - ``u_soft_mapper`` gate
     - 422
     - 4.256
     - 4.317
     - 4.391
     - 1.699
     - 1.760
   * - ``u_tap_in`` gate
     - 96
     - 4.415
     - 4.485
     - 4.525
     - 1.755
     - 1.804
   * - ``core_clk``, all
     - 8,804
     - 4.024
     - 4.415
     - 5.010
     - 1.630
     - 2.063
   * - ``hclk``
     - 229
     - 1.506
     - 1.568
     - 1.610
     - 0.595
     - 0.640

The ``core_clk`` spread is 0.986 ns at the slow corner and 0.433 ns at the
fast corner, and the ``hclk`` spread is 0.104 and 0.046 ns. The gated groups
lie within 0.2 ns of one another in their means, so the spread comes from
the ungated sinks at its two ends. The latest pins are the tap store's port-1
clock pin and its capture registers (5.00 to 5.01 ns), at the far end of the
top row's west half from the root, and an issue register beside them. The
earliest are issue and butterfly registers near the root (4.02 to 4.07 ns).

On run R5, the signed-off layout, the same check gives 8,798 ``core_clk``
pins from 3.811 to 5.015 ns at the slow corner (mean 4.269, spread 1.204
ns), 2.202 to 2.935 ns at typical and 1.516 to 2.046 ns at fast (spread
0.530 ns). The gated groups' means there run from 3.877 ns (``u_soft_mapper``)
to 4.401 ns (``u_fft_butterfly``) at the slow corner. Run R6, which signs off
with the current flow, gives 3.805 to 5.020 ns at the slow corner (mean
4.265, spread 1.215 ns), 2.199 to 2.949 ns at typical and 1.514 to 2.058 ns
at fast (spread 0.544 ns).

Two parts of the spread are taken on purpose. Each SRAM clock pin is hung on
the leaf of its own capture registers, so that the macro and the registers
that take its read data are clocked together rather than at the tree's mean.
Port registers that the tree clocks more than 0.46 ns after the mean of
their clock are moved to a nearby leaf in the repair on extracted routes,
because the port budgets count from that mean. The rest is what the tree
builder leaves between the near and far ends of the die. It is not reduced
further, because timing is judged on the propagated clocks at every corner:
hold is repaired against the actual arrivals, and the setup misses of the
routed runs lie on paths inside the butterfly, whose registers are clocked
within 0.6 ns of one another.
