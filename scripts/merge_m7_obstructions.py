#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal


def fail(message):
    sys.exit(f"merge_m7_obstructions: {message}")


def units_of(lines, path):
    for line in lines:
        found = re.match(r"\s*DATABASE MICRONS (\d+) ;", line)
        if found:
            return int(found.group(1))
    fail(f"no DATABASE MICRONS in {path}")


def layer_span(lines, layer, path):
    """Index range of the layer's statements inside OBS, LAYER line included."""
    starts = [number for number, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} OBS sections, expected one")
    first = None
    for number in range(starts[0] + 1, len(lines)):
        words = lines[number].split()
        if first is not None and words[:1] in (["END"], ["LAYER"]):
            return first, number
        if words[:1] == ["END"]:
            break
        if words[:2] == ["LAYER", layer]:
            first = number
    fail(f"{path} has no {layer} in its OBS section")


def rectangles(lines, span, units, path):
    found = []
    for line in lines[span[0] + 1:span[1]]:
        words = line.split()
        if len(words) != 6 or words[0] != "RECT" or words[5] != ";":
            fail(f"unexpected statement in {path}: {line.strip()}")
        found.append(tuple(int(Decimal(word) * units) for word in words[1:5]))
    return found


def merged(rects):
    """Joins rectangles of one column that touch or overlap."""
    columns = {}
    for x0, y0, x1, y1 in rects:
        columns.setdefault((x0, x1), []).append((y0, y1))
    result = []
    for (x0, x1), spans in sorted(columns.items()):
        spans.sort()
        low, high = spans[0]
        for y0, y1 in spans[1:]:
            if y0 > high:
                result.append((x0, low, x1, high))
                low = y0
            high = max(high, y1)
        result.append((x0, low, x1, high))
    return result


def microns(value, units):
    text = str(Decimal(value) / units)
    return text.rstrip("0").rstrip(".") if "." in text else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bloated", help="abstract whose layers are fully covered")
    parser.add_argument("detailed", help="abstract with the block's own shapes")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    bloated = open(args.bloated).read().splitlines()
    detailed = open(args.detailed).read().splitlines()
    units = units_of(bloated, args.bloated)
    if units_of(detailed, args.detailed) != units:
        fail("the two abstracts have different database units")

    shapes = rectangles(detailed, layer_span(detailed, args.layer, args.detailed), units, args.detailed)
    if not shapes:
        fail(f"{args.detailed} has no {args.layer} shapes")
    cover = merged(shapes)

    # Writer's indentation kept
    first, last = layer_span(bloated, args.layer, args.bloated)
    layer_line = bloated[first]
    indent = " " * (len(layer_line) - len(layer_line.lstrip()) + 1)
    body = [f"{indent}RECT  {' '.join(microns(value, units) for value in rect)} ;" for rect in cover]
    with open(args.output, "w") as output:
        output.write("\n".join(bloated[:first + 1] + body + bloated[last:]) + "\n")
    print(f"{args.layer}: {len(shapes)} shapes merged into {len(cover)} rectangles")


if __name__ == "__main__":
    main()
