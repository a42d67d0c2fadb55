Incremental routing after the repair on extracted routes
========================================================

Runs B4 and N2 repaired timing and electrical misses on their extracted
routes and then had to route the whole design again (74 minutes at 12
threads on N2), because the incremental detailed route stopped with
DRT-1231. A full route draws the repaired nets anew, so N2's sign-off timed
a design whose repaired net (``u_fft_butterfly/_23615_``, 258 fF) was not
the one the repair had judged. These trials, all on run N2's databases at
6 threads or fewer, found what stops the router and changed
``flow/repair_routed.tcl`` so that a round routes only what it changed.

What stops the router
---------------------

The first repair round on N2's ``detail_route.odb`` (173 cells added, 223
resized or moved, 1,040 nets cleared) stops in the first iteration of the
detailed route::

    [ERROR DRT-1231] Pin u_chip_in/replay_count\[0\]$_DFF_PN0_/RESET_B does not have access point

In the flow of run N2 the stage ran ``repair_antennas -iterations 3``
between the wire clearing and the route. With the other nets still routed,
the repair took the detailed routes as its source (``GRT-0121 repair_antennas
should perform only one iteration when the routing source is detailed
routing``), inserted 1,223, 350 and 311 diodes and, in its second and third
iterations, legalized all 110,925 cells. Only 544 of the 1,040 cleared nets
were still without wires when the route started. A second pin, the output of
the resized and moved ``u_bin_unit/_47834_``, then had a wire of its own net
ending on it and no access point either.

Without that antenna repair the route still stopped on the same flop. The
flop, its neighbours and its stored access points (three preferred) are as
they were in the first route, and the pin access step passes. What changed
around it are the routes of cleared nets. Its ``RESET_B`` pin, a 3.7 um
li1 strip, lies under kept wires of five other nets: a met1 wire 0.06 um
above it and four met2 wires across it. The first route drew those wires
around routes that the round had cleared, so the router, which keeps every
wire that it was not asked to route, finds no way onto the pin.

Fix
---

1. After the wires of every net on a changed cell are cleared, the wires of
   every other net with a wire or via on li1, met1 or met2 within 0.2 um
   of a pin of those nets are cleared too, and routed again with
   them (``clear_pin_access``).
2. Antennas are mended only after the route, on the fully routed design,
   one ``repair_antennas`` iteration at a time followed by a route, up to
   three rounds, as the tool's warning asks.
3. The padding that keeps a site free beside each changed cell is dropped
   after their legalization. Left in place, the placement check after the
   first antenna round failed on four cells that diodes abutted
   (``DPL-0033``).

.. list-table::
   :header-rows: 1

   * - Trial (N2 database)
     - Cells changed
     - Nets routed again
     - Detailed route
   * - first round, antenna repair before the route (flow of N2)
     - 396
     - 1,040, plus 1,884 diodes
     - DRT-1231 in iteration 0
   * - first round, no antenna repair before the route
     - 396
     - 1,040
     - DRT-1231 in iteration 0
   * - first round, kept wires over the pins cleared (``clear_pin_access``)
     - 396
     - 1,040 and 7,659 over their pins
     - 0 violations after 40 min at 6 threads (3 h 10 min of CPU); the
       antenna round then stopped on the padding check, since fixed
   * - second round on ``repair_routed.odb`` (after N2's full route), no clearing
     - 80
     - 211
     - 0 violations after 16 min at 6 threads

The second-round trial repaired from -4.824 ns (19 endpoints, -73.3 ns) to
-2.328 ns (-28.3 ns) at ss_100C_1v60 on its own extraction, and from 320 to
89 slew and capacitance misses. Its hold figure, -0.202 ns at ff_n40C_1v95,
is the removal check of ``hresetn``, which the constraints began to time
after the trial had repaired. The butterfly path that remained is the reason
for the RTL change of commit 90bccc0 (``butterfly-restructure.rst``).

Antenna rounds on the routed design of the second-round trial, at 4
threads: each round is one ``repair_antennas`` iteration and a route of what
the diodes changed. The first iteration inserted 210 diodes and legalized
only those cells (122 placements). Diodes cannot be added to a net that
already has one (``GRT-0243``).

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the rule before it
     - Route
   * - 1
     - 80
     - 0 violations, 25 min (7.5 min of it pin access)
   * - 2
     - 10
     - 0 violations, 15 min
   * - 3
     - 1
     - 0 violations, 14 min

One net was left, ``net5724`` to ``u_fft_bank1/u_macro/addr1[1]``, at a
side-area ratio of 22,512 against 12,698 on met4. Three rounds took 54
minutes.

On run R1
---------

The release run R1's repair (132 cells added, 103 resized or moved, 593
nets cleared and 4,496 over their pins) stopped once more in the route's
first iteration::

    [ERROR DRT-1231] Pin u_regs/shown_cancel_done\[4\]$_DFFE_PN0P_/RESET_B does not have access point

