# Tawny-TNR

Tawny-TNR is the stripe temporal noise-reduction block of an 8K camera SoC.
Eight identical engines each filter one 960-column stripe of 10-bit 4:2:0
video in 8x8 luma blocks against a motion-compensated block of the previous
output frame, and a top level around a central spine holds the AXI4 masters,
stripe address generation, the seam exchange between stripes and the
register ring root. It is implemented in ASAP7 at 1.0625 GHz (941 ps) as two
hardened levels, `tnr_engine` (placed eight times) and `tnr_top`.

![Routed top with its eight engines, run 035](doc/images/tnr_top_routed.png)

**Status: the engine is signed off; the top is not.** Run 035 rebuilt both
levels after the repairs of the ring parser's reset, the queued START and
the toggle crossing's held word. The engine's whole sign-off ended SIGNOFF
PASS (28 checks, setup +25.7 ps at SS, +107.5 ps in mode func, hold +8.3 ps
at FF). The top's whole sign-off on that layout with the committed
configuration (run 036) ended SIGNOFF OPEN: 28 checks pass, setup (+23.2 ps
at SS), hold (+20.7 ps at FF), slew, clocks and port skew, crossings,
static drop, DRC and LVS among them, and the mutant check stays open at 23
of 30 against 26. The mutant row is marked as a limit of the tool, since
the check's analysis of survivors cannot run at the top's size, and the
project's own proofs stand in (see below). The project's flat timing check
passes every skew and the clk_ring insertion (589.5 ps at SS) and misses
the clk_core insertion delay: 647.0 ps at SS against 595 (run 035). Every
miss stands in `signoff/pending` with its figure and cause;
`runs/035-ring-reset-and-start.rst` and `runs/036-top-signoff.rst` give the
report lines. Listed
weaknesses: the engine's repair leaves SRAM input pins that the flow reads
over 320 ps of slew unrepaired, as the SRAM views set no limit there (run
032; the sign-off's slew check passes); crosstalk on the clock trunks is
bounded but not judged (review C5); AXI valid and ready fall at the first
clock edge of a reset, not at its assertion (review C4). Only SIGNOFF PASS
is signed off.

**RTL freeze: commit ea341e7.** The RTL in `rtl/` is frozen as of that
commit. An RTL change after it needs a reason from a report, a review or a
failing test, recorded in `runs/`. The changes since are the start barrier
of the top (`runs/015-throughput-seeds.rst`) and the repairs of the ring
parser's reset, the queued START and the toggle crossing's held word
(`runs/035-ring-reset-and-start.rst`).

## Release 1.0

Release 1.0 is the build of run 019: a clean checkout of commit 9ad9747,
built with `make signoff` and `make handoff`, then judged on each level with
`signoff run signoff/NAME.toml --release`, which admits no open item: the
engine in that checkout, the top in one of commit def8e31, whose changes
since 9ad9747 are records and documents alone. `runs/021-release.rst`
gives the report lines.

- **tnr_engine: signed off.** SIGNOFF PASS in the whole run and in its
  release run: 29 checks pass, the record among them.
- **tnr_top: not signed off.** SIGNOFF FAIL in its release run: 28 checks
  pass, the record among them, and mutants and slew fail, as the release
  bars admit no open item.

Closed since the last release candidate (run 017): hold at FF on the top
(+11.9 ps), the FF port skew of clk_core, the top's levels check, and the
floorplan check's chain trace. Open: the top's slew (77 pins), its mutants
(23 of 30 against 26), the flat insertion delay (723.1 ps at SS against
595) and the flat skew at FF (108.1 ps against 100); each stands in
`signoff/pending` with its figure and cause.

### Since release 1.0

The top's slew (run 023), the flat skew at FF and the flat clk_ring
insertion (run 025) are closed. Runs 027 to 033 worked on the flat clk_core
insertion and the top's mutants without closing either; each record gives
its figures, and `runs/README.rst` lists every run. Two changes tried there
and not taken, the engine's SRAM-pin slew fix (run 032) and a larger share
of the period for the top on the engine's control outputs (run 033), were
built on branches that this repository does not hold; their records
describe them. Run 035 repaired four defects of the RTL (a ring packet lost
in the first ring cycle after a ring reset, a queued START that ran before
late engine writes arrived or with old bases, and a crossing whose held
word moved in the sender's reset) and rebuilt both levels, and run 036
judged the rebuilt top whole with its corrected crossing list. No release
run has been made since release 1.0.

The hand-off views are built, never committed: after `make signoff`, `make
handoff` writes into `build/handoff`, and reads each back once,

| folder | views |
|---|---|
| `gds/` | the engine, and the top merged with its eight engines |
| `views/` | LEF of the engine and of the top; Liberty of both at SS, TT and FF, each corner written in a session of its own |
| `netlist/` | final netlists of both levels with scan, the engine's placed netlist that its equivalence proof reads, and the top's synthesis netlist |
| `spef/` | each level at SS, TT and FF, as the sign-off extracted them |
| `sdc/` | each level in modes func and shift, as the sign-off read them |
| `manifest.txt` | every file with its stage, commit range, sign-off verdict and SHA-256 |

Each level's three Liberty views are held to their corner order: every
delay arc must be slower at SS than at TT, and at TT than at FF
(`flow/checks/view_corners.py`, run after the engine's views and in `make
handoff`). A view written with several corners loaded carries the slow
delays in its fast model and hides hold misses at the level above. `make
handoff-bad-input` shows the check fail on a fast view that holds the slow
delays. On the views of runs 026 and 031 the check passes, with FF delays at 0.49 to
0.62 of the SS ones for the engine's 436 arcs and 0.54 to 0.69 for the
top's 780.

The engine's pin order is in `doc/engine_pins.rst`, the integration notes in
`doc/integration.rst` and the rule script with its reports in
`doc/rules.rst` and `signoff/reports/035/`, and the status lines of the top's
whole sign-off of run 036 in `signoff/reports/036/`.

## Targets and results

Each target of the specification is given against the figure last measured,
with the run that measured it. Runs are recorded in `runs/`. Figures through
the SRAMs rest on their typical-only timing model and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| engine cells | at most 1.5 times the planned 52,000 (78,000) | 49,450 at synthesis (size check passes) | run 035 |
| top own cells | at most 1.5 times the planned 30,000 (45,000) | 40,454 at synthesis, 40,360 counted by the size check (passes) | run 036 |
| blend lanes | 4 to 8 | 4 (nearest the size estimate) | `runs/001-first-synthesis.rst` |
| throughput, engine bench | 124 cycles a block at 4 lanes | 123.62 | run 035 (engine sign-off bench) |
| throughput, top bench | 124 cycles a block | 124.00; 124.00 on each of 8 memory seeds (bound 124.34) | run 035 (top bench, own checks) |
| load at 8K120 | at most 91% | 90.5% engine, 90.75% top | run 035 |
| engine setup and hold, routed, sign-off | 0 ps | +25.7 ps setup (SS, shift; +107.5 ps in func), +8.3 ps hold (FF) | run 035 |
| top setup and hold, routed, sign-off | 0 ps | +23.2 ps setup (SS, shift; +33.5 ps in func), +20.7 ps hold (FF) | run 036 |
| slew at the top, sign-off | at most 320 ps (Liberty) | no pin over at any corner, worst 263.9 ps at SS | run 036 |
| insertion delay from the top clock pin | at most 595 ps | clk_core 647.0 ps at SS (flat, open), 444.5 ps at FF; clk_ring 589.5 ps at SS; clk_core 623.5 ps at best in three attempts; 634.3 ps in a trial on the top's tree balance and 620.1 ps with copies of the engine's clock gates, neither taken | run 035 (own checks), `runs/016-insertion.rst`, `runs/028-insertion-trials.rst`, `runs/032-engine-tree-and-gate-copies.rst` |
| skew, flat over both levels | at most 100 ps | clk_core 96.6 ps at SS, 60.9 ps at TT, 74.2 ps at FF; clk_ring 93.7 ps at most (FF) | run 035 (own checks) |
| AXI port registers | within 5% of the period of the mean arrival | passes at every corner (38.9 ps at most against 47.05) | run 036 (clocks check) |
| channels between engines | at most 8 um | 7.92 um | run 035 (own checks) |
| engine starting utilization | 56% | 56.0% | run 035 (own checks) |
| SLVT share | at most 25% a level | engine 5.9%, top 8.9% | run 035 (own checks) |
| static IR drop, engine share | at most 1.0% | 0.55% | run 035 |
| static IR drop, top share | at most 2.0% | 1.04% (passes) | run 036 |
| manufacturability rules | 0 on every routed database | 0 on the 10 routed databases of both levels | run 035 (`signoff/reports/035/`) |
| engine mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | run 035 |
| top mutants | 26 of 30, 14 of 20 control | 23 of 30 (open, a limit of the tool: the check's analysis of survivors cannot run at the top's size), 19 of 20, the same seven survivors; 3 survivors proved equal and 1 in a set-aside class by the project's own proofs, 22 differs only in a cycle that the specification leaves open | run 036, `runs/022-top-mutants.rst`, `runs/027-mutant-proofs.rst`, `runs/030-coupling-and-mutant-limits.rst` |
| clock-domain crossings | every crossing listed with its scheme | engine and top pass | runs 035 (engine) and 036 (top) |
| DRC of the merged top GDS | no class beyond a stock block's | passes | run 036 |
| no unknown control output after reset | engine and top | none unknown on the engine netlist and the top RTL and netlists | run 035 (own checks) |
| coverage, lines and branches | 90% | engine 99.9% and 99.1%, top 99.7% and 99.2% | runs 035 (engine) and 036 (top) |
| scan shift through every chain | all chains | 16 engine and 32 top chains clean | run 035 (own checks) |

## Using the repository

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
coverage and mutant checks on both levels, the toggle crossing's own
testbench (`make toggle-check`), the engine's flow through placement,
equivalence of the placed engine netlist with the RTL, the early sign-off
of the placed engine and of the top's synthesized netlist, the top's load
over eight memory seeds, the floorplan check, the final stage's violation
check on bad reports and the clock balance check on a bad engine's
figures. CI builds no routed engine, so the top is synthesized for its
early sign-off with the engine as a black box without views, and CI leaves
the paths into and out of the engines to the top's whole sign-off.
A clean clone of commit eb5e9f4 passed it with an empty home folder in 22
minutes on seven cores (run 036).

`make cases` regenerates the test cases from the reference model
(`model/`). `make own-checks` runs the project's own checks (scan shift,
unknown outputs after reset, flat timing, channels and utilization, SLVT
share, the top's load over eight memory seeds). `make signoff` rebuilds
both levels to GDS, runs the whole sign-off of each, the rule checker on
every routed database and the own checks, and `make handoff` then writes
the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC and a manifest)
into `build/handoff` and reads each back.

The final stage of each level saves no database where the router's check
leaves a marker or an antenna violation, or where its report holds a line
that the flow cannot read (`flow/lib/markers.tcl`). `make
markers-bad-input` shows it stop on each of these.

The top's clock stage first compares the latencies to which it balances its
register trees (`engine_clock_latency` and `ring_engine_latency` in
`flow/tnr_top/setup.tcl`) with the engine's mean register arrival after
each clock pin, which the engine's abstract writes (`tnr_engine.clocks`),
and stops unless each latency lies between that mean and the mean plus 40
ps (`flow/checks/engine_latency.py`). An engine rebuilt with other trees
needs the latencies set again. `make engine-latency-bad-input` shows the
check pass on run 031's engine figures and fail on run 033's.

`make flat-coupling`, after `make flat-timing`, times the flat design at
SS with the top's coupling capacitances counted not at all early and twice
late. It bounds crosstalk on the clock trees and is judged against no
limit. On run 026's databases the clk_core engine pins moved by up to
+59.8 and -54.9 ps (`runs/030-coupling-and-mutant-limits.rst`).

`make mutant-proofs` applies each of the top's surviving mutants to a copy
of the RTL and tries to prove the mutated engine equal to the clean one, or
else the unit that holds the change, from zeros. It stands in for the
sign-off's own analysis of survivors, which cannot run at the top's size:
its proofs stop at 20 s of processor time, which the `patience` key does
not lengthen (run 030). The top's mutant row in `signoff/pending` is
therefore marked as a limit of the tool. `make mutant-proofs` fails while
any verdict differs from the one listed for it in
`tests/mutants/mutants.toml`, and it fails today, as mutant 1 stays
undecided (run 027). Its first run took 19 minutes on four cores with a
miter budget of 300 s, where mutant 1 alone now takes about 23 minutes at
the present 1200 s. It is not part of `make ci` or `make signoff`.

The scripts under `runs/` are the probes and trials that their records
ran. They save no layout and are outside the build and CI. Those of
`runs/032/` read run 031's placed engine at commit 1dfcd06; those of
`runs/033/` ran on the branch `handshake-budget` (commit e78341a), which
this repository does not hold; those of `runs/034/` and `runs/035/` run at
the commits that added them, 5c43605 and 1b3d83a, the latter on run 035's
build.

Integration notes are in `doc/integration.rst`, the engine pin order in
`doc/engine_pins.rst` and the rule script in `doc/rules.rst`. The tools of
each step are named in `tools/README.rst`.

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
