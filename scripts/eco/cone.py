#!/usr/bin/env python3
"""Finds the logic that a change of RTL adds to the routed base, as a small module for mapping
onto spare cells.

Both netlists are simulated with the same random values on every register, port and macro
output, so each net gets a signature of its function. A register of the patched netlist whose
next state or clock enable has no equal in the base is changed. Its cone is followed back until
a net has the same signature as a net of the base, which then feeds the new logic.
"""
import argparse
import gzip
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1


# LIBERTY
def liberty_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def tokens(expression):
    return re.findall(r"[A-Za-z_][A-Za-z_0-9\[\]]*|[01]|[!()&*|+^']", expression)


def python_expression(expression):
    """Liberty function to a Python expression on integers; juxtaposition is AND."""
    out = []
    previous = None
    for token in tokens(expression):
        operand_start = token not in ")&*|+^'"
        if previous is not None and operand_start and (previous not in "(!&*|+^"):
            out.append("&")
        if token in "&*":
            out.append("&")
        elif token in "|+":
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token in "()":
            out.append(token)
        elif token == "'":
            # postfix complement of the operand before it
            depth = 0
            index = len(out) - 1
            while index >= 0:
                if out[index] == ")":
                    depth += 1
                elif out[index] == "(":
                    depth -= 1
                if depth == 0:
                    break
                index -= 1
            out.insert(index, "~")
            previous = ")"
            continue
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            out.append("p_" + token)
        previous = token
    return " ".join(out)


