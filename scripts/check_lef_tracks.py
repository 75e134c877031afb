#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal


class ParseError(Exception):
    pass


def to_dbu(word, units):
    value = Decimal(word) * units
    if value != value.to_integral_value():
        raise ParseError(f"{word} is off the {units} per micron grid")
    return int(value)


def tech_layer(path, name):
    """Direction, width, spacing and pitch of one routing layer, in microns."""
    text = open(path).read()
    found = re.search(rf"^\s*LAYER {name}\s*$(.*?)^\s*END {name}\s*$", text, re.S | re.M)
    if not found:
        raise ParseError(f"no LAYER {name} in {path}")
    body = found.group(1)
    values = {}
    for key in ("DIRECTION", "WIDTH", "SPACING", "PITCH"):
        statement = re.search(rf"^\s*{key}\s+(\S+)\s*;", body, re.M)
        if not statement:
            raise ParseError(f"no {key} for {name} in {path}")
        values[key] = statement.group(1)
    if values["DIRECTION"] not in ("VERTICAL", "HORIZONTAL"):
        raise ParseError(f"direction {values['DIRECTION']} of {name} in {path}")
    return values


def def_tracks(path, name, axis):
    """Units, die area and one layer's track pattern, from the DEF's header."""
    units = die = tracks = None
    with open(path) as design:
        for line in design:
            if line.startswith(("COMPONENTS", "VIAS", "NETS", "PINS")):
                break
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if found:
                die = tuple(int(value) for value in found.groups())
            found = re.match(rf"TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {name} ;", line)
            if found and tracks is not None:
                raise ParseError(f"more than one TRACKS {axis} for {name} in {path}")
            if found:
                tracks = tuple(int(value) for value in found.groups())
    if units is None or die is None:
        raise ParseError(f"no units or die area in the header of {path}")
    if tracks is None:
        raise ParseError(f"no TRACKS {axis} for {name} in {path}")
    return units, die, tracks


def lef_shapes(path, name, units):
    """Size of the macro and its shapes on one layer, from OBS and from every PIN."""
    macros = 0
    size = None
    shapes = []
    section = None
    layer = None
    obs_sections = 0
    with open(path) as abstract:
        for number, line in enumerate(abstract, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if head == "MACRO":
                macros += 1
            elif head == "SIZE":
                size = (to_dbu(words[1], units), to_dbu(words[3], units))
            elif head == "PIN":
                section = "PIN " + words[1]
            elif head == "OBS":
                section = "OBS"
                obs_sections += 1
            elif head == "END":
                if section == "OBS" or section and words[1:] == section.split()[1:]:
                    section = None
                layer = None
            elif head == "PORT":
                layer = None
            elif head == "VIA" and section:
                raise ParseError(f"line {number}: a via in {section}, whose shapes are not read")
            elif head == "LAYER" and section:
                found = re.match(r"\s*LAYER\s+([^\s;]+)\s*(.*?)\s*$", line)
                layer = found.group(1)
                if layer == name and found.group(2) != ";":
                    raise ParseError(f"line {number}: {name} with rules of its own: {line.strip()}")
            elif layer == name and section:
                if head == "RECT" and len(words) == 6 and words[5] == ";":
                    shapes.append((section, tuple(to_dbu(word, units) for word in words[1:5])))
                else:
                    raise ParseError(f"line {number}: unread {name} shape: {line.strip()}")
    if macros != 1 or size is None:
        raise ParseError(f"{macros} macros in {path}, expected one with a SIZE")
    if obs_sections != 1:
        raise ParseError(f"{obs_sections} OBS sections in {path}, expected one")
    return size, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the track pattern")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=3, help="every how many tracks one is reserved")
    args = parser.parse_args()

    try:
        rule = tech_layer(args.tech, args.layer)
        vertical = rule["DIRECTION"] == "VERTICAL"
        units, die, (start, count, step) = def_tracks(args.def_file, args.layer, "X" if vertical else "Y")
        width, spacing, pitch = (to_dbu(rule[key], units) for key in ("WIDTH", "SPACING", "PITCH"))
        size, shapes = lef_shapes(args.lef, args.layer, units)
    except (OSError, ParseError) as error:
        print(f"FAIL lef tracks: {error}")
        return 1
    if count == 0 or step != pitch:
        print(f"FAIL lef tracks: {count} tracks of step {step} on {args.layer}, pitch {pitch}")
        return 1
    if size != (die[2] - die[0], die[3] - die[1]):
        print(f"FAIL lef tracks: LEF size {size} is not the die {die}")
        return 1

    # Macro coordinates from the die's lower left corner
    origin = die[0] if vertical else die[1]
    reach = width // 2 + spacing
    reserved = [start - origin + index * step for index in range(0, count, args.every)]
    blocked = {}
    for section, (x0, y0, x1, y1) in shapes:
        low, high = (x0, x1) if vertical else (y0, y1)
        for centre in reserved[max(0, (low - reach - reserved[0]) // (args.every * step)):]:
            if centre - reach >= high:
                break
            if low < centre + reach and high > centre - reach:
                blocked.setdefault(centre, section)

    free = len(reserved) - len(blocked)
    obs_count = sum(1 for section, _rect in shapes if section == "OBS")
    print(f"{args.layer}: {obs_count} OBS and {len(shapes) - obs_count} PIN rectangles, "
          f"corridor +-{Decimal(reach) / units} um around each reserved track")
    print(f"{free} of {len(reserved)} reserved {args.layer} tracks free end to end")
    if blocked:
        first = sorted(blocked.items())[:5]
        axis = "x" if vertical else "y"
        names = ", ".join(f"{axis}={Decimal(centre + origin) / units} ({section})" for centre, section in first)
        print(f"FAIL lef tracks: {len(blocked)} blocked, first {names}")
        return 1
    print("PASS lef tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
