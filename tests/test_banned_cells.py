#!/usr/bin/env python3
# Banned-cell count on clean and banned netlists

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "scripts", "test_banned_cells")
CHECKER = os.path.join(ROOT, "scripts", "banned_cells.py")
LISTER = os.path.join(ROOT, "flow", "kit", "banned_cells.py")


def netlist(masters):
    lines = ["module sce_part (clk);", " input clk;"]
    lines += [f" {master} cell_{index} (.CLK(clk));" for index, master in enumerate(masters)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    os.makedirs(WORK, exist_ok=True)

    # Derive the list from the installed kit, as the build does
    banned = os.path.join(WORK, "banned_cells.txt")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    subprocess.run([sys.executable, LISTER, "--platform", platform, "--output", banned], check=True,
                   capture_output=True)
    empty = write(os.path.join(WORK, "empty.txt"), "# no cell\n")

    # Each case: list, masters, and whether the check must fail
    cases = [
        ("clean", banned, ["ICGx2_ASAP7_75t_R", "DHLx2_ASAP7_75t_L", "AOI22xp5_ASAP7_75t_SL"], False),
        ("x1_clock_gate", banned, ["ICGx2_ASAP7_75t_R", "ICGx1_ASAP7_75t_SL"], True),
        ("x1_latch", banned, ["DLLx1_ASAP7_75t_R"], True),
        ("wide_aoi", banned, ["AOI333xp33_ASAP7_75t_L"], True),
        ("empty_list", empty, ["ICGx2_ASAP7_75t_R"], True),
    ]
    outcomes = []
    for label, listed, masters, must_fail in cases:
        path = write(os.path.join(WORK, f"{label}.v"), netlist(masters))
        run = subprocess.run([sys.executable, CHECKER, "--list", listed, path], capture_output=True, text=True)
        good = (run.returncode != 0) == must_fail
        outcomes.append(good)
        print(f"{'ok  ' if good else 'BAD '} {label}: exit {run.returncode}, expected "
              f"{'a failure' if must_fail else 'a pass'}", flush=True)
        if not good:
            print(run.stdout + run.stderr)
    print(f"banned_cells test: {outcomes.count(True)} cases as expected, {outcomes.count(False)} not")
    sys.exit(0 if all(outcomes) else 1)


main()
