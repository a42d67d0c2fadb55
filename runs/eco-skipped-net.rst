Revision B's open net: runs E1 to E3
=====================================

``make signoff`` from a clean checkout of commit 55c26a2 fails revision
B's routing check on one net that ``signoff/pending`` does not cover::

    wakerobin_eq_eco:routing:opens: 1 of 103398 signal nets open: net7481
    (u_sequencer/eco_mapped_15/Y on li1 at 1053.510 657.095 um does not
    reach u_sequencer/eco_mapped_16/B)

This record holds the runs that found the cause and the change that
routes the net.

Revision A's final database
---------------------------

``make final THREADS=12`` in a clean checkout of 55c26a2, with ``build/``
an empty cache folder, started at 13:06 and wrote ``final.odb`` at 16:47
(detailed placement 49 minutes). Its final DEF is byte for byte that of
runs R13 to R15 (``md5sum``: a0fabbf44d41c7555e2813cf301a4509). Runs E1 to
E3 start from copies of it and of both synthesized netlists, with
``ECO_CELL_LIMIT=250 make eco`` and the start database and netlists held
by ``make -o``.

E1 and E2: the open repeats
---------------------------

E1 is the ECO at 55c26a2, E2 the ECO at commit b6f74c4, which compared
every net's pins and cells with a record taken before each edit and
cleared the nets that differed. Both ran side by side at four threads
(``THREADS=4``, ``ECO_THREADS=4``, as ``make signoff`` runs revision B)
and ended at 18:35:

==============================  ==================  ==================
Figure                          E1 (55c26a2)        E2 (b6f74c4)
==============================  ==================  ==================
patch after sizing              144 added, 15 old   144 added, 15 old
                                resized, -3.200 ns  resized, -3.200 ns
round 1 extraction, ss          -2.477 ns           -2.487 ns
round 1 estimate, cells         -0.619 ns, 220      -0.632 ns, 220
round 2 extraction, ss          -0.544 ns           -0.529 ns
rounds 3 and 4                  no change           no change
diodes                          4                   5
cell count                      224 of 250          225 of 250
routing check (``--only``)      net7481 open        net7481 open
==============================  ==================  ==================

The detailed route of the patch already differed in its first iteration
(1,033 violations in E1, 989 in E2) although both cleared the same 277
nets, and run R15's first extraction had read -2.511 ns, so the ECO does
not repeat exactly from run to run. In E2 the record comparison cleared
no further net in the patch's route, either timing round or the antenna
round, so commit 30f3d0b reverted it.

In both final databases net7481, between two cells of the mapped patch,
had no wire and no global route (``getGuides`` empty), and it was the
only signal net of two or more pins without wires, in ``routed.odb`` as
in ``final.odb``; revision A's final database has none. Its name is of
the kind that the resizer gives, and the patch's sizing is the only
resizer step of the ECO's first session, which opens its incremental
global route before any edit.
Connecting its two pins again inside a new incremental global route
left it unrouted (``rerouting 0 nets``). Moved to a net made anew under
the same name, it took 13 guides.

The change
----------

Commit a79305f adds ``route_skipped_nets`` and ``check_nets_routed`` to
``flow/clear_access.tcl``. After each ``global_route -end_incremental`` of
the patch's route, the timing rounds and the antenna rounds, every
signal net of two or more pins that has neither wires nor guides moves to
a net made anew under its name, and a second incremental global route
routes it. The ECO stops if such a net has no wires after the patch's or
an antenna round's detailed route, or in the database that a timing
round or the antenna step reads.

On E2's ``routed.odb`` the check fails, as it must, on net7481. A scratch
session on the same database then ran ``route_skipped_nets`` (net7481),
a detailed route at 12 threads (0 violations) and the check, which
passed. ``signoff run`` with that database as ``files.odb`` and ``--only
routing`` gave::

    PASS  routing      6 of 6 items passed, 428 s

That database has neither the timing rounds nor the antenna round, so
it is not revision B's layout.

E3: the whole ECO with the change
---------------------------------

E3 is the ECO at a79305f on the same copies, at eight threads
(``THREADS=8``, ``ECO_THREADS=8``), started at 19:09. Its patch was
E1's and E2's (144 cells added, 15 old cells resized, 277 nets cleared),
and its route logged::

    [routed] 1018 s: 1 nets that the incremental global route left without a route routed again: net7481
    [routed] 1437 s: detailed route done, every signal net of two or more pins has wires

with 0 violations after the last iteration. Its timing rounds then ran
another course than E1's and E2's: in rounds 1 and 2 the buffering
stopped (RSZ-0074 in round 1), so each round ran again with sizing
alone. Round 1 read -2.431 ns at ss on its extraction and resized 16 old
cells (175 of 250, estimate -1.047 ns), round 2 read -1.073 ns and
estimated -0.830 ns. Neither round's global route left a net without a
route, and the database that round 2 read had every net routed. Rounds
3 and 4 (sizing alone after their buffering stopped too) read -0.826 and
-0.823 ns on their extractions, and neither global route left a net
without a route. At 20:26, when this was last written, round 4 was
routing, and the antenna round, the count and the routing check of E3
had not run.

Both buffering stops were RSZ-0074 on a net whose global route reached
only one of its two pins (``u_sequencer/u_cancel_start/_041_`` in round
1, ``u_sequencer/_2061_`` in round 2); E1 and E2 logged no RSZ-0074. E3
ended with the session in round 4's route, so it has no final database,
count or routing check.

Round 1 of ``eco/timing.tcl`` (commit 6de53c8), run again at four
threads in a scratch session on each run's ``routed.odb`` with that run's
extraction:

- on E3's ``routed.odb``: 20 warnings RSZ-0075 (makeBufferedNet failed,
  on seven drivers), then RSZ-0074 on ``u_sequencer/u_cancel_start/_041_``,
  and the round is dropped, as in E3;
- on E2's ``routed.odb`` with net7481 renewed by ``route_skipped_nets`` in
  a second incremental global route: neither warning, and the round ends
  at E2's own estimate, -0.632 ns at 220 of 250.

So the second incremental global route and the renewed net do not by
themselves stop the buffering; E3's patch route does, at four threads as
at eight. Its guides differ from E2's on 50 nets of the patch, and on the
nets named in the warnings they are the same as E2's, so the cause in
E3's database is not known. A timing round whose buffering stops still
runs again with sizing alone.
