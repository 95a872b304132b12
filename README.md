# Cello-CE: sounding channel estimator

Cello-CE is the sounding channel estimator of a 64-antenna radio unit. It
takes the comb-2 sounding tones of 128 antenna-carrier streams on four tone
lanes, forms least-squares estimates, removes each hop's delay slope,
interpolates them onto one estimate per four-PRB group with a Wiener filter,
aligns the phase of the bandwidth parts that successive hops cover and folds
every slot into a running average. It is built in ASAP7 at 1105.92 MHz as four
identical hardened partitions (`sce_part`) under a top (`sce_top`), with 26
SRAM macros.

![sce_top after routing](runs/sce_top_route.png)

The picture is the routed top of release run rel10 after its post-route ECO
(4fdd036, see [runs](runs/index.rst)): the four partitions in a 2 x 2 array
with the row and column channels between them, the west strip with the two
reference banks, and the east output stages. The routed partition of rel10
is in runs/sce_part_route.png and its placement density in
runs/sce_part_density.png; the drop maps of both levels from rel3's
sign-off (`scripts/ir_map.py`, VDD above and VSS below) are
runs/sce_part_ir.png and runs/sce_top_ir.png (the top from its second
sign-off run).

## Status

Release 1.0 is 4fdd036. Both levels are **signed off** in both designs:
release run rel10 (runs/index.rst, Release run (rel10)), one
`make signoff` from a clean clone of 4fdd036 with an empty build folder,
gave SIGNOFF PASS for `sce_part` (27 checks), `sce_part_eco` (28),
`sce_top` (28) and `sce_top_eco` (29), and every own check of the run
passed: targets, cells, banned cells, flat timing and the scan shift of
every chain. `signoff/pending` is empty. Every figure below is rel10's
unless its row names another run.

| level | frozen design (rel10) | kit update's ECO (rel10-kit) |
|---|---|---|
| `sce_part` | **SIGNOFF PASS** (27 checks) | **SIGNOFF PASS** (28 checks) |
| `sce_top` | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (29 checks) |

