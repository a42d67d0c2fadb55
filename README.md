# wakerobin-eq

wakerobin-eq is the LMMSE chip equalizer of an HSPA+ modem baseband, with one
turbo interference-cancellation iteration per TTI. It equalizes the chips of
two receive antennas in 256-point windows with per-bin MMSE weights, and once
per 50 us block period it regenerates a replayed window's transmitted chips
from the turbo decoder's LLRs, subtracts their channel-filtered spectrum,
re-equalizes and adds them back. It is one flat sky130hd block, `wakerobin_eq`,
at 82.5 MHz, with nine SRAM macros in two rows of columns and the logic in
the middle channel of its 4,035 by 1,834 um die. The picture shows revision
A of release 1.4 after routing, four repair rounds and the electrical
stage (run R14).

**Release 1.6 is commit c0afb9d, run R16 (`runs/release-r16.rst`). Both
revisions are signed off.** R16 is one `make signoff THREADS=12` from a
clean checkout of that commit, with `build/` empty. Revision A's final
database is byte for byte that of R14 and R15, and its sign-off gives
SIGNOFF PASS (28 passed). Revision B of the mended RTL is laid out by the
ECO on that database in the same run, with 155 of 250 changed cells, and
its sign-off gives SIGNOFF PASS (29 passed) with the equivalence check.
The scan flush and the views of both revisions pass in the make, as do
revision A's layout check and four-state check. Revision B's layout check
and four-state check, which `make signoff` does not run, pass on the run's
revision B, run after the make ended (section Targets and results).

![Routed layout](runs/routed.png)

## Targets and results

Revision A's figures are those of run R14, `make signoff THREADS=12`
from a clean checkout of commit 4fca330 (`runs/release-r14.rst`), whose
final database runs R15 and R16 repeat byte for byte, and R16's sign-off
gives the same figures. Revision B's are those of run R16, the release
run of 1.6 (`runs/release-r16.rst`). Timing at the slow and fast corners
is an estimate where a path touches an SRAM, because the SRAMs have a
typical view only (integration guide, section Corners).

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Block period, engine cycles of the worst period in the bench's workload | 4,125 | 2,976 (3,498 by the specification's schedule) | 3,564 |
| First-pass latency, spread | 1,200, 0 cycles | 1,100, 0 | 1,100, 0 |
| Cancellation latency, spread | 1,500, 0 cycles | 1,400, 0 | 1,400, 0 |
| Bench, gate-level runs, coverage | pass | pass on RTL, synthesized and final netlists; lines 97.8%, branches 96.8% | pass on RTL, synthesized and final netlists (bench 16 of 16, gate-level runs 24 of 24); lines 97.5%, branches 96.5% |
| Mutants caught, all and control | 85%, 70% | 27 of 30, 17 of 20 (one more proved equivalent) | 27 of 30, 16 of 20 (one more proved equivalent) |
| Cells after synthesis | 114,000 (1.5 times 76,000) | 97,609 by sign-off's count (94,395 logic cells, 8,993 registers) | 97,982 by sign-off's count (94,768 logic cells, 8,994 registers) |
| Setup, worst slack at ss, tt, ff | 0 ns | func 0.011, 2.666, 3.637 ns; shift 1.948, 5.522, 7.288 ns; TNS 0 | func 0.056, 2.665, 3.636 ns; shift 1.949, 5.522, 7.289 ns; TNS 0 |
| Hold, worst slack at ss, tt, ff | 0 ns | 0.376, 0.170, 0.100 ns in both modes | 0.385, 0.168, 0.100 ns in both modes |
| Slew, capacitance, fanout | SDC and Liberty limits | 0 pins over at every corner | 0 pins over at every corner (19 of 19 items) |
| Clock pin slew at tt, port skew | 150 ps, 0.5 ns | 122.9 ps, 0.494 ns at ss | 122.9 ps, 0.493 ns at ss |
| Equivalence RTL to layout, crossings, structure, constraints | pass | pass | pass; the ECO's netlist equals revision B's synthesis (`check_equiv.sh`), and revision A's fails it |
| DRC, LVS, antennas | 0, pass, pass | 0 (3 of 3 items), 11 of 11, 0 nets | 0 (3 of 3 items), 11 of 11, 0 nets |
| IR drop per rail, every SRAM at 4 mW | 3% | 0.377% (6.785 mV) | 0.383% (6.895 mV) |
| Power on the bench's workload at tt, every SRAM at 4 mW | 115.0 mW | 95.713 mW, an estimate | 98.291 mW, an estimate |
| Utilization of the core by standard cells | 46% +/- 1 | 46.69%, 108,357 placed cells | 46.71%, 108,399 placed cells; the layout check passes at every corner, run after R16's make on its revision B |
| Die area | 7,399,000 to 7,401,000 um2 | 7,400,190 um2 | the same die |
| Scan flush through the eight chains | pass | pass: every chain shifts exactly its length (1,252 and 229), and a chain cut short is rejected | pass: every chain shifts exactly its length (1,253 on chain 1 with the new flop), and a chain cut short is rejected |
| Four-state reset check | pass | pass, and its bad case fails | pass, and its bad case fails, on revision B's RTL after R16's make and in `make test` (not part of `make signoff-b`) |
| Hand-off views (GDS, abstract LEF, netlists, SPEF and Liberty per corner, SDC per mode) | built and checked | 7 passed, and the check's six bad cases fail | 7 passed |
| ECO cells added, resized or moved | 250 | | 155 of 250 (146 added, 9 resized, 0 moved; no diode) |

