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

The picture is the routed top of release run rel9 after its post-route ECO
(5e707c6, see [runs](runs/index.rst)): the four partitions in a 2 x 2 array
with the row and column channels between them, the west strip with the two
reference banks, and the east output stages. The routed partition of rel9
is in runs/sce_part_route.png and its placement density in
runs/sce_part_density.png; the drop maps of both levels from rel3's
sign-off (`scripts/ir_map.py`, VDD above and VSS below) are
runs/sce_part_ir.png and runs/sce_top_ir.png (the top from its second
sign-off run).

## Status

Both levels are **signed off** in both designs: release run rel9
(runs/index.rst, Release run (rel9)), one `make signoff` from a clean clone
of 5e707c6 with an empty build folder, gave SIGNOFF PASS for `sce_part` (27
checks), `sce_part_eco` (28), `sce_top` (28) and `sce_top_eco` (29). The top's clock slew, rel8's miss, is closed at
51.7 ps at TT (limit 60) by the ECO's leaf-driver move (cb3cff4), and flat
timing is met at SS and FF in both modes with the top's port budgets
(5e707c6). Two things in rel9 were not clean. Its partition kit ECO
stopped at its GDS step on a quoting fault of cb3cff4 (a command-line
setting with a quote); the fault was mended in 15e29bf, the run's clone was
fast-forwarded to it while the top built, and the partition's kit ECO and
its sign-off were run again in the same build folder: every other step is
the clean run's own. The own checks were run on the run's databases beside
it, with the run's own commands, and all pass. The run's own steps then
passed the reports (pictures equal to the committed ones byte for byte),
targets, cells, banned cells and flat timing; its three scan shift steps
were still running at the end of the session and are not recorded from the
run itself. `signoff/pending` is empty.

| level | frozen design (rel9) | kit update's ECO (rel9-kit) |
|---|---|---|
| `sce_part` | **SIGNOFF PASS** (27 checks) | **SIGNOFF PASS** (28 checks; ECO and sign-off run again on 15e29bf) |
| `sce_top` | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (29 checks) |

