#!/usr/bin/env python3
"""Cell count of a netlist"""

import argparse
import collections
import json
import re
import sys

# Classes in report order; the first pattern that matches a master wins
CLASSES = [
    ("flip-flops", r"^(DFF|SDF)"),
    ("latches", r"^(DHL|DLL)"),
    ("clock gates", r"^ICG"),
    ("buffers", r"^(BUF|HB)"),
    ("inverters", r"^INV"),
    ("tie cells", r"^TIE"),
    ("taps and end caps", r"^TAPCELL"),
    ("fill and decap", r"^(FILLER|DECAP)"),
    ("logic", r"_ASAP7_75t_(L|R|SL|SRAM)$"),
    ("SRAM macros", r"^fakeram"),
    ("partitions", r"^sce_part$"),
]

# Classes that a placed-cell count leaves out, as sign-off does
NOT_CELLS = {"taps and end caps", "fill and decap", "SRAM macros", "partitions"}

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
VT = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def read_instances(path):
    masters = collections.Counter()
    modules = []
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("module "):
                modules.append(line.split()[1].split("(")[0])
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    return masters, modules


def classify(master):
    for name, pattern in CLASSES:
        if re.search(pattern, master):
            return name
    return "unknown"


def summary(masters):
    classes = collections.Counter()
    vts = collections.Counter()
    unknown = collections.Counter()
    for master, count in masters.items():
        name = classify(master)
        classes[name] += count
        if name == "unknown":
            unknown[master] += count
        elif name not in NOT_CELLS:
            match = VT.search(master)
            vts[match.group(1) if match else "none"] += count
    cells = sum(count for name, count in classes.items() if name not in NOT_CELLS)
    return {
        "cells": cells,
        "classes": dict(classes),
        "vt": dict(vts),
        "slvt_pct": round(100.0 * vts.get("SL", 0) / cells, 1) if cells else 0.0,
        "unknown": dict(unknown),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--json", help="write the counts here too")
    args = parser.parse_args()

    print(f"count_cells: reading {args.netlist}")
    masters, modules = read_instances(args.netlist)
    if len(modules) != 1:
        print(f"count_cells: expected one flat module, found {modules}", file=sys.stderr)
        return 1
    result = summary(masters)
    result["netlist"] = args.netlist
    result["module"] = modules[0]

    order = [name for name, _ in CLASSES] + ["unknown"]
    for name in order:
        count = result["classes"].get(name, 0)
        note = "  (not counted as cells)" if name in NOT_CELLS else ""
        print(f"  {name:20s} {count:8d}{note}")
    print(f"  {'cells':20s} {result['cells']:8d}")
    vt_text = ", ".join(f"{vt} {count}" for vt, count in sorted(result["vt"].items()))
    print(f"  threshold flavours: {vt_text}; SLVT {result['slvt_pct']}% of cells")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=2)
    if result["unknown"]:
        print(f"count_cells: unknown masters {result['unknown']}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