def read_cells(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for number, match in enumerate(starts):
            name = match.group(1)
            if name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            state = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|memory|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            inputs = []
            outputs = {}
            for index, pin in enumerate(pins):
                pin_end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    inputs.append(pin.group(1))
                elif direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output", body):
                outputs[bus.group(1)] = None
            cells[name] = {"state": state, "inputs": inputs, "outputs": outputs}
    for name, cell in cells.items():
        cell["compiled"] = {}
        if cell["state"]:
            continue
        for pin, function in cell["outputs"].items():
            if function is None:
                cell["state"] = True
                continue
            arguments = ", ".join("p_" + name for name in cell["inputs"])
            cell["compiled"][pin] = eval(f"lambda {arguments}: ({python_expression(function)}) & MASK",
                                         {"MASK": MASK})
    return cells


# NETLIST
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", text, re.M):
        bits = [None]
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            bits = range(min(high, low), max(high, low) + 1)
        for name in names.split(","):
            name = plain(name)
            for bit in bits:
                ports[name if bit is None else f"{name}[{bit}]"] = direction
    instances = {}
    body = text[module.end():]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
    aliases = []
    for line in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        aliases.append((plain(line[0]), plain(line[1])))
    for cell, name, connections in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                parts = [plain(part) for part in net.strip("{} ").split(",")]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            elif net:
                pins[pin] = plain(net)
        instances[plain(name)] = {"cell": cell, "pins": pins}
    return {"ports": ports, "instances": instances, "aliases": aliases}


def random_value(key, seed):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{seed}/{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def is_clock_gate(cell):
    return cell.startswith("ICG")


class Design:
    """A flat netlist with a signature on every data net."""

    def __init__(self, netlist, cells, seed, held):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in netlist["instances"].items():
            cell = cells.get(instance["cell"])
            for pin, net in instance["pins"].items():
                if cell is not None and (pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.alias = {}
        for target, source in netlist["aliases"]:
            self.alias[target] = source
        self.seed = seed
        self.held = held
        self.value = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 16:
            net = self.alias[net]
            seen += 1
        return net

    def signature(self, net):
        net = self.resolve(net)
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            value = self.source(current)
            if value is not None:
                self.value[current] = value
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.netlist["instances"][name]
            cell = self.cells[instance["cell"]]
            waiting = []
            arguments = []
            for input_pin in cell["inputs"]:
                input_net = instance["pins"].get(input_pin)
                if input_net is None:
                    arguments.append(0)
                    continue
                input_net = self.resolve(input_net)
                if input_net not in self.value:
                    waiting.append(input_net)
                else:
                    arguments.append(self.value[input_net])
            if waiting:
                if len(stack) > 200000:
                    raise RuntimeError(f"loop through {current}")
                stack.extend(waiting)
                continue
            self.value[current] = cell["compiled"][pin](*arguments)
            stack.pop()
        return self.value[net]

    def source(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.held:
            return self.held[net]
        if net not in self.driver:
            if self.netlist["ports"].get(net) == "input":
                return random_value("port/" + net, self.seed)
            return random_value("open/" + net, self.seed)
        name, pin = self.driver[net]
        cell = self.cells[self.netlist["instances"][name]["cell"]]
        if cell["state"]:
            return random_value(f"state/{name}/{pin}", self.seed)
        return None

    def source_key(self, net):
        """Name of the free variable that a source net stands for, the same in both designs."""
        if net in self.held:
            return None
        if net not in self.driver:
            kind = "port" if self.netlist["ports"].get(net) == "input" else "open"
            return f"{kind}/{net}"
        name, pin = self.driver[net]
        if self.cells[self.netlist["instances"][name]["cell"]]["state"]:
            return f"state/{name}/{pin}"
        return None

    def smt(self, net, prefix, variables, lines, limit):
        """Defines the function of a net over the sources, as SMT-LIB lines; False past the limit."""
        done = set()
        order = []
        stack = [(self.resolve(net), False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1") or current in self.held or \
                    self.source_key(current) is not None:
                done.add(current)
                continue
            name, pin = self.driver[current]
            instance = self.netlist["instances"][name]
            cell = self.cells[instance["cell"]]
            if expanded:
                done.add(current)
                order.append(current)
                if len(order) > limit:
                    return None
                continue
            stack.append((current, True))
            for input_pin in cell["inputs"]:
                input_net = instance["pins"].get(input_pin)
                if input_net is not None:
                    stack.append((self.resolve(input_net), False))

        def symbol(item):
            item = self.resolve(item)
            if item in ("1'b0", "1'h0"):
                return "false"
            if item in ("1'b1", "1'h1"):
                return "true"
            if item in self.held:
                return "true" if self.held[item] else "false"
            key = self.source_key(item)
            if key is not None:
                if key not in variables:
                    variables[key] = f"v{len(variables)}"
                    lines.append(f"(declare-const {variables[key]} Bool)")
                return variables[key]
            return f"{prefix}{order_index[item]}"

        order_index = {item: index for index, item in enumerate(order)}
        for item in order:
            name, pin = self.driver[item]
            instance = self.netlist["instances"][name]
            cell = self.cells[instance["cell"]]
            arguments = {f"p_{input_pin}": Term(symbol(instance["pins"].get(input_pin, "1'b0")))
                         for input_pin in cell["inputs"]}
            arguments["MASK"] = Term("true")
            term = eval(python_expression(cell["outputs"][pin]), {}, arguments)
            lines.append(f"(define-fun {prefix}{order_index[item]} () Bool {Term.of(term).text})")
        return symbol(net)

    def registers(self):
        found = {}
        for name, instance in self.netlist["instances"].items():
            cell = self.cells.get(instance["cell"])
            if cell is None or not cell["state"] or is_clock_gate(instance["cell"]):
                continue
            if "D" in instance["pins"] and "CLK" in instance["pins"]:
                found[name] = instance
        return found

    def clock_enable(self, instance):
        """Clock gates between a register and the clock port: their instances and enables."""
        gates = []
        net = self.resolve(instance["pins"]["CLK"])
        for _ in range(64):
            if net not in self.driver:
                break
            name, pin = self.driver[net]
            driver = self.netlist["instances"][name]
            if is_clock_gate(driver["cell"]):
                gates.append(name)
                net = self.resolve(driver["pins"]["CLK"])
            elif re.match(r"(BUF|INV|CKINV|HB)", driver["cell"]):
                net = self.resolve(driver["pins"]["A"])
            else:
                break
        return gates, net

    def enable_signature(self, gates):
        value = MASK
        for gate in gates:
            value &= self.signature(self.netlist["instances"][gate]["pins"]["ENA"])
        return value


# PROOFS
class Term:
    """A Boolean term in SMT-LIB, built by the operators that the Liberty functions use."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        return Term("false" if value == 0 else "true")

    def __and__(self, other):
        return Term(f"(and {self.text} {Term.of(other).text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {Term.of(other).text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {Term.of(other).text})")

    def __invert__(self):
        return Term(f"(not {self.text})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Prover:
    """Asks an SMT solver whether two nets, or a net and a constant, are equal for all sources."""

    def __init__(self, solver, limit):
        self.solver = solver
        self.limit = limit
        self.asked = 0

    def equal(self, first, first_net, second, second_net, complement=False):
        variables = {}
        lines = []
        left = first.smt(first_net, "a", variables, lines, self.limit)
        right = "false" if second is None and second_net == 0 else \
            "true" if second is None else second.smt(second_net, "b", variables, lines, self.limit)
        if left is None or right is None:
            return False
        if complement:
            right = f"(not {right})"
        lines.append(f"(assert (not (= {left} {right})))")
        lines.append("(check-sat)")
        self.asked += 1
        result = subprocess.run(self.solver + ["-in"], input="\n".join(lines), capture_output=True, text=True,
                                timeout=600)
        answer = result.stdout.strip().split("\n")[0] if result.stdout.strip() else ""
        if answer not in ("sat", "unsat"):
            sys.exit(f"the solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
        return answer == "unsat"


# DEF PLACEMENT
def read_placement(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[plain(match.group(1).replace("\\", ""))] = (match.group(2), int(match.group(3)),
                                                                      int(match.group(4)))
    return places


def verilog_operand(expression):
    return expression.replace("MASK", "1'b1").replace("p_", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--module", required=True, help="Verilog of the new logic, to be mapped")
    parser.add_argument("--plan", required=True, help="JSON: the module's ports and what they join")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, e.g. scan_en=0")
    parser.add_argument("--registers", required=True, help="file of the registers whose next state changes")
    parser.add_argument("--seed", default="cone")
    parser.add_argument("--solver", default="z3 -smt2", help="SMT solver that reads SMT-LIB from its input")
    parser.add_argument("--cone-limit", type=int, default=20000, help="most cells of a cone that a proof takes")
    args = parser.parse_args()

    cells = read_cells(args.liberty)
    prover = Prover(args.solver.split(), args.cone_limit)
    held = {}
    for entry in args.hold:
        port, value = entry.split("=")
        held[port] = MASK if value == "1" else 0
    base = Design(read_netlist(args.base), cells, args.seed, held)
    patched = Design(read_netlist(args.patched), cells, args.seed, held)
    places = read_placement(args.base_def)

    # CHANGED REGISTERS
    # The change names the registers whose next state it alters. Registers that the patched
    # netlist adds are found by name. Any other register whose next state reads differently in the
    # two netlists is listed, because synthesis may use codes that a state machine never takes
    # differently in each run. Those are left to the equivalence check of sign-off.
    with open(args.registers) as handle:
        named = [line.split("#")[0].strip() for line in handle]
    named = [name for name in named if name]
    base_registers = base.registers()
    patched_registers = patched.registers()
    changed = []
    for name, instance in sorted(patched_registers.items()):
        gates, root = patched.clock_enable(instance)
        if name not in base_registers:
            changed.append({"register": name, "kind": "new", "gates": gates, "clock": root})
    for pattern in named:
        matches = [name for name in patched_registers if name == pattern or name.startswith(pattern + "$")]
        if len(matches) != 1:
            sys.exit(f"the changed register {pattern} matches {len(matches)} registers of the patched netlist")
        name = matches[0]
        if name not in base_registers:
            sys.exit(f"the changed register {name} is not in the base")
        if prover.equal(patched, patched_registers[name]["pins"]["D"], base, base_registers[name]["pins"]["D"]):
            sys.exit(f"the changed register {name} has the same next state in both netlists")
        changed.append({"register": name, "kind": "next_state"})
    listed = {entry["register"] for entry in changed}
    others = []
    for name, instance in sorted(patched_registers.items()):
        if name in listed or name not in base_registers:
            continue
        old = base_registers[name]
        if patched.signature(instance["pins"]["D"]) != base.signature(old["pins"]["D"]) or \
                patched.enable_signature(patched.clock_enable(instance)[0]) != \
                base.enable_signature(base.clock_enable(old)[0]):
            others.append(name)
    removed = sorted(name for name in set(base_registers) - set(patched_registers) if not name.startswith("spare_"))
    for entry in changed:
        print(f"changed register {entry['register']}: {entry['kind']}")
    for name in others:
        print(f"register {name} reads differently but is not named as changed: left to the equivalence check")
    if removed:
        sys.exit("registers of the base that the patched netlist lacks: " + ", ".join(removed[:10]))

    # BASE NETS BY SIGNATURE
    # Only nets that a logic cell or a register drives can feed the new logic. Clock nets and
    # the spares' own nets are left out.
    by_signature = defaultdict(list)
    for net, (name, pin) in base.driver.items():
        instance = base.netlist["instances"][name]
        if name.startswith("spare_") or is_clock_gate(instance["cell"]):
            continue
        if re.match(r"(clknet|clkbuf)", net) or re.match(r"clkbuf", name):
            continue
        by_signature[base.signature(net)].append(net)
    for port, direction in base.netlist["ports"].items():
        if direction == "input" and port not in held:
            by_signature[base.signature(port)].append(port)

    def place_of_net(net):
        if net in base.driver:
            name = base.driver[net][0]
            if name in places:
                return places[name][1:]
        return None

    # TARGETS
    targets = []
    new_registers = {}
    for entry in changed:
        name = entry["register"]
        instance = patched_registers[name]
        if entry["kind"] == "new":
            new_registers[name] = entry
            targets.append({"net": instance["pins"]["D"], "kind": "next_state", "register": name, "new": True})
        else:
            targets.append({"net": instance["pins"]["D"], "kind": "next_state", "register": name, "new": False})
    # A spare flop sits behind its cluster's gate on the core clock, so a new register must be
    # clocked from the root gate, through at most one new gate of its own.
    new_gates = {}
    for name, entry in new_registers.items():
        gates = [gate for gate in entry["gates"] if gate not in base.netlist["instances"]]
        above = [gate for gate in entry["gates"] if gate in base.netlist["instances"]]
        if len(gates) > 1:
            sys.exit(f"{name} sits behind {len(gates)} new clock gates")
        if len(above) != 1 or "u_root_gate" not in above[0]:
            sys.exit(f"{name} is not clocked from the root gate alone, as a spare flop is")
        entry["gate"] = gates[0] if gates else None
        if gates:
            new_gates.setdefault(gates[0], []).append(name)
    for gate, registers in new_gates.items():
        targets.append({"net": patched.netlist["instances"][gate]["pins"]["ENA"], "kind": "enable",
                        "gate": gate, "registers": registers})

    # CONES
    inputs = {}
    body = []
    defined = set()
    new_outputs = {}
    for name in new_registers:
        qn = patched_registers[name]["pins"].get("QN")
        if qn:
            new_outputs[patched.resolve(qn)] = name

    tainted = {}

    def reads_new_register(net):
        """Whether a patched net depends on a register that the change adds."""
        net = patched.resolve(net)
        if net in tainted:
            return tainted[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tainted:
                stack.pop()
                continue
            if current in new_outputs:
                tainted[current] = True
                stack.pop()
                continue
            if current not in patched.driver or patched.source_key(current) is not None:
                tainted[current] = False
                stack.pop()
                continue
            name, pin = patched.driver[current]
            instance = patched.netlist["instances"][name]
            inputs_here = [patched.resolve(instance["pins"][input_pin])
                           for input_pin in patched.cells[instance["cell"]]["inputs"] if input_pin in instance["pins"]]
            waiting = [item for item in inputs_here if item not in tainted]
            if waiting:
                stack.extend(waiting)
                continue
            tainted[current] = any(tainted[item] for item in inputs_here)
            stack.pop()
        return tainted[net]

    def anchor(net, near):
        net = patched.resolve(net)
        if net in new_outputs:
            for existing, entry in inputs.items():
                if entry == {"register": new_outputs[net], "pin": "QN"}:
                    return existing
            port = "reg_" + str(len(inputs))
            inputs[port] = {"register": new_outputs[net], "pin": "QN"}
            return port
        if reads_new_register(net):
            return None
        signature = patched.signature(net)
        if signature in (0, MASK) and prover.equal(patched, net, None, signature):
            return "1'b1" if signature else "1'b0"
        for complement, candidates in ((False, by_signature.get(signature)),
                                       (True, by_signature.get(signature ^ MASK))):
            if not candidates:
                continue
            ranked = sorted(candidates, key=lambda candidate: distance(place_of_net(candidate), near))
            for best in ranked[:4]:
                if not prover.equal(patched, net, base, best, complement):
                    continue
                for existing, entry in inputs.items():
                    if entry.get("net") == best:
                        return f"~{existing}" if complement else existing
                port = "base_" + str(len(inputs))
                inputs[port] = {"net": best}
                return f"~{port}" if complement else port
        return None

    def distance(first, second):
        if first is None or second is None:
            return 1 << 40
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def build(net, near, depth=0):
        """Verilog operand for a patched net, adding the gates that the base lacks."""
        net = patched.resolve(net)
        found = anchor(net, near)
        if found is not None:
            return found
        local = "n_" + re.sub(r"\W", "_", net)
        if local in defined:
            return local
        if depth > 40 or net not in patched.driver:
            sys.exit(f"cone of the change reaches {net}, which has no equal in the base")
        name, pin = patched.driver[net]
        instance = patched.netlist["instances"][name]
        cell = cells[instance["cell"]]
        if cell["state"]:
            sys.exit(f"cone of the change reaches the register {name}, which has no equal in the base")
        expression = python_expression(cell["outputs"][pin])
        for input_pin in cell["inputs"]:
            operand = build(instance["pins"].get(input_pin, "1'b0"), near, depth + 1)
            expression = re.sub(rf"\bp_{input_pin}\b", f"({operand})", expression)
        defined.add(local)
        body.append(f"  assign {local} = {verilog_operand(expression)};")
        return local

    # New registers take their inputs near the registers that the change alters.
    spots = [places[entry["register"]][1:] for entry in changed
             if entry["kind"] != "new" and entry["register"] in places]
    default_near = (sum(x for x, _ in spots) // len(spots), sum(y for _, y in spots) // len(spots)) if spots else None
    outputs_map = {}
    for index, target in enumerate(targets):
        near = None
        register = target.get("register") or target["registers"][0]
        if not target.get("new") and register in places:
            near = places[register][1:]
        if near is None:
            near = default_near
        operand = build(target["net"], near)
        port = f"out_{index}"
        outputs_map[port] = target
        body.append(f"  assign {port} = {operand};")

    # MODULE
    with open(args.module, "w") as handle:
        handle.write("// Logic that the change of function adds to the base, written by scripts/eco/cone.py.\n")
        ports = list(inputs) + list(outputs_map)
        handle.write(f"module eco_cone ({', '.join(ports)});\n")
        for port in inputs:
            handle.write(f"  input {port};\n")
        for port in outputs_map:
            handle.write(f"  output {port};\n")
        for local in sorted(defined):
            handle.write(f"  wire {local};\n")
        handle.write("\n".join(body) + "\nendmodule\n")

    plan = {"inputs": inputs, "outputs": outputs_map,
            "new_registers": {name: {"gate": entry.get("gate")} for name, entry in new_registers.items()},
            "changed": changed, "unmapped": others}
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=2)
    print(f"cone: {len(defined)} new nets, {len(inputs)} inputs from the base, {len(outputs_map)} outputs, "
          f"{prover.asked} proofs")


if __name__ == "__main__":
    main()
