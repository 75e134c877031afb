#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys
import tomllib

INTERFACES = [
    ("samples and side information", "func", ["rec_*", "side_*"]),
    ("filtered samples", "func", ["flt_*"]),
    ("register ring", "func", ["ring_in_*", "ring_out_*"]),
    ("scan chains", "shift", ["scan_in*", "scan_out*"]),
    ("scan enable", "shift", ["scan_en"]),
]
CHECKS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "max", "falling_edge": "max",
}
IGNORED_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
FIGURE_NAMES = {"setup": "setup", "hold": "hold", "max": "clock to output, late", "min": "clock to output, early"}
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01


class Unreadable(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            found.append((token.strip('"') if token.startswith('"') else token, position))
        position = match.end()
    return found


def parse_liberty(path):
    text = open(path).read()
    stream = tokens(text)
    index = 0

    def fail(message):
        position = stream[min(index, len(stream) - 1)][1] if stream else 0
        raise Unreadable(f"{path}, line {text.count(chr(10), 0, position) + 1}: {message}")

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            fail("file ends early")
        token = stream[index][0]
        if expected is not None and token != expected:
            fail(f"{expected!r} expected, found {token!r}")
        index += 1
        return token

    def peek():
        return stream[index][0] if index < len(stream) else None

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                group.attributes[name] = take()
                take(";")
                continue
            take("(")
            args = []
            while peek() != ")":
                args.append(take())
                if peek() == ",":
                    take(",")
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if peek() == ";":
                    take(";")
                group.attributes.setdefault(name, []).append(args)

    name = take()
    take("(")
    args = [take()]
    take(")")
    take("{")
    library = Group(name, args)
    body(library)
    take("}")
    if index != len(stream) or library.kind != "library":
        fail("text after the library")
    return library


def numbers(text, where):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        raise Unreadable(f"{where}: not a list of numbers: {text!r}")


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[at], axis[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def lookup(table, templates, point, where):
    template = templates.get(table.args[0]) if table.args else None
    if template is None and table.args[:1] != ["scalar"]:
        raise Unreadable(f"{where}: no template {table.args}")
    axes = []
    for number in (1, 2):
        variable = template.value(f"variable_{number}") if template else None
        if variable is None:
            continue
        index = table.value(f"index_{number}") or template.value(f"index_{number}")
        if not index or variable not in point:
            raise Unreadable(f"{where}: no index or no operating point for {variable}")
        axes.append((numbers(index[0][0], where), point[variable]))
    rows = [numbers(row, where) for row in (table.value("values") or [[]])[0]]
    if not rows:
        raise Unreadable(f"{where}: table without values")
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        if len(rows) != 1 or len(rows[0]) != len(axes[0][0]):
            raise Unreadable(f"{where}: values do not fit the index")
        return interpolate(axes[0][0], rows[0], axes[0][1])
    (first, x), (second, y) = axes
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise Unreadable(f"{where}: values do not fit the index")
    return interpolate(first, [interpolate(second, row, y) for row in rows], x)


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind in ("bus", "bundle"):
            yield from pins_of(child)


def liberty_figures(path, loads, derates):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    directions = {}
    figures = {}
    for pin in pins_of(cells[0]):
        port = pin.args[0]
        if interface_of(port)[0] is None:
            continue
        directions[port] = pin.value("direction")
        for timing in pin.find("timing"):
            kind = timing.value("timing_type", "combinational")
            if kind in IGNORED_TYPES:
                continue
            if kind not in CHECKS:
                raise Unreadable(f"{path}: {port} has a timing arc of type {kind}")
            check = CHECKS[kind]
            clock = timing.value("related_pin")
            where = f"{path}: {port} {kind} to {clock}"
            if check == "max":
                # The writer puts the early arcs in the group with an sdf_cond. Its delay arcs
                # carry no derate, which the top applies to them as to any cell, and their load
                # includes the pin's own capacitance.
                check = "min" if timing.value("sdf_cond") is not None else "max"
                if port not in loads:
                    raise Unreadable(f"{where}: the views' SDC sets no load on the port")
                if pin.value("capacitance") is None:
                    raise Unreadable(f"{where}: the pin has no capacitance")
                load = loads[port] + float(pin.value("capacitance"))
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                scale = derates["early" if check == "min" else "late"]
            else:
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                scale = 1.0
            for edge, name in tables.items():
                found = timing.find(name)
                if len(found) != 1:
                    raise Unreadable(f"{where}: {len(found)} {name} tables")
                key = (port, check, edge, clock)
                if key in figures:
                    raise Unreadable(f"{where}: a second {check} arc for the {edge} edge")
                figures[key] = scale * lookup(found[0], templates, point, f"{where} {name}")
    return directions, figures


# LAYOUT TIMING
def layout_figures(path):
    corner = None
    means = {}
    directions = {}
    figures = {}
    finished = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if finished:
            raise Unreadable(f"{path}, line {number}: text after the end")
        try:
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "mean" and len(fields) == 3:
                means[fields[1]] = float(fields[2])
            elif fields[0] == "port" and len(fields) == 3:
                directions[fields[1]] = fields[2]
            elif fields[0] == "figure" and len(fields) == 7:
                port, kind, edge, clock, value, pin = fields[1:]
                figures[(port, kind, edge, clock)] = (float(value), pin)
            elif fields == ["end"]:
                finished = True
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}, line {number}: cannot read {line.strip()!r}")
    if not finished:
        raise Unreadable(f"{path}: no end line, the run stopped early")
    if corner is None or not means:
        raise Unreadable(f"{path}: no corner or no mean clock arrival")
    return corner, means, directions, figures


# BUDGETS
def signoff_entries(path):
    settings = tomllib.load(open(path, "rb"))
    entries = {"port": [], "clock": []}
    for include in [settings.get("include")] if isinstance(settings.get("include"), str) else settings.get("include", []):
        for kind, found in signoff_entries(include).items():
            entries[kind] += found
    for kind in entries:
        entries[kind] += settings.get("timing", {}).get(kind, [])
    return entries


def matching(entries, name, mode, key):
    found = []
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if mode in entry.get("modes", [mode]) and key in entry and any(fnmatch.fnmatchcase(name, pattern) for pattern in names):
            found.append(entry[key])
    return found


def clock_setting(entries, clock, mode):
    periods = matching(entries["clock"], clock, mode, "period_ns")
    uncertainties = matching(entries["clock"], clock, mode, "uncertainty_ns")
    if len(periods) != 1 or len(uncertainties) != 1:
        raise Unreadable(f"clock {clock} in mode {mode}: {len(periods)} periods, {len(uncertainties)} uncertainties")
    hold, setup = uncertainties[0]
    return periods[0] * 1000, setup * 1000, hold * 1000


def port_budget(entries, port, direction, mode, period):
    prefix = "input" if direction == "input" else "output"
    absolute = matching(entries["port"], port, mode, f"{prefix}_ns")
    share = matching(entries["port"], port, mode, f"{prefix}_pct")
    if len(absolute) + len(share) > 1:
        raise Unreadable(f"{port} in mode {mode}: more than one {prefix} budget")
    if absolute:
        return tuple(value * 1000 for value in absolute[0])
    if share:
        return tuple(value / 100 * period for value in share[0])
    return None


def limit(check, budget, period, setup_margin, hold_margin, mean):
    shortest, longest = budget
    if check == "setup":
        return "<=", period - setup_margin - longest - mean
    if check == "hold":
        return "<=", mean + shortest - hold_margin
    if check == "max":
        return "<=", period - setup_margin - longest + mean
    return ">=", mean + hold_margin - shortest


# COMPARISON
def interface_of(port):
    for name, mode, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name, mode
    return None, None


def agrees(liberty, layout):
    return abs(liberty - layout) <= max(TOLERANCE_PS, TOLERANCE_SHARE * abs(layout))


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def compare(corner_name, lib_path, timing_path, loads, derates, entries, problems, least_hold_room=None):
    directions, liberty = liberty_figures(lib_path, loads, derates)
    corner, means, layout_directions, layout = layout_figures(timing_path)
    if corner != corner_name:
        raise Unreadable(f"{timing_path} is for the {corner} corner, not {corner_name}")
    left_out = sorted(port for port in layout_directions if interface_of(port)[0] is None)
    for port in sorted(set(directions) | set(layout_directions) - set(left_out)):
        if directions.get(port) != layout_directions.get(port):
            problems.append(f"{corner}: {port} is {directions.get(port)} in Liberty, {layout_directions.get(port)} in the layout")
            continue
        needed = ("setup", "hold") if directions[port] == "input" else ("max", "min")
        for check in needed:
            if not any(key[0] == port and key[1] == check for key in liberty):
                problems.append(f"{corner}: {port} has no {check} arc in Liberty")

    # Pin by pin
    rows = {}
    worst = (0.0, None)
    compared = 0
    for key in sorted(set(liberty) | set(layout)):
        port, check, edge, clock = key
        name, mode = interface_of(port)
        if name is None:
            continue
        if check not in FIGURE_NAMES:
            problems.append(f"{corner}: {port} {edge} to {clock} is timed as {check} in the layout, with no arc to compare")
            continue
        if key not in liberty or key not in layout:
            side = "Liberty" if key not in liberty else "layout"
            problems.append(f"{corner}: {port} {check} {edge} to {clock} is missing in the {side}")
            continue
        model = liberty[key]
        extracted = layout[key][0]
        compared += 1
        if abs(model - extracted) > abs(worst[0]):
            worst = (model - extracted, key)
        if not agrees(model, extracted):
            problems.append(f"{corner}: {port} {check} {edge} to {clock}: Liberty {model:.1f} ps, layout {extracted:.1f} ps")
        row = rows.setdefault((name, directions[port], check, clock), {"ports": set(), "model": [], "extracted": [], "mode": mode})
        row["ports"].add(port)
        row["model"].append(model)
        row["extracted"].append(extracted)
    for name, mode, patterns in INTERFACES:
        if not any(row_name == name for row_name, *_ in rows):
            problems.append(f"{corner}: no figures for the {name}")

    # Interfaces
    order = [name for name, _, _ in INTERFACES]
    body = []
    for (name, direction, check, clock), row in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1], list(FIGURE_NAMES).index(item[0][2]), item[0][3])):
        pick = min if check == "min" else max
        model, extracted = pick(row["model"]), pick(row["extracted"])
        period, setup_margin, hold_margin = clock_setting(entries, clock, row["mode"])
        budgets = {port_budget(entries, port, direction, row["mode"], period) for port in row["ports"]}
        if len(budgets) != 1:
            problems.append(f"{corner}: the {name} has {len(budgets)} different budgets")
            continue
        budget = budgets.pop()
        if clock not in means:
            problems.append(f"{corner}: no mean arrival of {clock}")
            continue
        if budget is None:
            shown, bound, room = "none", "", ""
        else:
            sign, value = limit(check, budget, period, setup_margin, hold_margin, means[clock])
            shown = f"{budget[0 if check in ('hold', 'min') else 1]:.0f}"
            bound = f"{sign} {value:.1f}"
            room = f"{(value - model) if sign == '<=' else (model - value):.1f}"
            if least_hold_room is not None and check == "hold" and value - model < least_hold_room:
                problems.append(f"{corner}: {name} {clock} input hold has {value - model:.1f} ps of room, "
                                f"less than {least_hold_room:.1f} ps")
        body.append([name, row["mode"], direction, FIGURE_NAMES[check], clock, len(row["ports"]), f"{model:.1f}",
                     f"{extracted:.1f}", f"{model - extracted:+.1f}", shown, bound, room])

    title = f"{corner} corner ({lib_path})"
    print(title)
    print("=" * len(title))
    print()
    print("Mean clock arrival: " + ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(means.items())))
    print(f"Arcs compared pin by pin: {compared}, largest difference {worst[0]:+.2f} ps"
          + (f" ({' '.join(worst[1])})" if worst[1] else ""))
    print("Ports outside the interfaces, not compared: " + (", ".join(left_out) or "none"))
    print()
    print(table(["Interface", "Mode", "Dir", "Figure", "Clock", "Pins", "Liberty", "Layout", "Diff", "Budget", "Limit", "Room"], body))
    print()
    short = [f"{row[0]} {row[3]} ({row[4]}, {row[11]} ps)" for row in body if row[11].startswith("-")]
    print("Negative room, which this check reports without failing: " + ("; ".join(short) or "none"))
    print()


