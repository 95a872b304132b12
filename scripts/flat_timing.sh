#!/bin/bash
# Flat timing of the top with its partitions
#
# bash scripts/flat_timing.sh [--from signoff|flow|placed] [--out DIR] [--jobs N]

set -uo pipefail
cd "$(dirname "$0")/.."

from=signoff
out=build/scripts/flat_timing
jobs=2
while [ $# -gt 0 ]; do
  case $1 in
    --from) from=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "flat_timing: unknown argument $1"; exit 2 ;;
  esac
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

# Pick the netlists and the parasitics of each level at a corner
netlist() {
  case $from in
    signoff) echo "build/signoff/$1/layout/final.v" ;;
    flow) echo "build/$1/6_final.v" ;;
    placed) echo "$out/estimated/$1.v" ;;
  esac
}

spef() {
  case $from in
    signoff) echo "build/signoff/$1/parasitics/$2.spef" ;;
    flow) echo "build/$1/6_final.spef" ;;
    placed) echo "$out/estimated/$1.spef" ;;
  esac
}

case $from in
  signoff|flow) clocks=propagated ;;
  placed) clocks=ideal ;;
  *) echo "flat_timing: --from must be signoff, flow or placed, not $from"; exit 2 ;;
esac

# Estimate the parasitics of placed levels, which have none extracted
if [ $from = placed ]; then
  mkdir -p "$out/estimated"
  for level in sce_part sce_top; do
    echo "flat_timing: estimating the parasitics of build/$level/3_place.odb"
    ESTIMATE_ODB=build/$level/3_place.odb ESTIMATE_SPEF=$(spef $level) ESTIMATE_NETLIST=$(netlist $level) \
      openroad -no_splash -exit scripts/estimate_spef.tcl > "$out/estimated/$level.log" 2>&1 \
      || { tail -n 5 "$out/estimated/$level.log"; echo "flat_timing: FAIL no parasitics for $level"; exit 1; }
  done
fi

# The top's routed database, on which its constraints are resolved
odb() {
  case $from in
    signoff) echo "build/signoff/sce_top/layout/final.odb" ;;
    flow) echo "build/sce_top/6_final.odb" ;;
  esac
}

# Time each mode at SS and FF, one corner a session. With built trees, the
# top's constraints are first resolved as the top's sign-off reads them
# (scripts/top_sdc.tcl), so that the port budgets stand against the top's
# register nearest the mean arrival of the top's registers, as in the
# hand-off constraints, and not against a mean that takes in every
# partition register.
run() {
  local mode=$1 corner=$2
  local name=${mode}_$corner
  if [ $clocks = propagated ]; then
    local lower
    lower=$(echo "$corner" | tr 'A-Z' 'a-z')
    TOP_SDC_CORNER=$corner TOP_SDC_ODB=$(odb) TOP_SDC_PART_LIB=build/sce_part/views/sce_part_$lower.lib \
      TOP_SDC_SPEF=$(spef sce_top $corner) TOP_SDC_SOURCE=constraints/sce_top.$mode.sdc \
      TOP_SDC_OUT=$out/$name/sce_top.$mode.sdc openroad -no_splash -exit scripts/top_sdc.tcl > "$out/$name.top_sdc.log" 2>&1
    if [ $? -ne 0 ] || ! grep -q "^top_sdc: wrote " "$out/$name.top_sdc.log"; then
      grep "^top_sdc: FAIL\|ERROR" "$out/$name.top_sdc.log" | tail -n 3 | sed "s/^/flat_timing: /" > "$out/$name.log"
      echo "FAILED" > "$out/$name.result"
      return
    fi
    grep "^top_sdc: ports budgeted" "$out/$name.top_sdc.log" | sed "s/^top_sdc: /flat_timing: /" > "$out/$name.references"
    export FLAT_SDC=$out/$name/sce_top.$mode.sdc
  fi
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_REPORTS=$out/$name \
    FLAT_TOP_NETLIST=$(netlist sce_top) FLAT_PART_NETLIST=$(netlist sce_part) \
    FLAT_TOP_SPEF=$(spef sce_top $corner) FLAT_PART_SPEF=$(spef sce_part $corner) \
    sta -no_splash -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
  local status=$?
  echo "flat_timing: $name: $(grep -c "^Warning" "$out/$name.log") warnings in $out/$name.log"
  if [ $status -ne 0 ] || ! grep -q "^flat_timing: reports in" "$out/$name.log"; then
    echo "FAILED" > "$out/$name.result"
  else
    echo "done" > "$out/$name.result"
  fi
}

sessions="func_SS func_FF shift_SS shift_FF"
echo "flat_timing: $sessions from $from, $clocks clocks, $jobs at a time"
running=0
for session in $sessions; do
  rm -f "$out/$session.result" "$out/$session.references"
  run ${session%_*} ${session#*_} &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Print each session's figures; fail on negative slack and on a session that did not finish
failed=0
for session in $sessions; do
  echo "flat_timing: $session"
  cat "$out/$session.references" "$out/$session.log" 2> /dev/null | grep "^flat_timing:" | grep -v "^flat_timing: reading" \
    | sed "s/^flat_timing: /  /"
  if [ "$(cat "$out/$session.result" 2> /dev/null)" != done ]; then
    grep -E "^Error" "$out/$session.log" | tail -n 5
    echo "flat_timing: FAIL $session did not finish, see $out/$session.log"
    failed=1
  elif ! grep -q "^flat_timing: .* PASS$" "$out/$session.log"; then
    failed=1
  fi
done
echo "flat timing of sce_top: $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
exit $failed
