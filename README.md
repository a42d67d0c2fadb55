# wakerobin-eq

wakerobin-eq is the LMMSE chip equalizer of an HSPA+ modem baseband, with one
turbo interference-cancellation iteration per TTI. It equalizes the chips of
two receive antennas in 256-point windows with per-bin MMSE weights, and once
per 50 us block period it regenerates a replayed window's transmitted chips
from the turbo decoder's LLRs, subtracts their channel-filtered spectrum,
re-equalizes and adds them back. It is one flat sky130hd block, `wakerobin_eq`,
at 82.5 MHz, with nine SRAM macros, shown below after routing, four
repair rounds and a last electrical stage on its 4,035 by 1,834 um die (run
R12, the RTL and flow of release 1.3): two rows of SRAM columns with the logic in the
middle channel.
**Release 1.0 is commit 255ff8b.** Run R7, `make signoff THREADS=12` from a
clean checkout of that commit, gives SIGNOFF PASS for `wakerobin_eq`
(revision A) and for `wakerobin_eq_eco` (revision B, made by ECO on
revision A's final database of the same run), in one make, and builds and
checks the hand-off views of both (`runs/release-r7.rst`). The RTL has
changed since for power and for three faults of the tap sets and replayed
windows. **Release 1.2 is commit 542b4bd, and it is not signed off.** Its
release run, R11, gives SIGNOFF PASS for revision A in one make, but
revision B's ECO needs more cells than the limit of 250, and the layout
check fails on utilization (section Release). **Release 1.3 is commit
c9cdd9d, and it is not signed off either.** Its release run, R12, meets
the utilization target (46.69%) and brings revision B's patch within the
cell limit, but revision A misses setup by 0.067 ns on one input path and
revision B's ECO stopped in its timing stage (section Release).

![Routed layout](runs/routed.png)

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Block period, engine cycles of the worst period | 4,125 | 2,976 in the bench's workload; 3,498 by the specification's schedule | sign-off of run R7 (`runs/release-r7.rst`), commit 255ff8b; RTL of commit 90bccc0 |
| First-pass latency, spread | 1,200, 0 cycles | 1,100, 0 | same run |
| Cancellation latency, spread | 1,500, 0 cycles | 1,400, 0 | same run |
| Bench, gate-level bench, coverage, mutants | pass | pass on RTL, synthesized and final netlists; mutants 27 of 30 and 17 of 20 caught | same run |
| Cells after synthesis | 114,000 (1.5 times 76,000) | 97,579 by sign-off's count at width 4 with every flop kept (94,373 without buffers and ties); 98,342 at width 4 and 91,965 at width 2 with the earlier synthesis | R7; width 2 at commit c5411ac |
| Die area | 7,399,000 to 7,401,000 um2 | 7,400,190 um2 (4,035 by 1,834 um) | R7 |
| Revision A of release 1.3: setup, hold, clock pin slew, port skew, power, IR drop, utilization | as below | setup -0.067 ns at ss (5 endpoints from `s_chip_tvalid`, SIGNOFF FAIL on slack alone), 2.668 at tt, 3.639 at ff; hold 0.376, 0.142, 0.101 ns; 126.8 ps; 0.491 ns; 95.700 mW (an estimate); VDD 0.377%; DRC 0, LVS 11 of 11; utilization 46.69% | R12 sign-off in make, commit c9cdd9d (`runs/release-r12.rst`) |
| Revision A of release 1.2: setup, hold, clock pin slew, port skew, power, IR drop, DRC, LVS, antennas | as below | setup 0.089 ns at ss, 2.716 at tt, 3.650 at ff; hold 0.255, 0.077, 0.100 ns; 120.8 ps; 0.470 ns; 97.158 mW (an estimate); VDD 0.387%; DRC 0, LVS 11 of 11, 0 antenna nets; SIGNOFF PASS (28 passed) | R11 sign-off in make, commit 542b4bd (`runs/release-r11.rst`) |
| Setup, worst slack per corner | 0 ns | estimates, because the SRAMs are timed with their typical view at every corner (integration guide, section Corners): func: 0.050 ns at ss_100C_1v60, 2.434 at tt, 3.423 at ff; shift: 5.812, 8.005, 8.796; TNS 0 | R7 sign-off |
| Hold, worst slack per corner, 0.05 ns uncertainty | 0 ns | estimates, as for setup: 0.385 ns at ss, 0.175 at tt, 0.102 at ff, in both modes | R7 sign-off |
| Slew, capacitance, fanout | SDC and Liberty limits | pass: 0 pins over at every corner (worst slew 1.413 ns at ss) | R7 sign-off |
| Clock slew at typical, port skew | 150 ps, 0.5 ns | pass (140.75 ps; core_clk port skew 0.407 ns at ss) | R7 sign-off |
| Equivalence, RTL-to-final, crossings, structure | pass | pass | R7 sign-off |
| Antennas | pass | pass (0 nets) | R7 sign-off |
| IR drop, power grid, routing layers, placement, macros, LVS | 3% per rail; pass | VDD 0.474%, VSS 0.471%; the rest pass (LVS 11 of 11) | R7 sign-off |
| DRC | 0 | pass (3 of 3 items, 236 KLayout rules; SRAM interiors are the kit's black boxes, density not checked) | R7 sign-off |
| Power on the bench's workload at typical, each SRAM taken at 4 mW | 115.0 mW (goal of release 1.1) | 97.158 mW for revision A on the RTL as it stands, an estimate because the SRAMs have a typical view only; revision B not yet laid out. Release 1.0: 128.5 mW (A), 130.5 mW (B) | R10 sign-off; R7 sign-off |
| Utilization | 46% | fails on release 1.2: 47.42% (108,291 placed cells) on R11 against the check's 46% +/- 1; 46.76% (105,129 placed cells) on R7, release 1.0 | `scripts/check_layout.tcl` (`make check-layout`) in the make signoff of R11 (2 of 3 at each corner) and of R7 (3 of 3) |
| Core clock insertion delay, skew | | ss 3.805 to 5.020 ns (skew 1.215), tt 2.199 to 2.949 (0.750), ff 1.514 to 2.058 (0.544) | same |
| Scan flush through all eight chains | pass | pass: 9,009 scan flops on eight chains (1,254 to 1,255 and 229), each shifts exactly its length, and a chain cut short is rejected | `tests/scan/run.sh` on R7's final database |
| Four-state reset check | pass | pass | R7's make signoff (`tests/xprop/run.sh`) |
| Hand-off views, revision A | built and checked | GDS, abstract LEF, netlists, SPEF and Liberty per corner, SDC per mode; `check_views.tcl` 7 passed, and its five bad cases fail | `make check-views` in R7's make signoff, from R7's final database |
| Hand-off views, revision B | built and checked | the same set; `check_views.tcl` 7 passed | `make views-b` in R7's `make signoff-b`, from revision B's final database |
| Revision B: ECO cells added, resized or moved | 250 | 209 (196 added with 10 diodes, 13 resized in place, 0 moved; 58 removed) | `count_changes.tcl` in R7's `make signoff-b`, commit 255ff8b (`runs/release-r7.rst`) |
| Revision B: setup, worst slack per corner | 0 ns | estimates, as for revision A: func: 0.037 ns at ss, 2.424 at tt, 3.418 at ff; shift: 5.811, 8.004, 8.796; TNS 0 (-0.527 ns extracted before the timing stage) | R7 sign-off of `wakerobin_eq_eco` |
| Revision B: hold, slew, capacitance, antennas, DRC, LVS, IR, frozen, equivalence, scan flush | pass | hold 0.385, 0.175, 0.102 ns (estimates); 0 pins and 0 nets over; DRC 3 of 3, LVS 11 of 11; VDD 0.476%, VSS 0.472%; 130.5 mW (an estimate); frozen 9 of 9; `cancel_running` joined chain 1 (1,255 flops) | same |

## Using the repository

You need the tools of this machine's image: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, the sky130A PDK with its SRAM macros in `$PDK_ROOT`, Python 3 with
numpy, and the `signoff` command, which is the project's sign-off. `make model`
also needs the `rumur` package.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command, in three lanes side by side: sign-off of lock, design, bench, coverage and mutants; the flow through global placement and scan stitching, then early sign-off and the floorplan check on that database; and `make test` |
| `make test` | model self-tests, unit tests (with the top-level runs of the tap-set cases on both revisions), the revision-B runs, the LAG step runs, the width-2 runs and the four-state reset check |
| `make test-all` | `make test`, the top-level bench (which CI runs as sign-off's bench item) and the floorplan check on the detailed placement |
| `make flow-ci` | the flow as CI runs it, through global placement and scan stitching |
| `make early` | early sign-off (constraints and taps) on the stitched global placement |
| `make check-floorplan` | the floorplan and scan check on the stitched global placement, or on the database that `FLOORPLAN_DB` names |
| `make cells` | synthesis at both engine widths with cell counts |
| `make place` | synthesis, floorplan, power grid, scan, placement and stitching into `build/` |
| `make check-scan` | a shift simulation through every scan chain of the placed design |
| `make signoff` | rebuilds through GDS, then runs the whole `signoff run signoff/wakerobin_eq.toml --record`, the scan flush on the final database, the four-state check, the layout check and the check of revision A's hand-off views, with `make signoff-b` beside them on its own cores (`REVB_THREADS`, `REVB_SIGNOFF_CORES`; log in `build/logs/signoff_b.log`) |
| `make signoff-b` | revision B on revision A's final database: its synthesis, the ECO (whose scripts go on up to `ECO_BUILD_LIMIT` cells, 400), its setup repair on its own extraction and its cell count against 250, the `[frozen]` exceptions written from the ECO's changes, `signoff run signoff/wakerobin_eq_eco.toml --record` with the equivalence check, the scan flush on the ECO's database and revision B's views |
| `make check-layout` | utilization, outline, clock insertion delay and skew of the routed layout at each corner |
| `make gds` | clock tree, repair, routing, extraction at the slow and fast corners, four rounds of repair on the extracted routes, each of which routes only what it changed (the later three then mend antennas, first with a buffer at each pin that diodes cannot mend), fill and GDS into `build/final.*` |
| `make read-nets` | every SRAM read-data net against the macros' load limit, on the placed database or on the extraction that `SPEF_SLOW` names |
| `make routed-report` | timing and electrical misses of the repaired routes on their own extraction |
| `make power-place`, `make power-cts`, `make power-final` | power at the typical corner on the bench's workload, run on the netlist of the detailed placement, the clock tree or the final database (or of the database that `POWER_DB` names), with a breakdown, the largest units and the largest nets, into `build/power/STAGE/` (`runs/power-report.rst`) |
| `make check-power` | the power report on its bad cases (no activity, activity without the bin unit, a failed bench run), each of which must fail |
| `make views`, `make views-a`, `make views-b` | the hand-off views of both revisions, or of one, from their routed databases into `build/views/` (GDS, abstract LEF, netlists, SPEF and Liberty per corner, SDC per mode), checked by `scripts/check_views.tcl`; `make check-views` also runs its bad cases |
| `sh tests/width2/run.sh` | the width-2 runs and the check that a wrong resume latency fails |
| `make synth-revb`, `make eco`, `make eco-equiv`, `make eco-signoff` | revision B's synthesis, the physical ECO on the routed revision A with its cell count, its equivalence check, and its sign-off (document Revision B, section Physical ECO) |
| `make revb-rtl` | a copy of the RTL with the revision-B patch in `build/revb/rtl` |
| `sh tests/eco/run_revb.sh` | the revision-B runs of `eco/design_revb.json` and the revision-B sequencer testbench on that copy, and the check that revision A fails them |
| `sh eco/sequencer_cells.sh` | generic cells and flops of the sequencer in both revisions |
| `make model` | the Murphi models of region ownership and of the issue pipeline |
| `python3 -m model.gen_cases` | regenerates the bench vectors in `tests/cases/` |
| `python3 scripts/sram_gates.py` | the workload with a probe on each SRAM clock pin: the share of cycles each pin's gate is open and the estimated saving; `--all` runs every bench run and fails where an enabled port gets no clock edge (`tests/unit/run_gates.sh`, in `make test`, also runs its bad case) |
| `sh tests/unit/run_enables.sh` | the workload and `reset_core` with a probe on the butterfly's and the bin unit's clock enables, each of which must fall exactly at the end of its hold after the last operation, and the two copies of the issue unit with a held count-down, each of which must fail (in `make test`) |

CI runs its three lanes with 6, 6 and 3 threads, which fill the 15 cores of
the CI machine. `CI_FLOW_THREADS`, `CI_SIGNOFF_THREADS` and
`CI_TEST_THREADS` change them. Each step writes its log to `build/ci/`, and
CI fails when a step fails or cannot run. Detailed placement and its repair
are left to `make place` and `make signoff`, since the checks that CI makes on
the layout need no legal placement.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: framing, block period, arithmetic, memories and regions, engine, streams, resets |
| `doc/interface.rst` | ports, streams and registers |
| `doc/integration.rst` | the integration guide: views, pins, power, clocks, resets and the choice of revision |
| `doc/design_review.rst` | review cases and the tests that cover them |
| `doc/verification.rst` | the bench's runs and checks, known misses and surviving mutants |
| `doc/model.rst` | the reference model and its accuracy figures |
| `doc/murphi.rst` | the protocol models and what they settled |
| `doc/clocking.rst` | the clock tree: sources, gates, balance and skew |
| `eco/README.rst` | revision B: its change, patch and physical ECO |

## RTL freeze

The RTL is frozen as it stands at commit fe1f487, for the delivered width of
4 points per cycle. That commit added the width-2 suspend and resume schedule,
written so that the width-4 netlist is byte for byte the one of the RTL
before it (`tests/width2/check_width4.sh`). After the freeze an RTL change
needs a reason from a report, a review item or a failing test. One such
change has been made. Commit 90bccc0 restructures the butterfly's twiddle
product, the setup miss of both routed runs (N2: -1.120 ns extracted, before
repair), so that the point is turned before the products and the last cycle
holds neither the quadrant select nor the inversion. Cycle counts and results
are unchanged. The reason and the synthesized figures are in the run record
*Butterfly twiddle product restructured*, and run R1 is the first layout
made from it. Synthesis changed after the first pass so that the netlist
keeps the RTL's registers (`runs/rtl-check.rst`), which is why run N2
started again from the RTL. Revision B stays a patch in `eco/`.

After release 1.0 three faults of the tap sets and replayed windows, seen
at the ports with legal input, were mended: a new tap set of the slot that HL or HC
holds no longer drops the passes of that slot, each of a period's tap
transforms takes the sets stored when the engine starts it, and a window of
a block that two periods expect, after LAG is raised by one, is accepted in
each period. The tests that failed before the change are the tap-set unit
testbench (`tests/unit/seq_taps_tb.sv`), the top-level tap-set cases
(`tests/unit/run_taps.sh`) and the LAG step runs (`tests/directed/run.sh`).
The revision-B patch is regenerated against the mended sequencer. Run R10
is the first layout of this RTL (section Release).

Release 1.1 changes the RTL for power: 17 register clock gates in all
(the five of the freeze, six in the bin unit, butterfly and bank switch,
and six in the chip input, output unit and register block) and a gate
before each of the 18 SRAM clock pins, each with `scan_en` on its test
enable. Their reason is the register activity on the bench's workload
(`scripts/activity.py`, `runs/power-recovery.rst`). Every output is the
same in every cycle of the twelve bench runs.

## Release

Release 1.3 is commit c9cdd9d. Its release run, R12, is one `make signoff
THREADS=12` from a clean checkout of that commit with `build/` empty
(`runs/release-r12.rst`). It is not signed off:

- Revision A's sign-off fails on slack alone: setup misses by 0.067 ns at
  ss on five bits of the tap request's noise, on an input path from
  `s_chip_tvalid` through the chip input's window logic and the
  sequencer's tap-step enable. Every other check passes, and so do the
  layout check (46.69% utilization), the scan flush, the four-state check
  and the views.
- Revision B's patch now maps to 106 cells (R11: 215), and the ECO routed
  148 added and 16 resized cells with 0 violations, 164 against the limit
  of 250. Its timing stage stopped with ODB-0368 on a held cell that its
  sizing had resized. Commit d9c7542 mends that. Run again in R12's
  build, the timing stage's three rounds ended at 191 cells, each with an
  estimate over zero that its own route took back (-0.422 ns on the
  extraction of the second round's routes); its antenna rounds, count and sign-off have not run
  to the end, so revision B has no sign-off from R12.

Changes since release 1.2: the start and drop of a cancellation pass in
a module of their own (`wr_cancel_start`, revision A's netlist proved
equal to R11's), revision B's patch against it, the ECO's proofs on cut
points and its mapping with a buffer in the library, and the long-wire
rule held to SRAM inputs, ports and slow nets.

Release 1.2 is commit 542b4bd. Its release run, R11, is one `make signoff
THREADS=12` from a clean checkout of that commit with `build/` empty
(`runs/release-r11.rst`). Revision A's layout is R10's, repeated exactly at
the same thread count, and its sign-off in make gives SIGNOFF PASS. The
release is not signed off, for two misses that stand in `signoff/pending`:

- Revision B's ECO needs more than 250 cells. The patch of the mended
  sequencer maps to 215 cells and 7 buffers or ties, and its sizing brings
  it to 288 added and 37 resized. Three attempts on R10's database (sizing
  alone, placing the cells from the nearest branches of buffered nets, and
  a one-gate correction in the mend search) did not bring it under.
  `make signoff-b` therefore runs the ECO up to 400 cells. In R11 it
  stopped in its sizing (RSZ-3006), and run again in R11's build with
  commit ecdabfe it routed the patch (331 added, 37 resized, 0 violations)
  but missed setup by 4.28 ns on its extraction, and by 3.05 ns after a
  round of sizing that went over 400 cells. Revision B has no layout of
  release 1.2, and no sign-off.
- The layout check reads 47.42% utilization against its 46% +/- 1.

Changes since release 1.0: the power work of release 1.1 (register and
SRAM clock gates, the smaller clock tree, 97.158 mW against 128.5), the
three mends of the tap sets and replayed windows with their tests, the
placement padding, the soft mapper's stream control held near the LLR
pins in global placement, clock buffers for slow clock pins in the repair
rounds, revision B's patch regenerated against the mended sequencer, the
ECO's build limit, and the interface's list of reasons for a low
`s_chip_tready`. Release 1.1 was never released, and its work is in 1.2.

Release 1.0 is commit 255ff8b. Its release run, R7, is one `make signoff
THREADS=12` from a clean checkout of that commit with `build/` empty; make
ended with status 0 (`runs/release-r7.rst`). The commits after it add only
the run's record and documents. The verdicts:

| Level | Verdict | Run |
|---|---|---|
| Release 1.3, revision A | SIGNOFF FAIL (27 passed; failed: slack, -0.067 ns at ss, 5 endpoints) | R12, `make signoff THREADS=12` from a clean checkout of c9cdd9d |
| Release 1.3, revision B | no verdict: the ECO routed 164 changed cells and its timing stage stopped with ODB-0368 | R12's `make signoff-b`, commit c9cdd9d |
| Release 1.2, revision A | SIGNOFF PASS (28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record) | R11, `make signoff THREADS=12` from a clean checkout of 542b4bd |
| Release 1.2, revision B | no verdict: the ECO stopped in its sizing with RSZ-3006 (build limit 400); run again in R11's build at ecdabfe, it routed 368 changed cells and then stopped in its timing stage at -3.054 ns, over the build limit | R11's `make signoff-b`, commit 542b4bd, and again at ecdabfe |
| Revision A, `signoff/wakerobin_eq.toml` | SIGNOFF PASS (29 passed; not applicable: frozen, rebuilt, levels, faults, record) | R7, commit 255ff8b |
| Revision B, `signoff/wakerobin_eq_eco.toml` | SIGNOFF PASS (30 passed; not applicable: rebuilt, levels, faults, record) | R7, commit 255ff8b, ECO on R7's revision-A final database |
| Release 1.1, both revisions | no verdict: the run was stopped in its detailed route after 5 h 46 min | R8, `make signoff THREADS=12` from a clean checkout of cc50ef9 (`runs/release-r8.rst`) |
| Revision A of the mended RTL | SIGNOFF PASS (28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record) | `signoff run` at commit 45b7d21 on R10's databases, after the stale pending row was removed (`runs/release-r10.rst`) |
| Revision A of the mended RTL, in make | SIGNOFF FAIL (27 passed; failed: goals, only on the pending power row, under which nothing failed: 97.158 mW against 115.0) | R10, `make signoff THREADS=12` from a clean checkout of 7f84e8b |
| Revision B of the mended RTL | not made: the ECO added 288 cells and resized 22 against the limit of 250 | R10's `make signoff-b`, commit 7f84e8b |
| Padded flow and mended RTL, both revisions | no verdict: stopped in its third repair round when the session ended | R9, `make signoff THREADS=12` from a clean checkout of ff12fe1 (`runs/release-r9.rst`) |
| Revision A, earlier | SIGNOFF PASS (29 passed) | R6, `make signoff` from a clean checkout of 8d31633, stopped in the second round's diode route and continued in its build at commit 3ec8ebf (`runs/release-r6.rst`) |
| Revision B on R6's final database | SIGNOFF FAIL (29 passed; failed: slack, -0.0038 ns at ss in func at one endpoint, from the input `s_chip_tvalid`) | `make signoff-b` at commit 2c0f4f5 in R6's build; cause: the timing stage read the constraints before the extraction (fixed by commit 5bebda2) |
| Revision B on R5's final database | SIGNOFF PASS (30 passed) | `make signoff-b` in R5's checkout with the timing stage of commit e63f57c (`runs/revision-b-eco.rst`) |
| Revision A, from a clean checkout, earlier | SIGNOFF FAIL (27 passed; failed: antenna, 1 net; open: electrical, 4 slew and 1 capacitance pins) | R3, commit 43b0558 |

Release 1.1, the power recovery, has no finished release run. Its first
run, R8, was stopped in a detailed route that converged far too slowly
(`runs/release-r8.rst`), and its work stays in main: the power report in
the flow, the clock tree with smaller buffers, the RTL clock gates of the
registers and of the SRAM clock pins, the repair stages' reading order
(`runs/power-recovery.rst`), the tree stage for the gates
(`runs/clock-tree-balance.rst`) and the scan enable timed in `shift`.

Run R10 (`make signoff THREADS=12` from a clean checkout of 7f84e8b,
`runs/release-r10.rst`) is the first layout of the RTL as it stands that
reached sign-off. It has the power work, the mends of the tap sets and
replayed windows, the placement padding, the soft mapper's stream control
held near the LLR pins in global placement, and clock buffers for slow
clock pins in the repair rounds. Its revision A passed every sign-off
check but goals, which failed only on the pending power row, since the
goal was met: 97.158 mW on the bench's workload at typical (an estimate,
the SRAMs having a typical view only) against 115.0. Setup is 0.089 ns at
ss, hold 0.077 ns at tt, clock pin slew 120.8 ps at tt, IR drop 0.387%,
and DRC, LVS and antennas are clean. The row was removed (commit 45b7d21),
and sign-off run again on R10's databases at that commit gave SIGNOFF
PASS. That is not a release: make's own run failed. Revision B has no layout from R10: the ECO stopped at 288 cells
added and 22 resized, against 250. The layout check also failed on R10:
utilization is 47.42% against its 46% +/- 1.

Hand-off views of both revisions are built by `make views` (or `make
views-a`, `make views-b`) into `build/views/revision_a` and
`build/views/revision_b`, and R7 built and checked both
(integration guide, section Build record).

## Open items

- Revision A's setup on R12: -0.067 ns at ss on five bits of
  `request_tap_noise`, from `s_chip_tvalid` through the chip input's window
  logic and the tap-step enable, ending at an `o21ai_0` per bit. A last
  scripted ECO on the routed database (sizing those gates) or a larger
  margin in the repair rounds has not been tried.
- Revision B on R12: the patch is within the cell limit when routed (164
  of 250), and the ECO's timing stage stopped with ODB-0368 before it
  finished. Commit d9c7542 mends the stop; the ECO, its count, its sign-off
  and its views have not run to the end on a release run.
- Mutant 28 of R12's draw, a bin-unit activity count-down that never
  counts, still survives the top-level runs, so the sign-off figure counts
  it. The datapath enable test (`tests/unit/run_enables.sh`, in `make test`)
  checks both activity holds on the bench's runs and fails on it. With the
  mutant the gated clock still rises in the same cycles, because the gate
  cell is also enabled only while the bin unit's pipeline is busy
  (verification guide, section Datapath clock enables).
- Utilization: 46.69% on R12 by `scripts/check_layout.tcl`, within its
  46% +/- 1 (R10 and R11: 47.42%), after the long-wire rule was held to
  SRAM inputs, ports and slow nets (record Long-wire repair on SRAM, port
  and slow nets).
- Power: 97.158 mW for revision A on R10 and R11, within the goal of
  115.0 mW, an estimate because the SRAMs have a typical view only;
  revision B has no layout of the mended RTL. R7's release-1.0 figures were 128.5 and
  130.5 mW.
- Electrical stage: a buffer for a driver without a larger size stands at
  the driving pin (commit d0e1fd5). R10's electrical stage found 0
  drivers over a limit, so no whole run has used the change yet.
- Review findings 2 and 3 (the repair stages' reading order and the
  incremental route) ran in R10's rounds, where every route ended in its
  first attempt. Finding 1's bad case has not run in `make check-views`.
- Scan enable in `shift`: it is no longer held there. Its delay from the
  port to every scan-enable pin of either clock is bounded by 10 ns (the
  tester changes it between shift and capture, at least 10 ns from any
  clock edge), without a hold check, so its tree and the capture through D
  are timed at the shift period. A budget against one clock's edge (commit
  afcf3fe, reverted by 42878a9) failed early sign-off, since its paths into
  the other clock are crossings that the 10 ns input budget alone fills. On
  W1's extraction of its fourth repair round the shift mode times 31,895
  endpoints instead of 22,867, its worst setup slack is 2.115 ns (the
  scan-enable bound, 7.44 ns of tree at ss) instead of 5.812, and hold is
  unchanged at 0.102 ns (`runs/power-recovery.rst`). R10's sign-off of
  revision A timed it so in both modes, and its slack item passed.
- The incremental route after a repair (`runs/incremental-route.rst`). The
  DRT-1231 stops came from a kept wire of the flop's own reset net that
  starts exactly on a boundary of the router's 7-by-7-gcell squares, next
  to a `RESET_B` bar that reaches 0.055 um past it. Such nets are now
  cleared before each route (`clear_split_pins`). On copies of W1's inputs,
  rounds 1 and 2 routed in attempt 1 with 0 violations, and in R10 every
  incremental route of the rounds did; the retry stays as a safety net.
- Revision B. The ECO's sizing works on placement estimates, and the stage
  after its route repairs setup and the patch's electrical limits on the
  routed patch's own extraction, in three rounds. In R7 the extraction
  read -0.527 ns before the stage and sign-off 0.037 ns after it, with 209
  of 250 cells. Its buffering stopped with RSZ-0074 in every round, on
  nets whose global routes do not reach every pin, so it used sizes and
  one electrical buffer only; the cause inside the resizer is not known.
- Hand-off views: `make views` builds them for both revisions. R7 built and
  checked both from its final databases (7 passed each). R10 built and
  checked revision A's (7 passed), and each of the check's six bad cases
  failed it.
- The engine width is 4 points per cycle. Both widths synthesize to far more
  than the plan's 38,000 cells (98,342 and 91,965 with the same synthesis),
  because the 31 multipliers alone take about 1,000 cells each. Width 2 comes
  nearer, but it cancels only every second block and misses both latency
  targets and the block-period goal, which the specification's limits hold,
  so width 4 is kept. Width 2 runs its own schedule and tests
  (`tests/width2/run.sh`).
- The register block releases its address-phase flag (`u_regs.taken`) straight
  from `hresetn`, so that a transfer in the first cycle after the reset is not
  lost. `hresetn` is now released synchronously to `hclk` under the AHB budget,
  and the flag's recovery and removal are timed. Sign-off's crossing check
  still lists the flag under the scheme "other", which it does not verify.
- Mutant 17 (FFT bank 1's port-1 data loaded in every cycle) is now covered
  by the SRAM wrapper testbench (`tests/unit/run_sram.sh`), which checks that
  each wrapper port holds a read's word, with no unknown bit, until the next
  read's word arrives, and fails on the mutant. The top-level runs still
  cannot reach it, so the sign-off figure still counts it as a survivor
  (verification guide, section Mutant 17).
