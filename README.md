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

The picture is the routed top of run rel4 after its post-route ECO (6dde8a8,
see [runs](runs/index.rst)): the four partitions in a 2 x 2 array
with the row and column channels between them, the west strip with the two
reference banks, and the east output stages. rel4's routed partition is in
runs/sce_part_route.png and its placement density in
runs/sce_part_density.png; the drop maps of both levels from rel3's sign-off
(`scripts/ir_map.py`, VDD above and VSS below) are runs/sce_part_ir.png and
runs/sce_top_ir.png (the top from its second sign-off run).

## Status

The design is **not signed off**. The figures below are those of the rel4
release run: `make signoff` on an export of 6dde8a8 (runs/index.rst, Release
run (rel4)). Its build folder already held the partition's stages to GDS,
built by `make` from dccbd2b, whose inputs are the same files, so they read
up to date; every later stage, all four sign-offs and the own checks ran in
that run. Every miss stands with its figure, cause and next step in
`signoff/pending`.

| level | frozen design (rel4) | kit update's ECO (rel4-kit) |
|---|---|---|
| `sce_part` | SIGNOFF FAIL: electrical (signal slew 0.374 ns on 44 pins of one repair net), clocks (clock slew 113.1 ps at TT on one leaf) | SIGNOFF FAIL: slack (hold -1.2 ps at FF, one scan input), clocks (133.9 ps) |
| `sce_top` | SIGNOFF FAIL: slack (hold -1.6 ps at FF, 4 endpoints), lvs and drc (gds/cells reading of sce_part, not diagnosed), levels | SIGNOFF FAIL: slack (setup -6.8 ps at SS, one endpoint), electrical (one pin), levels |

| target | limit | measured | where | status |
|---|---|---|---|---|
| functional bench (12 runs partition, 16 top) | all pass | all pass | rel4 sign-off (6dde8a8) | closed |
| first-estimate latency | at most 128 cycles | 114 cycles | bench figure, rel4 sign-off (6dde8a8) | closed |
| latency spread over hops | 0 | 0 | bench figure, rel4 sign-off (6dde8a8) | closed |
| sustained lane load (workload run) | at least 76% | 94.7% | bench figure, rel4 sign-off (6dde8a8) | closed |
| gate simulation, every level, every start | all pass | pass at all four levels | rel4 sign-off (6dde8a8) | closed |
| setup at SS, partition | no violation | +16.9 ps (frozen), +15.2 ps (kit) | rel4 sign-off (6dde8a8) | closed |
| hold, partition | no violation | +9.1 ps (frozen), -1.2 ps at FF (kit) | rel4 sign-off (6dde8a8) | **open** (kit) |
| setup and hold, top | no violation | setup +62.2 ps; hold -1.6 ps at FF on 4 endpoints (frozen); setup -6.8 ps at SS (kit) | rel4 sign-off (6dde8a8) | **open** |
| port-register skew, top | 45.2 ps | 42.1 ps (frozen), 36.8 ps (kit) | rel4 sign-off (6dde8a8) | closed |
| clock slew, top | 60 ps at TT | 57.7 ps (frozen), 59.0 ps (kit) | rel4 sign-off (6dde8a8) | closed |
| clock slew, partition | 60 ps at TT | 113.1 ps on 18 pins of one leaf | rel4 sign-off (6dde8a8) | **open** |
| signal slew | 0.32 ns | partition 0.374 ns on 44 pins; kit top 0.361 ns on one pin | rel4 sign-off (6dde8a8) | **open** |
| static IR drop | 0.5% partition, 2.0% top | 0.26% / 0.27% partition, 0.78% / 1.43% top | rel4 sign-off (6dde8a8) | closed |
| flat timing | no violation | setup +16.9 ps at SS; hold -1.6 ps at FF on the top's 4 endpoints | `scripts/flat_timing.sh --from signoff` on rel4 (6dde8a8) | **open** |
| die area, both levels | locked goals | 27,756 and 142,379 um2 | rel4 sign-off (6dde8a8) | closed |
| ECO change limit and banned cells | at most 5%, none | partition 0.25%, top 2.98%; 0 banned | rel4-kit sign-off (6dde8a8) | closed |
| cells, block | 173,200 within 10% (estimate about 118,000) | 4 x 40,362 + 15,887 = 177,335 (+2.4%) | `scripts/check_cells.py` on rel4 (6dde8a8) | closed |
| scan chains and shift | each chain shifts | all chains of both levels | `scripts/scan_shift.py` on rel4 (6dde8a8) | closed |
| coverage and mutants, both levels | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass | CI dry run of 6dde8a8 (20 passed, 0 failed) | closed |
| post-route ECO (closure) | at most 5% of cells changed | 57 of 40,362 (partition, Vt swaps only), 345 of 15,721 (top, 2.19%) | rel4, eco_changes.rpt of each level (6dde8a8) | closed |
| partition utilisation (routed) | 54% within 2 points | 54.0% | `scripts/check_targets.py` on rel4 (6dde8a8) | closed |
| SLVT share | at most 32% of cells | 16.8% partition, 8.5% top, 16.1% block | `scripts/check_cells.py` on rel4 (6dde8a8) | closed |
| cells, partition and top | 39,400 and 15,600 routed within 10% | 40,362 (+2.4%) and 15,887 (+1.8%) | `scripts/check_cells.py` on rel4 (6dde8a8) | closed |
| four-state reset check | no unknown control output | pass | `scripts/xcheck.py`, CI dry run of 6dde8a8 | closed |

