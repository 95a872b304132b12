#!/usr/bin/env python3
# The flow's stamps (flow/common/stamp.py): a stage runs when an input's content changes, not its date, keeps
# no stamp when it fails or leaves an output out, and a dry run (make -n) leaves the stamp as it is

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "scripts", "test_stamp")
SCRIPT = os.path.join(ROOT, "flow", "common", "stamp.py")


def stage(makeflags="", command="echo ran > out.txt"):
    environment = dict(os.environ, MAKEFLAGS=makeflags)
    run = subprocess.run([sys.executable, SCRIPT, "stamps/stage", "--file", "input.txt", "--output", "out.txt",
                          "--", "sh", "-c", command], capture_output=True, text=True, cwd=WORK, env=environment,
                         timeout=60)
    return run.returncode, run.stdout + run.stderr


def fresh():
    for name in ("stamps/stage", "out.txt"):
        path = os.path.join(WORK, name)
        if os.path.exists(path):
            os.remove(path)


def write_input(text):
    with open(os.path.join(WORK, "input.txt"), "w") as handle:
        handle.write(text)


def case_first_run():
    fresh()
    write_input("one")
    code, said = stage()
    return code == 0 and "running (inputs changed)" in said and os.path.exists(os.path.join(WORK, "stamps/stage"))


def case_unchanged():
    fresh()
    write_input("one")
    stage()
    os.utime(os.path.join(WORK, "input.txt"))
    code, said = stage()
    return code == 0 and "up to date" in said


def case_content_changed():
    fresh()
    write_input("one")
    stage()
    write_input("two")
    code, said = stage()
    return code == 0 and "running (inputs changed)" in said


def case_dry_run():
    fresh()
    write_input("one")
    stage()
    stamp = os.path.join(WORK, "stamps/stage")
    with open(stamp) as handle:
        before = handle.read()
    write_input("two")
    code, said = stage(makeflags="n -- BUILD=x")
    with open(stamp) as handle:
        kept = handle.read() == before
    code_after, said_after = stage()
    return code == 0 and "would run" in said and kept and code_after == 0 and "running (inputs changed)" in said_after


def case_failed_command():
    fresh()
    write_input("one")
    code, said = stage(command="exit 3")
    return code == 3 and not os.path.exists(os.path.join(WORK, "stamps/stage"))


def case_output_missing():
    fresh()
    write_input("one")
    code, said = stage(command="true")
    return code == 1 and "did not write" in said and not os.path.exists(os.path.join(WORK, "stamps/stage"))


CASES = [case_first_run, case_unchanged, case_content_changed, case_dry_run, case_failed_command, case_output_missing]


def main():
    os.makedirs(os.path.join(WORK, "stamps"), exist_ok=True)
    outcomes = []
    for case in CASES:
        good = case()
        print(f"{'ok  ' if good else 'BAD '} {case.__name__[5:]}", flush=True)
        outcomes.append(good)
    print(f"stamp test: {outcomes.count(True)} cases as expected, {outcomes.count(False)} not")
    sys.exit(0 if all(outcomes) else 1)


if __name__ == "__main__":
    main()