def main():
    parser = argparse.ArgumentParser(description="Compare the block's Liberty views with the routed layout's port timing.")
    parser.add_argument("--signoff", required=True, help="sign-off configuration with the port budgets")
    parser.add_argument("--sdc", required=True, help="the views' SDC, for the output loads")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "TIMING"))
    parser.add_argument("--least-hold-room", type=float, metavar="PS",
                        help="fail where an input's hold arc leaves less room than this under its limit")
    options = parser.parse_args()

    problems = []
    try:
        sdc = open(options.sdc).read()
        if re.search(r"^\s*(set_driving_cell|set_input_transition)\b", sdc, re.M):
            raise Unreadable(f"{options.sdc} sets input slews, while the arcs are read at zero slew")
        loads = {port: float(value) for value, port in
                 re.findall(r"^set_load -pin_load ([-0-9.]+) \[get_ports \{([^}]+)\}\]", sdc, re.M)}
        # Only the design-wide derates reach the port paths
        derates = {}
        for side in ("early", "late"):
            found = {float(value) for value in re.findall(
                rf"^set_timing_derate (?:-cell_delay |-net_delay )?-{side} ([0-9.]+)\s*$", sdc, re.M)}
            if len(found) > 1:
                raise Unreadable(f"{options.sdc}: cells and nets have different {side} derates")
            derates[side] = found.pop() if found else 1.0
        entries = signoff_entries(options.signoff)
        print(f"Ports are compared arc by arc, rise and fall, at zero input and clock slew and at the SDC's loads, "
              f"to which the model's load axis adds the pin's own capacitance. "
              f"Clock-to-output arcs are shown with the SDC's derates ({derates['early']:.2f} early, "
              f"{derates['late']:.2f} late). Liberty and layout agree within {TOLERANCE_PS:.0f} ps "
              f"or {TOLERANCE_SHARE:.0%}, whichever is larger.")
        print("Block-side limits, with P the period, U the uncertainty, D the neighbour's budget (max or min) and "
              "M the mean clock arrival: setup <= P - U - Dmax - M, hold <= M + Dmin - U, "
              "late clock to output <= P - U - Dmax + M, early clock to output >= M + U - Dmin.")
        if options.least_hold_room is not None:
            print(f"Every input's hold arc must leave at least {options.least_hold_room:.1f} ps of room under its limit.")
        print()
        for name, lib_path, timing_path in options.corner:
            compare(name, lib_path, timing_path, loads, derates, entries, problems, options.least_hold_room)
    except (OSError, Unreadable, tomllib.TOMLDecodeError, KeyError) as error:
        problems.append(f"cannot compare: {error}")

    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"FAIL and {len(problems) - 40} more")
    print(f"port views: {'FAIL' if problems else 'PASS'} ({len(problems)} problems)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
