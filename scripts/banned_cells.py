#!/usr/bin/env python3
"""Banned cells in netlists"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_cells import read_instances  # noqa: E402


def read_list(path):
    banned = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, why = line.split(maxsplit=1)
                banned[name] = why.strip()
    return banned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="banned cells, as flow/kit/banned_cells.py writes them")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    banned = read_list(args.list)
    if not banned:
        print(f"banned_cells: {args.list} lists no cell", file=sys.stderr)
        return 1
    total = 0
    for path in args.netlists:
        masters, _ = read_instances(path)
        found = collections.Counter({name: count for name, count in masters.items() if name in banned})
        print(f"banned_cells: {path}: {sum(found.values())} banned cells")
        for name, count in sorted(found.items()):
            print(f"  {name:28s} {count:6d}  {banned[name]}")
        total += sum(found.values())
    print(f"banned_cells: {total} banned cells in {len(args.netlists)} netlists")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
