Placement padding for the gated netlist's route
===============================================

Run R8's detailed route of the gated netlist converged far more slowly than
W1's route of release 1.0's netlist: 1,736 violations after iteration 7
against 307, and 1 left after iteration 42. Trial D1 placed most of the
violations left after iteration 5 in eight 100 um squares over the
butterfly's first twiddle ROM, the bank switch and two butterfly places
(``release-r8.rst``). Without padding, cells there are placed edge to
edge, up to 94% of a 10 um square's area, as elsewhere on the die, while
the die as a whole is far from full (about 46% with the macros). Why the same
density routed worse than in W1 was not shown.

The fix pads every cell. Global placement gets ``-pad_left`` and
``-pad_right``, which spread dense logic over more of the free area, and
each legalization up to the global route keeps a free site beside every
cell (``set_placement_padding -global``). The values are
``global_place_padding`` and ``detail_place_padding`` in
``flow/settings.tcl``.

Trials G1 and G2
----------------

Both trials are clean clones of commit 1f6966b (the RTL before the tap-set
and replayed-window changes) with the padding applied, built from
synthesis through the detailed route with ``make route THREADS=6``, side by
side. G1 pads by one site in global placement and one in legalization, G2
by two and one. G2 is named T2 in the message of commit ff12fe1, which
committed its settings.

The first attempt of both stopped in the detailed placement's check::

  [WARNING DPL-0011] Padding check failed (190).
  [ERROR DPL-0033] detailed placement checks failed.

Every cell named was an SRAM capture register, which the capture stage
places ``FIRM`` and edge to edge beside the read-data pins. Instance padding
of 0 on those registers still failed the check (166 cells). The padding is
now dropped before ``check_placement``, so the check holds every cell to
legality and the tie cells to their own padding, as before. A trial
legalization of G1's stitched database passed that way.

.. list-table::
   :header-rows: 1

   * - Figure
     - V5p = R8 (no padding)
     - G1 (1 and 1)
     - G2 (2 and 1)
   * - Design area after detailed route (um2)
     - not recorded
     - 3,420,248 (47%)
     - 3,446,646 (47%)
   * - Setup WNS at ss after detailed placement (ns)
     - -0.683
     - -0.855
     - -0.912
   * - After the tree's repair (ns)
     - -0.368
     - -0.518
     - -0.817 (hold -0.173 after legalization)
   * - Global route, after its repair and antenna step (ns)
     - -0.507 (hold -0.037)
     - -0.325 (hold 0.031)
     - -0.180 (hold 0.024)
   * - Global-route usage met1 / met2 / met3 / met4 (%)
     - met3 17.10, met4 7.68
     - 27.62 / 21.68 / 16.55 / 6.43
     - 32.18 / 24.37 / 16.29 / 6.27
   * - Detailed-route violations after iterations 0, 1, 2, 3, 4, 5
     - 80,174, 56,727, 51,931, 16,800, 6,898, 3,431
     - 54,568, 28,980, 27,232, 2,966, 189, 5
     - 48,568, 24,959, 21,694, 1,323, 6, 0
   * - Last iteration, route time
     - 1 violation after iteration 46, 4 h 34 min on 12 threads
     - 0 after iteration 8, 41 min on 6 threads
     - 0 after iteration 5, 33 min on 6 threads
   * - Antenna nets after the detailed route
     - not reached
     - 116
     - 169
   * - Power on the workload at the global route (mW)
     - 95.525
     - 97.541
     - 99.530

W1, release 1.0's flow on its own netlist, ended its route with 0
violations after iteration 21 in 76 minutes on 12 threads. The routes'
iteration times are those of the router's log, without pin access.

G2's power at the global route (``make power POWER_STAGE=global_route``),
an estimate on the SRAMs' typical view:

.. code-block:: text

  group                 internal switching  total mW   share
  clock network            9.421    10.520    19.941   20.0%
  registers               12.845     1.669    14.514   14.6%
  combinational logic      6.155    11.765    17.920   18.0%
  macros                  11.004     0.000    47.155   47.4%
  leakage                                     0.0004    0.0%
  total                                       99.530  100.0%

Against V5p the clock network draws 2.8 mW more and the logic 1.1 mW more,
from the longer wires.

Choice
------

G2's settings are committed (ff12fe1). Its route is the fastest and its
global route has the best setup of the three. It costs 4.0 mW against V5p
at the global route, well inside the 115.0 mW goal. The hold miss after the
tree's repair comes from the padded legalization and is repaired at the
global route.

G2's repair rounds and sign-off items
-------------------------------------

G2 went on in its own build through the four repair rounds and the
electrical stage (``make routed-report THREADS=6``), then ``make gds`` and
``signoff run signoff/wakerobin_eq.toml -j 3`` with the layout and timing
items only. Each round's extraction, as the round's own first line gives
it (setup at ss, hold at ff, pins over a slew or capacitance limit):

.. list-table::
   :header-rows: 1

   * - Extraction of
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Slew and capacitance misses
   * - detailed route (read by round 1)
     - -0.195
     - -0.015
     - 352
   * - round 1 (read by round 2)
     - -0.360
     - 0.021
     - 3
   * - round 2
     - 0.014
     - 0.047
     - 2
   * - round 3
     - 0.046
     - 0.100
     - 1
   * - electrical stage (``routed_report``)
     - 0.050
     - 0.101
     - 1

Every one of the eleven incremental routes of the rounds and the
electrical stage routed in its first attempt, with ``clear_split_pins`` and
the rounds reading the extraction before the constraints.

Sign-off of G2's final database passed placement (4 of 4), antenna (1 of
1), parasitics (3 of 3), slack (42 of 42), corners (12 of 12), grid (7 of
7) and power (4 of 4), and failed electrical (13 of 19) and clocks (14 of
16)::

  fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_fft_bank0/u_macro/dout0[26] 151.8 fF (at most 27.56)
  fail slew/func/tt_025C_1v80: 153.29 ps (at most 150), u_chip_buffer0/port0_read_data[18]$_DFFE_PP_/CLK; 1 of 9012 pins over

The clock slew miss is on one SRAM capture register's clock pin, in both
modes; R7's worst was 140.75 ps. Its cause was not looked at.

That pin was the one miss that the fourth round left: it drove a
``clkbuf_2`` of the placement repair 100 um away, just over its limit. The
electrical stage moved its load to a new ``buf_8`` at the location of the
driving instance, which for a macro is its corner, 480 um from the pin. The
stage now places that buffer at the driving pin (commit d0e1fd5). Run alone
on G2's fourth round with that change, it put the buffer 15 um from the pin.

What was not run
----------------

- G2's sign-off items macros, routing, IR, DRC, LVS and goals had not
  ended when this was written, so G2 has no sign-off power figure, and G2
  has no revision B.
- Both trials used the RTL of 1f6966b. Run R9 (``release-r9.rst``), a
  clean-checkout ``make signoff`` of ff12fe1, is the first run with the
  padding and the RTL changes together.
- The congestion map and the violations' places were not looked at on G1
  or G2. Their routes ended too soon for that to matter.
