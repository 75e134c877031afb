#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, fail, prepare_netlist, require, simulate  # noqa: E402

# Control outputs by clock domain, with their position in the trace and their value once the
# block is out of reset and idle. Data outputs are qualified by these and may stay unknown.
CONTROLS = {
    "core": [("rec_ready", 0, "1"), ("side_ready", 1, "1"), ("flt_valid", 2, "0")],
    "ring": [("ring_out_valid", 0, "0")],
}
CLOCKS = {"core": "clk", "ring": "ring_clk"}


def read_trace(path):
    if not os.path.isfile(path):
        raise CheckError(f"the testbench wrote no trace ({path})")
    marks = {}
    samples = {"core": {}, "ring": {}}
    data = {"core": {}, "ring": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "plan" and len(words) == 4:
            marks["plan"] = [int(word) for word in words[1:]]
        elif words[0] in ("assert", "release", "done") and len(words) == 3:
            marks[words[0]] = {"core": int(words[1]), "ring": int(words[2])}
            if words[0] == "done":
                break
        elif words[0] == "core" and len(words) == 6 and re.fullmatch(r"[01xz]{3}", words[3]):
            samples["core"][int(words[1])] = words[3]
            data["core"][int(words[1])] = words[4] + words[5]
        elif words[0] == "ring" and len(words) == 5 and re.fullmatch(r"[01xz]", words[3]):
            samples["ring"][int(words[1])] = words[3]
            data["ring"][int(words[1])] = words[4]
        else:
            raise CheckError(f"cannot read '{line.strip()[:80]}' in {path}")
    for mark in ("plan", "assert", "release", "done"):
        if mark not in marks:
            raise CheckError(f"trace {path} has no '{mark}' line")
    return marks, samples, data


def main():
    parser = argparse.ArgumentParser(description="Four-state reset of the netlist: control outputs must be known.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of the SRAM and the clock gate")
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIM", ""),
                        help="simulator command that compiles and runs the testbench (default $GATE_SIM)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--known-from", type=int, default=6,
                        help="edges of a domain's clock after its reset falls from which its control outputs "
                             "must be known and low")
    parser.add_argument("--ready-within", type=int, default=8,
                        help="edges of clk after rst_n rises by which rec_ready and side_ready must be high")
    parser.add_argument("--reset-cycles", type=int, default=16, help="length of the reset in ring_clk cycles")
    parser.add_argument("--after-cycles", type=int, default=48, help="ring_clk cycles run after the release")
    parser.add_argument("--no-reset", action="store_true", help="leave both resets high; the check must fail")
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        for path in [args.testbench] + args.models:
            require(path, "source")
        netlist, _ = prepare_netlist(args.netlist, args.work)
        trace_file = os.path.join(args.work, "reset_trace.txt")
        if os.path.exists(trace_file):
            os.remove(trace_file)
        plusargs = {"trace": trace_file, "assert_reset": 0 if args.no_reset else 1,
                    "reset_cycles": args.reset_cycles, "after_cycles": args.after_cycles}
        log, seconds = simulate(args.simulator, [args.testbench, netlist] + args.models, plusargs,
                                args.work, "reset_unknown")
        print(f"simulation took {seconds:.1f} s, log in {log}")
        marks, samples, data = read_trace(trace_file)
        if marks["plan"] != [plusargs["assert_reset"], args.reset_cycles, args.after_cycles]:
            raise CheckError(f"the testbench ran plan {marks['plan']}, not the one asked for")
        for domain in samples:
            last = max(samples[domain], default=0)
            if last < marks["release"][domain] + max(args.ready_within, args.known_from) + 8:
                raise CheckError(f"the {CLOCKS[domain]} domain ran only {last} edges")
            missing = [edge for edge in range(1, last + 1) if edge not in samples[domain]]
            if missing:
                raise CheckError(f"the trace misses {CLOCKS[domain]} edge {missing[0]}")
    except CheckError as error:
        fail(str(error))

    if args.no_reset:
        print("Both resets were left high on purpose, so this run must fail.")

    errors = 0
    unknown = 0
    known_by = 0
    ready_by = 0
    for domain, outputs in CONTROLS.items():
        asserted = marks["assert"][domain]
        released = marks["release"][domain]
        last = max(samples[domain])
        bound = asserted + args.known_from
        for name, position, idle in outputs:
            values = {edge: sample[position] for edge, sample in samples[domain].items()}
            known_from = last + 1
            while known_from > 1 and values[known_from - 1] in "01":
                known_from -= 1
            problems = []
            late = [edge for edge in range(bound, last + 1) if values[edge] not in "01"]
            if late:
                unknown += 1
                problems.append(f"unknown at edge {late[0] - asserted} after assertion "
                                f"({late[0] - released:+d} from release) and on {len(late)} edges in all")
            in_reset = [edge for edge in range(bound, released + 1) if values[edge] != "0"]
            if in_reset:
                problems.append(f"{values[in_reset[0]]} in reset at edge {in_reset[0] - asserted} after assertion")
            if idle == "1":
                settled = released + args.ready_within
                wrong = [edge for edge in range(settled, last + 1) if values[edge] != "1"]
                rise = next((edge for edge in range(released + 1, last + 1)
                             if all(values[later] == "1" for later in range(edge, last + 1))), None)
                if rise is None or ready_by is None:
                    ready_by = None
                else:
                    ready_by = max(ready_by, rise - released)
                if wrong:
                    problems.append(f"{values[wrong[0]]} at edge {wrong[0] - released} after release, "
                                    f"where it must be high")
            else:
                wrong = [edge for edge in range(released + 1, last + 1) if values[edge] != "0"]
                if wrong:
                    problems.append(f"{values[wrong[0]]} at edge {wrong[0] - released} after release with no traffic")
            if known_from > last:
                known_by = None
                summary = f"{name} on {CLOCKS[domain]}: still unknown at the end"
            else:
                if known_by is not None:
                    known_by = max(known_by, known_from - asserted)
                summary = (f"{name} on {CLOCKS[domain]}: known from edge {known_from - asserted} after assertion "
                           f"({known_from - released:+d} from release)")
            if problems:
                errors += 1
                print(f"FAIL {summary}: " + "; ".join(problems))
            else:
                print(f"PASS {summary}")

    final = {domain: data[domain][max(data[domain])] for domain in data}
    data_unknown = sum(final[domain].count("x") + final[domain].count("z") for domain in final)
    data_bits = sum(len(value) for value in final.values())

    total = sum(len(outputs) for outputs in CONTROLS.values())
    print(f"FIGURE reset_unknown_control_outputs {unknown} of {total}")
    print(f"FIGURE reset_control_known_by_edge {'never' if known_by is None else known_by} (bound {args.known_from}, edges of each output's clock "
          f"after its reset falls)")
    print(f"FIGURE reset_ready_after_release {'never' if ready_by is None else ready_by} (bound {args.ready_within}, edges of clk)")
    print(f"FIGURE reset_unknown_data_bits {data_unknown} of {data_bits} at the end (data and scan outputs, "
          f"not checked)")
    if errors:
        fail(f"reset: {errors} of {total} control outputs fail on {args.netlist}")
    print(f"PASS reset: {total} control outputs known from edge {args.known_from} on {args.netlist}")


if __name__ == "__main__":
    main()
