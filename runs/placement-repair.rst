Setup repair after placement
============================

Run 2 repaired only slew, capacitance and fanout after placement, and missed
by 4.04 ns on register paths of the bin unit. A trial ``repair_timing -setup``
on the run-2 database took 5.4 minutes and 2 passes::

   Iter   |  Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   EnTNS    | Viol
        0 |        0 |       0 |        0 |      0 |     0 |    +0.0% |   -6.413 |     -754.8 |  613
    final |        1 |     918 |      192 |     42 |   109 |    +0.2% |   -1.117 |       -8.3 |   21

The detailed placement stage now runs it after ``repair_design``, held to 60%
utilization so that the clock tree and hold repair keep their room. The
remaining -1.1 ns of that trial was the ``s_chip_tvalid`` path into the
sequencer's period control, which the RTL then registered (run 3).

Run 4 is the committed RTL of 90639fd, placed and stitched by ``make place``
and timed by ``make report``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at ss (ns)
     - TNS (ns)
     - Hold WNS at ff (ns)
   * - ``func``
     - -0.172
     - -1.3
     - 0.057
   * - ``shift``
     - 6.117
     - 0.0
     - 0.057

The worst path is in the bin unit (``clipped_11`` after the ``numerator * T``
products), within the -0.61 ns allowed at placement. The FFT issue loop, from
``u_fft_issue`` to the port-1 address and enable pins of the four banks, has
room to spare:

.. list-table::
   :header-rows: 1

   * - Bank
     - Slack (ns)
     - Worst path
   * - ``u_fft_bank0``
     - 7.39
     - ``copy_read_enable[0]`` to ``addr1[4]``
   * - ``u_fft_bank1``
     - 7.97
     - ``copy_read_enable[1]`` to ``addr1[0]``
   * - ``u_fft_bank2``
     - 8.67
     - ``copy_read_enable[2]`` to ``addr1[1]``
   * - ``u_fft_bank3``
     - 8.76
     - ``issue_banks`` to ``csb1``

These figures rest on placement parasitics, ideal clocks and the SRAMs'
typical view with a 10% derate, so they are estimates. Hold is checked on
ideal clocks only. On the same database the early sign-off run passed lock,
sdc, constrained, exceptions and taps, the crossings check passed (with a
scratch configuration naming this database), and the floorplan check passed
all eight checks at 51.0% utilization.
