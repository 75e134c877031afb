#!/usr/bin/env python3
"""Clock power of a candidate gate hierarchy, estimated from the built tree of release 1.2.

The tree stage's netlist gives the core clock's tree: every buffer from the root gate's output
down to the gates, registers and SRAMs that it clocks. The clock estimate's instance report gives
each buffer's and gate's power in the workload run. A buffer keeps its power if anything below it
stays on the core clock, and otherwise (every sink below it is a child of one parent) it toggles
with that parent, so its power is scaled by the parent's share over the core clock's. A child gate's
own power scales the same way, less the part that its gated output drives, which is taken as the
power of a gate that passes the clock in almost no cycle. Each parent adds what an average gate on
the core clock costs: its own power and the power of the core tree's buffers per sink. What the
tree builder would add to balance the new level is not modelled (see the record)."""
import argparse
import collections
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from enable_monitor import read_cells  # noqa: E402

ROOT = "u_root_gate.u_icg"
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def read_power(path):
    power = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and all(re.fullmatch(NUMBER, item) for item in fields[:4]):
            power[fields[4].replace("\\", "")] = [float(item) for item in fields[:4]]
    if not power:
        sys.exit(f"clock_model: no instance lines in {path}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the tree stage")
    parser.add_argument("--power", required=True, help="instance power report of the clock network")
    parser.add_argument("--parents", required=True, help="parents JSON from enable_shares.py")
    parser.add_argument("--run", default="workload")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    power = read_power(args.power)
    loads = collections.defaultdict(list)
    driver = {}
    kind = {}
    for cell, name, pins in cells:
        kind[name] = cell
        for pin, net in pins.items():
            if pin in ("Y", "GCLK"):
                driver[net] = name
            elif pin in ("A", "CLK", "clk"):
                loads[net].append(name)
    gate_out = {name: pins["GCLK"] for cell, name, pins in cells if cell.startswith("ICG")}
    buffer_out = {name: pins["Y"] for cell, name, pins in cells if name.startswith("clkbuf")}
    if ROOT not in gate_out:
        sys.exit("clock_model: no root gate in the netlist")

    # Core tree: buffers reached from the root gate's output before any gate
    core_buffers = {}
    sinks_below = {}

    def walk(net):
        found = []
        for load in loads[net]:
            if load in buffer_out:
                below = walk(buffer_out[load])
                core_buffers[load] = below
                found += below
            else:
                found.append(load)
        return found

    core_sinks = walk(gate_out[ROOT])
    if not core_buffers:
        sys.exit("clock_model: the core clock has no buffers")
    missing = [name for name in list(core_buffers) + core_sinks
               if kind[name].startswith(("BUF", "ICG")) and name not in power]
    if missing:
        sys.exit(f"clock_model: {len(missing)} clock cells have no power line, such as {missing[0]}")
    gates = [name for name in core_sinks if kind[name].startswith("ICG")]

    data = json.load(open(args.parents))
    rate = data["core_share"][args.run]
    shares = data["gate_share"]
    # A gate that passes the clock in almost no cycle costs only its clock pin's side
    quiet = sorted(power[name][3] for name in gates if name in shares and shares[name][args.run] < 0.001)
    if not quiet:
        sys.exit("clock_model: no gate on the core clock is quiet enough to give the clock-pin power")
    pin_power = quiet[len(quiet) // 2]
    tree_power = sum(power[name][3] for name in core_buffers)
    gate_power = sum(power[name][3] for name in gates)
    per_sink = tree_power / len(core_sinks)
    print(f"core tree: {len(core_buffers)} buffers, {tree_power * 1e3:.3f} mW, {len(core_sinks)} sinks "
          f"({len(gates)} gates); gates on the core clock {gate_power * 1e3:.3f} mW; "
          f"clock-pin side of a gate {pin_power * 1e6:.2f} uW; core clock running in {rate:.4f}")
    for name, parents in data["candidates"].items():
        parent_of = {}
        for parent, entry in parents.items():
            for member in entry["members"]:
                parent_of[member] = parent
        saving = 0.0
        for buffer, below in core_buffers.items():
            owners = {parent_of.get(sink) for sink in below}
            if len(owners) == 1 and None not in owners:
                saving += power[buffer][3] * (1 - parents[owners.pop()]["share"][args.run] / rate)
        tree_saving = saving
        # Bound the other way: each buffer's power shared out over the sinks below it
        shared = 0.0
        for buffer, below in core_buffers.items():
            for sink in below:
                if sink in parent_of:
                    shared += power[buffer][3] / len(below) * (1 - parents[parent_of[sink]]["share"][args.run] / rate)
        for gate, parent in parent_of.items():
            if gate in power:
                saving += pin_power * (1 - parents[parent]["share"][args.run] / rate)
        added = len(parents) * (per_sink + pin_power)
        pins = saving - tree_saving
        print(f"{name}: {len(parents)} parents; core tree -{tree_saving * 1e3:.3f} mW (-{shared * 1e3:.3f} mW "
              f"if shared by sinks), child gates' clock pins -{pins * 1e3:.3f} mW, parents +{added * 1e3:.3f} mW; "
              f"net -{(saving - added) * 1e3:.3f} to -{(shared + pins - added) * 1e3:.3f} mW before the tree "
              f"builder's balancing")


if __name__ == "__main__":
    main()
