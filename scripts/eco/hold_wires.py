#!/usr/bin/env python3
"""Holds the wires of a routed DEF while the nets of a change are routed.

special: every routed net that the change did not touch becomes a special net, its wires and
vias special shapes that the router keeps out of, so that only the touched nets are routed.
splice: the edited DEF with the touched nets' wires from that scratch route.
"""
import argparse
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """The entries of a DEF section: lists of lines from '- name' to the line that ends in ';'."""
    found = []
    current = None
    for line in lines[start + 1:end]:
        if re.match(r"^\s*- ", line):
            current = [line]
            found.append(current)
        elif current is not None:
            current.append(line)
    return found


def entry_name(entry):
    return entry[0].split()[1]


def layer_rules(tech_lef):
    """Default width and spacing of each layer, in microns."""
    widths = {}
    spacings = {}
    layer = None
    for line in read_lines(tech_lef):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
        match = re.match(r"^\s*SPACING\s+([\d.]+)\s*;", line)
        if match and layer and layer not in spacings:
            spacings[layer] = float(match.group(1))
        if layer and re.match(rf"^\s*END\s+{re.escape(layer)}\s*$", line):
            layer = None
    return widths, spacings


def rule_widths(lines):
    rules = {}
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except StopIteration:
        return rules
    for entry in entries(lines, start, end):
        name = entry_name(entry)
        rules[name] = {}
        for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", " ".join(entry)):
            rules[name][layer] = (int(width), int(spacing))
    return rules


