Run R6
======

Run R6 is ``make signoff THREADS=12`` from a clean checkout of commit
8d31633, with ``build/`` an empty cache folder, the first clean-checkout
run with the fourth repair round and the electrical stage. It started at
19:58 and stopped at 22:13 in the second repair round, so it did not reach
sign-off. It was then continued in its own build with the fix below.

Stages
------

Up to the second round's pin stage R6's figures are R3's, since nothing
that those stages read changed. Setup at ``ss_100C_1v60`` in ``func``,
hold at ``ff_n40C_1v95``, from the flow's own reports (``build/logs``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - detailed placement
     - -0.214
     - -0.094
     - placement estimate
   * - after the tree's repair
     - -0.077
     - 0.040
     -
   * - global route, after repair
     - -0.263
     - 0.052
     - 0 overflow
   * - detailed route, extracted
     - -0.135
     - 0.039
     - 758 slew and capacitance misses
   * - round 1, extracted after its route
     - -0.041
     - 0.101
     - 143 cells added, 152 resized; routed in attempt 3 (DRT-1231 twice); 32 misses

Where it stopped
----------------

The second round's repair and its route passed, and the pin stage buffered
its SRAM pins and routed them in a second attempt. The first diode round
then found 113 nets over the rule and added 135 diodes, and its detailed
route, which ran in the same session as the diodes, stopped::

    [ERROR DRT-1231] Pin u_sequencer/tap_errors\[5\]$_DFF_PN0_/RESET_B does not have access point
    Error: antennas.tcl, 22 DRT-1231

The same flop had stopped the round's own route and its pin stage, and
each time a retry in a new session routed it after the flop's nets and the
wires over their pins were cleared (``flow/route_changes.sh``). The diode
rounds had no such retry. R3, at commit 43b0558, routed its first diode
round of the same 113 nets in one attempt. Why R6's route found no access
to that pin and R3's did was not looked into.

Fix
---

Commit 3ec8ebf splits the diode rounds into sessions
(``flow/antenna_rounds.sh``). Each round adds diodes in a session of its
own (``flow/antenna_diodes.tcl``, one ``repair_antennas`` iteration), clears
the nets that took a diode and the wires over their pins, and leaves the
route to ``flow/route_changes.sh`` with its retries. ``flow/antennas.tcl``
now only checks and reports. The repair rounds and the electrical stage
use it alike.

On R6's database before the diode rounds, at 12 threads, the new rounds
gave:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the rule
     - Diodes
     - Route
   * - 1
     - 113
     - 135 (1,394 nets cleared with those over their pins)
     - attempt 1 stopped at ``tap_errors[5]``, attempt 2 routed
   * - 2
     - 12
     - 12
     - the same
   * - 3
     - 2
     - 2
     - the same
   * - check
     - 0
     -
     -

Continuation
------------

This result was taken as the second round's database, since the stage's
recipe at commit 3ec8ebf runs the same scripts on the same input at the
same thread count, and its logs are in ``build/logs`` under the stage's
names. R6's checkout was then moved to commit 3ec8ebf and make continued
with ``make -o build/repair_routed.odb -o build/repair_routed2.odb signoff
THREADS=12`` at 23:20. The first round's database was kept because its
recipe only checks antennas, which the new scripts do alike. R6 is
therefore not a clean-checkout run of one commit.
