#!/usr/bin/env python3
# The top's bench at one, two and three Wiener windows, with the grid check of the east pins

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import bench_sim

ROOT = bench_sim.ROOT
sys.path.insert(0, str(ROOT / "model"))
import sce_model  # noqa: E402
PACKAGE = "rtl/sce_pkg.sv"
CHECK = "tb/sce_grid_check.sv"
CASES = "tests/cases"
RUN_SECONDS = 300

# The block is built at one Wiener window, and the specification accepts one
# to three (Wiener interpolation). The hold of group 16 and the window slots
# exist only above one window, and the window end that windows 15 and 16
# share only at three, so the sign-off bench never runs them. For each count
# this test copies the RTL with the package's WIENER_WINDOWS set to it, takes
# the committed cases at the built count and writes them from the model into
# its own folder at the others, and runs every run of the top's bench with
# the grid check of the east pins bound into the top (CHECK).
WINDOWS = [1, 2, 3]

# Latency (specification, Latency): 114 cycles at one window and 12 more for
# each further window, against a limit of 128. Three windows miss the limit
# by 10 cycles. The bench reports the miss on every lane of every hop and
# stops at its tenth error, so at three windows a run that expects estimates
# must fail on that miss alone, with the specification's figure; its checks
# then cover only the hops before it stops.
LATENCY_ONE_WINDOW = 114
LATENCY_PER_WINDOW = 12
LATENCY_LIMIT = 128

ERROR_LINE = re.compile(r"^ERROR (.*)$", re.M)
LATENCY_ERROR = re.compile(rf"leaves (\d+) cycles after its last tone, limit {LATENCY_LIMIT}$")
LATENCY_FIGURE = re.compile(r"^FIGURE hop_latency_cycles (\d+)$", re.M)
ESTIMATES = re.compile(r"^sce_tb: \d+ lane cycles, \d+ register operations, (\d+) estimates", re.M)
GRID_SUMMARY = re.compile(r"^sce_grid_check: (\d+) groups checked, (\d+) off the grid$", re.M)
GRID_LINE = re.compile(r"^sce_grid_check: OFF GRID (.*)$", re.M)

# Faults that only a window count above one elaborates: the file, the line
# as written, its faulty form, the run that must catch it, and the design's
# assertion that fires on it. Each faulty design runs twice. With its
# assertions on, the assertion must fire. With them off (+verilator+noassert),
# as mutants are judged, the grid check must see the fault at the east pins.
FAULTS = [
    ("hold_count_not_loaded", "rtl/sce_wiener.sv", "hold_count <= HOLD_BITS'(HOLD - 1);", ";", "workload",
     "sce_tb.dut.u_part0.u_phase.check_group_spacing"),
]
FAULT_WINDOWS = [2, 3]


def rtl_files(design):
    return [name for name in design["files"] + design["bench"]["files"] if name.startswith("rtl/")]


def copy_rtl(design, folder):
    """Copy the RTL into folder, keeping its paths; return the map of each file to its copy."""
    copies = {}
    for name in rtl_files(design):
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)
        copies[name] = target
    return copies


def set_windows(package, windows):
    text = package.read_text()
    changed, count = re.subn(r"(parameter\s+int\s+WIENER_WINDOWS\s*=\s*)\d+(\s*;)", rf"\g<1>{windows}\g<2>", text)
    if count != 1:
        raise RuntimeError(f"{package}: {count} settings of WIENER_WINDOWS, expected 1")
    package.write_text(changed)


def apply_fault(path, old, new):
    lines = path.read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.strip() == old]
    if len(matches) != 1:
        raise RuntimeError(f"{path}: the line '{old}' occurs {len(matches)} times, expected once")
    line = lines[matches[0]]
    indent = line[:len(line) - len(line.lstrip())]
    lines[matches[0]] = indent + new + "\n"
    path.write_text("".join(lines))
    return matches[0] + 1


def bench_files(design, copies):
    return ([bench_sim.MODELS] + [copies.get(name, name) for name in design["files"] + design["bench"]["files"]]
            + [CHECK])


def build_variant(design, folder, windows, jobs, label, fault=None):
    """Copy the RTL at the window count, apply a fault if one is given, and build the bench."""
    if folder.exists():
        shutil.rmtree(folder)
    copies = copy_rtl(design, folder)
    set_windows(copies[PACKAGE], windows)
    if fault is not None:
        _, name, old, new, _, _ = fault
        line = apply_fault(copies[name], old, new)
        print(f"{label}: {name} line {line}: '{old}' became '{new}'", flush=True)
    return bench_sim.build(bench_files(design, copies), design["bench"]["top"],
                           design["bench"].get("timescale", "1ns/1ps"), folder, jobs, label)


def write_cases(design, package, folder, label):
    names = sorted({entry.split()[0].split("=", 1)[1] for entry in design["bench"]["plusargs"]})
    command = [sys.executable, "model/gen_cases.py", "--package", str(package), "--out", str(folder)] + names
    print(f"{label}: writing the cases {', '.join(names)} into {folder}", flush=True)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "gen_cases.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"{label}: FAIL case generation, exit {result.returncode}, see {folder / 'gen_cases.log'}", flush=True)
        return False
    return True


def run_name(entry):
    return entry.split()[0].split("=", 1)[1] + "".join("," + word.lstrip("+") for word in entry.split()[1:])


