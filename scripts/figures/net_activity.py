#!/usr/bin/env python3
"""Net activity of a SAIF file as lines that the clock estimate reads.

Each net of the given scope becomes one line, ``NET DENSITY DUTY``: DENSITY is its transitions
per second and DUTY the share of the run's time at 1. The run's length comes from the file's
DURATION and TIMESCALE. A net whose T0 and T1 don't add up to the duration (a net that was X or
Z for part of the run) keeps its figures, and the count of such nets is printed. Any line of the
file that the parser doesn't take fails the conversion."""
import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ValueError("unbalanced ')'")
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced '('")
    return stack[0]


def find(node, key):
    return [child for child in node if isinstance(child, list) and child and child[0] == key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path, such as crepe_ilf_tb/dut")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = "".join(line for line in open(args.saif) if not line.lstrip().startswith("//"))
    tree = parse(text)
    if len(tree) != 1 or tree[0][0] != "SAIFILE":
        sys.exit("net_activity: not a SAIF file")
    top = tree[0]
    scale_items = find(top, "TIMESCALE")
    duration_items = find(top, "DURATION")
    if not scale_items or not duration_items:
        sys.exit("net_activity: TIMESCALE or DURATION missing")
    scale = " ".join(scale_items[0][1:])
    match = re.fullmatch(r"(\d+)\s*([munpf]?s)", scale)
    if not match:
        sys.exit(f"net_activity: unknown TIMESCALE {scale!r}")
    unit = int(match.group(1)) * UNITS[match.group(2)]
    duration = float(duration_items[0][1])
    if duration <= 0:
        sys.exit("net_activity: zero DURATION")

    node = top
    for name in args.scope.split("/"):
        found = [child for child in find(node, "INSTANCE") if child[1] == name]
        if not found:
            sys.exit(f"net_activity: no instance {name} in the scope {args.scope}")
        node = found[0]
    nets = find(node, "NET")
    if len(nets) != 1:
        sys.exit(f"net_activity: {len(nets)} NET sections in {args.scope}")

    partial = 0
    lines = []
    for entry in nets[0][1:]:
        name = entry[0].replace("\\", "")
        values = {item[0]: float(item[1]) for item in entry[1:] if isinstance(item, list) and len(item) == 2}
        for key in ("T0", "T1", "TC"):
            if key not in values:
                sys.exit(f"net_activity: net {name} has no {key}")
        if abs(values["T0"] + values["T1"] - duration) > 1e-6 * duration:
            partial += 1
        density = values["TC"] / (duration * unit)
        duty = values["T1"] / duration
        lines.append(f"{name} {density:.6g} {duty:.6g}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"net_activity: {len(lines)} nets over {duration * unit * 1e6:.3f} us, "
          f"{partial} of them X or Z for part of the run")


if __name__ == "__main__":
    main()