The planned size is corrected to the frozen RTL at one Wiener window (the
specification's Sizes section); the locked limits of 52,000 and 28,000 cells
are ceilings at twice each level's estimate.

### Release 1.0

Release 1.0 is not cut: no commit has a clean `make signoff` with SIGNOFF
PASS. The hand-off rules (`make views`, `make pin-tables`) stand, but were
not run on rel4; the committed pin tables are rel3's, whose frozen outline
and pins rel4 keeps. The earlier rel3 figures are in runs/index.rst (Clean
build of the frozen core, Kit update by ECO).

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
target check's own test, the kit update's and banned-cell tests,
`signoff run --only lock,design,bench` and mutants at
both levels, the partition flow through global placement with its constraint
and supply checks, `signoff run --early` at both levels and the floorplan and
scan target check. It ends with a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make` | every level from synthesis to GDS and through its post-route ECO (`sce_part` and its views per corner, then `sce_top`), the counts and pictures: the frozen design |
| `make sce_top-eco`, `make sce_part-eco` | the post-route ECO stage on a level's routed database, into a flow variant (`ECO_VARIANT`, default `eco`): clock repair (leaf-driver moves and sizing at the partition, port-register and slew sizing at the top), hold Vt swaps, slew and capacitance repair (the partition), setup sizing, useful skew and hold buffers, then incremental routing |
| `make kit` | the kit update's banned-cell list and raised extraction rules and layer RC, derived from the installed kit into `build/kit/` |
| `make eco` | the kit update as an ECO on both frozen databases: the partition, its views, then the top, into the `kit` variant (`make kit-part`, then `make kit-top`); each writes the start cells that its ECO moved as the `[frozen]` exceptions of `signoff/LEVEL_eco.toml` (`scripts/frozen_except.py`, generated lines) |
| `make views` | the hand-off set of the kit update's design into `build/handoff/` (after `make eco`) |
| `make pin-tables` | the committed pin tables doc/pins_sce_part.rst and doc/pins_sce_top.rst (after `make eco`) |
| `make bumps` | the top's bump feed points, signoff/sce_top.bumps.toml, from the top's floorplan |
| `make signoff` | `scripts/signoff_all.sh` with `SIGNOFF_BUILD=1`: the partition with its ECO and views, then the top's build beside the partition's kit ECO and both partition sign-offs, then the top's kit ECO beside the frozen top's sign-off, then the ECO top's sign-off (`signoff run` in full on the frozen and the ECO configuration of both levels), the reports and pictures of `make`, the target and cell checks, banned cells, flat timing and the scan shift simulation (`SIGNOFF_JOBS` sets each sign-off's threads, `SIGNOFF_RECORD=1` records the figures; the rel4 release ran `make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`) |
| `bash scripts/grid_study.sh DB GRID OUT` | the static drop of a top grid design at the floorplan, an estimate for designing the grid |
| `python3 scripts/ir_map.py --dir build/signoff/LEVEL/ir ...` | a level's drop map from sign-off's voltage files |
| `make ci` | the continuous-integration checks above |
| `python3 model/gen_cases.py` | regenerate the bench cases in `tests/cases/` |
| `python3 model/test_model.py` | the model's self-test |
| `signoff run signoff/sce_top.toml --only design,bench --out build/so` | the bench at the top |

`build/` is a link to a folder under `/var/cache` on the build machine; a
clean checkout builds into a plain `build/` folder. Stages are redone when
the content of their inputs changes. The detailed route and the ECO stages
also stamp their thread count (`ROUTE_CORES`), so a later `make` on the same
build folder must give the count the build was made with (rel3 and rel4: 8), or those
stages and all after them run again.

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`, ASAP7 platform), Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make and bash.