def grid_counts(text):
    """Return the grid check's groups checked and off the grid, or None without exactly one summary."""
    summaries = GRID_SUMMARY.findall(text)
    if len(summaries) != 1:
        return None
    return int(summaries[0][0]), int(summaries[0][1])


def judge(text, code, windows):
    """Return the groups checked and the reasons why a run at this count is not as specified (none if it is)."""
    latency = LATENCY_ONE_WINDOW + LATENCY_PER_WINDOW * (windows - 1)
    errors = ERROR_LINE.findall(text)
    estimates = [int(value) for value in ESTIMATES.findall(text)]
    figures = [int(value) for value in LATENCY_FIGURE.findall(text)]
    grid = grid_counts(text)
    reasons = []
    if "%Error" in text:
        reasons.append("simulator error")
    if len(estimates) != 1:
        reasons.append("no line with the run's estimate count")
    expects = bool(estimates) and estimates[0] > 0
    if grid is None:
        reasons.append("no summary of the grid check")
    else:
        if grid[1] > 0:
            reasons.append(f"{grid[1]} groups off the grid, first: {GRID_LINE.findall(text)[:1]}")
        if expects and grid[0] == 0:
            reasons.append("the grid check saw no group")
    if latency <= LATENCY_LIMIT or not expects:
        if code != 0 or "BENCH PASS" not in text or errors:
            reasons.append(f"exit {code}, {len(errors)} errors, first: {errors[0] if errors else 'none'}")
        if expects and figures != [latency]:
            reasons.append(f"latency figure {figures}, specification {latency}")
    else:
        others = [error for error in errors if not LATENCY_ERROR.search(error)]
        misses = {int(LATENCY_ERROR.search(error).group(1)) for error in errors if LATENCY_ERROR.search(error)}
        if others:
            reasons.append(f"{len(others)} errors beside the latency miss, first: {others[0]}")
        if misses != {latency}:
            reasons.append(f"latency misses of {sorted(misses)} cycles, specification {latency}")
        if "BENCH FAIL" not in text:
            reasons.append("no BENCH FAIL line")
    return (grid[0] if grid else 0), reasons


def main():
    parser = argparse.ArgumentParser(description="The top's bench at one, two and three Wiener windows")
    parser.add_argument("--out", default=str(ROOT / "build" / "windows"))
    parser.add_argument("--jobs", type=int, default=4, help="threads of each build, and runs side by side")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    entries = design["bench"]["plusargs"]
    built = sce_model.read_windows(ROOT / PACKAGE)
    passed = 0
    failed = 0

    for windows in WINDOWS:
        label = f"test_windows (W = {windows})"
        folder = out / f"w{windows}"
        binary = build_variant(design, folder, windows, args.jobs, label)
        if windows == built:
            cases = ROOT / CASES
            made = True
        else:
            cases = folder / "cases"
            made = write_cases(design, folder / PACKAGE, cases, label)
        if binary is None or not made:
            failed += 1
            continue

        # Every run of the bench on the cases of this window count
        def one(entry):
            name = run_name(entry)
            plusargs = entry.split() + [f"+cases={cases}", period]
            code, text = bench_sim.run(binary, plusargs, folder / f"{name}.log", RUN_SECONDS)
            return (name,) + judge(text, code, windows)

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(one, entries))
        for name, checked, reasons in results:
            if reasons:
                failed += 1
                print(f"{label}: FAIL {name}: {'; '.join(reasons)}, see {folder / (name + '.log')}", flush=True)
            else:
                passed += 1
                print(f"{label}: {name} passed, {checked} groups on the grid", flush=True)

        # Each fault must fire its assertion, and with assertions off leave the grid at the east pins
        for fault in FAULTS if windows in FAULT_WINDOWS else []:
            fault_name, _, _, _, test, assertion = fault
            fault_folder = out / f"w{windows}.{fault_name}"
            fault_binary = build_variant(design, fault_folder, windows, args.jobs, label, fault)
            entry = next(entry for entry in entries if entry.split()[0] == f"+test={test}")
            if fault_binary is None:
                failed += 2
                continue
            plusargs = entry.split() + [f"+cases={cases}", period]
            log = fault_folder / f"{run_name(entry)}.log"
            code, text = bench_sim.run(fault_binary, plusargs, log, RUN_SECONDS)
            if f"Assertion failed in {assertion}" in text and "BENCH PASS" not in text:
                passed += 1
                print(f"{label}: fault {fault_name} in {test}: {assertion} fired", flush=True)
            else:
                failed += 1
                print(f"{label}: FAIL fault {fault_name} in {test}: {assertion} silent, exit {code}, see {log}",
                      flush=True)
            log = fault_folder / f"{run_name(entry)},noassert.log"
            code, text = bench_sim.run(fault_binary, plusargs + ["+verilator+noassert"], log, RUN_SECONDS)
            lines = GRID_LINE.findall(text)
            grid = grid_counts(text)
            _, reasons = judge(text, code, windows)
            for line in lines[:3]:
                print(f"    OFF GRID {line}")
            if lines and grid is not None and grid[1] > 0 and "Assertion failed" not in text and reasons:
                passed += 1
                print(f"{label}: fault {fault_name} in {test} with assertions off: {grid[1]} groups off the grid, "
                      f"and the run judged not as specified: {reasons[0]}", flush=True)
            else:
                failed += 1
                print(f"{label}: FAIL fault {fault_name} in {test} with assertions off: grid check or judgement "
                      f"silent, exit {code}, see {log}", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
