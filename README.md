# wakerobin-eq

wakerobin-eq is the LMMSE chip equalizer of an HSPA+ modem baseband, with one
turbo interference-cancellation iteration per TTI. It equalizes the chips of
two receive antennas in 256-point windows with per-bin MMSE weights, and once
per 50 us block period it regenerates a replayed window's transmitted chips
from the turbo decoder's LLRs, subtracts their channel-filtered spectrum,
re-equalizes and adds them back. It is one flat sky130hd block, `wakerobin_eq`,
at 82.5 MHz, with nine SRAM macros, shown below after placement on its
3,795 by 1,725 um die: two rows of five SRAM columns with the logic in the
550 um middle channel. The design is **not signed off**: the layout has been
taken through placement and the clock tree, and the open items are listed
below.

![Placed layout](runs/placed.png)

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Block period, engine cycles of the worst period | 4,125 | 2,976 in the bench's workload; 3,498 by the specification's schedule | `signoff run --only lock,design,bench,coverage,mutants`, commit c23e8d0 |
| First-pass latency, spread | 1,200, 0 cycles | 1,100, 0 | same run |
| Cancellation latency, spread | 1,500, 0 cycles | 1,400, 0 | same run |
| Bench, coverage, mutants | pass | pass; lines 97.7%, branches 97.4%, mutants 27 of 30 and 18 of 20 | same run |
| Cells after synthesis | 114,000 (1.5 times 76,000) | 98,342 at width 4 (95,019 without macros, buffers and ties); 92,334 at width 2 | `runs/synthesis-mapping.rst`, commit 99cfe0b |
| Macro area | at least 2,467,000 um2 | 2,467,025 um2 | from the nine macros' LEF sizes |
| Core clock setup at ss_100C_1v60, placed, func | 0 ns | -0.17 ns WNS, -1.3 ns TNS (estimate: placement parasitics, ideal clocks) | `runs/runs.rst` run 4, RTL of 90639fd |
| Setup and hold after the clock tree and post-tree repair, func | 0 ns | setup +0.073 ns at ss, hold +0.037 ns at ff (estimate: placement parasitics, propagated clocks) | `make -f Makefile -f flow/backend.mk` through `repair_timing` on run 4, commit 0388c70 |
| FFT issue loop to the banks' port-1 pins, placed | 0 ns | +7.39 ns (bank 0) to +8.76 ns (bank 3) | same run |
| Hold at ff_n40C_1v95, placed | 0 ns | +0.057 ns | same run |
| Scan shift at 25 MHz, placed | 0 ns | +6.12 ns setup | same run |
| Utilization | 46% | 51% placed on the first outline; a 3,871 by 1,771 um die gives 46% | same run |
| Routing, DRC, LVS, IR drop, power | | not run on the real design | |

## Using the repository

You need the tools of this machine's image: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, the sky130A PDK with its SRAM macros in `$PDK_ROOT`, Python 3 with
numpy, and the `signoff` command, which is the project's sign-off. `make model`
also needs the `rumur` package.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through placement, early sign-off on the placed database, and `make test` |
| `make test` | model self-tests, unit tests, the top-level bench, the four-state reset check and the floorplan check |
| `make cells` | synthesis at both engine widths with cell counts |
| `make place` | synthesis, floorplan, power grid, scan, placement and stitching into `build/` |
| `make check-scan` | a shift simulation through every scan chain of the placed design |
| `make signoff` | the whole `signoff run signoff/wakerobin_eq.toml` |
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

## Open items

- The engine width is 4 points per cycle. Both widths synthesize to far more
  than the plan's 38,000 cells (98,342 and 92,334), because the 31
  multipliers alone take about 1,000 cells each. Width 2 comes nearer, but it
  cancels only every second block, misses both latency targets, and its
  suspend and resume schedule is not built, so width 4 is kept.
- Width 2 is not simulated.
- Routing, GDS and the layout checks have not run through on the real design.
  The first global route of the real design stopped with GRT-0229 (a vertical
  edge over its limit) during repair on the routes' parasitics.
- Revision B (the soft-symbol handshake ECO) is not built.
- The register block releases its address-phase flag (`u_regs.taken`) straight
  from `hresetn`, so that a transfer in the first cycle after the reset is not
  lost. Sign-off's crossing check lists it under the scheme "other", which it
  does not verify.
