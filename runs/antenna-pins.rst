SRAM pins over the antenna rule
===============================

Cause
-----

Run R2 after its third repair round left 41 slew pins, and most of them
were on one net: ``u_chip_buffer0/u_macro/web0`` at 2.391 ns at ss, driven
by ``u_chip_buffer0/wire6661`` at 98.16 fF against 81.49, with 30 antenna
diodes on it. The flow gives every SRAM input pin a gate area of 0.06 um2,
because the kit's LEF has none, and the write enable reached its pin on a
long met3 run:

.. code-block:: text

   Net: u_chip_buffer0/net6654
     Pin:   u_chip_buffer0/u_macro/web0 (sky130_sram_2kbyte_1rw1r_32x512_8)
       Layer: met3
         Partial area ratio: 7384.13
         Required ratio: 2736.24 (Side area) (VIOLATED)

A diode raises the allowed ratio only a little against a ratio that large,
and each round routes the net again. R2's second and third rounds gave that
net 30 diodes between them (the third round's three diode rounds: 18, 1 and
1 nets over the rule, 41, 11 and 7 diodes), so the fix of one rule broke
the slew and capacitance limits.

Fix
---

A round with antenna repair now starts with ``flow/antenna_pins.tcl`` in a
session of its own. It reads ``check_antennas``, and for each SRAM input
pin over the rule it inserts a ``buf_4`` beside the macro's edge nearest to
the pin, outside the halo, legalizes the buffers with every other cell
locked, and clears both nets of each buffer and the nets over their pins.
``flow/route_changes.sh`` routes them, with the retries for DRT-1231, and the
diode rounds follow for the other nets. The pin is left with a short net,
and the long net ends on a cell's gate. A pin that already has its buffer is
left to the diodes. The stage exits with 2 where no pin is over the rule,
and the round goes on with the routed database.

An earlier version did the buffering inside the diode session. Its
incremental global route left global routes for every net in the session,
and the diode repair then inserted no diode and had not finished after
several minutes, when it was stopped. The separate session avoids that.

Trial
-----

On R2's third round, routed and before its diode rounds
(``repair_routed3_routed.odb``), at commit 43b0558 with 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R2's third round
     - With the SRAM pins buffered
   * - SRAM pins buffered
     - none
     - 2 (``u_fft_bank1/u_macro/addr1[8]``, ``u_chip_buffer0/u_macro/web0``)
   * - Nets over the rule, per diode round
     - 18, 1, 1, then 0
     - 16, then 0
   * - Diodes added
     - 59
     - 19
   * - Route of the buffers' nets
     - none
     - 12 minutes, attempt 1

The slew of the buffered nets was not extracted in the trial. Run R3 is the
first run from a clean checkout with the stage.
