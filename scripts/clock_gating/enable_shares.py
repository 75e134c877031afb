#!/usr/bin/env python3
"""Shares of cycles in which the clock gates on the core clock are enabled, and the parents that
candidate groupings of those gates would need.

A gate passes an edge of the core clock when its own enable and the root gate's are both set in
the cycle before it. A parent whose enable is the OR of its children's enables is open in every
cycle in which one of them is, and its clock pin sits on the core clock in their place. The cost
of a grouping is counted in gate clock pins toggled per cycle: the gates left on the core clock
and the parents at the core clock's share, and the children at their parent's share."""
import argparse
import collections
import json
import re
import sys

import numpy as np

ROOT = "u_root_gate.u_icg"


def load_trace(path, width):
    with open(path) as source:
        rows = [line.strip() for line in source if line.strip()]
    if not rows:
        sys.exit(f"enable_shares: {path} is empty")
    digits = len(rows[0])
    if any(len(row) != digits for row in rows) or digits * 4 < width:
        sys.exit(f"enable_shares: {path} has rows of another width than {width} gates")
    # An unknown enable counts as set, since the gate may pass the edge
    text = "".join(rows).lower().translate(str.maketrans("xz", "ff"))
    if re.search(r"[^0-9a-f]", text):
        sys.exit(f"enable_shares: {path} holds characters other than hexadecimal digits, x and z")
    raw = np.frombuffer(text.encode(), dtype=np.uint8).reshape(len(rows), digits)
    values = np.where(raw >= ord("a"), raw - ord("a") + 10, raw - ord("0")).astype(np.uint8)
    bits = np.unpackbits(values[:, :, None], axis=2)[:, :, 4:].reshape(len(rows), digits * 4)
    return bits[:, ::-1][:, :width].astype(bool)


def registers_below(gate, by_gated, seen=None):
    found = []
    for sink in gate["sinks"]:
        if sink["kind"] == "gate":
            found += registers_below(by_gated[sink["name"]], by_gated)
        else:
            found.append(sink["name"])
    return found


def label(gate, by_name):
    if gate["name"].endswith(".u_icg"):
        return gate["name"][:-len(".u_icg")]
    banks = sorted({re.sub(r"\[\d+\]", "", name.split("$")[0]) for name in registers_below(gate, by_name)})
    return "inf:" + ",".join(banks)


def home(text):
    if text.startswith("inf:"):
        banks = text[4:].split(",") if text[4:] else []
        parts = [bank.split(".")[:-1] for bank in banks]
        prefix = []
        for level in zip(*parts):
            if all(item == level[0] for item in level):
                prefix.append(level[0])
            else:
                break
        return prefix
    return text.split(".")[:-1] if "." in text else [text]


