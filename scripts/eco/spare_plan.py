#!/usr/bin/env python3
"""Turns the mapped logic of a change into the list of edits that the metal-only stage makes.

Each line is a Tcl list. A net is named base/NET for a net of the routed base, new/NAME for a net
that the change adds, qn/REGISTER for the output of a new register and const/0 or const/1.

    cell    ID MASTER {PIN NET ...} GROUP
    flop    REGISTER GATE D NET       (GATE - for a register that loads in every cycle)
    gate    GATE ENA NET
    target  REGISTER D NET
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapped", required=True, help="the new logic, mapped onto spare kinds")
    parser.add_argument("--plan", required=True, help="the ports of the new logic, from cone.py")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    cells = cone.read_cells(args.liberty)
    netlist = cone.read_netlist(args.mapped)
    alias = dict(netlist["aliases"])

    def reference(net):
        seen = 0
        while net in alias and seen < 16:
            net = alias[net]
            seen += 1
        if net in ("1'b0", "1'h0"):
            return "const/0"
        if net in ("1'b1", "1'h1"):
            return "const/1"
        entry = plan["inputs"].get(net)
        if entry is not None:
            if "net" in entry:
                return "base/" + entry["net"]
            return "qn/" + entry["register"]
        return "new/" + re.sub(r"[^\w]", "_", net)

    # GROUPS
    # Each cell belongs to the first target whose cone holds it. The new registers and their gate
    # make one group, and each register whose next state changes one more. The stage keeps a group's cells
    # together on the spare clusters nearest to the nets that the group joins.
    driver = {}
    for name, instance in netlist["instances"].items():
        for pin, net in instance["pins"].items():
            if pin in cells[instance["cell"]]["outputs"]:
                driver[net] = name
    order = sorted(plan["outputs"].items(),
                   key=lambda item: (0 if item[1].get("new") else 1 if item[1]["kind"] == "enable" else 2, item[0]))
    group_of = {}
    for index, (port, target) in enumerate(order):
        group = 0 if target.get("new") or target["kind"] == "enable" else index
        pending = [port]
        while pending:
            net = pending.pop()
            while net in alias:
                net = alias[net]
            name = driver.get(net)
            if name is None or name in group_of:
                continue
            group_of[name] = group
            instance = netlist["instances"][name]
            pending += [net for pin, net in instance["pins"].items() if pin in cells[instance["cell"]]["inputs"]]

    lines = []
    for name, instance in sorted(netlist["instances"].items(), key=lambda item: (group_of.get(item[0], 99), item[0])):
        master = instance["cell"]
        if master not in cells:
            sys.exit(f"{name} is a {master}, which no library gives")
        pins = []
        for pin, net in sorted(instance["pins"].items()):
            pins += [pin, reference(net)]
        lines.append(f"cell {{{name}}} {master} {{{' '.join(pins)}}} {group_of.get(name, 99)}")

    # A port of the module that an output drives directly keeps that output's net.
    driven = {}
    for name, instance in netlist["instances"].items():
        for pin, net in instance["pins"].items():
            if pin in cells[instance["cell"]]["outputs"]:
                driven[net] = True
    for port, target in sorted(plan["outputs"].items()):
        net = reference(port)
        if target["kind"] == "next_state" and target.get("new"):
            gate = plan["new_registers"][target["register"]]["gate"] or "-"
            lines.append(f"flop {{{target['register']}}} {{{gate}}} D {net}")
        elif target["kind"] == "next_state":
            lines.append(f"target {{{target['register']}}} D {net}")
        else:
            lines.append(f"gate {{{target['gate']}}} ENA {net}")
    for register, entry in sorted(plan["new_registers"].items()):
        if not any(line.startswith(f"flop {{{register}}}") for line in lines):
            sys.exit(f"the new register {register} has no next state in the mapped logic")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(netlist['instances'])} spare cells, {len(plan['outputs'])} targets")


if __name__ == "__main__":
    main()