again on the reset pin of an unchanged flop. A retry in the same session,
after every net of the flop and the 116 nets over their pins were cleared,
went past the first iteration but stayed at 19,539 violations from its
ninth iteration on. The same retry in a new session, from a database
written before the route, routed with 0 violations in 16 minutes at 12
threads (8,708, 2,941 and 959 violations after the first iterations). The
repair stage is therefore split in three sessions: the repair and the
clearing (``flow/repair_routed.tcl``), the route (``flow/route_changes.tcl``,
which lists the stuck pins and ends with code 3, after which
``flow/clear_stuck.tcl`` clears around them and make starts the route
again, up to three times), and the antenna rounds (``flow/antennas.tcl``). Reset pins stopped the router in every case seen (B4's
``cancel_timer[7]``, N2's ``replay_count[0]``, R1's ``shown_cancel_done[4]``),
so the clearing rule does not yet cover what blocks them.

On run R2
---------

Run R2 (``make signoff`` from a clean checkout of 7e8701d) ran the three
sessions as committed. Each route that stopped did so at the pin access of
the route's start, about five minutes in:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - 1 (on the detailed route's extraction)
     - 109 cells added, 81 resized or moved; 484 nets cleared and 3,971 over their pins
     - DRT-1231 at ``u_chip_in/taken_block[7]`` ``RESET_B``
     - DRT-1231 at ``u_sequencer/tap_errors[5]`` ``RESET_B``
     - routed (08:35 to 08:57)
   * - 2 (on round 1's extraction)
     - 11 cells added, 6 resized or moved; 46 nets cleared and 586 over their pins
     - DRT-1231 at ``u_sequencer/tap_errors[5]`` ``RESET_B``
     - routed (09:05 to 09:16)
     -

``clear_stuck.tcl`` cleared the stuck flop's 6 nets and 100, 62 and 54 nets
over their pins before the next attempt. The same flop,
``u_sequencer/tap_errors[5]`` (``sdfrtp_1`` at 1,583.78 by 157.76 um, an
unchanged cell in both rounds), stopped round 2 after it had been cleared
and routed in round 1. Its ``RESET_B`` pin is a met1 bar of 3.73 by 0.14
um (1,590.225 to 1,593.955 um at 158.54 um) with li1 and mcon below it, so
the router can reach it only by a via from met2 onto that bar. That is read
from the database (``odb`` pin shapes of the master, placed at R0); the
wires near the bar were not listed. Every stuck pin seen on B4, N2, R1 and
R2 is such a ``RESET_B`` bar of an ``sdfrtp``.

The round 2 antenna rounds took 106 nets to 10, 1 and 0.

Not checked
-----------

Which of the cleared nets the flop's own reset net was has not been traced,
and the router's source was not read, so the account above rests on the
shapes around the pins and on the fix that made the route complete. The
clearing routes about eight times as many nets as the repair changed, which
makes the first round's route nearly as long as a full route. A narrower
rule (met1 and vias only) has not been tried.

Pins past a boundary of the router's squares
--------------------------------------------

Run W1, ``make gds THREADS=12`` of commit 9f843ac (R7's flow), gave R7's
figures stage by stage, and its routes stopped where R7's did. Round 1 (143
cells added, 152 resized or moved, 743 nets cleared and 6,220 over their
pins) stopped in attempt 1 at ``u_chip_in/taken_block[7]`` and in attempt 2
at ``u_sequencer/tap_errors[5]``. Every later route except the electrical
stage's then stopped once at ``tap_errors[5]``. These were round 2, its SRAM
pin stage, its three diode rounds and rounds 3 and 4, so W1 had nine stops
in all::

    [ERROR DRT-1231] Pin u_chip_in/taken_block\[7\]$_DFFE_PN0P_/RESET_B does not have access point

The pin access step is not where it stops. That step ends with
``#stdCellPinNoAp = 0``, and the stop comes later, in the first iteration of
the detailed route (after 50% of it at ``taken_block[7]`` and after 80% at
``tap_errors[5]``).

Nothing had changed around the pin. ``taken_block[7]`` is an ``sdfrtp_1`` at
617.78 by 775.20 um (MX), where the detailed route had it, and every cell
within 10 um has the same master, location and orientation as there, so no
new neighbour, padding or abutment is involved. Its stored access points are
the detailed route's. Of the flop's six nets the round had cleared only the
scan enable. Its ``RESET_B`` bar runs from 624.225 to 627.955 um at 777.00
to 777.14 um, and its access points lie at least 0.145 um inside either end
(the last one at 627.81 um). Its own reset net, ``net1439``, kept a via from
met2 at the bar's west end and two met1 pieces on the bar's track. One runs
from 627.67 to 627.97 um, and the other starts at 627.90 um and runs east to
643.84 um. ``tap_errors[5]`` (``sdfrtp_1`` at 1,583.78 by 157.76 um, R0,
also unchanged) is the same case, with its bar from 1,590.225 to 1,593.955
um and ``net1432`` on met1 from 1,593.67 to 1,593.97 um and from 1,593.90 to
1,604.25 um.

The router's first iteration works on squares of 7 by 7 gcells (48.3 um with
the 6.9 um gcells) from the die origin. 627.9 and 1,593.9 um are boundaries
of such squares, and both bars reach 0.055 um past them, where no access
point fits. The piece of the reset net that starts at the boundary lies
wholly in the square beyond and runs onto that strip of the bar. That square
therefore takes up the pin as well, finds none of its access points and
stops the route. In the detailed route the net had no wire yet, and the
route itself left it in two pieces that meet at the boundary. The clearing
after a stop removed the reset net along with the flop's other nets, so the
next attempt passed the flop and stopped at the next such pin. The attempt
that routed ``tap_errors[5]`` drew ``net1432`` in the same two pieces again,
which is why that flop stopped every following route, as it did on R6 and
R7. A kept wire that crosses the boundary in one piece does not stop the
router. Four other reset pins of W1 reach 0.055 um past a boundary under
such a wire, and the electrical stage, whose input has ``net1432`` in one
piece from 1,593.67 um, routed in attempt 1. Across the nine route inputs of
W1, a kept wire of the pin's own net that lies wholly past a boundary, on a
strip of the pin narrower than 0.2 um, is found exactly at the pins that
stopped and nowhere else.

