# Tawny-TNR

Tawny-TNR is the stripe temporal noise-reduction block of an 8K camera SoC.
Eight identical engines each filter one 960-column stripe of 10-bit 4:2:0
video in 8x8 luma blocks against a motion-compensated block of the previous
output frame, and a top level around a central spine holds the AXI4 masters,
stripe address generation, the seam exchange between stripes and the
register ring root. It is implemented in ASAP7 at 1.0625 GHz (941 ps) as two
hardened levels, `tnr_engine` (placed eight times) and `tnr_top`.

![Routed engine](doc/images/tnr_engine_routed.png)

**Status: the engine is signed off, the top is not.** The engine's whole
`signoff` run ended in SIGNOFF PASS (run 007). The top has no passing run: its
misses stand in `signoff/pending` with their figures, and the table below
gives the state of each target.

**RTL freeze: commit ea341e7.** The RTL in `rtl/` is frozen as of that
commit. An RTL change after it needs a reason from a report, a review or a
failing test, recorded in `runs/`.

## Targets and results

Each target of the specification is given against the figure last measured,
with the run that measured it. Runs are recorded in `runs/`. Figures through
the SRAMs rest on their typical-only timing model and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| engine cells | estimate 26,000, ceiling 52,000 | 46,110 at first synthesis (4 lanes), 50,271 after the line-store buffer | `runs/001-first-synthesis.rst`, `runs/003-engine-first-pass.rst` |
| top own cells | estimate 15,000, ceiling 30,000 | 37,684 at first synthesis | `runs/001-first-synthesis.rst` |
| blend lanes | 4 to 8 | 4 (nearest the size estimate) | `runs/001-first-synthesis.rst` |
| throughput, engine bench | 124 cycles a block at 4 lanes | 123.62 | engine sign-off bench, `runs/003-engine-first-pass.rst` |
| throughput, top bench | 124 cycles a block | 124.00 | top bench check of commit ea341e7 |
| load at 8K120 | at most 91% | 90.5% engine, 90.75% top | same runs |
| engine setup at placement, SS | at least -47 ps | -38.1 ps | `runs/002-placement.rst` |
| engine setup and hold, routed, sign-off | 0 ps | +42.8 ps setup, +4.2 ps hold (FF) | `runs/006-engine-signoff.rst` |
| top setup and hold, routed, own timer | 0 ps | -26.8 ps setup (SS), +2.6 ps hold (FF) | `runs/004-top-first-pass.rst` |
| insertion delay from the top clock pin | at most 595 ps | 623.5 ps at SS (flat) | `runs/005-own-checks.rst` |
| skew, flat over both levels | at most 100 ps | 286.9 ps at SS | `runs/005-own-checks.rst` |
| engine insertion inside the engine | at most 250 ps | 239 ps mean arrival at SS | `runs/006-engine-signoff.rst` |
| AXI port registers from the top pin | at most 400 ps | 416 to 447 ps routed | `runs/004-top-first-pass.rst` |
| channels between engines | at most 8 um | 7.85 to 7.99 um | `runs/005-own-checks.rst` |
| engine starting utilization | 56% | 56.0% | `runs/005-own-checks.rst` |
| SLVT share | at most 25% a level | engine 4.8% placed, top 11.8% routed | `runs/002-placement.rst`, `runs/004-top-first-pass.rst` |
| static IR drop, engine share | at most 1.0% | 0.52% (VDD), 0.47% (VSS) | `runs/006-engine-signoff.rst` |
| manufacturability rules | 0 on every routed database | 0 engine, 0 top | `runs/003-engine-first-pass.rst`, `runs/004-top-first-pass.rst` |
| engine mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | `runs/003-engine-first-pass.rst` |
| top mutants | 26 of 30, 14 of 20 control | 23 of 30, 19 of 20 (open) | `signoff/pending` |
| coverage, lines and branches | 90% | engine 99.9% and 99.2%, top 99.8% and 99.3% | sign-off coverage checks |
| scan shift through every chain | all chains | 16 engine and 32 top chains clean | `runs/005-own-checks.rst` |

## Using the repository

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design, bench and
mutant checks on both levels, the engine's flow through placement,
equivalence of the placed engine netlist with the RTL, early sign-off of both
levels and the floorplan check. `make cases` regenerates the test cases from
the reference model (`model/`), `make own-checks` runs the project's own
checks (scan shift, unknown outputs after reset, flat timing, channels), and
`make signoff` rebuilds both levels to GDS and runs the whole sign-off.

The project needs the `signoff` command, the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst` (with their versions and
the step each runs), OpenROAD, Yosys, Verilator, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface datasheet, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | engine and top testbenches, overwriting SRAM models |
| `model/` | full-frame reference model and test-case generator |
| `tests/` | generated cases and the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock, routing and ECO scripts, rule script |
| `tools/` | tool bindings, synthesis and equivalence scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and their records |