| target | limit | measured | where | status |
|---|---|---|---|---|
| functional bench (12 runs partition, 16 top) | all pass | all pass | rel9 sign-off (5e707c6) | closed |
| first-estimate latency | at most 128 cycles | 114 cycles | bench figure, rel9 sign-off (5e707c6) | closed |
| latency spread over hops | 0 | 0 | bench figure, rel9 sign-off (5e707c6) | closed |
| sustained lane load (workload run) | at least 76% | 94.7% | bench figure, rel9 sign-off (5e707c6) | closed |
| gate simulation, every level, every start | all pass | pass at every level | rel9 sign-off (5e707c6) | closed |
| setup at SS, partition | no violation | +17.5 ps (frozen), +13.8 ps (kit) | rel9 sign-off (5e707c6; kit 15e29bf) | closed |
| hold, partition | no violation | +13.9 ps at FF (frozen), +8.2 ps at FF (kit) | rel9 sign-off (5e707c6; kit 15e29bf) | closed |
| setup, top | no violation | +42.8 ps (frozen), +33.8 ps (kit) at SS | rel9 sign-off (5e707c6; kit 15e29bf) | closed |
| hold, top | no violation | +7.6 ps (frozen), +9.9 ps (kit) at FF; +13.6 and +13.4 ps at SS | rel9 sign-off (5e707c6; kit 15e29bf) | closed |
| port-register skew | 45.2 ps | partition 25.4 ps (frozen and kit); top 35.4 ps (frozen), 41.1 ps (kit) at SS | rel9 sign-off (5e707c6; kit 15e29bf) | closed |
| clock slew | 60 ps at TT | partition 57.2 ps (frozen), 51.8 ps (kit); top 51.7 ps (frozen), 53.4 ps (kit), 0 of 4,408 pins over | rel9 sign-off (5e707c6; kit 15e29bf) | closed |
| signal slew | 0.32 ns | worst of three corners: 0.283 and 0.274 ns partition (frozen and kit), 0.290 and 0.313 ns top (frozen and kit) | rel9 sign-off (5e707c6; kit 15e29bf) | closed |
| drc | no class of error beyond a stock block's | no marker at either level, in the deck's 292 of 1,458 windows at the top | rel9 sign-off (5e707c6; kit 15e29bf) | closed |
| static IR drop | 0.5% partition, 2.0% top | 0.17% / 0.26% partition, 1.22% / 1.42% top (VDD / VSS; kit top 1.23% / 1.42%) | rel9 sign-off (5e707c6; kit 15e29bf) | closed |
| flat timing | no violation | setup +17.5 ps at SS, +343.0 ps at FF; hold +13.6 ps at SS, +7.6 ps at FF; shift mode hold +11.5 and +6.3 ps; no failing endpoint | `scripts/flat_timing.sh --from signoff` on rel9's sign-off databases (5e707c6), run beside the release run | closed |
| die area, both levels | locked goals | 27,756 and 142,379 um2 | rel9 sign-off (5e707c6) | closed |
| kit ECO change limit and banned cells | at most 5%, none | partition 136 (0.34%), top 201 (1.18%); 0 banned | rel9-kit, eco_changes.rpt and `scripts/banned_cells.py` (15e29bf) | closed |
| cells, block | 173,200 within 10% (estimate about 118,000) | 4 x 40,396 + 16,977 = 178,561 (+3.1%) | `scripts/check_cells.py` on rel9 (5e707c6) | closed |
| cells, partition and top | 39,400 and 15,600 routed within 10% | 40,396 (+2.5%) and 16,977 (+8.8%) | `scripts/check_cells.py` on rel9 (5e707c6) | closed |
| SLVT share | at most 32% of cells | 16.6% partition, 8.0% top, 15.8% block | `scripts/check_cells.py` on rel9 (5e707c6) | closed |
| floorplan and scan targets | as planned | 8 met (partition), 7 met (top) | `scripts/check_targets.py` on rel9 (5e707c6) | closed |
| partition utilisation (routed) | 54% within 2 points | 54.0% | `scripts/check_targets.py` on rel9 (5e707c6) | closed |
| scan chains and shift | each chain shifts | all 4 chains of the partition and 21 of the top; the cut-link test fails as it must | `scripts/scan_shift.py` on rel9 (5e707c6) | closed |
| post-route ECO (closure), project cap | at most 8% of cells (the 5% of the requirements holds the kit ECO) | partition 1,123 in two rounds (2.78%), top 359 in two rounds (2.12%) | rel9, eco_changes.rpt of each level (5e707c6) | closed |
| coverage and mutants, both levels | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass | rel9 sign-off (5e707c6); CI dry run of 0fe9f3a (22 passed, 0 failed) | closed |
| four-state reset check | no unknown control output | pass | `scripts/xcheck.py`, CI dry run of 0fe9f3a | closed |

**Clock slew at the top** is closed. rel8's top read 70.4 ps at TT on 19
registers: six of `u_channel_in` hung on `wire5236`, a buffer that the
flow's clock-net repair had put halfway along a leaf, 84 um of wire from
them, and 13 of `u_channel_out` sat 50 um from their leaf buffer. Sizing
does not shorten a wire, so from cb3cff4 the top's closure ECO moves a leaf
driver more than 15 um from the middle of its registers there, as the
partition's does. In rel9 it moved three drivers (84.1, 50.1 and 35.2 um),
and sign-off read 51.7 ps at worst, on no pin over the limit. The third
moved driver also drives reference bank 0's SRAM clock pin, which rose to
77.2 ps at TT in the trial's own reading (runs, Trial rel8-move);
sign-off's slew check leaves macro pins out, and the SRAM's Liberty
accepts far slower edges.

**Flat timing** is met from 5e707c6. It now reads the top's constraints
resolved as the top's sign-off reads them, so that the port budgets stand
against the top's own reference register, as in the hand-off
constraints; resolved on the flat netlist, the mean arrival took in every
partition register and chose a register of `u_part3`, which put rel8's
`scan_in[19]` hold 2.6 ps short (runs, Flat timing with the top's port
budgets).

**Hold at the top** is closed by two changes: every ECO reads the extracted
parasitics before the constraints, so that the register against which the
constraints budget the ports is chosen as sign-off chooses it (read the
other way, it came 11.5 ps late at FF and the ECO saw input-port hold
that much too well: runs, Trial rel7-r2), and the top's ECOs repair hold a
second time on the first round's routed and extracted result, as the
partition's do.