def read_candidates(path):
    candidates = collections.OrderedDict()
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "candidate" and len(words) == 2:
            current = words[1]
            candidates[current] = []
        elif words[0] == "parent" and len(words) == 3 and current:
            candidates[current].append((words[1], re.compile(words[2])))
        else:
            sys.exit(f"enable_shares: {path}:{number}: unparsed line")
    return candidates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=TRACE")
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True, help="CSV of every gate on the core clock")
    parser.add_argument("--parents", required=True, help="JSON of every candidate's parents and their shares")
    args = parser.parse_args()

    data = json.load(open(args.gates))
    gates = data["gates"]
    by_name = {gate["name"]: gate for gate in gates}
    index = {gate["name"]: position for position, gate in enumerate(gates)}
    if ROOT not in index:
        sys.exit("enable_shares: no root gate in the gate table")
    core_net = by_name[ROOT]["gated"]
    core = [gate for gate in gates if gate["clock"] == core_net]
    # Gates that drive nothing are removed in the layout
    core = [gate for gate in core if gate["sinks"]]
    core_pins = collections.Counter(sink["kind"] for gate in gates if gate["name"] == ROOT
                                    for sink in gate["sinks"])
    labels = {gate["name"]: label(gate, by_name) for gate in core}

    runs = collections.OrderedDict()
    for item in args.run:
        name, path = item.split("=", 1)
        runs[name] = load_trace(path, len(gates))

    out = []
    out.append(f"Gates on the core clock: {len(core)} "
               f"({sum(1 for g in core if g['name'].endswith('.u_icg'))} of the RTL, "
               f"{sum(1 for g in core if not g['name'].endswith('.u_icg'))} inferred), "
               f"beside {core_pins['register']} registers and {core_pins['macro']} SRAMs")
    shares = {}
    for run, trace in runs.items():
        root = trace[:, index[ROOT]]
        columns = np.array([index[gate["name"]] for gate in core])
        passed = trace[:, columns] & root[:, None]
        share = passed.mean(axis=0)
        shares[run] = (root, passed, share)
        rtl = np.array([gate["name"].endswith(".u_icg") for gate in core])
        out.append(f"{run}: {len(root)} cycles, core clock running in {root.mean():.4f}; gate shares "
                   f"mean {share.mean():.4f}, median of the RTL's {np.median(share[rtl]):.4f}, "
                   f"of inferred {np.median(share[~rtl]):.4f}")

    with open(args.table, "w") as table:
        table.write("gate,label," + ",".join(f"{run}_share" for run in runs) + "\n")
        for position, gate in enumerate(core):
            table.write(f"{gate['name']},\"{labels[gate['name']]}\"," +
                        ",".join(f"{shares[run][2][position]:.5f}" for run in runs) + "\n")

    def evaluate(groups, run):
        root, passed, share = shares[run]
        column = {gate["name"]: position for position, gate in enumerate(core)}
        rate = root.mean()
        cost = 0.0
        rows = []
        for name, members in groups.items():
            if len(members) < 2:
                cost += rate * len(members)
                continue
            open_share = passed[:, [column[m] for m in members]].any(axis=1).mean()
            cost += rate + len(members) * open_share
            rows.append((name, len(members), open_share))
        return cost, len(core) * rate, rows

    def by_depth(depth):
        groups = collections.defaultdict(list)
        for gate in core:
            groups[".".join(home(labels[gate["name"]])[:depth]) or gate["name"]].append(gate["name"])
        return groups

    candidates = collections.OrderedDict()
    candidates["units"] = by_depth(1)
    candidates["subunits"] = by_depth(2)
    for name, parents in read_candidates(args.candidates).items():
        groups = collections.OrderedDict()
        for gate in core:
            for parent, pattern in parents:
                if pattern.search(labels[gate["name"]]):
                    groups.setdefault(parent, []).append(gate["name"])
                    break
            else:
                groups[gate["name"]] = [gate["name"]]
        candidates[name] = groups

    # Upper bound: gates of one subunit merged greedily while a merge lowers the cost
    root, passed, share = shares["workload"]
    column = {gate["name"]: position for position, gate in enumerate(core)}
    rate = root.mean()
    clusters = collections.OrderedDict()
    for unit, members in by_depth(2).items():
        vectors = [passed[:, column[m]].copy() for m in members]
        groups = [[m] for m in members]
        matrix = np.array(vectors, dtype=np.float32)
        both = matrix @ matrix.T / matrix.shape[1]
        while len(groups) > 1:
            single = np.diag(both).copy()
            union = single[:, None] + single[None, :] - both
            sizes = np.array([len(g) for g in groups])
            now = np.where(sizes == 1, rate, rate + sizes * single)
            gain = now[:, None] + now[None, :] - (rate + (sizes[:, None] + sizes[None, :]) * union)
            np.fill_diagonal(gain, -1.0)
            first, second = np.unravel_index(np.argmax(gain), gain.shape)
            if gain[first, second] <= 1e-9:
                break
            groups[first] += groups[second]
            vectors[first] = vectors[first] | vectors[second]
            del groups[second]
            del vectors[second]
            both = np.delete(np.delete(both, second, axis=0), second, axis=1)
            row = np.array([(vectors[first] & v).mean() for v in vectors], dtype=np.float32)
            both[first, :] = row
            both[:, first] = row
        for number, group in enumerate(groups):
            clusters[f"{unit}#{number}" if len(group) > 1 else group[0]] = group
    candidates["clusters"] = clusters

    out.append("")
    out.append("Gate clock pins toggled per cycle on and below the core clock (parents included):")
    for name, groups in candidates.items():
        parents = sum(1 for members in groups.values() if len(members) > 1)
        figures = []
        for run in runs:
            cost, base, rows = evaluate(groups, run)
            figures.append(f"{run} {cost:.1f} of {base:.1f} ({cost / base if base else 0:.2f})")
        out.append(f"  {name}: {parents} parents; " + "; ".join(figures))
    for name, groups in candidates.items():
        if name in ("units", "subunits", "clusters"):
            continue
        out.append("")
        out.append(f"Parents of {name}, share of cycles open:")
        for parent, count, open_share in evaluate(groups, "workload")[2]:
            other = [f"{run} {evaluate({parent: groups[parent]}, run)[2][0][2]:.4f}" for run in runs if run != "workload"]
            out.append(f"  {parent}: {count} gates, workload {open_share:.4f}, " + ", ".join(other))
    parents = {"core_share": {run: float(shares[run][0].mean()) for run in runs}, "candidates": {}}
    for name, groups in candidates.items():
        entry = {}
        for parent, members in groups.items():
            if len(members) < 2:
                continue
            entry[parent] = {"members": members,
                             "share": {run: evaluate({parent: members}, run)[2][0][2] for run in runs}}
        parents["candidates"][name] = entry
    parents["gate_share"] = {gate["name"]: {run: float(shares[run][2][position]) for run in runs}
                             for position, gate in enumerate(core)}
    with open(args.parents, "w") as out_json:
        json.dump(parents, out_json)
    with open(args.report, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
