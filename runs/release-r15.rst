Run R15, release 1.5
====================

Run R15 is ``make signoff THREADS=12`` from a clean checkout of commit
266ce6a, with ``build/`` an empty cache folder. It started at 16:20 and
wrote revision A's final database at 19:48. The stages ran more slowly
than in run R14 (detailed placement 51 minutes, against two hours from
start to final database for the whole of R14), so the run had not ended
when this record was written at 21:05. Revision A's final DEF is byte for
byte R14's (``md5sum``: a0fabbf44d41c7555e2813cf301a4509), so its
figures are R14's. Its sign-off ended at 21:07::

    SIGNOFF PASS wakerobin_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The scan flush (10 passed, the cut chain rejected), the four-state check
(``reset_idle`` passes, ``xprop_bad`` fails as it must) and the layout
check at every corner (the square die fails its outline check) passed
by 21:29.

Revision B was in its third timing round at 21:29.

Changes against run R14
-----------------------

Revision A's flow inputs are those of run R14 but for one comment of
``rtl/wr_cancel_start.sv``, with the same line count, and revision A's
synthesized netlist is byte for byte that of commit c062863 (``cmp`` of
both ``1_2_yosys.v``). The stage figures repeat R14's: global route -0.293
ns after repair and -0.419 ns after its antenna repair, and the repair
rounds on their extractions::

    [repair_routed_unrouted] extracted: setup WNS -0.541 ns, TNS -1.8 ns at slow; hold WNS -0.014 ns
    [repair_routed2_unrouted] extracted: setup WNS -0.063 ns, TNS -0.3 ns at slow; hold WNS 0.091 ns
    [repair_routed3_unrouted] extracted: setup WNS 0.008 ns, TNS 0.0 ns at slow; hold WNS 0.095 ns
    [repair_routed4_unrouted] extracted: setup WNS 0.011 ns, TNS 0.0 ns at slow; hold WNS 0.099 ns

Revision B changes in two ways:

- The patch leaves the issue unit's ``job_done`` and ``symbols_consumed``
  ungated by the abort (commit 9550574). On a copy of R14's database the
  ECO had missed setup by 0.317 ns at ss on 29 endpoints, from
  ``u_sequencer/expected_cancel_block[5]`` through the patch and
  ``job_done`` to ``u_sequencer/tap_place[0]``: gated, ``job_done`` took
  the abort from the sequencer to the issue unit and back to the tap
  request's registers in one cycle. The abort comes only while a
  cancellation pass waits for its symbols, before the regenerated phase
  that both outputs need, which ``tests/eco/run_issue_abort.sh`` proves on
  the issue unit (commit 1573643).
- The ECO's antenna rounds clear the nets that took a diode and the kept
  wires over their pins and route them again, globally and then in
  detail, as revision A's diode rounds do (commit 266ce6a). On the copy of
  R14's database two of the ECO's nets had been left open.

Revision B
----------

``make signoff-b`` ran beside revision A's sign-off. Both netlists count
97,602 and 97,978 cells by the ECO's count. One register input and seven
cut points differ, and the patch maps to 104 cells and 3 buffers or ties
and equals revision B after mapping::

    [routed]  311 s: 4762 register inputs or ports restructured, 1 of them changed, 1 new registers
    [routed]  462 s: patch mapped again: 104 cells and 3 buffers or ties for 158 gates
    [routed]  983 s: patch sized: 144 cells added, 15 old cells resized, worst slack max -3.200

The timing rounds on the ECO's own extraction::

    [timed_unrouted] extracted: setup WNS -2.511 ns, TNS -51.321 ns at slow; hold WNS 0.100 ns at fast
    [timed_unrouted] buffered: setup WNS -0.753 ns, TNS -9.299 ns at slow
    [timed_unrouted] within the limit: setup WNS -0.650 ns, TNS -4.833 ns at slow; 220 of 250
    [timed2_unrouted] extracted: setup WNS -0.535 ns, TNS -3.562 ns at slow; hold WNS 0.100 ns at fast
    [timed2_unrouted] after, changed nets estimated: setup WNS -0.553 ns
    [timed3_unrouted] extracted: setup WNS -0.536 ns, TNS -3.348 ns at slow; hold WNS 0.100 ns at fast

The first round's 57 endpoints began with the issue unit's
``bank_write_enable[1]`` (-2.511 ns), ``issue_banks`` and the sequencer's
drop counter ``cancel_dropped``; the tap-request registers
(``tap_place``, ``request_tap_noise``, ``request_slot``) followed from
-0.970 ns, reached now through the drop (``drop_now``) of the steps that
decide the next tap jobs rather than through ``job_done``. On the second
round's extraction 25 endpoints remain, the worst the drop counter
(``cancel_dropped[12]``, -0.535 ns) and ``bank_write_enable[1]``
(-0.310 ns). Revision B's abort reaches both in one cycle: the counter's
enable is the drop, which the abandon decides, and the bank write enables
take the abort through ``issue_next``.

Not run when recorded: the rest of revision B's timing rounds, its antenna
rounds with the new routing of the diodes' nets, its count, sign-off, scan
flush and views, and revision A's views.