| target | limit | measured | where | status |
|---|---|---|---|---|
| functional bench (12 runs partition, 16 top) | all pass | all pass | rel10 sign-off (4fdd036) | closed |
| first-estimate latency | at most 128 cycles | 114 cycles | bench figure, rel10 sign-off (4fdd036) | closed |
| latency spread over hops | 0 | 0 | bench figure, rel10 sign-off (4fdd036) | closed |
| sustained lane load (workload run) | at least 76% | 94.7% | bench figure, rel10 sign-off (4fdd036) | closed |
| gate simulation, every level, every start | all pass | pass at every level | rel10 sign-off (4fdd036) | closed |
| setup at SS, partition | no violation | +17.5 ps (frozen), +13.8 ps (kit) | rel10 sign-off (4fdd036) | closed |
| hold, partition | no violation | +13.9 ps at FF (frozen), +8.2 ps at FF (kit) | rel10 sign-off (4fdd036) | closed |
| setup, top | no violation | +42.8 ps (frozen), +33.8 ps (kit) at SS | rel10 sign-off (4fdd036) | closed |
| hold, top | no violation | +7.6 ps (frozen), +9.9 ps (kit) at FF; +13.6 and +13.4 ps at SS | rel10 sign-off (4fdd036) | closed |
| port-register skew | 45.2 ps | partition 25.4 ps (frozen and kit); top 35.4 ps (frozen), 41.1 ps (kit) at SS | rel10 sign-off (4fdd036) | closed |
| clock slew | 60 ps at TT | partition 57.2 ps (frozen), 51.8 ps (kit); top 51.7 ps (frozen), 53.4 ps (kit), 0 of 4,408 pins over | rel10 sign-off (4fdd036) | closed |
| signal slew | 0.32 ns | worst of three corners: 0.283 and 0.274 ns partition (frozen and kit), 0.290 and 0.313 ns top (frozen and kit) | rel10 sign-off (4fdd036) | closed |
| drc | no class of error beyond a stock block's | no marker at either level, in the deck's 292 of 1,458 windows at the top | rel10 sign-off (4fdd036) | closed |
| static IR drop | 0.5% partition, 2.0% top | 0.17% / 0.26% partition, 1.22% / 1.42% top (VDD / VSS; kit top 1.23% / 1.42%) | rel10 sign-off (4fdd036) | closed |
| flat timing | no violation | setup +17.5 ps at SS, +343.0 ps at FF; hold +13.6 ps at SS, +7.6 ps at FF; shift mode hold +11.5 and +6.3 ps; no failing endpoint | rel10 (4fdd036), `scripts/flat_timing.sh --from signoff` | closed |
| die area, both levels | locked goals | 27,756 and 142,379 um2 | rel10 sign-off (4fdd036) | closed |
| kit ECO change limit and banned cells | at most 5%, none | partition 136 (0.34%), top 201 (1.18%); 0 banned | rel10-kit (4fdd036), eco_changes.rpt and `scripts/banned_cells.py` | closed |
| cells, block | 173,200 within 10% (estimate about 118,000) | 4 x 40,396 + 16,977 = 178,561 (+3.1%) | rel10 (4fdd036), `scripts/check_cells.py` | closed |
| cells, partition and top | 39,400 and 15,600 routed within 10% | 40,396 (+2.5%) and 16,977 (+8.8%) | rel10 (4fdd036), `scripts/check_cells.py` | closed |
| SLVT share | at most 32% of cells | 16.6% partition, 8.0% top, 15.8% block | rel10 (4fdd036), `scripts/check_cells.py` | closed |
| floorplan and scan targets | as planned | 8 met (partition), 7 met (top) | rel10 (4fdd036), `scripts/check_targets.py` | closed |
| partition utilisation (routed) | 54% within 2 points | 54.0% | rel10 (4fdd036), `scripts/check_targets.py` | closed |
| scan chains and shift | each chain shifts | all 4 chains of the partition and 21 of the top; the cut-link test fails as it must | rel10 (4fdd036), `scripts/scan_shift.py` | closed |
| post-route ECO (closure), project cap | at most 8% of cells (the 5% of the requirements holds the kit ECO) | partition 1,123 in two rounds (2.78%), top 359 in two rounds (2.12%) | rel10 (4fdd036), eco_changes.rpt of each level | closed |
| coverage and mutants, both levels | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass | rel10 sign-off (4fdd036); CI of 4fdd036 | closed |
| four-state reset check | no unknown control output | pass | `scripts/xcheck.py`, CI of 4fdd036 | closed |
| bench at one, two and three Wiener windows, with the grid of each hop's groups | every run as specified; the hold fault caught | 1 and 2 windows: 12 of 12 runs pass, latency 114 and 126 cycles, every group 24 cycles after the one before; 3 windows: each of the 11 runs with estimates fails on the latency alone, 138 cycles (limit 128, as the specification states), and stops at its third hop, the first two keeping the grid; the hold fault caught with assertions on and off at 2 and 3 windows | `tests/test_windows.py`, CI dry run of d65e16a | closed at 1 and 2 windows; the latency at 3 windows stays open |