## Using the repository

You need the tools of this machine's image: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog,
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
| `make signoff-b` | revision B on revision A's final database: its synthesis, the ECO within `ECO_BUILD_LIMIT` cells (250), its setup repair on its own extraction in up to four rounds and its cell count against 250, the `[frozen]` exceptions written from the ECO's changes, `signoff run signoff/wakerobin_eq_eco.toml --record` with the equivalence check, the scan flush on the ECO's database and revision B's views |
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
| `sh tests/eco/run_issue_abort.sh` | the proof (SymbiYosys, k-induction) that revision B's abort never meets the issue unit's `job_done` or `symbols_consumed`, which it does not gate, and the check that the proof does not close on a copy that reads the soft symbols before the regenerator is done (in `make test`) |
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

## RTL

The RTL is frozen for the delivered width of 4 points per cycle, and a
change needs a reason from a report, a review item or a failing test.
Since the freeze (commit fe1f487) it has changed for these reasons:

- The butterfly's twiddle product is turned before the products (commit
  90bccc0), because it was the setup miss of the first routed runs (record
  *Butterfly twiddle product restructured*).
- Register and SRAM clock gates with `scan_en` on their test enables
  (release 1.1), for power (`runs/power-recovery.rst`). Every output is the
  same in every cycle of the bench runs.
- Four faults of the tap sets and replayed windows, seen at the ports with
  legal input, are mended: a new tap set of the slot that HL or HC holds no
  longer drops the passes of that slot, each of a period's tap transforms
  is decided and takes its place when the engine becomes free for it, a
  tap set waits only while a transform reads its place, and a window of a
  block that two periods expect, after LAG is raised by one, is accepted in
  each period. The tap-set unit testbench (`tests/unit/seq_taps_tb.sv`),
  the top-level tap-set cases (`tests/unit/run_taps.sh`) and the LAG step
  runs (`tests/directed/run.sh`) fail on the RTL before the mends.
- The start and drop of a cancellation pass are a module of their own,
  `wr_cancel_start`, so that revision B's patch changes its outputs only.

Revision B stays a patch in `eco/` (document Revision B).

## Release

Each release is one `make signoff THREADS=12` from a clean checkout of its
commit, with `build/` empty, recorded in `runs/`.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.6 | c0afb9d | R16 (`runs/release-r16.rst`) | SIGNOFF PASS for both revisions in one make: revision A (28 passed), final database identical to R14's; revision B of the mended RTL by ECO in the same run (29 passed), 155 of 250 cells, setup +0.056 ns at ss |
| 1.5 | 266ce6a | R15 (`runs/release-r15.rst`) | revision A SIGNOFF PASS (28 passed), final database identical to R14's; revision B not finished when recorded (timing rounds at -0.535 ns) |
| 1.4 | 4fca330 | R14 (`runs/release-r14.rst`) | revision A SIGNOFF PASS (28 passed); revision B not made: its ECO stopped in the second timing round over its cell limit |
| 1.3 | c9cdd9d | R12 (`runs/release-r12.rst`) | not signed off: revision A missed setup by 0.067 ns at ss; revision B's timing stage stopped with ODB-0368 |
| 1.2 | 542b4bd | R11 (`runs/release-r11.rst`) | not signed off: revision A SIGNOFF PASS, but the layout check failed at 47.42% utilization; revision B over its cell limit |
| 1.0 | 255ff8b | R7 (`runs/release-r7.rst`) | SIGNOFF PASS for both revisions in one make, before the mends of the tap sets and replayed windows |

Release 1.1, the power work, had no finished release run, and its work is
in release 1.2.

