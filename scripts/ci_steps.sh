#!/bin/bash
# Steps of continuous integration

set -uo pipefail
cd "$(dirname "$0")/.."

out=${CI_OUT:-build/ci}
build=${CI_BUILD:-build}
flow_cores=${CI_FLOW_CORES:-8}
signoff_cores=${CI_SIGNOFF_CORES:-6}
placed=$build/sce_part/ci/results/asap7/sce_part/base/3_3_place_gp.odb
top_netlist=$build/sce_top/1_2_yosys.v
rm -rf "$out"
mkdir -p "$out"
started=$(date +%s)

elapsed() {
  local seconds=$(( $(date +%s) - started ))
  printf "%d:%02d" $((seconds / 60)) $((seconds % 60))
}

# Run one step into its log, keep its verdict, and show the log's tail
step() {
  local name=$1
  shift
  echo "ci: $name started at $(elapsed)"
  if "$@" > "$out/$name.log" 2>&1; then
    echo passed > "$out/$name.result"
  else
    echo FAILED > "$out/$name.result"
  fi
  tail -n 12 "$out/$name.log" | sed 's/^/    /'
  echo "ci: $name $(cat "$out/$name.result") at $(elapsed)"
}

# Run a step in the background, to be joined later
background() {
  local name=$1
  shift
  echo "ci: $name started in the background at $(elapsed)"
  ( "$@" > "$out/$name.log" 2>&1 && echo passed > "$out/$name.result" || echo FAILED > "$out/$name.result" ) &
  eval "pid_${name//-/_}=$!"
}

join() {
  local name=$1
  local pid_name="pid_${name//-/_}"
  wait "${!pid_name}"
  [ -f "$out/$name.result" ] || echo FAILED > "$out/$name.result"
  tail -n 12 "$out/$name.log" | sed 's/^/    /'
  echo "ci: $name $(cat "$out/$name.result") at $(elapsed)"
}

# Stop a step whose input step did not pass, or whose input file is missing
needs() {
  [ "$(cat "$out/$1.result" 2> /dev/null)" = passed ] || { echo "not run: $1 did not pass"; return 1; }
}

needs_file() {
  [ -f "$1" ] || { echo "not run: there is no $1"; return 1; }
}

# Compare every committed case with a fresh one
check_cases() {
  python3 model/gen_cases.py --out "$out/cases" || return 1
  local name
  local differ=0
  for name in $(python3 model/gen_cases.py --list); do
    diff -r -q "tests/cases/$name" "$out/cases/$name" && echo "case $name is as committed" || differ=1
  done
  return $differ
}

mutants() {
  needs "bench-$1" && signoff run "signoff/$1.toml" --only mutants -j $signoff_cores --out "$out/mutants-$1"
}

coverage() {
  signoff run "signoff/$1.toml" --only coverage -j $signoff_cores --out "$out/coverage-$1"
}

early_top() {
  needs_file $top_netlist && signoff run signoff/sce_top.toml --early $top_netlist -j $signoff_cores --out "$out/early-sce_top"
}

early_part() {
  needs_file $placed && signoff run signoff/sce_part.toml --early $placed -j $signoff_cores --out "$out/early-sce_part"
}

targets_part() {
  needs_file $placed && openroad -python -no_splash -exit scripts/check_targets.py --level sce_part \
    --odb $placed --config flow/sce_part/config.mk --pending signoff/pending --allow-unstitched
}

# Start the partition through global placement, the top's synthesis, and the
# bench at one, two and three Wiener windows with the grid check of the east
# pins and the faults that only more windows show
background flow-sce_part make ci-flow BUILD="$PWD/$build" NUM_CORES=$flow_cores
background synth-sce_top make "$PWD/$build/sce_top/stamps/synth" BUILD="$PWD/$build" NUM_CORES=1
background windows-test python3 tests/test_windows.py --out "$out/windows" --jobs 2

# Run the single-thread checks one after another beside the rest: the model,
# the cases, the own tests of two scripts, the four-state reset check, the
# average store's read-modify-write check on every bench run, and the kit
# update's files and banned-cell count, the frozen exceptions' writer, the
# flow's stamps, and the resolution of the top's constraints for flat timing.
# Each starts as failed, so that a check cut short counts as failed.
checks="model-test cases targets-test xcheck-test xcheck store-check kit-test banned-test frozen-except-test"
checks="$checks stamp-test top-sdc-test"

run_check() {
  case $1 in
    model-test) python3 model/test_model.py ;;
    cases) check_cases ;;
    targets-test) python3 tests/test_check_targets.py ;;
    xcheck-test) python3 tests/test_xcheck.py ;;
    xcheck) python3 scripts/xcheck.py --out "$out/xcheck" ;;
    store-check) python3 tests/test_store_check.py --out "$out/store_check" ;;
    kit-test) python3 tests/test_kit_update.py --out "$out/kit_update" ;;
    banned-test) python3 tests/test_banned_cells.py ;;
    frozen-except-test) python3 tests/test_frozen_except.py ;;
    stamp-test) python3 tests/test_stamp.py ;;
    top-sdc-test) python3 tests/test_top_sdc.py ;;
  esac
}

for name in $checks; do
  echo FAILED > "$out/$name.result"
done
echo "ci: $checks started in the background at $(elapsed)"
(
  for name in $checks; do
    run_check $name > "$out/$name.log" 2>&1 && echo passed > "$out/$name.result"
  done
) &
checks_pid=$!

# Run the bench at both levels, then the top's mutants, the longest step, in the background
for level in sce_part sce_top; do
  step "bench-$level" signoff run "signoff/$level.toml" --only lock,design,bench -j $signoff_cores \
    --out "$out/bench-$level"
done
background mutants-sce_top mutants sce_top

# Measure coverage at both levels and run the partition's mutants
for level in sce_part sce_top; do
  step "coverage-$level" coverage $level
done
step mutants-sce_part mutants sce_part

# Early checks of both levels and the floorplan targets of the placed partition
join synth-sce_top
step early-sce_top early_top
join flow-sce_part
step early-sce_part early_part
step targets-sce_part targets_part

# Join the checks, the bench at other window counts and the top's mutants
wait $checks_pid
for name in $checks; do
  tail -n 6 "$out/$name.log" | sed 's/^/    /'
  echo "ci: $name $(cat "$out/$name.result")"
done
join windows-test
join mutants-sce_top

# Count the steps
passed=$(grep -lx passed "$out"/*.result | wc -l)
failed=$(grep -Lx passed "$out"/*.result | wc -l)
echo "ci: done in $(elapsed) (minutes:seconds), logs in $out"
echo "$passed passed, $failed failed" | tee "$out/summary"
[ "$failed" -eq 0 ]
