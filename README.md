# Cello-CE: sounding channel estimator

Cello-CE is the sounding channel estimator of a 64-antenna radio unit. It
takes the comb-2 sounding tones of 128 antenna-carrier streams on four tone
lanes, forms least-squares estimates, removes each hop's delay slope,
interpolates them onto one estimate per four-PRB group with a Wiener filter,
aligns the phase of the bandwidth parts that successive hops cover and folds
every slot into a running average. It is built in ASAP7 at 1105.92 MHz as four
identical hardened partitions (`sce_part`) under a top (`sce_top`), with 26
SRAM macros.

![sce_top after placement](runs/sce_top_place.png)

The picture is the top after detailed placement (run place-7 of
[runs](runs/index.rst)): the four partitions as blocks, the two reference
banks in the west strip, and the channel-crossing stage spread along the row
channel.

## Status

The design is **not signed off**. The RTL, the testbench against a bit-exact
model, the constraints and the flow through detailed placement of both levels
are in place, and both levels meet the placed-timing bar. The flow now
stitches the scan chains, builds the clock trees and routes to GDS, but the
partition has only reached global route (run grt-1: no overflow, setup
-13.2 ps at SS) and the top has not been built on the pipelined partition.
No GDS, full sign-off run, flat timing or IR figure exists yet, and the size
misses its target.

| target | limit | measured | where | status |
|---|---|---|---|---|
| functional bench, 12 runs | all pass | 12 of 12 pass | `signoff run --only bench`, 9142a71 | closed |
| first-estimate latency | at most 128 cycles | 114 cycles | bench figure, 9142a71 | closed |
| latency spread over hops | 0 | 0 | bench figure, 9142a71 | closed |
| sustained lane load (workload run) | at least 76% | 94.7% | bench figure, 9142a71 | closed |
| mutants, partition | 85% of 30, 70% of 20 | pass | `--only mutants`, 85eaf4e | closed |
| mutants, top | 85% of 30, 70% of 20 | pass | `--only mutants` in the CI dry run of b5f9861 | closed |
| setup WNS after placement, sce_part (SS) | -45 ps or better | -30.1 ps | place-8, 9142a71 | closed at placement |
| setup WNS after placement, sce_top (SS) | -45 ps or better | +92.7 ps (estimate) | place-7, fa850d7 | closed at placement |
| cells, partition | about 26,000 | 37,301 at synthesis, 36,476 placed | place-8, 9142a71 | **open** |
| cells, block | about 118,000 | 158,181 placed (4 x 36,476 + 12,277) | place-8 and place-7 | **open** |
| `WIENER_WINDOWS` | 1 to 3, nearest the size | 1 | fa850d7 | closed |
| partition utilisation (routed) | 54% within 2 points | 50.0% after placement | place-8 | open (not routed) |
| channel widths | at most 12 um | at most 12 um (target check) | place-7 | closed |
| hold at SS and FF | no violation | not run | needs the clock tree | open |
| static IR drop | 0.5% partition, 2.0% top | not run | needs routing | open |
| SLVT share | at most 32% of cells | 9.9% (partition), 7.2% (top) placed | `make counts`, place-6 and place-7 | closed at placement |
| banned cells of the kit update | none | 0 in all four netlists | `make banned`, fa850d7 | closed before the update |
| DRC, LVS, GDS | clean | not run | | open |

`make ci` on a fresh clone with an empty HOME and an empty build folder
took 23 minutes at commit 1ad1fd1 and passed every step; the top's mutants pass only as an open
item of `signoff/pending`.

Open items with their figures stand in `signoff/pending`. The locked limits
give a planned size of 52,000 cells a partition and 28,000 at the top, twice
the specification's 26,000 and 14,000; the size is therefore held to the
specification's figures by the project's own count (`make counts`), not only
by sign-off's size check.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, power grid,
  timing plan and sizes.
- `doc/interface.rst`: ports, lane and register protocols, register map and
  the outcome of every conflict.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/index.rst`: the table of runs and their records.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-test, checks the committed bench cases against the generator, runs the
target check's own test, `signoff run --only lock,design,bench` and mutants at
both levels, the partition flow through global placement with its constraint
and supply checks, `signoff run --early` at both levels and the floorplan and
scan target check. It ends with a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make` | every level from synthesis to GDS (`sce_part`, its views per corner, then `sce_top`), the counts and pictures |
| `make signoff` | `make`, then `scripts/signoff_all.sh`: `signoff run` in full at `sce_part` and `sce_top`, the target and cell checks, banned cells, flat timing and the scan shift simulation |
| `make ci` | the continuous-integration checks above |
| `python3 model/gen_cases.py` | regenerate the bench cases in `tests/cases/` |
| `python3 model/test_model.py` | the model's self-test |
| `signoff run signoff/sce_top.toml --only design,bench --out build/so` | the bench at the top |

`build/` is a link to a folder under `/var/cache` on the build machine; a
clean checkout builds into a plain `build/` folder. Stages are redone when
the content of their inputs changes.

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`, ASAP7 platform), Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make and bash.