The last three misses before the release were closed in the flow. The
top's closure ECO moves a leaf clock driver that stands more than 15 um
from the middle of its registers, as the partition's does (cb3cff4), which
took the top's clock slew from 70.4 ps in rel8 to 51.7 ps. Every ECO reads
the extracted parasitics before the constraints and repairs hold a second
time on the first round's routed result, which closed hold at the top.
Flat timing reads the top's constraints resolved as the top's sign-off
reads them (5e707c6), so that the port budgets stand against the top's own
reference register. The records are in runs/index.rst (Trial: leaf
drivers moved at the top; Trial: a second hold round, and the ECO's reading
of port budgets; Flat timing with the top's port budgets).

**Weaknesses.** The reference banks' SRAM clock pins are driven by BUFx2
cells at the end of their delay chains. The ECO sizes them, but bank 0's
pin read 77.2 ps at TT in trial rel8-move, and the kit ECO's clock repair
ends with that net at 72.8 ps at SS (the driver at BUFx24). Sign-off's
clock slew check leaves macro pins out, and the SRAM's Liberty accepts
far slower edges. The top's closure ECO leaves 4 router violations (M2
spacing between clock nets and their neighbours in the row channel),
which sign-off's routing check and the deck pass. Sign-off holds
non-default-rule nets to the LEF's spacing, not to the rule's, and the
deck sees 292 of 1,458 windows. The second round of the top's ECO routing
stops with DRT-1231 on untouched registers, and recovers by routing the
nets around them again. The flow's GDS step passes every command-line
variable of make again inside a quoted shell command, so a setting given
on the command line must hold no quote.

