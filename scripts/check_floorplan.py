#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import os
import re
import sys

LUMA = [("l0", "FN"), ("l1", "N"), ("l2", "FN"), ("l3", "N"), ("l4", "N")]
CHROMA = [("c0", "FN"), ("c1", "N"), ("c2", "FN"), ("c3", "N")]
WEST = ("rec_", "side_")
EAST = ("flt_",)
SOUTH = ("ring_", "clk", "rst_n", "scan_")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}
RESERVED_SPACING = 32


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        self.failures += not good


def config_values(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def cell_sizes(kit):
    sizes = {}
    for path in glob.glob(os.path.join(kit, "lef", "*.lef")):
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def sections(text):
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def statements(section):
    return [item.strip() for item in re.split(r"^\s*- ", section, flags=re.M) if item.strip()]


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    part = sections(text)
    components = {}
    for item in statements(part["COMPONENTS"]):
        found = re.match(r"(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if found:
            components[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5))
    pins = {}
    for item in statements(part["PINS"]):
        name = item.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if layer and place:
            pins[name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
    blockages = [tuple(int(v) for v in found.groups())
                 for found in re.finditer(r"LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part["BLOCKAGES"])]
    nets = {}
    for item in statements(part["NETS"]):
        name = item.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)
    rows = [(int(x), int(y), int(x) + int(count) * int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    tracks = {}
    for found in re.finditer(r"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault(found.group(4), (int(found.group(1)), int(found.group(2)), int(found.group(3))))
    return units, die, components, pins, blockages, nets, tracks, rows, part


def m7_via_rects(vias_section):
    rects = {}
    for item in statements(vias_section):
        name = item.split()[0]
        for found in re.finditer(r"RECT M7 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            rects.setdefault(name, []).append(tuple(int(v) for v in found.groups()))
        rule = re.search(r"CUTSIZE (\d+) (\d+).*?LAYERS (\S+) \S+ (\S+).*?CUTSPACING (\d+) (\d+).*?"
                         r"ENCLOSURE (\d+) (\d+) (\d+) (\d+).*?ROWCOL (\d+) (\d+)", item, re.S)
        if rule and "M7" in (rule.group(3), rule.group(4)):
            cut_x, cut_y, bottom, top, space_x, space_y = (int(rule.group(i)) if i not in (3, 4) else rule.group(i)
                                                            for i in range(1, 7))
            enclosure = [int(rule.group(i)) for i in range(7, 11)]
            rows, columns = int(rule.group(11)), int(rule.group(12))
            extend_x, extend_y = enclosure[0:2] if bottom == "M7" else enclosure[2:4]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + extend_x
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + extend_y
            rects.setdefault(name, []).append((-half_x, -half_y, half_x, half_y))
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--chain-length", type=int, default=1200)
    args = parser.parse_args()

    report = Report()
    config = config_values(args.config)
    sizes = cell_sizes(args.kit)
    units, die, components, pins, blockages, nets, tracks, rows, part = parse_def(args.def_file)
    um = lambda value: value / units

    # OUTLINE AND MACROS
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline", max(width, height) / min(width, height) <= 1.1,
                 f"die {um(width):.2f} x {um(height):.2f} um")
    macros = {}
    for name, (master, x, y, orient) in components.items():
        found = re.search(r"u_sram_([lc]\d)", name)
        if found and master in sizes:
            size_x, size_y = (int(round(s * units)) for s in sizes[master])
            macros[found.group(1)] = (x, y, x + size_x, y + size_y, orient)
    report.check("macros", sorted(macros) == sorted(name for name, _ in LUMA + CHROMA), f"found {sorted(macros)}")
    if len(macros) != 9:
        sys.exit(1)
    for row, edge in ((LUMA, "north"), (CHROMA, "south")):
        boxes = [macros[name] for name, _ in row]
        order = all(a[2] <= b[0] for a, b in zip(boxes, boxes[1:]))
        orientation = all(macros[name][4] == orient for name, orient in row)
        report.check(f"{edge} macro row", order and orientation,
                     " ".join(f"{name}:{macros[name][4]}@{um(macros[name][0]):.2f}" for name, _ in row))
    core_top = max(box[3] for box in macros.values())
    core_bottom = min(box[1] for box in macros.values())
    report.check("macro edges", all(abs(macros[n][3] - core_top) < units for n, _ in LUMA)
                 and all(abs(macros[n][1] - core_bottom) < units for n, _ in CHROMA),
                 "luma flush with the north edge of the core, chroma with the south edge")
    channel_width = float(config.get("CHANNEL_WIDTH", 14))
    pairs = [("l0", "l1"), ("l2", "l3"), ("l3", "l4"), ("c0", "c1"), ("c2", "c3")]
    gaps = {pair: um(macros[pair[1]][0] - macros[pair[0]][2]) for pair in pairs}
    report.check("pin channels", all(gap >= channel_width - 0.1 for gap in gaps.values()),
                 ", ".join(f"{a}-{b} {gap:.2f} um" for (a, b), gap in gaps.items()))
    report.check("back to back", um(macros["l2"][0] - macros["l1"][2]) < 1.0, "l1 and l2 share no channel")
    band_y0 = max(box[3] for name, box in macros.items() if name[0] == "c")
    band_y1 = min(box[1] for name, box in macros.items() if name[0] == "l")
    gap_x0, gap_x1 = macros["c1"][2], macros["c2"][0]
    report.check("band", um(band_y1 - band_y0) >= 40, f"{um(band_y1 - band_y0):.2f} um tall")
    report.check("south gap", um(gap_x1 - gap_x0) >= 40, f"{um(gap_x1 - gap_x0):.2f} um wide")

    # UTILIZATION AND KEEP-OUTS
    halo = float(config.get("MACRO_ROWS_HALO_X", 2)) * units
    core_area = um(width) * um(height)
    macro_area = sum(um(b[2] - b[0]) * um(b[3] - b[1]) for b in macros.values())
    cell_area = 0.0
    intruders = []
    placed = []
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fakeram") or master not in sizes:
            continue
        size_x, size_y = sizes[master]
        cell_area += size_x * size_y
        right, top = x + size_x * units, y + size_y * units
        placed.append((x, y, right, top, size_x * size_y))
        for box in macros.values():
            if x < box[2] + halo and right > box[0] - halo and y < box[3] + halo and top > box[1] - halo:
                intruders.append(name)
    utilization = 100.0 * cell_area / (core_area - macro_area)
    target = float(config.get("CORE_CELL_UTILIZATION", 53))
    report.check("utilization", 45.0 <= utilization <= target + 0.5,
                 f"{utilization:.1f}% of the area outside the macros (plan {target:.0f}% after clock tree and repair)")
    report.check("keep-outs", not intruders, f"{len(intruders)} cells within {um(halo):.1f} um of a macro {intruders[:3]}")

    # DENSITY BY REGION
    regions = {"band": (die[0], band_y0, die[2], band_y1), "south gap": (gap_x0, core_bottom, gap_x1, band_y0)}
    for a, b in pairs:
        row = LUMA if a[0] == "l" else CHROMA
        regions[f"channel {a}-{b}"] = (macros[a][2], macros[row[0][0]][1], macros[b][0], macros[row[0][0]][3])
    row_height = int(round(sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1] * units))
    for name, (x0, y0, x1, y1) in regions.items():
        inside = sum(area for cx0, cy0, cx1, cy1, area in placed if x0 <= (cx0 + cx1) / 2 < x1 and y0 <= (cy0 + cy1) / 2 < y1)
        row_area = sum(um(max(0, min(x1, rx1) - max(x0, rx0))) * um(max(0, min(y1, ry + row_height) - max(y0, ry)))
                       for rx0, ry, rx1 in rows)
        density = 100.0 * inside / max(row_area, 1e-9)
        report.check(f"density {name}", density < 70.0, f"{density:.1f}% of {row_area:.0f} um2 of rows")

    # PINS
    misplaced = []
    for name, (layer, x, y) in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if name.startswith(WEST):
            good = x <= die[0] + units and band_y0 <= y <= band_y1 and layer in ("M4", "M6")
        elif name.startswith(EAST):
            good = x >= die[2] - units and band_y0 <= y <= band_y1 and layer in ("M4", "M6")
        elif name.startswith(SOUTH):
            good = y <= die[1] + units and gap_x0 <= x <= gap_x1 and layer == "M5"
        else:
            good = False
        if not good:
            misplaced.append(f"{name}:{layer}@({um(x):.2f},{um(y):.2f})")
    report.check("pin sides", not misplaced, f"{len(pins) - 2} pins, misplaced {misplaced[:4]}")

    # ROUTING LAYERS
    layers = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    report.check("routing layers", layers == ("M2", "M7"), f"signals on {layers[0]} to {layers[1]}")

    # M7 RESERVATION
    start, count, step = tracks.get("M7", (0, 0, 1))
    expected = {start + step * index for index in range(0, count, 3)}
    centres = {(x0 + x1) // 2 for x0, y0, x1, y1 in blockages}
    full = all(y0 <= die[1] and y1 >= die[3] for x0, y0, x1, y1 in blockages)
    report.check("M7 reservation", centres == expected and full and len(blockages) == len(expected),
                 f"{len(blockages)} blockages on {count} tracks, every third from the west edge")
    straps = re.findall(r"(?:ROUTED|NEW) M7 (\d+)", part["SPECIALNETS"])
    report.check("no M7 straps", all(int(w) == 0 for w in straps), "supply on M7 only as via landings")
    via_rects = m7_via_rects(part["VIAS"])
    clashes = 0
    reserved = sorted(expected)
    for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)", part["SPECIALNETS"]):
        for rx0, ry0, rx1, ry1 in via_rects.get(via, []):
            left, right = int(x) + rx0, int(x) + rx1
            first = max(0, int((left - start) // (3 * step)) - 1)
            for track in reserved[first:first + 4]:
                if left < track + 16 + RESERVED_SPACING and right > track - 16 - RESERVED_SPACING:
                    clashes += 1
    report.check("M7 via landings", clashes == 0, f"{clashes} supply shapes within spacing of a reserved track")

    # SCAN CHAINS
    by_pin = {}
    for net, members in nets.items():
        for inst, pin in members:
            by_pin[(inst, pin)] = net
    members_of = nets
    scan_flops = {name for name, (master, *_rest) in components.items() if master.startswith("SDF")}

    def clock_port(inst):
        net = by_pin.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = [(i, p) for i, p in members_of[net] if i == "PIN" or p in OUTPUT_PINS]
            if not driver:
                return None
            inst, pin = driver[0]
            if inst == "PIN":
                return pin
            net = by_pin.get((inst, "CLK")) or by_pin.get((inst, "A"))
        return None

    def through_buffers(net, depth=4):
        """Nets reached from a net through buffers and inverters, itself first."""
        reached = [net]
        for current in reached:
            if len(reached) > depth * 4:
                break
            for inst, pin in members_of.get(current, []):
                if pin == "A" and inst in components and re.match(r"(BUF|INV|CKINV|HB)", components[inst][0]):
                    output = by_pin.get((inst, "Y"))
                    if output and output not in reached:
                        reached.append(output)
        return reached

    core_chains = len([name for name in pins if name.startswith("scan_in[")]) - 1
    chains = []
    seen = set()
    problems = []
    for index in range(core_chains + 1):
        end = ("PIN", f"scan_out[{index}]")
        nets_here = through_buffers(by_pin.get(("PIN", f"scan_in[{index}]")))
        chain = []
        while True:
            following = [inst for net in nets_here for inst, pin in members_of.get(net, []) if pin == "SI"]
            if not following:
                if not any(end in members_of.get(net, []) for net in nets_here):
                    problems.append(f"chain {index} does not reach scan_out after {len(chain)} flops")
                break
            if len(following) != 1:
                problems.append(f"chain {index} forks after {len(chain)} flops")
                break
            chain.append(following[0])
            nets_here = through_buffers(by_pin.get((following[0], "QN")), depth=3)
        chains.append(chain)
        seen.update(chain)
        for first, second in zip(chain, chain[1:] + [None]):
            if re.search(r"stage1(\$|\[)", first):
                partner = re.sub(r"stage1(\$|\[)", r"stage2\1", first)
                if second != partner:
                    problems.append(f"{first} is followed by {second}")
        clocks = collections.Counter(clock_port(inst) for inst in chain)
        wanted = "ring_clk" if index == core_chains else "clk"
        if set(clocks) != {wanted}:
            problems.append(f"chain {index} is clocked by {dict(clocks)}")
    lengths = [len(chain) for chain in chains]
    report.check("scan chains", not problems and seen == scan_flops and max(lengths) <= args.chain_length,
                 f"{len(chains)} chains, {min(lengths)} to {max(lengths)} flops, {len(seen)} of {len(scan_flops)} "
                 f"scan flops; {problems[:3]}")
    plain = [name for name, (master, *_rest) in components.items() if master.startswith("DFF")]
    report.check("scan flops", not plain, f"{len(plain)} flops without scan {plain[:3]}")

    print(f"{report.failures} floorplan and scan checks failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
