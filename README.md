# Tawny-TNR

Tawny-TNR is the stripe temporal noise-reduction block of an 8K camera SoC.
Eight identical engines each filter one 960-column stripe of 10-bit 4:2:0
video in 8x8 luma blocks against a motion-compensated block of the previous
output frame, and a top level around a central spine holds the AXI4 masters,
stripe address generation, the seam exchange between stripes and the
register ring root. It is implemented in ASAP7 at 1.0625 GHz (941 ps) as two
hardened levels, `tnr_engine` (placed eight times) and `tnr_top`.

![Routed engine](doc/images/tnr_engine_routed.png)

**Status: the engine is signed off, the top is not.** `make signoff` rebuilt
both levels from a clean checkout of commit ef7a9ec and ran the whole sign-off
of each (run 010). The engine's ended in SIGNOFF PASS, as in run 007. The
top's ended in SIGNOFF FAIL: 22 checks passed, and it failed slack (a few
picoseconds on 103 endpoints), static drop (8.0% against 2%) and DRC (V7
enclosure at the ends of the M7 straps), with mutants, equivalence (a
`tool:` row), slew and record open. Every miss stands in `signoff/pending`
with its figure, and `runs/010-make-signoff.rst` gives the causes.

**RTL freeze: commit ea341e7.** The RTL in `rtl/` is frozen as of that
commit. An RTL change after it needs a reason from a report, a review or a
failing test, recorded in `runs/`.

Two items of the top stay open as `tool:` rows of `signoff/pending`: the
sign-off's `[[inserted]]` table takes ports only, so the 128 engine `scan_in`
pins, which the RTL ties low and the scan chains feed in layout, cannot be
listed, and equivalence (`equiv`, `rtl`) reports them as the only points that
differ. The engine's own equivalence with `scan_en` held at 0 and the scan
shift simulation through every chain (`make scan`) stand in for them.

## Targets and results

Each target of the specification is given against the figure last measured,
with the run that measured it. Runs are recorded in `runs/`. Figures through
the SRAMs rest on their typical-only timing model and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| engine cells | estimate 26,000, ceiling 52,000 | 46,110 at first synthesis (4 lanes), 50,271 after the line-store buffer | `runs/001-first-synthesis.rst`, run 010 |
| top own cells | estimate 15,000, ceiling 30,000 | 37,684 at first synthesis | `runs/001-first-synthesis.rst` |
| blend lanes | 4 to 8 | 4 (nearest the size estimate) | `runs/001-first-synthesis.rst` |
| throughput, engine bench | 124 cycles a block at 4 lanes | 123.62 | run 010 (engine sign-off bench) |
| throughput, top bench | 124 cycles a block | 124.00 | run 010 (top sign-off bench) |
| load at 8K120 | at most 91% | 90.5% engine, 90.75% top | run 010 |
| engine setup and hold, routed, sign-off | 0 ps | +42.8 ps setup (SS), +4.2 ps hold (FF) | run 010, as run 007 |
| top setup and hold, routed, sign-off | 0 ps | -4.3 ps setup (SS, 1 endpoint), -5.7 ps hold (FF, 102 endpoints) in run 010; +12.7 ps and +4.1 ps after the last ECO round, slack check alone (open until a whole run) | run 010, `runs/012-top-hold-round.rst` |
| insertion delay from the top clock pin | at most 595 ps | 665.5 ps at SS, 463.1 ps at FF (flat, open) | run 010 build, `runs/008-top-clock.rst` |
| skew, flat over both levels | at most 100 ps | 71.8 ps at SS, 92.8 ps at FF | run 010 build |
| AXI port registers | within 5% of the period of the mean arrival | 0 of 687 port registers over (sign-off clocks check passes) | run 010 (clocks check) |
| channels between engines | at most 8 um | 7.92 um | run 010 (own checks) |
| engine starting utilization | 56% | 56.0% | run 010 (own checks) |
| SLVT share | at most 25% a level | engine 5.4%, top 9.3% | run 010 (own checks) |
| static IR drop, engine share | at most 1.0% | 0.52% (VDD), 0.47% (VSS) | run 010 |
| static IR drop, top share | at most 2.0% | 8.00% (VDD), 7.53% (VSS) (open) | run 010 |
| manufacturability rules | 0 on every routed database | 0 on the 8 routed databases of both levels | run 010 (`make engine-rules top-rules`) |
| engine mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | run 010 |
| top mutants | 26 of 30, 14 of 20 control | 23 of 30, 19 of 20 (open) | `runs/009-top-mutants.rst` |
| DRC of the merged top GDS | no class beyond a stock block's | 118 V7 enclosure markers in a fifth of the windows (open) | run 010 |
| no unknown control output after reset | engine and top | none unknown; top RTL and netlists four frames (run 010), engine netlist four frames after its bench's frame window was mended | run 010, `runs/011-engine-xcheck.rst` |
| coverage, lines and branches | 90% | engine 99.9% and 99.2%, top 99.8% and 99.3% | run 010 |
| scan shift through every chain | all chains | 16 engine and 32 top chains clean | run 010 (own checks) |

## Using the repository

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
coverage and mutant checks on both levels, the engine's flow through
placement, equivalence of the placed engine netlist with the RTL, early
sign-off of both levels (the top's synthesis reads the routed engine's
views, so the engine is routed too) and the floorplan check; a clean clone
of commit 91ac32b passed it in 33 minutes on 6 threads. `make cases`
regenerates the test cases from the reference model (`model/`), `make
own-checks` runs the project's own checks (scan shift, unknown outputs after
reset, flat timing, channels and utilization, SLVT share), and `make
signoff` rebuilds both levels to GDS, runs the whole sign-off of each, the
rule checker on every routed database and the own checks. The tools of each
step are named in `tools/README.rst`.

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