``clear_split_pins`` (``flow/clear_access.tcl``) clears every net with such
a wire, and the router draws the net again along its guides.
``flow/repair_routed.tcl``, ``flow/antenna_pins.tcl``,
``flow/antenna_diodes.tcl`` and ``flow/fix_electrical.tcl`` call it after
the clearing over pins, and the retry stays for any other stop. On W1's
inputs it clears ``net1439`` and ``net1432`` (36 and 30 pins) in round 1,
``net1432`` in each of the seven routes after it, and nothing in the
electrical stage. A route can draw such a piece again (the routed copy of
round 1 has one on ``net1432``), and the next stage clears it. It stops the
stage with an error when the database has no gcell grid, as it did on the
clock-tree database.

The trials ran ``flow/route_changes.tcl`` at 4 threads on copies of W1's
route inputs, with the procedure applied as the stages now apply it before
they write them:

.. list-table::
   :header-rows: 1

   * - Route
     - W1, flow of release 1.0, 12 threads
     - Copy with ``clear_split_pins``, 4 threads
   * - round 1
     - attempts 1 and 2 stopped, attempt 3 routed, 73 min in all
     - attempt 1 routed, 0 violations, 62 min
   * - round 2
     - attempt 1 stopped, attempt 2 routed, 29 min
     - attempt 1 routed, 0 violations, 31 min
   * - round 2, SRAM pin stage
     - attempt 1 stopped, attempt 2 routed, 19 min
     - attempt 1 routed, 0 violations, 16 min (first form, below)
   * - round 2, first diode round
     - attempt 1 stopped, attempt 2 routed, 30 min
     - attempt 1 routed, 0 violations, 39 min (first form)
   * - round 2's other diode rounds, rounds 3 and 4
     - attempt 1 stopped, attempt 2 routed, 14, 12, 13 and 11 min
     - not routed (``net1432`` cleared in each)
   * - electrical stage
     - routed in attempt 1, 8 min
     - not routed (nothing cleared)

The same copy of round 1 without the procedure stopped at ``taken_block[7]``
after 21 min at 4 threads. The first form of the procedure (commit 12e177d),
without the condition that the wire lie wholly past the boundary, cleared 17
nets in round 1 and 18 in the others (the six reset nets and two-pin nets on
SRAM pins). With it round 1 routed in attempt 1 in 75 min and round 2 in 25
min, both with 0 violations.

The timing is unchanged in kind. Each routed copy was extracted at both
corners with ``flow/extract.tcl`` and timed with release 1.0's constraints,
as ``flow/report_routed.tcl`` does:

.. list-table::
   :header-rows: 1

   * - Route
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
     - Slew and capacitance misses
   * - round 1, W1
     - -0.041
     - 0.101
     - 32
   * - round 1, with ``clear_split_pins``
     - -0.026
     - 0.101
     - 29
   * - round 2, W1
     - 0.070
     - 0.102
     - 5
   * - round 2, with ``clear_split_pins``
     - 0.070
     - 0.102
     - 5

The two reset nets drawn again have 398.8 and 326.8 um of wire in round 1
against 397.1 and 324.5 um, and the worst slack at their pins moved by 0.011
ns or less in both rounds.

The router's source was not read, so how a square takes up a pin is inferred
from the shapes and the trials, and why a wire that crosses the boundary in
one piece does not stop it is not known. No whole ``make gds`` has run with
the procedure, and the routes after round 2's first diode round were not
tried. The stops of B4, N2 and R1 cannot be checked on their own databases.
In W1's placement, R1's flop ``shown_cancel_done[4]`` has its bar 0.055 um
past a boundary too (at 1,497.3 um), but no wire of its reset net starts
there. The ECO's timing stage (``eco/timing.tcl``) does not call the
procedure, and its routes did not stop on R7. The clearing over pins is
unchanged.
