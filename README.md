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

The picture is the routed top of run rel3 after its post-route ECO (flow of
2398582, see [runs](runs/index.rst)): the four partitions in a 2 x 2 array
with the row and column channels between them, the west strip with the two
reference banks, and the east output stages. rel3's routed partition is in
runs/sce_part_route.png and its placement density in
runs/sce_part_density.png; the drop maps of both levels from rel3's sign-off
(`scripts/ir_map.py`, VDD above and VSS below) are runs/sce_part_ir.png and
runs/sce_top_ir.png (the top from its second sign-off run).

## Status

The design is **not signed off**. The last clean build, rel3, started from an
empty build folder and built both levels with `make` (see
[runs](runs/index.rst), Clean build of the frozen core). Its partition stages
to GDS ran on an export of 7beec63, and its later stages on exports of
2398582 (top, post-route ECO) and 8d1cf41 (the partition's ECO and views) into
the same folder; the partition's inputs are the same files in all three, so
its stamps stood. The sign-off runs used the configuration of c27063e (the
kit update's with the `except` lists of 451b1ec and 5be0e4b), and
`scripts/signoff_all.sh` was not run as one script: its steps ran one by one
on the same databases, as runs/index.rst records. Every miss stands with its
figure and cause in `signoff/pending`:

- `sce_part` (frozen design, rel3) passes 28 checks, IR drop (0.16% / 0.17%),
  drc, lvs, equiv, rtl, gatesim and the die-area goal among them. It misses
  setup by 4.6 ps at SS on one endpoint of the phase unit's product add,
  after three attempts (flow margin, ECO sizing, ECO useful skew): SIGNOFF
  OPEN, 28 checks passed, with the figures recorded in runs/signoff.csv.
- `sce_top` (frozen design, rel3, after its post-route ECO) gives SIGNOFF
  OPEN in its second run (26 checks pass; open: gatesim, clocks, levels). It
  meets setup and
  hold at every corner and in both modes, its IR drop (1.23% VDD, 1.43% VSS against
  2.0%, 6.8% before the grid was redesigned), electrical, the
  die-area goal, equiv, rtl, lvs, routing and bench. It misses the
  port-register skew (52.0 ps against 45.2 ps, 26 of 328 port registers) and
  clock slew at TT (63.6 ps against 60 on 10 of 4,408 pins), and gate
  simulation of the final netlist fails from one of the four starts in all
  ten functional runs (an assertion of u_part2 at 1,000 ns), not diagnosed.
  `levels` fails with the partition.
- The kit update, taken as an ECO on both frozen databases (`make eco`, flow
  of 463c5ee): the partition's ECO gives **SIGNOFF PASS** with
  `signoff/sce_part_eco.toml` (29 checks, the frozen table among them: 43 of
  40,477 cells changed, 0 banned cells, setup +8.5 ps at SS on the raised
  rules). The top's ECO (484 of 16,076 cells changed, 3.01%; 0 banned
  cells) gives SIGNOFF FAIL with `signoff/sce_top_eco.toml`: 28 checks pass,
  frozen, slack (setup +55.4 ps at SS, hold +1.0 ps at FF), electrical, IR
  (1.23% / 1.43%), drc, lvs and levels among them; clocks (port-register skew
  53.0 ps, clock slew 67.4 ps at TT on 30 pins) and gatesim fail as at the
  frozen top.

| target | limit | measured | where | status |
|---|---|---|---|---|
| functional bench (12 runs partition, 16 top) | all pass | all pass | rel3 sign-off (c27063e) | closed |
| first-estimate latency | at most 128 cycles | 114 cycles | bench figure, rel3 sign-off (c27063e) | closed |
| latency spread over hops | 0 | 0 | bench figure, rel3 sign-off (c27063e) | closed |
| sustained lane load (workload run) | at least 76% | 94.7% | bench figure, rel3 sign-off (c27063e) | closed |
| coverage, both levels (in CI) | 90% lines and branches | pass | rel3 sign-off (c27063e) | closed |
| mutants, both levels | 85% of 30, 70% of 20 | pass | rel3 sign-off (c27063e) | closed |
| setup at SS, partition | no violation, about 30 ps kept | -4.6 ps on one endpoint | rel3 sign-off (c27063e) | **open** |
| hold at SS and FF, partition | no violation | +4.7 ps | rel3 sign-off (c27063e) | closed |
| setup and hold, top | no violation | met at every corner, both modes; setup +80.3 ps at SS (flow report) | rel3 sign-off (c27063e) | closed |
| flat timing across the hierarchy | no violation | setup -4.5 ps at SS (the partition's endpoint); hold -3.5 ps at FF on four scan inputs inside two partitions; the top's endpoints and the boundary paths meet | `scripts/flat_timing.sh --from signoff` on rel3 (c27063e) | **open** |
| port-register skew, top | 45.2 ps | 52.0 ps at SS, 26 of 328 port registers | rel3 sign-off (c27063e) | **open** |
| clock slew, top | 60 ps | 63.6 ps at TT on 10 of 4,408 pins (142 ps in rel1) | rel3 sign-off (c27063e) | **open** |
| signal slew, top | 0.32 ns | met (0.416 ns in rel1) | rel3 sign-off (c27063e) | closed |
| static IR drop, partition | 0.5% | 0.157% VDD, 0.170% VSS | rel3 sign-off (c27063e) | closed |
| static IR drop, top | 2.0% | 1.23% VDD, 1.43% VSS (6.82% in rel1) | rel3 second top sign-off run (c27063e) | closed |
| gate simulation, top final netlist | every run from every start | 14 of 24 (fails from one start in 10 functional runs) | rel3 sign-off (c27063e) | **open** |
| die area, both levels | locked goals | 27,756 and 142,380 um2, met | rel3 sign-off (c27063e) | closed |
| DRC, LVS, GDS, both levels | clean | clean | rel3 sign-off (c27063e) | closed |
| post-route ECO, both levels | at most 5% of cells changed | 8 of 40,472 (partition), 381 of 15,839 (top), 0 routing violations at the top | rel3, `make sce_part` and `make sce_top` (8d1cf41, 2398582) | closed |
| partition utilisation (routed) | 54% within 2 points | 54.1% | rel3 (c27063e) | closed |
| scan chains and shift, both levels | chains in one domain, each shifts | 4 and 21 chains shift correctly | `scripts/scan_shift.py` on rel3 (c27063e) | closed |
| four-state reset check | no unknown control output | pass | `scripts/xcheck.py`, CI dry run of d0fc397 | closed |
| SLVT share | at most 32% of cells | 17.4% partition, 8.4% top, 16.6% block | `scripts/check_cells.py` (c27063e) on rel3 | closed |
| cells, partition | 39,400 routed within 10% (estimate 26,000) | 37,016 at synthesis, 40,477 routed (+2.7%) | `scripts/check_cells.py` (c27063e) on rel3 | closed |
| cells, top | 15,600 routed within 10% (estimate 14,000) | 16,076 routed (+3.1%), 3,309 hold buffers | `scripts/check_cells.py` (c27063e) on rel3; flow report of the top's ECO (2398582) | closed |
| cells, block | 173,200 routed within 10% (estimate about 118,000) | 4 x 40,477 + 16,076 = 177,984 (+2.8%) | `scripts/check_cells.py` (c27063e) on rel3 | closed |
| `WIENER_WINDOWS` | 1 to 3, nearest the size | 1 | set at fa850d7 | closed |
| banned cells of the kit update | none | 0 in both frozen netlists | `scripts/banned_cells.py` (c27063e) on rel3 | closed before the update |
| kit update, partition | sign-off with the raised rules, frozen table, at most 5% of cells changed, no banned cell | SIGNOFF PASS; 43 of 40,477 cells (0.11%), 0 banned | rel3-kit sign-off (463c5ee, configuration of 451b1ec) | closed |
| kit update, top | the same | SIGNOFF FAIL: clocks and gatesim; 484 of 16,076 cells (3.01%), 0 banned | rel3-kit sign-off (463c5ee, configuration of 451b1ec and the except list of this commit) | **open** |

The planned size is corrected to the frozen RTL at one Wiener window, the
low end of its accepted range. The specification's Sizes section derives it
and compares each unit with its share of the original estimate. The locked
sign-off limits of 52,000 cells a partition and 28,000 at the top are
ceilings at twice each level's estimate, so the project's own count
(`scripts/check_cells.py`) holds every level to the corrected plan within
10%. The top is over it by its hold buffers.

### Release 1.0

Release 1.0 is the hand-off of this commit's design: the kit update's ECO of
the frozen rel3 databases, built by `make` (closure) and `make eco` (kit
update) and handed over by `make views` into `build/handoff/` (GDS, abstract
LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner, a stand-alone
SDC of each mode, the pin tables). The committed pin tables are
doc/pins_sce_part.rst and doc/pins_sce_top.rst (`make pin-tables`,
generated). **The block is not signed off**: the release carries its open
items, and chip integration should read doc/integration.rst before using
the views.

| level | frozen design (rel3) | kit update's ECO (rel3-kit) |
|---|---|---|
| `sce_part` | SIGNOFF OPEN (28 checks pass): setup -4.6 ps at SS on one endpoint | **SIGNOFF PASS** (29 checks) |
| `sce_top` | SIGNOFF OPEN (26 checks pass): clocks (port-register skew, clock slew), gatesim of the final netlist, and levels, which follows the partition | SIGNOFF FAIL (28 checks pass): clocks and gatesim of the final netlist |

Closed: function, bench, coverage and mutants at both levels; equivalence
and RTL comparison of both final netlists; setup and hold of the top at every
corner; IR drop of both levels; DRC, LVS and routing; the die-area goals;
the post-route ECO and the kit update's ECO within their change limits, with
no banned cell; scan shift of every chain; the cell counts and SLVT share.

Open (signoff/pending): the frozen partition's setup (-4.6 ps), the top's
port-register skew and clock slew, gate simulation of the top's final
netlist from one random start, and the levels check that follows them.
Flat timing across the hierarchy, on sign-off's netlists and parasitics of
the frozen design, misses setup by 4.5 ps (the partition's endpoint) and
hold by 3.5 ps at FF on four scan inputs inside two partitions.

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
| `make sce_top-eco`, `make sce_part-eco` | the post-route ECO stage on a level's routed database, into a flow variant (`ECO_VARIANT`, default `eco`): clock-driver sizing (the top), hold Vt swaps, setup sizing, useful skew and hold buffers, then incremental routing |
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
build folder must give the count the build was made with (rel3: 8), or those
stages and all after them run again.

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`, ASAP7 platform), Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make and bash.
