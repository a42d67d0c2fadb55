# wakerobin-eq

wakerobin-eq is the LMMSE chip equalizer of an HSPA+ modem baseband, with one
turbo interference-cancellation iteration per TTI. It equalizes the chips of
two receive antennas in 256-point windows with per-bin MMSE weights, and once
per 50 us block period it regenerates a replayed window's transmitted chips
from the turbo decoder's LLRs, subtracts their channel-filtered spectrum,
re-equalizes and adds them back. It is one flat sky130hd block, `wakerobin_eq`,
at 82.5 MHz, with nine SRAM macros, shown below after routing on its first
3,795 by 1,725 um die: two rows of five SRAM columns with the logic in the
550 um middle channel. The design is **not signed off**. Its first full pass
(run B4) reached GDS and ran the whole sign-off, which ends `SIGNOFF OPEN`
with the misses listed in `signoff/pending` and below.

![Routed layout](runs/routed.png)

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Block period, engine cycles of the worst period | 4,125 | 2,976 in the bench's workload; 3,498 by the specification's schedule | whole `signoff run --record` on B4, commit 8cfd237 (`runs/signoff.csv`) |
| First-pass latency, spread | 1,200, 0 cycles | 1,100, 0 | same run |
| Cancellation latency, spread | 1,500, 0 cycles | 1,400, 0 | same run |
| Bench, gate-level bench, coverage, mutants | pass | pass on RTL, synthesized and final netlists; coverage and mutants pass | same run |
| Cells after synthesis | 114,000 (1.5 times 76,000) | 98,342 at width 4 (95,019 without macros, buffers and ties); 92,334 at width 2 | `runs/synthesis-mapping.rst`, commit 99cfe0b |
| Macro area | at least 2,467,000 um2 | 2,467,020 um2 | B4 |
| Core clock setup at ss_100C_1v60, func, extracted | 0 ns | **-0.575 ns**, 21 endpoints (butterfly twiddle product) | B4 sign-off |
| Hold at every corner, both modes | 0 ns | **-0.033 ns** at ff, one endpoint (bank 3 `addr0[8]`) | B4 sign-off |
| Slew, capacitance | SDC and Liberty limits | **2,041 pins over 1.5 ns at ss**, 229 over capacitance (SRAM nets) | B4 sign-off |
| Clock slew at typical, port skew | 150 ps, 0.5 ns | **4 pins at 178 ps**; one port register at 0.534 ns | B4 sign-off |
| Equivalence, crossings, structure | pass | equiv and crossings pass; structure passes with the AHB bits of `[[allow]]`; the RTL-to-final check **fails** (3,417 registers unproved) | B4 sign-off, structure again at 78bf8b1 |
| Antennas, LVS, IR drop, power grid, routing layers | pass | pass | B4 sign-off |
| DRC | 0 | pass (3 of 3 items; SRAM interiors are the kit's black boxes, density not checked) | B4 sign-off |
| Power | | 127.1 mW, with the macros at 4 mW each | B4 sign-off |
| Utilization | 46% | **52.2%** on the first outline; 4,035 by 1,834 um gives 46% | `scripts/check_layout.tcl` on B4 |
| Scan flush through all eight chains | pass | pass on the final database | `tests/scan/run.sh build/final.odb`, B4 |
| Scan shift at 25 MHz | 0 ns | setup passes; the hold miss above is in shift too | B4 sign-off |

## Using the repository

You need the tools of this machine's image: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, the sky130A PDK with its SRAM macros in `$PDK_ROOT`, Python 3 with
numpy, and the `signoff` command, which is the project's sign-off. `make model`
also needs the `rumur` package.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through placement, early sign-off on the placed database, and `make test` |
| `make test` | model self-tests, unit tests, the top-level bench, the revision-B runs, the four-state reset check and the floorplan check |
| `make cells` | synthesis at both engine widths with cell counts |
| `make place` | synthesis, floorplan, power grid, scan, placement and stitching into `build/` |
| `make check-scan` | a shift simulation through every scan chain of the placed design |
| `make signoff` | rebuilds through GDS, runs the whole `signoff run signoff/wakerobin_eq.toml --record`, the scan flush on the final database, the four-state check and the layout check |
| `make check-layout` | utilization, outline, clock insertion delay and skew of the routed layout at each corner |
| `make gds` | clock tree, repair, routing, fill and GDS into `build/final.*` |
| `make revb-rtl` | a copy of the RTL with the revision-B patch in `build/revb/rtl` |
| `sh tests/eco/run_revb.sh` | the revision-B runs of `eco/design_revb.json` and the revision-B sequencer testbench on that copy, and the check that revision A fails them |
| `sh eco/sequencer_cells.sh` | generic cells and flops of the sequencer in both revisions |
| `make model` | the Murphi models of region ownership and of the issue pipeline |
| `python3 -m model.gen_cases` | regenerates the bench vectors in `tests/cases/` |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: framing, block period, arithmetic, memories and regions, engine, streams, resets |
| `doc/interface.rst` | ports, streams and registers |
| `doc/design_review.rst` | review cases and the tests that cover them |
| `doc/verification.rst` | the bench's runs and checks, known misses and surviving mutants |
| `doc/model.rst` | the reference model and its accuracy figures |
| `doc/murphi.rst` | the protocol models and what they settled |

## RTL freeze

The RTL is frozen as it stands at commit 78bf8b1, for the delivered width of 4 points per
cycle. The RTL is the same as at 90639fd, from which run B4 was built. After
the freeze an RTL change needs a reason from a report, a review item or a
failing test. The first pass called for none: its setup, slew and hold misses
are taken by placement and repair. The cause of the failing RTL-to-final
check is not yet found; 2,083 registers of the RTL have no partner of the
same name in the netlist, which points to names rather than to the RTL (see
`runs/first-pass.rst`). Revision B stays a patch in `eco/`.

## Open items

- Sign-off misses of run B4, each in `signoff/pending` with its figure:
  setup -0.575 ns at ss (butterfly twiddle product), one hold endpoint
  (-0.033 ns), slew and capacitance on the SRAM nets, four clock pins over
  150 ps, one port register's skew, and the RTL-to-final check with 3,417
  registers unproved. Utilization is 52.2% on the first outline.
- The next floorplan (die 4,035 by 1,834 um, 46%) is placed and globally
  routed without overflow (run P2), setup -0.514 ns after antenna repair on
  global-route parasitics. Its detailed route had not finished.
- The engine width is 4 points per cycle. Both widths synthesize to far more
  than the plan's 38,000 cells (98,342 and 92,334), because the 31
  multipliers alone take about 1,000 cells each. Width 2 comes nearer, but it
  cancels only every second block and misses both latency targets, so width 4
  is kept. The width-2 suspend and resume schedule is not in the frozen RTL.
  A version of it passed its own simulation but changed the width-4 netlist,
  so it was not taken.
- Revision B is a patch whose RTL passes its twelve bench runs against the
  model's revision-B mode and a cycle-exact sequencer testbench, after a fix
  to the patch for a pass started in its latest cycle. It has no netlist, so
  the gate-level runs, coverage and mutants have not been run on it, and an
  abandon inside the replay pair is not tested (`eco/README.rst`).
- The register block releases its address-phase flag (`u_regs.taken`) straight
  from `hresetn`, so that a transfer in the first cycle after the reset is not
  lost. Sign-off's crossing check lists it under the scheme "other", which it
  does not verify.
