Clock tree
==========

The ``core_clk`` tree clocks the block's registers, the register gates
and, through a gate each, the 18 clock pins of the nine SRAMs. The
``hclk`` tree clocks the 229 registers of the register block, two of its
groups through gates. You build both with ``make cts``, which runs
``flow/cts.tcl`` on the placed database. The script runs OpenROAD's tree
builder and then adds what the builder does not provide: a buffer at each
clock pin, a split of every branch end, and a buffer of its own for each SRAM
clock pin's gate. It ends with a table of latency and slew by clock source and a
table of the SRAM clock pins, both in ``build/logs/cts.log``.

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
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` for the rest. It chose
``clkbuf_16`` throughout. Sinks are clustered by the builder's own sizing,
which gave lower slew than any fixed cluster size or diameter that was tried
on this floorplan.

The builder ends each branch on a net to up to 15 leaf buffers or registers.
Between the macros such a net spreads over 500 um or more, and it gave 0.4 ns
of slew at the typical corner, against the sign-off limit of 150 ps on every
clock pin. The script therefore splits every such branch end. Its loads are
cut into pairs by position, and each pair gets a ``clkbuf_16`` halfway
between the branch's driver and the pair. Every register gains exactly one
stage, so the balance of the tree is kept. On an earlier placement the split
cut the clock pins over 150 ps at the typical corner from 1,265 to 121. On
the current one it splits 102 branch ends, and 130 pins remain over the
limit, the worst at 0.23 ns. These figures rest on placement parasitics.

SRAM clock pins
---------------

Each SRAM's read data is registered beside the macro in its wrapper
(``port0_read_data`` and ``port1_read_data``), one cycle after the read. The
SRAM clock pin and these capture registers should therefore see the same
latency. The builder would instead put the 18 SRAM clock pins on a macro tree
of their own and balance it with long chains of delay buffers. To avoid
this, the script takes the pins off the clock net before the tree is built
and hangs each one back afterwards:

1. It finds the leaf buffers that clock the capture registers of the pin's
   port, and takes the one nearest to the pin. The nearest is taken because
   a port's capture registers can be spread over several leaves. Placed by
   wire length alone they stood up to 1.5 mm from the macro, and the
   capture stage (``flow/sram_capture.tcl``) now places each within about
   27 um of its pin.
2. It adds a twin of that leaf buffer, fed from the same branch and placed
   halfway between the leaf buffer and the pin. The twin drives the pin
   alone.

The pin and its capture registers then have the same number of buffers from
the root. At the slow corner every SRAM clock pin is within 0.3 ns of the
mean of its capture registers (table below). An SRAM that is clocked late
gives its address and write paths more time and its read path less. The read
path starts only at the falling edge, so it has the larger margin.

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
register, and the tree stage hangs each one's clock input on the twin of its
capture registers' leaf, where the SRAM clock pin would otherwise be. No
tree has been built yet with these gates.

The builder gives each gate's output a tree of its own and treats the gates'
clock inputs as one group of sinks on the ``core_clk`` tree. It then
balances that group's latency, gate and subtree included, against the
register tree by inserting delay buffers above the faster one. No tree has
been built yet with the gates of the chip input, output unit and register
block.

Note that a gate's clock input is therefore reached 1.5 to 3 ns before its
registers at the slow corner, and the enable path into the gate must meet
setup against that earlier edge. Before repair, the enable of the butterfly
datapath's gate missed by 3.3 ns for this reason. The repair after the tree
closes it by buffering. The latency figures below come from a layout made
before the other gates were added, and cover the five gates that it held.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Gate clock input at slow (ns)
     - Registers' mean at slow (ns)
   * - ``u_bin_unit/u_clock_gate``
     - 3,145
     - 1.57
     - 4.22
   * - ``u_fft_butterfly/u_clock_gate``
     - 1,695
     - 1.64
     - 3.89
   * - ``u_regenerator/u_clock_gate``
     - 786
     - 2.83
     - 4.58
   * - ``u_soft_mapper/u_clock_gate``
     - 414
     - 2.44
     - 4.20
   * - ``u_tap_in/u_clock_gate``
     - 96
     - 3.06
     - 4.49

Routing rule
------------

The clock nets are routed on met3 and met4 and reach their pins through the
lower layers. They keep the default rule. A first run gave the trunks double
spacing at global routing, and the route after timing repair then stopped
with GRT-0229, so the rule was dropped.

Latency
-------

The table gives the latency from the clock pins after the tree, with
placement parasitics, on the placed database of 98,342 cells. A source is
the clock pin for ungated registers, or the gate that clocks them.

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
     - 2,593
     - 4.06
     - 4.50
     - 4.93
     - 1.49
     - 1.81
   * - ``u_bin_unit`` gate
     - 3,145
     - 4.06
     - 4.22
     - 4.35
     - 1.46
     - 1.58
   * - ``u_fft_butterfly`` gate
     - 1,695
     - 3.74
     - 3.89
     - 4.01
     - 1.34
     - 1.45
   * - ``u_regenerator`` gate
     - 786
     - 4.51
     - 4.58
     - 4.64
     - 1.62
     - 1.67
   * - ``u_soft_mapper`` gate
     - 414
     - 4.12
     - 4.20
     - 4.25
     - 1.48
     - 1.54
   * - ``u_tap_in`` gate
     - 96
     - 4.42
     - 4.49
     - 4.55
     - 1.58
     - 1.63
   * - ``hclk``
     - 229
     - 1.53
     - 1.57
     - 1.59
     - 0.55
     - 0.57

The ``core_clk`` sinks span 1.19 ns at the slow corner and 0.47 ns at the fast
corner. Hold is repaired against this spread in ``flow/repair_timing.tcl``,
which reads the constraints again once the tree is built, so that the port
delays count from the registers' mean arrival.

.. list-table:: SRAM clock pins against their capture registers, slow corner
   :header-rows: 1

   * - SRAM
     - ``clk0`` (ns)
     - ``clk1`` (ns)
   * - ``u_chip_buffer0``
     - +0.21
     - +0.13
   * - ``u_chip_buffer1``
     - 0.00
     - +0.07
   * - ``u_tap_store``
     - -0.16
     - +0.22
   * - ``u_fft_bank0``
     - +0.03
     - +0.04
   * - ``u_fft_bank1``
     - -0.06
     - +0.03
   * - ``u_fft_bank2``
     - -0.12
     - -0.09
   * - ``u_fft_bank3``
     - +0.04
     - +0.08
   * - ``u_reorder_buffer``
     - +0.04
     - +0.10
   * - ``u_soft_store``
     - +0.30
     - -0.03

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
