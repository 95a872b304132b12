#!/bin/bash
# Sign-off of every level and the project's own checks
#
# bash scripts/signoff_all.sh   (SIGNOFF_JOBS sets the threads of each step, 2 by default;
#                               SIGNOFF_RECORD=1 records the figures in runs/signoff.csv,
#                               SIGNOFF_PARALLEL=1 runs the frozen and the ECO sign-off side by side,
#                               SIGNOFF_BUILD=1 builds every level and the kit update first, as
#                               make signoff does, each sign-off starting once its inputs are built)

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-2}
# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run's figures (commit it after)
record=$([ "${SIGNOFF_RECORD:-0}" = 1 ] && echo --record || true)
out=build/signoff
checks=$out/checks
pending=signoff/pending
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$checks"
rm -f "$checks"/*.result "$checks"/*.log "$checks/steps"
started=$(date +%s)

elapsed() {
  local seconds=$(( $(date +%s) - started ))
  printf "%d:%02d:%02d" $((seconds / 3600)) $((seconds / 60 % 60)) $((seconds % 60))
}

# Run one step into its log and keep its verdict: PASS, OPEN (its miss is on the pending list) or FAIL
step() {
  local name=$1
  shift
  echo "signoff_all: $name started at $(elapsed)"
  "$@" > "$checks/$name.log" 2>&1
  local status=$?
  local verdict=PASS
  if [ $status -ne 0 ]; then
    verdict=FAIL
    grep -q "^$name " "$pending" 2> /dev/null && verdict=OPEN
  elif grep -q "^$name " "$pending" 2> /dev/null; then
    echo "FAIL  pending: $name passes, so its row in $pending must go" >> "$checks/$name.log"
    verdict=FAIL
  elif grep -qE "^(OPEN  |SIGNOFF OPEN)" "$checks/$name.log"; then
    verdict=OPEN
  fi
  echo $verdict > "$checks/$name.result"
  echo "$name" >> "$checks/steps"
  tail -n 15 "$checks/$name.log" | sed 's/^/    /'
  echo "signoff_all: $name $verdict at $(elapsed)"
}

# Stop a step whose input file is missing
needs() {
  local path
  for path in "$@"; do
    [ -f "$path" ] || { echo "not run: there is no $path"; return 1; }
  done
}

# Show first that the project's own checks fail on bad inputs
own_tests() {
  local failed=0 test
  for test in tests/test_check_targets.py tests/test_check_cells.py tests/test_banned_cells.py tests/test_flat_timing.py \
      tests/test_top_sdc.py tests/test_frozen_except.py; do
    python3 $test || failed=1
  done
  return $failed
}

step own-tests own_tests

# Sign-off of the partition, then of the top, which reads the partition's report
signoff_level() {
  needs "build/$1/6_final.odb" "build/$1/6_final.gds" &&
    signoff run "signoff/$1.toml" -j "$jobs" --out "$out/$1" $record
}

# Sign-off of the kit update's ECO of each level, against its frozen database
signoff_eco() {
  needs "build/$1/kit/6_final.odb" "build/$1/kit/6_final.gds" "build/$1/6_final.odb" &&
    signoff run "signoff/$1_eco.toml" -j "$jobs" --out "$out/$1_eco" $record
}

# Wait until a step has its verdict
wait_for() {
  local name
  for name in "$@"; do
    while [ ! -f "$checks/$name.result" ]; do
      sleep 10
    done
  done
}

if [ "${SIGNOFF_BUILD:-0}" = 1 ]; then
  # Build the partition with its closure ECO and views, and the kit update's
  # inputs. Then two chains side by side: the top's build, and the
  # partition's kit ECO with both partition sign-offs; then the top's kit
  # ECO beside the frozen top's sign-off, and the ECO top's sign-off. Every
  # make here takes the command line's variables from make signoff.
  step build-sce_part make sce_part kit
  part_chain() {
    step build-kit-sce_part make kit-part
    step signoff-sce_part signoff_level sce_part
    step signoff-sce_part_eco signoff_eco sce_part
  }
  top_chain() {
    step build-sce_top make sce_top
    wait_for signoff-sce_part build-kit-sce_part
    step signoff-sce_top signoff_level sce_top &
    step build-kit-sce_top make kit-top
    step signoff-sce_top_eco signoff_eco sce_top
    wait
  }
  part_chain &
  top_chain &
  wait
  step build-reports make counts banned pictures
else
  # The frozen design's and the ECO's sign-off, one after the other or, with
  # SIGNOFF_PARALLEL=1, side by side (each level after its partition)
  frozen_chain() {
    step signoff-sce_part signoff_level sce_part
    step signoff-sce_top signoff_level sce_top
  }
  eco_chain() {
    # Start after the frozen partition's run, so that no two runs record their
    # figures in runs/signoff.csv at the same moment
    wait_for signoff-sce_part
    step signoff-sce_part_eco signoff_eco sce_part
    step signoff-sce_top_eco signoff_eco sce_top
  }
  if [ "${SIGNOFF_PARALLEL:-0}" = 1 ]; then
    frozen_chain &
    eco_chain &
    wait
  else
    frozen_chain
    eco_chain
  fi
fi

# Floorplan and scan targets of the final databases
targets() {
  needs "build/$1/6_final.odb" &&
    openroad -python -no_splash -exit scripts/check_targets.py --level "$1" --odb "build/$1/6_final.odb" \
      --config "flow/$1/config.mk" --pending "$pending"
}

step targets-sce_part targets sce_part
step targets-sce_top targets sce_top

# Cell counts and SLVT share, and the kit update's banned cells in each final netlist
cells() {
  needs build/sce_part/6_final.v build/sce_top/6_final.v &&
    python3 scripts/check_cells.py --part build/sce_part/6_final.v --top build/sce_top/6_final.v --pending "$pending"
}

banned() {
  needs build/sce_part/6_final.v build/sce_top/6_final.v &&
    python3 flow/kit/banned_cells.py --platform "$FLOW_HOME/platforms/asap7" --output "$checks/banned_cells.txt" &&
    python3 scripts/banned_cells.py --list "$checks/banned_cells.txt" build/sce_part/6_final.v build/sce_top/6_final.v
}

# The kit update's ECO netlists hold no banned cell
banned_eco() {
  needs build/sce_part/kit/6_final.v build/sce_top/kit/6_final.v &&
    python3 flow/kit/banned_cells.py --platform "$FLOW_HOME/platforms/asap7" --output "$checks/banned_cells.txt" &&
    python3 scripts/banned_cells.py --list "$checks/banned_cells.txt" build/sce_part/kit/6_final.v build/sce_top/kit/6_final.v
}

step cells cells
step banned banned
step banned-eco banned_eco

# Flat timing on the netlists and parasitics that sign-off wrote
step flat-timing bash scripts/flat_timing.sh --from signoff --out "$checks/flat_timing" --jobs "$jobs"

# Scan shift through every chain of each level
part_chains=build/sce_part/reports/scan_chains.rpt
top_chains=build/sce_top/reports/scan_chains.rpt

scan_part() {
  needs build/sce_part/6_final.v $part_chains &&
    python3 scripts/scan_shift.py --level sce_part --netlist build/sce_part/6_final.v --chains $part_chains \
      --out "$checks/scan_shift-sce_part"
}

scan_top() {
  needs build/sce_top/6_final.v build/sce_part/6_final.v $top_chains $part_chains &&
    python3 scripts/scan_shift.py --level sce_top --netlist build/sce_top/6_final.v \
      --partition build/sce_part/6_final.v --chains $top_chains --chains $part_chains --out "$checks/scan_shift-sce_top"
}

# Cut one link in a copy of the partition's netlist, which must fail
scan_cut() {
  needs build/sce_part/6_final.v $part_chains &&
    python3 tests/test_scan_shift.py --netlist build/sce_part/6_final.v --chains $part_chains
}

step scan_shift-sce_part scan_part
step scan_shift-sce_top scan_top
step scan_shift-test scan_cut

# Sum up
echo "signoff_all: done in $(elapsed), logs in $checks"
printf "%-22s %s\n" step verdict
while read -r name; do
  printf "%-22s %s\n" "$name" "$(cat "$checks/$name.result")"
done < "$checks/steps"
passed=$(grep -lx PASS "$checks"/*.result | wc -l)
opened=$(grep -lx OPEN "$checks"/*.result | wc -l)
failed=$(grep -lx FAIL "$checks"/*.result | wc -l)
if [ "$failed" -eq 0 ] && [ "$opened" -eq 0 ]; then
  echo "signoff_all: signed off, every level passes and every check passes"
else
  echo "signoff_all: not signed off"
fi
echo "$passed passed, $failed failed, $opened open"
[ "$failed" -eq 0 ]
