# wakerobin-eq

wakerobin-eq is the LMMSE chip equalizer of an HSPA+ modem baseband, with one
turbo interference-cancellation iteration per TTI. It equalizes the chips of
two receive antennas in 256-point windows with per-bin MMSE weights, and once
per 50 us block period it regenerates a replayed window's transmitted chips
from the turbo decoder's LLRs, subtracts their channel-filtered spectrum,
re-equalizes and adds them back. It is one flat sky130hd block, `wakerobin_eq`,
at 82.5 MHz, with nine SRAM macros. The design is **not signed off**: the
layout has been taken through placement only, and the open items are listed
below.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Block period, engine cycles of the worst period | 4,125 | 2,976 (bench), 3,498 by the specification's schedule | `signoff run --only lock,design,bench,coverage,mutants`, commit c23e8d0 |
| First-pass latency | 1,200 cycles | 1,100, spread 0 | same run |
| Cancellation latency | 1,500 cycles | 1,400, spread 0 | same run |
| Bench, coverage, mutants | pass | pass; lines 97.7%, branches 97.4%, mutants 27 of 30 and 18 of 20 | same run |
| Cells after synthesis | 114,000 (1.5 x 76,000) | 106,213 at width 4 (102,543 without macros, buffers and ties); 99,234 at width 2 | `make cells`, commit a5cdd57 |
| Macro area | at least 2,467,000 um2 | 2,467,025 um2 (nine macros, from their LEF sizes) | floorplan |
| Core clock at ss_100C_1v60, placed | 12.121 ns | see `runs/` | |
| Routing, DRC, LVS, IR drop, power | | not run yet | |

## Layout

The floorplan is two rows of five SRAM columns on a 3,795 by 1,725 um die,
with the logic in the 550 um middle channel. `doc/spec.rst` gives the plan.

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
  than the plan's 38,000 cells (106,213 and 99,234), because the 31
  multipliers alone take about 1,000 cells each. Width 2 comes nearer, but it
  cancels only every second block, misses both latency targets, and its
  suspend and resume schedule is not built, so width 4 is kept.
- Width 2 is not simulated.
- Clock tree, routing, GDS and the layout checks have not run on the real
  design.
- Revision B (the soft-symbol handshake ECO) is not built.
