#!/usr/bin/env python3
"""Write the frozen check's exceptions of an ECO sign-off configuration.

The kit update's ECO locks every start cell that it leaves as it is, so only
the cells that it resizes can move, when legalisation shifts them within
their rows. The ECO names each start cell that moved on a 'moved NAME' line
of its change report. This script writes those names as the 'except' list
of the configuration's [frozen] table, between the two marker lines, so that
sign-off still fails on any other start cell that moved.

    python3 scripts/frozen_except.py --changes build/sce_part/kit/reports/eco_changes.rpt \
        --config signoff/sce_part_eco.toml

It fails when the report or a marker is missing, or when a moved cell was
not resized by the ECO (a locked cell moved).
"""

import argparse
import sys

BEGIN = "# except: begin, written by scripts/frozen_except.py from the ECO's change report"
END = "# except: end"


def read_changes(path):
    moved, resized = [], set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "moved":
                if len(words) != 2:
                    sys.exit(f"frozen_except: {path}:{number}: cannot read '{line.strip()}'")
                moved.append(words[1].replace("\\", ""))
            elif words[0] in ("resize", "vt_swap"):
                if len(words) != 4:
                    sys.exit(f"frozen_except: {path}:{number}: cannot read '{line.strip()}'")
                resized.add(words[1].replace("\\", ""))
    return moved, resized


def except_lines(names):
    if not names:
        return ["except = []"]
    quoted = [f'"{name}"' for name in sorted(set(names))]
    lines, line = [], "except = ["
    for index, word in enumerate(quoted):
        piece = word + ("," if index < len(quoted) - 1 else "]")
        if len(line) + len(piece) + 1 > 110 and line.strip() not in ("except = [", ""):
            lines.append(line.rstrip())
            line = "          "
        line += piece + " "
    lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--changes", required=True, help="the ECO's eco_changes.rpt")
    parser.add_argument("--config", required=True, help="the sign-off configuration to write")
    args = parser.parse_args()

    moved, resized = read_changes(args.changes)
    locked = [name for name in moved if name not in resized]
    if locked:
        sys.exit(f"frozen_except: {len(locked)} moved cells were not resized, e.g. {locked[0]}")

    with open(args.config) as handle:
        lines = handle.read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        sys.exit(f"frozen_except: {args.config} needs one '{BEGIN}' line and one '{END}' line after it")
    start, end = lines.index(BEGIN), lines.index(END)
    lines[start + 1:end] = except_lines(moved)
    with open(args.config, "w") as handle:
        handle.write("\n".join(lines))
    print(f"frozen_except: {len(moved)} moved cells written to {args.config}")


if __name__ == "__main__":
    main()
