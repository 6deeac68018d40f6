# Tawny-TNR

Tawny-TNR is the stripe temporal noise-reduction block of an 8K camera SoC.
Eight identical engines each filter one 960-column stripe of 10-bit 4:2:0
video in 8x8 luma blocks against a motion-compensated block of the previous
output frame, and a top level around a central spine holds the AXI4 masters,
stripe address generation, the seam exchange between stripes and the
register ring root. It is implemented in ASAP7 at 1.0625 GHz (941 ps) as two
hardened levels, `tnr_engine` (placed eight times) and `tnr_top`.

![Routed top with its eight engines, run 017](doc/images/tnr_top_routed.png)

**Status: neither level is signed off in the last whole run.** `make
signoff` rebuilt both levels from a clean checkout of commit b222a3d and ran
the whole sign-off of each (run 017). The engine passed every check but its
record: its setup slack rose from +42.8 to +111.2 ps once every output left
from a buffer at its pin, and its recorded figures were renewed from that
build. The top passed static drop, DRC, setup, equivalence and 22 checks in
all; hold (-3.7 ps on 38 engine inputs at FF), port skew at FF (0.5 ps over on
20 AXI port registers), slew (73 pins) and mutants (23 of 30) stay open, and
the flat insertion delay (692.8 ps against 595) misses. Every miss stands in
`signoff/pending` with its figure and cause, and `runs/017-make-signoff.rst`
gives the report lines. Only SIGNOFF PASS is signed off.

**RTL freeze: commit ea341e7.** The RTL in `rtl/` is frozen as of that
commit. An RTL change after it needs a reason from a report, a review or a
failing test, recorded in `runs/`. The start barrier of the top
(`runs/015-throughput-seeds.rst`) is the one change since.

## Targets and results

Each target of the specification is given against the figure last measured,
with the run that measured it. Runs are recorded in `runs/`. Figures through
the SRAMs rest on their typical-only timing model and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| engine cells | at most 1.5 times the planned 52,000 (78,000) | 50,271 at synthesis (size check passes) | run 017 |
| top own cells | at most 1.5 times the planned 30,000 (45,000) | 40,238 at synthesis (size check passes) | run 017 |
| blend lanes | 4 to 8 | 4 (nearest the size estimate) | `runs/001-first-synthesis.rst` |
| throughput, engine bench | 124 cycles a block at 4 lanes | 123.62 | run 017 (engine sign-off bench) |
| throughput, top bench | 124 cycles a block | 124.00; 124.00 on each of 8 memory seeds (bound 124.34) | run 017 (top bench, `make throughput-check`) |
| load at 8K120 | at most 91% | 90.5% engine, 90.75% top | run 017 |
| engine setup and hold, routed, sign-off | 0 ps | +111.2 ps setup (SS), hold passes (FF) | run 017 |
| top setup and hold, routed, sign-off | 0 ps | +19.0 ps setup (SS); -3.7 ps hold (FF, 38 engine inputs, open) | run 017 |
| insertion delay from the top clock pin | at most 595 ps | 692.8 ps at SS, 472.9 ps at FF (flat, open); 623.5 ps at best in three attempts | run 017 build, `runs/016-insertion.rst` |
| skew, flat over both levels | at most 100 ps | 93.0 ps at SS, 90.4 ps at FF | run 017 build |
| AXI port registers | within 5% of the period of the mean arrival | 20 of 687 over at FF, by 0.5 ps at most (open) | run 017 (clocks check) |
| channels between engines | at most 8 um | 7.92 um | run 017 (own checks) |
| engine starting utilization | 56% | 56.0% | run 017 (own checks) |
| SLVT share | at most 25% a level | engine 5.7%, top 7.3% | run 017 (own checks) |
| static IR drop, engine share | at most 1.0% | passes | run 017 |
| static IR drop, top share | at most 2.0% | passes; 0.98% on VDD in the estimate with the engines alone | run 017, `runs/014-top-grid-and-corridor.rst` |
| manufacturability rules | 0 on every routed database | 0 on the 9 routed databases of both levels | run 017 (`make engine-rules top-rules`) |
| engine mutants | 26 of 30, 14 of 20 control | passes | run 017 |
| top mutants | 26 of 30, 14 of 20 control | 23 of 30 (open) | run 017, `runs/013-top-mutants.rst` |
| DRC of the merged top GDS | no class beyond a stock block's | passes | run 017 |
| no unknown control output after reset | engine and top | none unknown on the engine netlist and the top RTL and netlists | run 017 (own checks) |
| coverage, lines and branches | 90% | coverage check passes at both levels | run 017 |
| scan shift through every chain | all chains | 16 engine and 32 top chains clean | run 017 (own checks) |

## Using the repository

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
coverage and mutant checks on both levels, the engine's flow through
placement, equivalence of the placed engine netlist with the RTL, early
sign-off of both levels (the top's synthesis reads the routed engine's
views, so the engine is routed too) and the floorplan check; a clean clone
of commit 91ac32b passed it in 33 minutes on 6 threads, before the top's
early check left it and the load over eight memory seeds joined it. `make cases`
regenerates the test cases from the reference model (`model/`), `make
own-checks` runs the project's own checks (scan shift, unknown outputs after
reset, flat timing, channels and utilization, SLVT share, the top's load
over eight memory seeds), `make signoff` rebuilds both levels to GDS, runs
the whole sign-off of each, the rule checker on every routed database and
the own checks, and `make handoff` then writes the hand-off views (GDS, LEF,
Liberty, netlists, SPEF, SDC and a manifest) into `build/handoff` and reads
each back. Integration notes are in `doc/integration.rst`, the engine pin
order in `doc/engine_pins.rst` and the rule script in `doc/rules.rst`. The tools of each
step are named in `tools/README.rst`.

The project needs the `signoff` command, the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst` (with their versions and
the step each runs), OpenROAD, Yosys, Verilator, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface datasheet, design review, integration notes, engine pin order, rule script |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | engine and top testbenches, overwriting SRAM models |
| `model/` | full-frame reference model and test-case generator |
| `tests/` | generated cases and the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock, routing and ECO scripts, rule script |
| `tools/` | tool bindings, synthesis and equivalence scripts |
| `signoff/` | sign-off configurations, locked limits, open items, rule report excerpts |
| `runs/` | table of runs and their records |
