SRAM read-data nets
===================

Every SRAM wrapper registers its read data one cycle after the read
(``port0_read_data`` and ``port1_read_data``), so each ``dout0`` and ``dout1``
pin of the nine macros drives exactly one load, a ``sedfxtp_1`` capture
register. The macro views limit each of these pins to 27.56 fF, which about
150 um of wire reaches on placement parasitics and about 120 um once routed. Run N2's sign-off failed the capacitance check
on them (``u_fft_bank1/u_macro/dout1[2]`` at 34.06 fF in the typical corner).

Cause
-----

The global placer works on wire length alone. A capture register sits on a
two-pin net to the macro pin and on a net of two to five pins to the logic
that reads it, often 1 mm or more from the macro. Any spot between the two
gives nearly the same wire length, so the registers ended wherever the
density left them. In run N2's global placement the registers of a port
stood on average between 118 and 1,295 um from their pins, and 1,869 um at
most. Only the port-0 registers of ``u_tap_store`` and ``u_reorder_buffer``,
whose readers sit beside the macro, stayed within 30 um.

The design repair after placement then buffered each long net about 120 to
150 um from the pin, where the wire alone reaches the limit, and sized up
some registers to ``sedfxtp_4``. That put every net just under the limit on
placement parasitics (14 of 576 pins over, 29.5 fF at most). Routing added
the detours and the antenna diodes, and the slow extraction of run N2's
detailed route has 26 pins over, up to 83.2 fF on
``u_fft_bank1/u_macro/dout0[20]`` with 475.6 um of wire. The scan chain
played no part, because it is stitched after the registers are placed.

Fix
---

A new stage, ``flow/sram_capture.tcl``, runs between global placement and
scan stitching. It finds the macros by master and their ``dout0`` and
``dout1`` pins by name, and takes the single register on each pin as its
first load. A pin with more than one load, or a load that is no register,
gets a ``buf_4`` at the pin instead, and the buffer becomes the first load.
Each first load is then placed on the free site nearest to its pin, outside
the 10 um halo, with the pins taken west to east, and fixed there with the
status FIRM. Detailed placement and later repair leave FIRM cells where they
are and legalize the rest around them.

The repair after placement still sizes fixed cells in place. On the first
trial it took 212 capture registers to ``sedfxtp_4``, which then overlapped
their neighbours and the tap cells, and the legality check stopped the stage
(DPL-0033). Every first load is therefore given the width of the largest
cell of its kind (14.72 um for ``sedfxtp``).

``flow/report_read_nets.tcl`` (``make read-nets``) lists every read-data pin
with its loads, the distance to the nearest one, the wire length and the
capacitance at the slow corner, on the extraction named by ``SPEF_SLOW``, on
the global routes, or on the placement. It fails if any pin is over its
limit. On run N2's detailed route and extraction it fails with 26 pins.

Run C1
------

Run C1 took run N2's ``scan_replace.odb`` through the flow of commit f774b84
(global placement, the new capture stage, scan stitching and detailed
placement) with 4 threads. The only later change to the capture stage is how
it finds a new pin buffer, which this netlist does not use. The global
placement is the same as run N2's (setup WNS -100.013 ns on ideal clocks in
both).

The capture stage reported::

   [sram_capture] 576 SRAM read-data pins
   [sram_capture] 576 capture registers, 0 pin buffers
   [sram_capture] first loads placed 18.8 um from their pins on average, 26.8 um at most

Scan stitching ran unchanged and built the same eight chains (1,255 to 1,256
flops, and 229 on ``hclk``). Some chains now start or end on capture
registers at the macros' outer edges. The scan shift check
(``tests/scan/run.sh`` on C1's ``scan_stitch.odb``) passed all eight chains,
and rejected the cut chain 3 of its bad netlist as it must.

Detailed placement ran its repair and legalized around the fixed registers.
All 576 registers stayed where the capture stage put them, at the same
distances from their pins. The repair sized 262 of them up to ``sedfxtp_4``
and 97 to ``sedfxtp_2`` in place, for their long output nets. The figures below come
from ``make read-nets`` (placement parasitics at the slow corner) and from the
stage logs. Distance is from the pin to its nearest load that is no antenna
diode, and each figure is the worst over the 576 pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run N2
     - Run C1
   * - Global placement
     - Pins over 27.56 fF
     - 349
     - 0
   * -
     - Nearest load (um)
     - 1,869.0
     - 26.9
   * -
     - Capacitance (fF)
     - 324.0
     - 6.4
   * - Detailed placement
     - Pins over 27.56 fF
     - 14
     - 0
   * -
     - Nearest load (um)
     - 156.6
     - 26.9
   * -
     - Capacitance (fF)
     - 29.5
     - 6.4
   * -
     - Design repair
     - 3,300 buffers in 2,095 nets, 610 capacitance misses
     - 1,701 buffers in 1,889 nets, 317 capacitance misses
   * -
     - Setup WNS / TNS at ss (ns)
     - -0.125 / -0.6
     - -0.128 / -0.6
   * -
     - Hold WNS at ff (ns)
     - 0.058
     - 0.058
   * -
     - Design area (um2)
     - 3,293,563
     - 3,281,918
   * - Global route
     - Pins over, wire, capacitance
     - 58, 586.5 um, 114.0 fF
     - not run
   * - Detailed route, slow extraction
     - Pins over, wire, capacitance
     - 26, 475.6 um, 83.2 fF
     - not run

The worst path at placement is still the butterfly's
(``u_fft_butterfly``), as in run N2. The read-data nets of C1 are 20 to 27 um
long (the 10 um halo and up to four rows), so they keep about four times
their wire before they reach the limit.

Clock tree and global route of C1
---------------------------------

The clock tree stage first stopped on C1's placement::

   [ERROR RSZ-0086] metersToDbu(-2.975999992486322e-06) cannot convert negative distances
   Error: cts.tcl, 119 RSZ-0086

The tree builder had left a leaf buffer of ``clknet_5_10__leaf_core_clk_regs``
at x = -34.3 um, outside the die, before legalization. The branch-end split
puts its buffer halfway between that driver and its load, here at
x = -2.9 um, which ``insert_buffer`` refuses. The split now keeps its
buffers inside the core, and the tree then split all 102 branch ends.

C1 with that fix, through the tree, its repair and the global route, with
the calibrated estimates of ``estimates.rst`` (a copy of the flow at commit
b501b64 with the fixed ``cts.tcl``, 3 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Read-data pins over 27.56 fF
   * - after the tree and its repair (placement estimate)
     - -0.474
     - 0.046
     - not measured
   * - global route, before its repair
     - -4.669
     - -0.046
     - not measured
   * - global route, after repair and antenna repair
     - -0.500
     - 0.053
     - 2 of 576 (run N2: 58)

Both pins over the limit at the global route are bits of ``u_fft_bank1``
``dout0``, the worst with 531 um of estimated route to a register 21 um away
(108 fF). Their routes leave the channel around the macro. C1 was not routed in
detail or extracted, and the stage is not in the layout that was signed off
in this session, which was placed before the stage was merged.

The pin buffer of the capture stage is not used by this netlist, where every
read-data pin drives one register. It was tried once on a copy of run N2's
global placement with a second load added to ``u_fft_bank1/u_macro/dout1[2]``
and an inverter put in front of the register of ``dout0[5]``. The stage
buffered both pins and placed the buffers 12.7 and 16.5 um from them.