Changes in release 1.4 since 1.3: the routed repair rounds swap no pins
and, from the second round, delay the clock of a register that misses
setup from an input port while clocked before the mean (revision A's
setup at ss from -0.067 to +0.011 ns); revision B's ECO within 250 cells,
with placement estimates for the nets that its timing rounds change, no
pin swaps, a round whose buffering stops run again without it, resizes
undone to fit the limit, and a fourth round; `wr_cancel_start` in a file
of its own; the datapath clock-enable test; and the specification's
latency of a pass in a period without a first pass.

Changes in release 1.5 since 1.4: revision B's timing rounds read names
whole and hold old cells when the limit leaves no room (42a3965); revision
B's patch leaves the issue unit's `job_done` and `symbols_consumed`
ungated by the abort, with a proof (`tests/eco/run_issue_abort.sh`);
revision B's antenna rounds route their diodes' nets again globally and in
detail; two mutant survivors tested below the top level
(`tests/unit/run_mutants.sh`). Revision A is unchanged.

Changes in release 1.6 since 1.5: the ECO routes a net
that its incremental global route skips and stops on a net without wires
(a79305f); revision B's patch writes the drop with `held` and leaves the
missing-set drop out of the abort, with the revision-B netlist proved
equal to the one before (3da3832); the patch's design repair buffers wires
for length only by the flow's long-wire rule (3da3832); the timing rounds
clear their free nets' wires before their incremental global route
(1a18626); `signoff/wakerobin_eq_eco.toml`'s `[frozen]` exceptions from
run E5's changes, which R16's ECO wrote again unchanged; and the
specification's rule for chips taken while `ENABLE` is 0 (82e1849).
Revision A's RTL, constraints and flow are unchanged. Revision B of the
mended RTL is signed off for the first time.

## Open items

- Revision B's setup margin at ss is thin (+0.056 ns in R16's
  sign-off). The ECO does not repeat exactly from one run to the next at
  four threads: runs E4 and E5 routed the same patch, but R16's
  incremental global route gave three route guides fewer from the same
  inputs, and its detailed route left one antenna violation, which the
  first timing round's route mended (`runs/release-r16.rst`). Run E3's
  patch, routed at eight threads before the timing rounds cleared their
  free nets' wires, stopped the buffering of every round (RSZ-0074), and
  the cause in that database is not known.
- `make signoff` runs the layout check and the four-state check on
  revision A only. In R16 both were run on revision B after the make ended, with the
  same scripts (`runs/release-r16.rst`).
- Revision B's mutant draw in R16 leaves 3 of 30 and 4 of 20 (one more
  proved equivalent) alive: 16, 18 and 29, and 92, 95, 102 and 106.
  Which of them change an output has not been analysed for this draw.
- Sign-off's `rtl` item does not prove every point of the RTL against the
  synthesized netlist: in R16, 332 of 27,380 compare points of revision A
  and 333 of 27,374 of revision B (the bin unit's `energy_3` and others)
  rest on 20,000 random cycles, as its note says.
- Revision A's margins are thin: setup 0.011 ns at ss and a port skew of
  0.494 ns against 0.5 (revision B: 0.493 ns). The setup figure rests on the seven tap-noise
  registers whose clocks the second repair round delays
  (`runs/release-r13.rst`).
- Survivors of the current mutant draw at the top level: 15, 17, 29, 93,
  102 and 106. Unit tests below the top level fail on 15 and 93
  (`tests/unit/run_mutants.sh`), 17 (`tests/unit/run_sram.sh`) and 29 (the
  bin unit's activity count-down, `tests/unit/run_enables.sh`). Mutants 102
  and 106 change no output, and the proofs of `tests/formal/run.sh` find the
  changed copies equal to the RTL (verification guide, section Survivors of
  the current draw). The sign-off figure counts all six, because it runs the
  top-level bench only.
- Power and the timing of SRAM paths at ss and ff are estimates, because the
  SRAMs have a typical view only.
- The engine width is 4 points per cycle. Both widths synthesize to far more
  than the plan's 38,000 cells (97,609 at width 4 in R14, 91,965 at width 2
  with an earlier synthesis), because the 31 multipliers alone take about
  1,000 cells each. Width 2 cancels only every second block and misses both
  latency targets and the block-period goal, so width 4 is kept. Width 2
  runs its own schedule and tests (`tests/width2/run.sh`).
- The register block releases its address-phase flag (`u_regs.taken`)
  straight from `hresetn`, so that a transfer in the first cycle after the
  reset is not lost. `hresetn` is released synchronously to `hclk` under the
  AHB budget, and the flag's recovery and removal are timed. Sign-off's
  crossing check lists the flag under the scheme "other", which it does not
  verify.
- `scan_en` and `core_rst_n` are timed by `set_max_delay` alone, with no port
  budget: the tester changes `scan_en` at least 10 ns from any clock edge,
  and the reset is asynchronous (integration guide, section Pins).

