Adder and multiplier mapping in synthesis
=========================================

The first synthesis of the whole design used ABC's area script with no adder
map, so that ABC could restructure every adder. It gave 149,166 cells, well
above the size bar of 114,000 cells (1.5 times the planned 76,000). The bin
unit alone had 70,541 cells and the butterfly 42,598, because every full adder
of the 31 multipliers became several gates.

The stock sky130hd adder map turns full adders into ``fa`` cells and brought
the count down to 77,346. Its full-adder extraction, however, also rebuilt the
Kogge-Stone carry trees of the final adders into ripple chains. Timed at
``ss_100C_1v60`` on the unplaced netlist with ideal clocks, the bin unit missed
by 10.55 ns::

   u_bin_unit/_63411_/COUT (sky130_fd_sc_hd__fa_1)    0.97    9.29
   u_bin_unit/_63410_/COUT (sky130_fd_sc_hd__fa_1)    0.90   10.19
   ...
   u_bin_unit/difference_4[0][21]$_DFF_P_/D                  22.02
   -10.55   slack (VIOLATED)

Yosys's ``synth -booth`` builds each multiplier's compressor tree from full
adders directly and leaves the final adder to the Kogge-Stone map.
``flow/synth.tcl`` therefore runs the stock script with the full-adder
extraction left out, so the Booth trees still become ``fa`` cells while the
final adders keep their carry trees. On the same unplaced timing, no
``core_clk`` register path failed.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Worst core_clk setup, unplaced (ns)
   * - Area script, no adder map
     - 149,166
     - not timed
   * - Stock adder map with full-adder extraction
     - 77,346
     - -10.55 (bin unit), -7.95 (butterfly)
   * - Booth, adder map, no extraction
     - 106,213
     - no failing path

These were synthesis runs only, at commit 169c715 with the working tree's
``flow/config.mk`` variants, read with OpenSTA on the slow library and the
SRAMs' typical view. Placement later showed the long stages that an unplaced,
unbuffered netlist hides (``placement-mode.rst``, ``synthesis-buffers.rst``),
and the bin unit, butterfly and regenerator were re-pipelined after it, which
brought the count to 98,342 cells at width 4 and 92,334 at width 2 (commit b69b038).
