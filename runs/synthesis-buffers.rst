Synthesis buffers removed before placement
==========================================

Run 1 placed the Booth netlist (106,213 cells) as synthesized. Its worst
register path ran through a string of weak buffers that ABC had put on the
butterfly's stage enable, each over a nanosecond at the slow corner::

   0.73    0.73 v u_fft_butterfly/valid_stage[1]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.68    1.40 ^ u_fft_butterfly/_24682_/Y (sky130_fd_sc_hd__nand2_1)
   1.37    4.33 ^ u_fft_butterfly/_28768_/X (sky130_fd_sc_hd__clkbuf_1)
   1.33    5.66 ^ u_fft_butterfly/_28769_/X (sky130_fd_sc_hd__clkbuf_1)
   1.53    7.19 ^ u_fft_butterfly/_28770_/X (sky130_fd_sc_hd__clkbuf_1)
   1.48    8.67 ^ u_fft_butterfly/_28771_/X (sky130_fd_sc_hd__clkbuf_1)
  -5.82   slack (VIOLATED)

``repair_design`` leaves such a chain alone, since no slew or capacitance limit
is broken. The floorplan stage now runs ``remove_buffers`` (3,633 buffers),
and the repair after placement buffers those nets by their placed length.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst register path (ns)
     - Worst path (ns)
     - TNS (ns)
     - Area (um2)
   * - 1
     - -5.82 (butterfly enable)
     - -5.82
     - -1,467.4
     - 3,301,000
   * - 2
     - -4.04 (bin unit, ``scaled_high_9``)
     - -6.41 (``s_chip_tvalid`` to ``u_sequencer/live_dropped_count``)
     - -754.8
     - 3,294,313

The worst path of run 2 starts at the ``s_chip_tvalid`` port, whose budget
leaves 6.6 ns, and runs through the chip input and 17 gates of the sequencer's
dropped-chip counter. No placement closes it: the counter needs the input
registered first. The bin unit's ``numerator * T`` products miss by up to
4.04 ns without timing repair. Neither run repaired setup timing.
