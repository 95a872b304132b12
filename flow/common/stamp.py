#!/usr/bin/env python3
"""Content stamp of a flow stage"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(files, texts):
    total = hashlib.sha256()
    lines = []
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        with open(path, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        name = os.path.relpath(path)
        total.update(f"file {name} {content}\n".encode())
        lines.append(f"file {name} {content}")
    for text in texts:
        total.update(f"text {text}\n".encode())
        lines.append(f"text {text}")
    return total.hexdigest(), lines


def recorded(stamp):
    if not os.path.isfile(stamp):
        return None
    with open(stamp) as handle:
        first = handle.readline().split()
    return first[1] if len(first) == 2 and first[0] == "digest" else None


def dry_run():
    # make -n: the stage's command prints what it would do, and no stamp changes
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "=" not in flags[0] and "n" in flags[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file written after a successful run")
    parser.add_argument("--file", action="append", default=[], help="input file")
    parser.add_argument("--text", action="append", default=[], help="setting")
    parser.add_argument("--output", action="append", default=[], help="output that must exist")
    argv = sys.argv[1:]
    if "--" not in argv or argv.index("--") == len(argv) - 1:
        parser.error("give the stage's command after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]

    # Compare contents and settings, never dates: the build folder outlives checkouts
    stage = os.path.basename(args.stamp)
    wanted, lines = digest(args.file, args.text)
    missing = [path for path in args.output if not os.path.exists(path)]
    if recorded(args.stamp) == wanted and not missing:
        print(f"{stage}: up to date")
        return 0

    reason = "outputs missing" if recorded(args.stamp) == wanted else "inputs changed"
    if dry_run():
        print(f"{stage}: would run ({reason}); make -n leaves the stamp as it is", flush=True)
        return subprocess.run(command).returncode

    # Remove the old stamp first, so that an interrupted run is redone
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"{stage}: running ({reason})", flush=True)
    start = time.time()
    result = subprocess.run(command)
    seconds = time.time() - start
    if result.returncode != 0:
        print(f"{stage}: failed after {seconds:.0f} s", file=sys.stderr)
        return result.returncode
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        print(f"{stage}: ran but did not write {' '.join(missing)}", file=sys.stderr)
        return 1

    # Keep the stamp to its digest, so that a later stage hashes content only
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp + ".log", "w") as handle:
        handle.write(f"seconds {seconds:.0f}\n")
        handle.write("\n".join(lines) + "\n")
    with open(args.stamp, "w") as handle:
        handle.write(f"digest {wanted}\n")
    print(f"{stage}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
