#!/usr/bin/env python3
# Average store read-modify-write check

import argparse
import json
import re
import sys
from pathlib import Path

import bench_sim

ROOT = bench_sim.ROOT
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
RUN_SECONDS = 120

# The checker stays out of the sign-off bench, because sign-off refuses a
# bench that binds into the design. This test builds the same bench with the
# checker, which binds itself to every partition's store, and with the kit
# cell models of the four-state check.
CHECK = "tb/sce_store_check.sv"
MODELS = bench_sim.MODELS

# Each fault names its partition, the assertion that must fire and the run
# that it is injected into. Dropping every write-back is caught by the check
# at the end only where no word is read twice before the run stops.
FAULTS = [
    ("second_read", "u_part1", "check_word_in_flight", "zero_gap"),
    ("late_write", "u_part2", "check_fixed_delay", "zero_gap"),
    ("lost_write", "u_part3", "check_write_back_due", "zero_gap"),
    ("extra_write", "u_part0", "check_write_back_read", "zero_gap"),
    ("no_write", "u_part1", "check_none_open", "full_scale"),
]


def build(design, out, jobs):
    files = [MODELS] + design["files"] + design["bench"]["files"] + [CHECK]
    return bench_sim.build(files, design["bench"]["top"], design["bench"].get("timescale", "1ns/1ps"), out, jobs,
                           f"test_store_check ({CHECK})")


def run(binary, plusargs, log_path):
    return bench_sim.run(binary, plusargs, log_path, RUN_SECONDS)


def checked_counts(text):
    counts = {}
    for match in re.finditer(r"sce_store_check: sce_tb\.dut\.(u_part\d)\.u_store\.u_rmw_check: (\d+) "
                             r"read-modify-writes checked", text):
        counts[match.group(1)] = int(match.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Average store read-modify-write check")
    parser.add_argument("--out", default=str(ROOT / "build" / "store_check"))
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    binary = build(design, out, args.jobs)
    if binary is None:
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0

    # Run every bench run with the check bound
    for entry in design["bench"]["plusargs"]:
        plusargs = entry.split() + [period]
        name = entry.split()[0].split("=")[1]
        code, text = run(binary, plusargs, out / f"{name}.log")
        counts = checked_counts(text)
        clean = code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text and "%Error" not in text
        if name == "zero_gap":
            clean = clean and all(counts.get(partition, 0) > 0 for partition in PARTITIONS)
        figures = ", ".join(f"{partition} {counts.get(partition, 0)}" for partition in PARTITIONS)
        if clean:
            passed += 1
            print(f"test_store_check: {name} passed, read-modify-writes checked: {figures}", flush=True)
        else:
            failed += 1
            print(f"test_store_check: FAIL {name}: exit {code}, read-modify-writes checked: {figures}, "
                  f"see {out / (name + '.log')}", flush=True)

    # Inject each fault and expect its assertion
    for fault, scope, label, test in FAULTS:
        assertion = f"sce_tb.dut.{scope}.u_store.u_rmw_check.{label}"
        entry = next(entry for entry in design["bench"]["plusargs"] if entry.split()[0] == f"+test={test}")
        plusargs = entry.split() + [f"+store_fault={fault}", f"+store_fault_scope={scope}", period]
        code, text = run(binary, plusargs, out / f"{test}.{fault}.log")
        injected = re.search(rf"{scope}\.u_store\.u_rmw_check: fault {fault}", text)
        fired = f"Assertion failed in {assertion}" in text
        for line in text.splitlines():
            if "fault " + fault in line or "Assertion failed" in line:
                print("    " + line.strip())
        if injected and fired and "BENCH PASS" not in text:
            passed += 1
            print(f"test_store_check: {fault} in {scope} during {test} passed, {label} fired as it must",
                  flush=True)
        else:
            failed += 1
            print(f"test_store_check: FAIL {fault} in {scope}: exit {code}, "
                  f"{'injected' if injected else 'not injected'}, {assertion} {'fired' if fired else 'silent'}",
                  flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
