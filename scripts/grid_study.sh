#!/bin/bash
# Static drop of a top grid at the floorplan, a design estimate of the grid
#
# bash scripts/grid_study.sh FLOORPLAN_TAPCELL_DB GRID_TCL OUT_DIR [PART_W]
#
# Builds the grid script's grid on the top's floorplan before its grid, takes
# the bump points that scripts/bump_sources.py gives that grid, and solves
# VDD and VSS with each partition drawing PART_W watts (0.060 by default,
# about its sign-off power in rel1) and each reference bank 5 mW. Prints the
# worst drop of each rail; the logs and voltage files stay in OUT_DIR.

set -euo pipefail
[ $# -ge 3 ] || { echo "usage: grid_study.sh FLOORPLAN_TAPCELL_DB GRID_TCL OUT_DIR [PART_W]"; exit 2; }
db=$(realpath "$1")
grid=$(realpath "$2")
mkdir -p "$3"
out=$(realpath "$3")
part_w=${4:-0.060}
here=$(cd "$(dirname "$0")/.." && pwd)
study=$here/flow/sce_top/grid_study.tcl

STUDY_STEP=grid STUDY_ODB=$db STUDY_PDN=$grid STUDY_GRID_ODB=$out/grid.odb \
  openroad -no_init -no_splash -threads 1 -exit "$study" > "$out/grid.log" 2>&1
openroad -python -no_splash -exit "$here/scripts/bump_sources.py" --odb "$out/grid.odb" \
  --output "$out/bumps.toml" > "$out/bumps.log" 2>&1
for net in VDD VSS; do
  volts=$([ $net = VDD ] && echo 0.7 || echo 0)
  python3 - "$out/bumps.toml" $net $volts > "$out/$net.vsrc" <<'P'
import re
import sys

path, net, volts = sys.argv[1:]
rails = re.split(r"^(VDD|VSS) = \[", open(path).read(), flags=re.M)
points = dict(zip(rails[1::2], rails[2::2]))[net]
for x, y in re.findall(r'\["M9", ([-\d.]+), ([-\d.]+)\]', points):
    print(f"{x},{y},0.4,{volts}")
P
  STUDY_STEP=solve STUDY_GRID_ODB=$out/grid.odb STUDY_NET=$net STUDY_SOURCES=$out/$net.vsrc \
    STUDY_PART_W=$part_w STUDY_BANK_W=0.005 STUDY_OUT=$out/$net \
    openroad -no_init -no_splash -threads 1 -exit "$study" > "$out/$net.log" 2>&1
  drop=$(sed -n 's/^Worstcase IR drop: *\([^ ]*\).*/\1/p' "$out/$net.log")
  [ -n "$drop" ] || { echo "grid_study: no drop in $out/$net.log"; exit 1; }
  python3 -c "import sys; d = float(sys.argv[1]); print(f'$net: worst drop {d * 1000:.1f} mV, {d / 0.7 * 100:.2f}% of 0.7 V')" "$drop"
done