def statements(entry):
    """The routing statements of a net entry: the text after ROUTED, FIXED, COVER or NEW."""
    text = " ".join(line.strip() for line in entry[1:])
    text = text.rstrip(" ;")
    parts = re.split(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+", text)
    head = parts[0]
    return head, [part.strip() for part in parts[1:] if part.strip()]


def special_shapes(statement, width_of, scale):
    """Special wiring for one regular routing statement; conservative where exactness is unsure."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    layer = tokens[0]
    index = 1
    taper = False
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "MASK", "STYLE"):
        if tokens[index] == "TAPER":
            taper = True
            index += 1
        else:
            index += 2
    points = []
    via = None
    rect = None
    while index < len(tokens):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if rect is not None:
                rect = values
            else:
                x, y = values[0], values[1]
                if x == "*":
                    x = points[-1][0]
                if y == "*":
                    y = points[-1][1]
                points.append((int(x), int(y)))
            index = close + 1
        elif tokens[index] == "RECT":
            rect = []
            index += 1
        elif tokens[index] == "VIRTUAL":
            index += 1
        else:
            via = tokens[index]
            index += 1
    width, grow = width_of(layer, taper)
    shapes = []
    if rect:
        x, y = points[0]
        x1, y1, x2, y2 = (int(value) for value in rect)
        shapes.append(f"+ RECT {layer} ( {x + x1 - grow} {y + y1 - grow} ) ( {x + x2 + grow} {y + y2 + grow} )")
        return shapes
    half = width // 2 + width % 2 + grow
    for first, second in zip(points, points[1:]):
        x1, y1 = min(first[0], second[0]), min(first[1], second[1])
        x2, y2 = max(first[0], second[0]), max(first[1], second[1])
        shapes.append(f"+ RECT {layer} ( {x1 - half} {y1 - half} ) ( {x2 + half} {y2 + half} )")
    if via:
        x, y = points[-1]
        shapes.append(f"VIA {layer} 0 ( {x} {y} ) {via}")
    return shapes


def special(args):
    lines = read_lines(args.definition)
    touched = set(line.strip() for line in read_lines(args.touched) if line.strip())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:50])).group(1))
    widths, spacings = layer_rules(args.tech_lef)
    rules = rule_widths(lines)

    net_start, net_end = section(lines, "NETS")
    kept = []
    held = []
    for entry in entries(lines, net_start, net_end):
        name = entry_name(entry)
        routed = any(re.search(r"\+ (ROUTED|FIXED|COVER)", line) for line in entry)
        if name in touched or not routed:
            kept.append(entry)
            continue
        head, routes = statements(entry)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule = rule.group(1) if rule else None

        # A wire of a non-default rule grows by the extra spacing that its rule asks, so that the
        # router keeps that spacing from it as from any special shape.
        def width_of(layer, taper):
            if rule and not taper and layer in rules.get(rule, {}):
                width, spacing = rules[rule][layer]
                return width, max(0, spacing - int(round(spacings.get(layer, 0.0) * units)))
            return int(round(widths[layer] * units)), 0

        shapes = []
        for route in routes:
            shapes += special_shapes(route, width_of, units)
        head = " ".join(entry[0].split()[2:]) + " " + head
        connections = re.sub(r"\+ .*$", "", head).strip()
        use = re.search(r"\+ USE (\S+)", head)
        text = [f"    - {name} {connections}"]
        vias = [shape[4:] for shape in shapes if shape.startswith("VIA ")]
        for index, via in enumerate(vias):
            text.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {via}")
        text += [f"      {shape}" for shape in shapes if not shape.startswith("VIA ")]
        text.append(f"      + USE {use.group(1) if use else 'SIGNAL'} ;")
        held.append(text)

    special_start, special_end = section(lines, "SPECIALNETS")
    special_entries = entries(lines, special_start, special_end)
    out = lines[:special_start]
    out.append(f"SPECIALNETS {len(special_entries) + len(held)} ;")
    for entry in special_entries + held:
        out += entry
    out += lines[special_end:net_start]
    out.append(f"NETS {len(kept)} ;")
    for entry in kept:
        out += entry
    out += lines[net_end:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"{len(held)} nets held as special nets, {len(kept)} left to route or unrouted")


def splice(args):
    """The edited DEF with the touched nets' routing from the scratch route, and its vias."""
    lines = read_lines(args.definition)
    routed = read_lines(args.routed)
    touched = set(line.strip() for line in read_lines(args.touched) if line.strip())
    start, end = section(routed, "NETS")
    wiring = {entry_name(entry): entry for entry in entries(routed, start, end) if entry_name(entry) in touched}
    missing = touched - set(wiring)
    if missing:
        sys.exit(f"the scratch route lacks {len(missing)} touched nets, first {sorted(missing)[0]}")
    unrouted = [name for name, entry in wiring.items()
                if len(re.findall(r"\( [^()]+ \)", entry[0])) > 1 and not any("ROUTED" in line for line in entry)]
    if unrouted:
        sys.exit(f"the scratch route left {len(unrouted)} touched nets unrouted, first {unrouted[0]}")

    via_start, via_end = section(lines, "VIAS")
    known = {entry_name(entry) for entry in entries(lines, via_start, via_end)}
    new_vias = []
    try:
        routed_start, routed_end = section(routed, "VIAS")
        new_vias = [entry for entry in entries(routed, routed_start, routed_end) if entry_name(entry) not in known]
    except StopIteration:
        pass
    out = lines[:via_start]
    out.append(f"VIAS {len(known) + len(new_vias)} ;")
    out += lines[via_start + 1:via_end]
    for entry in new_vias:
        out += entry
    net_start, net_end = section(lines, "NETS")
    out += lines[via_end:net_start + 1]
    replaced = 0
    for entry in entries(lines, net_start, net_end):
        name = entry_name(entry)
        if name in wiring:
            out += wiring[name]
            replaced += 1
        else:
            out += entry
    out += lines[net_end:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"{replaced} nets take the scratch route's wires, {len(new_vias)} vias added")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("special")
    first.add_argument("definition")
    first.add_argument("--touched", required=True)
    first.add_argument("--tech-lef", required=True)
    first.add_argument("-o", "--output", required=True)
    second = commands.add_parser("splice")
    second.add_argument("definition", help="the edited DEF, whose touched nets have no wires")
    second.add_argument("--routed", required=True, help="the scratch route of the held DEF")
    second.add_argument("--touched", required=True)
    second.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    special(args) if args.command == "special" else splice(args)


if __name__ == "__main__":
    main()
