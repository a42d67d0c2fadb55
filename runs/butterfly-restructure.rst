Butterfly twiddle product restructured
======================================

The butterfly's twiddle product was the worst path of both routed layouts.
On run N2 the first report of the repair on extracted routes read::

  [repair_routed] extracted: setup WNS -1.120 ns, TNS -7.4 ns at slow; hold WNS 0.019 ns,
                  TNS 0.0 ns at fast; 2008 slew and capacitance misses

from ``g_slot[2].quadrant_2[1]`` to ``g_slot[2].turned_real[17]``, and run B4
missed by -0.575 ns on the same path. Commit 90bccc0 restructures the
product, and the figures below are from that commit and from commit ba5d48a
before it.

Cause
-----

Each slot forms x times W[angle mod 64] with three Booth products (p1 for
both parts, p2 for the imaginary and p3 for the real part) and turns the
result by (-j)^quadrant afterwards. In the cycle after the product registers
the quadrant bits chose the sign of each sum. ``negate_real`` and
``negate_imag`` each inverted 136 bits of carry-save vectors, so in the
synthesized netlist ``quadrant_2[1]`` drove 91 to 129 cell inputs through a
tree of buffers. Behind the inversion came three compressor levels (the
third added the rounding constant 8194) and the 34-bit carry-propagate add.
The sign could not simply move into the product stage, because in odd
quadrants p1 enters the real and the imaginary part with opposite signs.

Fix
---

The operand stage now turns the point instead of the product. In odd
quadrants the real and imaginary parts swap places at the multiplier inputs
and the shared multiplicand is a - b instead of a + b, so that p1 has one
sign for both parts. The sign of each turned part is registered with the
operands (``negative_sum_1``, ``negative_real_1``, ``negative_imag_1``, one
per product) and reverses every nonzero Booth digit, which negates the
product exactly. p2 and p3 are kept negated, and p1 carries the rounding
constant, now 8192, in a free bit of its last Booth row. The last cycle
holds two compressor levels and the add, without a select or an inversion,
and the swap after the product registers is gone. Every register stage
keeps its cycle, and each part is still round(v, 14) of the exact turned
product, which is what the reference model computes.

The sum and the difference of the point's parts reach ``sum_1`` through
AND and OR gates. Written as a multiplexer, the two adders were merged into
one by Yosys's ``opt_share``, which put the late quadrant bit in front of the
carry chain and left ``sum_1`` with +2.95 ns in a trial synthesis, against
+4.76 ns before the change.

Synthesized timing
------------------

OpenSTA timed the butterfly's register paths on ``1_2_yosys.v`` of
``make synth`` at ``ss_100C_1v60``, with ``constraints/func.sdc``, ideal
clocks and no wire load. Arrival and slack are in ns.

.. list-table::
   :header-rows: 1

   * - Path
     - ba5d48a
     - 90bccc0
   * - Into ``turned_real`` and ``turned_imag``
     - 6.780, +4.700 (``g_slot[2].quadrant_2[1]`` to ``g_slot[2].turned_imag[16]``)
     - 6.281, +5.209 (``g_slot[0].p1_2[8]`` to ``g_slot[0].turned_imag[17]``)
   * - Into ``p1_2``, ``p2_2`` and ``p3_2``
     - 6.725, +4.744 (``g_slot[1].minus_1[9]`` to ``g_slot[1].p3_2[19]``)
     - 6.389, +5.089 (``g_slot[0].negative_real_1`` to ``g_slot[0].p2_2[8]``)
   * - Worst butterfly register path
     - 7.480, +4.017 (``valid_stage[1]`` to ``g_slot[2].plus_1[0]``)
     - 6.521, +4.966 (``valid_stage[1]`` to ``g_slot[0].minus_1[2]``)
   * - Largest load count of a sign register
     - 129 (``quadrant_2[1]``)
     - 16
   * - Cells, width 4
     - 98,309
     - 97,588
   * - Cells without SRAMs, buffers and ties
     - 95,057
     - 94,387
   * - Flops
     - 9,015
     - 9,009

Note that the worst path of both netlists is the twiddle ROM lookup, whose
logic did not change and still moved by 0.96 ns. ABC's area mapping moves
paths by about that much between runs, so the netlist alone does not
resolve the gain on the twiddle product. The 34-bit add is mapped to
Kogge-Stone by the flow's adder map, but after ABC's area script the carry
from ``p1_2[8]`` to ``turned_imag[17]`` passes 22 NAND gates (3.0 ns of the
6.28 ns), and that setting was left as it is. The gain that the change is
for is in the routed layout, where the buffered sign net spanned the slot.
That has not been measured.

What was run
------------

On commit 90bccc0, ``tests/unit/run_arith.sh`` with seeds 1 and 2 (the
butterfly at both widths, 6,000 vectors each, no mismatch),
``tests/unit/run_engine.sh`` (timing and data pass at both widths) and
``tests/run_bench.sh`` (12 of 12 runs pass, with the same latency, figure
and counter lines as before the change). In a working copy
with ``negative_imag_1`` taken from the upper quadrant bit alone, the
butterfly testbench failed at both widths.

``signoff run signoff/wakerobin_eq.toml --only
lock,design,bench,coverage,mutants,equiv,gatesim``:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - lock, design
     - pass (2 of 2, 14 of 14)
   * - bench
     - pass, 16 of 16 items; block period 2,976 cycles, latencies 1,100 and 1,400 with spread 0
   * - coverage
     - pass, lines 97.8%, branches 96.9%
   * - mutants
     - pass, 27 of 30 and 17 of 20 caught; the survivors are 12, 17, 26, 102, 103 and 109, the same six as on the RTL before the change
   * - gatesim
     - error: the 12 runs pass on the synthesized netlist from three random starts and from all ones, and the final netlist is missing (no ``build/final.odb``)
   * - equiv
     - error: no ``build/final.odb``, so it did not run

The verdict was ``SIGNOFF FAIL`` on ``gatesim`` and ``equiv``, both for the
missing layout.

No layout was made from this commit. The final-netlist half of ``gatesim``,
``equiv`` and setup on a routed layout are still to be run.
