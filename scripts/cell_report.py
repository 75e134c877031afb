#!/usr/bin/env python3
import collections
import gzip
import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def instances(netlist):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                yield found.group(1), found.group(2).lstrip("\\")


def main():
    netlist, libraries = sys.argv[1], sys.argv[2:]
    areas = liberty_areas(libraries)
    counts = collections.Counter()
    area = collections.Counter()
    flops_by_unit = collections.Counter()
    for cell, name in instances(netlist):
        if cell not in areas:
            continue
        if cell.startswith("fakeram"):
            counts["macro"] += 1
            area["macro"] += areas[cell]
            continue
        flavor = cell.rsplit("_", 1)[-1]
        counts["cells"] += 1
        counts[flavor] += 1
        area["cells"] += areas[cell]
        if re.match(r"(DFF|SDF)", cell):
            counts["flops"] += 1
            flops_by_unit[name.split(".")[0] if "." in name else "(top)"] += 1
        if cell.startswith("ICG"):
            counts["clock gates"] += 1
    cells = counts["cells"]
    print(f"cells          {cells}")
    print(f"flops          {counts['flops']}")
    print(f"clock gates    {counts['clock gates']}")
    for flavor in ("R", "L", "SL"):
        print(f"{flavor + 'VT':14} {counts[flavor]} ({100.0 * counts[flavor] / max(cells, 1):.1f}%)")
    print(f"cell area      {area['cells']:.1f} um2")
    print(f"macros         {counts['macro']} ({area['macro']:.1f} um2)")
    print("flops by unit")
    for unit, count in sorted(flops_by_unit.items()):
        print(f"  {unit:22} {count}")


if __name__ == "__main__":
    main()
