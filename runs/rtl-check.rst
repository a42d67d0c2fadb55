RTL-to-layout check and register names
======================================

Sign-off's ``rtl`` check proves the final netlist register by register
against the RTL. On run B4 it failed: 3,417 of 7,016 registers unproved, and
2,083 registers of the RTL without a partner in the netlist. The gate-level
bench and the netlist-to-netlist ``equiv`` check passed on the same layout,
so the netlist's function was not in doubt. Each experiment below
synthesized the RTL with the flow's settings, wrote a database of the netlist
at the floorplan stage, and ran ``signoff run ... --only rtl`` on it.

Cause
-----

Two properties of the synthesis hid registers from the comparison.

The stock memory passes turned every pipeline array (``regenerated_stage``,
``channel_stage`` and the like) into a memory, widened it into one word and
mapped that word to flops named ``NAME[0][BIT]``. The RTL side names the same
flops ``NAME[WORD][BIT]``::

  note: 2083 registers of the RTL have no partner: u_bin_unit.regenerated_diff_2[0],
        u_bin_unit.channel_diff_4[1][15], ...
  note: 1998 registers of the final netlist have no partner: u_bin_unit.added_10[0][16], ...

With the arrays mapped to one register per word right after the design is
read (``flow/synth.tcl``), only 74 RTL registers lacked a partner, but 6,033
of 9,000 registers still failed. The optimizer shares flops with equal inputs
(``u_sequencer.latest_offset[5]`` and ``[6]`` hold equal bits in every value
they load), removes flops that hold a constant or that nothing reads, and
recodes state machines. The comparison found no partner for those flops and
then failed the registers that read them, and the clock-gate enables carried
the failure into the gated datapaths.

Fix
---

``flow/synth.tcl`` now maps register arrays per word and marks every flop
``keep`` before the stock script runs. State machines are still recoded.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``rtl`` check
     - Without partner (RTL / netlist)
     - Cells
     - Flops
   * - stock memory passes (run B4's netlist)
     - fail, 3,417 of 7,016 registers
     - 2,083 / 1,998
     - 98,342
     - 8,940
   * - arrays mapped per word
     - fail, 6,033 of 9,000 registers, 52 of 529 macro inputs
     - 74 / 13
     - 98,206
     - 8,940
   * - per word, state machines not recoded
     - fail, 998 of 9,011 registers
     - 71 / 6
     - 98,058
     - 8,930
   * - per word, every flop kept (adopted)
     - pass, 8,742 of 9,072 registers proved, 330 on 64 random runs of 20,000 cycles
     - none
     - 98,309
     - 9,015

The 75 kept flops serve no function in the netlist (constant, duplicate or
unread bits of RTL registers). They are kept so that the comparison can pair
every register, at a cost of 103 cells. The RTL itself was not changed.

Not settled: small test designs with the same structures (a clock gate from
the kit, merged equal registers, constant bits under a gate) passed the check
with the stock synthesis, so the failure needs the whole design to appear.
Run N2, built from the netlist with every flop kept, passed the gate-level
bench, the netlist equivalence and the RTL-to-final check in its whole
sign-off run.
