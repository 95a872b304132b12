#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = "tb/sce_xcheck_models.v"
BENCH = "tb/sce_xcheck_tb.sv"
BENCH_TOP = "sce_xcheck_tb"

# Runs: idle inputs after both resets, then a bench case with traffic
RUNS = {
    "idle": ["+idle_cycles=2000"],
    "traffic": ["+case=tests/cases/registers", "+init_reg_period_ns=1.0", "+idle_cycles=1000"],
}


def log(message):
    print(f"xcheck: {message}", flush=True)


def sources(replacements):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        module = Path(name).stem
        files.append(str(replacements.pop(module, ROOT / name)))
    if replacements:
        raise SystemExit(f"xcheck: no design file for module {', '.join(replacements)}")
    return design["top"], files


def tool(name, command, out):
    (out / f"{name}.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).splitlines()[-20:]:
            print(f"    {line}")
        log(f"{name} FAILED, see {out / name}.log")
        return False
    return True


# Elaborate the RTL into plain processes, then build the bench on it
# Icarus takes the else branch of an if whose condition is unknown, so a flop
# whose reset is lost can hide behind its enable in the RTL. After proc every
# if is a ?: operator, which gives X where its two sides differ.
def build(top, files, out):
    netlist = out / f"{top}_proc.v"
    script = (f"read_verilog -lib {ROOT / MODELS}; read_slang {' '.join(files)} --top {top}; "
              f"hierarchy -top {top}; proc; write_verilog -noattr {netlist}")
    if not tool("yosys", ["yosys", "-q", "-p", script], out):
        return None
    binary = out / "sim.vvp"
    if not tool("iverilog", ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(binary), str(netlist),
                             str(ROOT / MODELS), str(ROOT / BENCH)], out):
        return None
    return binary


def run(binary, name, plusargs, out, limit):
    command = ["vvp", "-n", str(binary)] + plusargs
    (out / f"{name}.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + f"\nXCHECK FAIL time-out after {limit} s\n"
    (out / f"{name}.log").write_text(text)
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = verdicts == ["XCHECK PASS"] and not errors
    for line in errors[:5] + [line for line in lines if line.startswith("xcheck: ") and "watched" in line]:
        print(f"    {line}")
    log(f"{name} {'passed' if passed else 'FAILED'} in {time.time() - started:.0f} s"
        f" ({verdicts[-1] if verdicts else 'no verdict'}, {len(errors)} ERROR lines)")
    return passed


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="scripts/xcheck.py",
        description="Simulate sce_top in four states after both resets (Yosys elaboration, Icarus Verilog) "
                    "and fail when a control output (est_valid, reg_ack, scan_out) is X or Z, or est_tag, "
                    "est_data or reg_rdata is X or Z while qualified.")
    parser.add_argument("runs", nargs="*", metavar="RUN", help=f"runs to make (default: {' and '.join(RUNS)})")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "xcheck", help="build folder")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the design file of the module it is named after")
    parser.add_argument("--limit", type=int, default=900, help="time-out of each run in seconds")
    options = parser.parse_args(argv)

    unknown = [name for name in options.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown run {', '.join(unknown)}")

    out = options.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    replacements = {Path(name).stem: Path(name).resolve() for name in options.replace}
    for module, path in replacements.items():
        log(f"module {module} from {path}")

    log(f"elaborating with yosys (read_slang, proc) and building {BENCH_TOP} with iverilog -g2012 in {out}")
    binary = build(*sources(replacements), out)
    if binary is None:
        log("build FAILED")
        print("0 passed, 1 failed")
        return 1

    names = options.runs or list(RUNS)
    passed = 0
    for name in names:
        log(f"{name} started")
        passed += run(binary, name, RUNS[name], out, options.limit)
    failed = len(names) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