**Weaknesses.** The reference banks' SRAM clock pins are driven by BUFx2
cells at the end of their delay chains (120 ps of slew at SS on the routed
top before its ECO, which sizes them; 64.4 ps at TT after it on bank 0 in
rel8, 77.2 ps after the third driver's move in the trial's reading);
sign-off's clock slew check leaves macro pins out. The top's closure ECO
left 4 router violations (M2 spacing between clock nets and their
neighbours in the row channel), which sign-off's routing check and the
deck passed; sign-off holds non-default-rule nets to the LEF's spacing,
not to the rule's, and the deck sees 292 of 1,458 windows. The top's ECO
routing stopped with DRT-1231 on untouched registers in rel7, rel8 and
rel9's second rounds, and recovered by routing the nets around them again;
rel9's top kept the same 4 router violations. The flow's GDS step passes
every command-line variable of make again inside a quoted shell command,
so a setting given on the command line must hold no quote (rel9's stop).

The planned size is corrected to the frozen RTL at one Wiener window (the
specification's Sizes section); the locked limits of 52,000 and 28,000 cells
are ceilings at twice each level's estimate.

### Frozen databases

The frozen databases are those of rel9: `build/sce_part/6_final.odb` and
`build/sce_top/6_final.odb` (links to each level's closure ECO variant,
`build/LEVEL/eco/`), built from 5e707c6 by `make` (targets `sce_part` and
`sce_top`), and both sign off (`signoff/sce_part.toml`,
`signoff/sce_top.toml`). The kit update's ECO reads them (`make eco`) and
writes the `kit` variant of each level.

### Release 1.0

Release 1.0 is not cut. Every level passes sign-off in both designs in
rel9, `make views` wrote the hand-off set of rel9's kit design in the same
build folder (263 s; 12 files for the partition and 13 for the top; no SDC
sources a file) and its pin tables equal doc/pins_sce_part.rst and
doc/pins_sce_top.rst byte for byte. But rel9 is not one clean run of one
commit: its partition kit ECO and that ECO's sign-off were run again on
15e29bf after the quoting stop. The release waits for one clean
`make signoff` of 15e29bf or a later commit whose figures the README then
names. The earlier rel3 to rel8 figures are in runs/index.rst.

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
both levels, the partition flow through global placement with its constraint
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
| `make signoff` | `scripts/signoff_all.sh` with `SIGNOFF_BUILD=1`: the partition with its ECO and views, then the top's build beside the partition's kit ECO and both partition sign-offs, then the top's kit ECO beside the frozen top's sign-off, then the ECO top's sign-off (`signoff run` in full on the frozen and the ECO configuration of both levels), the reports and pictures of `make`, the target and cell checks, banned cells, flat timing and the scan shift simulation (`SIGNOFF_JOBS` sets each sign-off's threads, `SIGNOFF_RECORD=1` records the figures; the rel6 to rel9 releases ran `make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`) |
| `bash scripts/grid_study.sh DB GRID OUT` | the static drop of a top grid design at the floorplan, an estimate for designing the grid |
| `python3 scripts/ir_map.py --dir build/signoff/LEVEL/ir ...` | a level's drop map from sign-off's voltage files |
| `scripts/clock_study.tcl` (ORFS `run` of the top, see its header) | every core_clk register's clock arrival at SS on one stage's database, by clock group, with the port registers' distance from the mean |
| `make ci` | the continuous-integration checks above |
| `python3 model/gen_cases.py` | regenerate the bench cases in `tests/cases/` |
| `python3 model/test_model.py` | the model's self-test |
| `signoff run signoff/sce_top.toml --only design,bench --out build/so` | the bench at the top |

`build/` is a link to a folder under `/var/cache` on the build machine; a
clean checkout builds into a plain `build/` folder. Stages are redone when
the content of their inputs changes, and `make -n` leaves every stamp as it
is (from the commit after 5e707c6; before it, a dry run through a stage's
stamp wrote the stamp without running the stage). The detailed route and the ECO stages
also stamp their thread count (`ROUTE_CORES`), so a later `make` on the same
build folder must give the count the build was made with (rel3 to rel9: 8), or those
stages and all after them run again.

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`, ASAP7 platform), Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make and bash.
