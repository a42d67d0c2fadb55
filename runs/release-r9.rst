Run R9, make signoff of the padded flow and the mended RTL, not ended
=====================================================================

Run R9 is ``make signoff THREADS=12`` from a clean checkout of commit
ff12fe1, with ``build/`` an empty cache folder. It is the first run with
both the placement padding (``route-padding.rst``) and the RTL changes of
the tap sets and replayed windows. It started at 02:21 and was still in
its third repair round when this record was written, at 05:00, and was
stopped there when the session ended, so it gives no verdict. The electrical stage's fix (commit d0e1fd5) came after
its checkout.

Stages
------

Setup at ``ss_100C_1v60`` in ``func`` and hold at ``ff_n40C_1v95``, from
the flow's own reports (``build/logs``); the times are those of the stage
logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Ended
     - Note
   * - synthesis to scan stitching
     -
     -
     - 02:26
     -
   * - detailed placement
     - -0.926
     - -0.125
     - 03:06
     - placement estimate (G2: -0.912)
   * - after the tree's repair
     - -0.838
     - 0.035
     - 03:16
     - placement estimate, propagated clocks (G2: -0.817)
   * - global route, before and after its repair
     - -2.668, then -0.658
     - -0.186, then 0.037
     - 03:46
     - 0 overflow
   * - global route, after the antenna step
     - -0.683
     - 0.033
     - 03:46
     - worst path from ``s_llr_tvalid`` to ``u_soft_mapper/beat[6]``
   * - detailed route
     -
     -
     - 04:10
     - 0 violations after iteration 8, 22.8 min of iterations on 12 threads; 169 antenna nets
   * - extraction of the detailed route (round 1)
     - -0.339
     - -0.012
     - 04:15
     - 447 slew and capacitance misses; round 1 routed in its first attempt
   * - extraction of round 1 (round 2)
     - -1.001, -0.334 after round 2's repair
     - 0.094
     - 04:36
     - 16 misses; round 2 routed in its first attempt
   * - extraction of round 2 (round 3)
     - -0.410
     - 0.055
     - 04:56
     - 6 misses; worst endpoint ``u_soft_mapper/beat[6]`` again

The route's violations after iterations 0 to 8 were 50,774, 25,174,
22,122, 1,912, 21, 9, 5, 5 and 0 (G2 on the RTL of 1f6966b: 0 after
iteration 5 on 6 threads).

The worst endpoint is the same at the global route and after round 2's
repair, on an input from the east edge. Its path at the global route::

  Startpoint: s_llr_tvalid (input port clocked by core_clk)
  Endpoint: u_soft_mapper/beat[6]$_DFFE_PN0P_
  ...
     6.60   13.13 ^ input external delay
     0.38   13.80 ^ input254/X (sky130_fd_sc_hd__buf_16)
     0.30   14.10 ^ u_soft_mapper/wire9683/X (sky130_fd_sc_hd__buf_16)
     ... four more wire buffers to 15.51, then eleven gates
    -0.68   slack (VIOLATED)      (global route)

About 1.7 ns of it is the wire from the pin to the soft mapper's beat
logic, which the placement put further from the east edge than in G2. The
round's repair could not buffer it (``RSZ-0075 makeBufferedNet failed``)
and left -0.334 ns, and round 2's extraction reads -0.410 ns there. Round
3's own repair left -0.368 ns there (its log); the run was stopped before
round 3's route ended. G2's
extraction of round 2 read +0.014 ns, and its rounds ended at +0.050 ns.

Not run or not known
--------------------

- The end of round 3, round 4, the electrical stage, sign-off of both revisions,
  revision B's ECO on the mended patch, the scan flush, the four-state
  check, the layout check and the views check.
- Power was not measured on R9's databases.