The planned size is corrected to the frozen RTL at one Wiener window (the
specification's Sizes section); the locked limits of 52,000 and 28,000 cells
are ceilings at twice each level's estimate.

### Frozen databases

The frozen databases are those of rel10: `build/sce_part/6_final.odb` and
`build/sce_top/6_final.odb` (links to each level's closure ECO variant,
`build/LEVEL/eco/`), built from 4fdd036 by `make` (targets `sce_part` and
`sce_top`), and both sign off (`signoff/sce_part.toml`,
`signoff/sce_top.toml`). The kit update's ECO reads them (`make eco`) and
writes the `kit` variant of each level. Routing is repeatable at a fixed
thread count: rel10's frozen databases and kit netlists of both levels
are byte for byte rel9's.

### Release 1.0

Release 1.0 is 4fdd036. Its clean `make signoff` (rel10) gave SIGNOFF
PASS for both levels, frozen and after the kit update, and every own check
passed. `make views` wrote the hand-off set of rel10's kit design in
267 s, and its pin tables equal doc/pins_sce_part.rst and
doc/pins_sce_top.rst byte for byte. Nothing stands in `signoff/pending`.
The weaknesses above stay open, and so does what the views leave out or
estimate (doc/integration.rst), first of all the typical-only SRAM model,
on which every SRAM path, power and drop figure is an estimate. The
commits after 4fdd036 change records, documents and tests only: no RTL,
constraint, flow, sign-off or bench file. The earlier rel3 to rel9 figures
are in runs/index.rst.

### RTL freeze

The RTL was frozen at 9142a71. Two changes followed, both to the guard that
holds the partitions' assertions off after power-up, and both with a failing
sign-off run as their reason. At cbca5fa each module that holds assertions
began to disable them until its reset had been low once, because gate
simulation of the synthesised top judged random state before the pin reset
reached the partitions (runs, Gate simulation of the synthesised top). At
dccbd2b the guard waits for the reset to be low at two edges in a row,
because a random start could read the reset low at a single edge at time
zero and live the checks before any reset had acted (runs, Gate simulation
of the top's final netlist). What the assertions check is unchanged, and
synthesis drops the guard; the second change still moved the partition's
synthesis (37,428 cells in its statistics against 37,022), since it renumbers the elaborated
design. The outlines are frozen:

| level | outline | core |
|---|---|---|
| `sce_part` | 232.578 x 119.340 um | 228.258 x 115.020 um |
| `sce_top` | 533.196 x 267.030 um | partitions at (47.088, 6.210), (47.088, 137.430), (291.600, 6.210), (291.600, 137.430) um |

A later RTL change needs a reason from a report, a review finding or a
failing test. Coverage runs in CI at both levels.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, power grid,
  timing plan and sizes.
- `doc/interface.rst`: ports, lane and register protocols, register map and
  the outcome of every conflict.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `doc/kit_update.rst`: the kit update's banned cells and raised capacitance.
- `runs/index.rst`: the table of runs and their records.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-test, checks the committed bench cases against the generator, runs the
target check's own test, the kit update's and banned-cell tests, the tests
of the frozen exceptions' writer, of the flow's stamps and of the top's
constraint resolution for flat timing,
`signoff run --only lock,design,bench` and mutants at
both levels, the top's bench at one, two and three Wiener windows with the
grid check of the east pins and a fault that only more windows elaborate
(`tests/test_windows.py`; tests/cases/README.rst, Other window counts), the
partition flow through global placement with its constraint
and supply checks, `signoff run --early` at both levels and the floorplan and
scan target check. It ends with a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make` | every level from synthesis to GDS and through its post-route ECO (`sce_part` and its views per corner, then `sce_top`), the counts and pictures: the frozen design |
| `make sce_top-eco`, `make sce_part-eco` | the post-route ECO stage on a level's routed database, into a flow variant (`ECO_VARIANT`, default `eco`): clock repair (leaf-driver moves and sizing at the partition, port-register and slew sizing at the top), hold Vt swaps, slew and capacitance repair, setup sizing, useful skew and hold buffers, then incremental routing; at the partition a second round repairs hold on the first round's extracted result |
| `make kit` | the kit update's banned-cell list and raised extraction rules and layer RC, derived from the installed kit into `build/kit/` |
| `make eco` | the kit update as an ECO on both frozen databases: the partition, its views, then the top, into the `kit` variant (`make kit-part`, then `make kit-top`); each writes the start cells that its ECO moved as the `[frozen]` exceptions of `signoff/LEVEL_eco.toml` (`scripts/frozen_except.py`, generated lines) |
| `make views` | the hand-off set of the kit update's design into `build/handoff/` (after `make eco`) |
| `make pin-tables` | the committed pin tables doc/pins_sce_part.rst and doc/pins_sce_top.rst (after `make eco`) |
| `make bumps` | the top's bump feed points, signoff/sce_top.bumps.toml, from the top's floorplan |
| `make signoff` | `scripts/signoff_all.sh` with `SIGNOFF_BUILD=1`: the partition with its ECO and views, then the top's build beside the partition's kit ECO and both partition sign-offs, then the top's kit ECO beside the frozen top's sign-off, then the ECO top's sign-off (`signoff run` in full on the frozen and the ECO configuration of both levels), the reports and pictures of `make`, the target and cell checks, banned cells, flat timing and the scan shift simulation (`SIGNOFF_JOBS` sets each sign-off's threads, `SIGNOFF_RECORD=1` records the figures; the rel6 to rel10 releases ran `make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`) |
| `bash scripts/grid_study.sh DB GRID OUT` | the static drop of a top grid design at the floorplan, an estimate for designing the grid |
| `python3 scripts/ir_map.py --dir build/signoff/LEVEL/ir ...` | a level's drop map from sign-off's voltage files |
| `scripts/clock_study.tcl` (ORFS `run` of the top, see its header) | every core_clk register's clock arrival at SS on one stage's database, by clock group, with the port registers' distance from the mean |
| `make ci` | the continuous-integration checks above |
| `python3 model/gen_cases.py` | regenerate the bench cases in `tests/cases/` |
| `python3 model/test_model.py` | the model's self-test |
| `python3 tests/test_windows.py --jobs N` | the top's bench at one, two and three Wiener windows, with the grid check of the east pins (`tb/sce_grid_check.sv`) and the hold fault (tests/cases/README.rst, Other window counts) |
| `signoff run signoff/sce_top.toml --only design,bench --out build/so` | the bench at the top |

`build/` is a link to a folder under `/var/cache` on the build machine; a
clean checkout builds into a plain `build/` folder. Stages are redone when
the content of their inputs changes, and `make -n` leaves every stamp as it
is (from the commit after 5e707c6; before it, a dry run through a stage's
stamp wrote the stamp without running the stage). The detailed route and the ECO stages
also stamp their thread count (`ROUTE_CORES`), so a later `make` on the same
build folder must give the count the build was made with (rel3 to rel10: 8), or those
stages and all after them run again.

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`, ASAP7 platform), Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make and bash.
