#!/usr/bin/env python3
"""Fan-in cones of the ECO's changed and new registers in the patched netlist."""
# A cone runs back from a register's D pin, or from a changed macro pin,
# through combinational cells to register outputs, macro outputs, input
# ports and tie cells, which the layout already has. Its cells are copied
# into the routed block. Cone sizes are also counted in the released netlist
# for the same registers, as an estimate of what the sweep removes.

import argparse
import random
import re
import subprocess
import sys

INSTANCE = re.compile(r"^  (\w+) (\\\S+|\w+)\s+\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*,?\s*$")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def liberty_pins(paths):
    # cell -> {pin: direction}, and the set of sequential cells
    cells = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {}
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch)\s*\(", line):
                sequential.add(cell)
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                FUNCTIONS[(cell, pin)] = match.group(1)
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin is not None:
                cells[cell][pin] = match.group(1)
                if match.group(1) != "output":
                    pin = None
    return cells, sequential


ELEMENT = re.compile(r"\\\S+ |[\w\[\]']+")


STATEMENT_INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
STATEMENT_CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
STATEMENT_DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)


def read_netlist(path):
    # Statement by statement, so that both the synthesized netlist and the
    # layout's own netlist, which writes a cell's pins on its first line, read
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        match = STATEMENT_DECLARATION.match(statement)
        if match:
            direction, high, low, names = match.groups()
            if direction == "wire":
                continue
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        ports["%s[%d]" % (name, bit)] = direction
            continue
        match = STATEMENT_INSTANCE.match(statement)
        if match is None:
            raise SystemExit("cones: unparsed statement in %s: %s" % (path, statement[:120]))
        cell, name, body = match.groups()
        pins = {}
        for pin, value in STATEMENT_CONNECTION.findall(body):
            value = value.strip()
            if value.startswith("{"):
                # A macro's bus, most significant bit first
                elements = [element.strip() for element in ELEMENT.findall(value[1:-1])]
                for bit, element in enumerate(reversed(elements)):
                    pins["%s[%d]" % (pin, bit)] = element
            elif value:
                pins[pin] = value
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise SystemExit("cones: no instance in %s" % path)
    return instances, ports


def direction_of(cells, cell, pin):
    table = cells.get(cell)
    if table is None:
        raise SystemExit("cones: cell %s is in no Liberty file" % cell)
    if pin in table:
        return table[pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in table:
        return table[base]
    raise SystemExit("cones: cell %s has no pin %s" % (cell, pin))


# Logic is compared by simulation on random patterns, a bit each: boundary
# sources get the same patterns in both netlists
FUNCTIONS = {}
PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


def pattern(key):
    return random.Random(key).getrandbits(PATTERNS)


def evaluate(cell, pin, values):
    function = FUNCTIONS.get((cell, pin))
    if function is None:
        raise SystemExit("cones: no function for %s/%s" % (cell, pin))
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: "values[%r]" % m.group(0), function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if function in ("0", "1"):
        return MASK if function == "1" else 0
    return eval(expression) & MASK


def smt_function(function, operand):
    # Liberty's function syntax to an SMT-LIB term, operands by name
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            return "(not %s)" % unary()
        if token == "(":
            term = either()
            if take() != ")":
                raise SystemExit("cones: unbalanced function %s" % function)
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return operand(token)

    def exclusive():
        term = unary()
        while peek() == "^":
            take()
            term = "(xor %s %s)" % (term, unary())
        return term

    def both():
        term = exclusive()
        while peek() == "*":
            take()
            term = "(and %s %s)" % (term, exclusive())
        return term

    def either():
        term = both()
        while peek() == "+":
            take()
            term = "(or %s %s)" % (term, both())
        return term

    term = either()
    if peek() is not None:
        raise SystemExit("cones: unparsed function %s" % function)
    return term


class Prover:
    # Candidate matches from the simulation, each proved with an SMT solver:
    # the two nets' logic back to the shared boundary sources must agree
    def __init__(self, netlists):
        self.netlists = netlists
        self.lines = ["(set-option :produce-models false)"]
        self.defined = set()
        self.variables = {}
        self.checks = []

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = "v%d" % len(self.variables)
            self.lines.append("(declare-const %s Bool)" % self.variables[key])
        return self.variables[key]

    def term(self, side, net):
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            name = "%s_%d" % (side, netlist.net_index(current))
            if name in self.defined:
                stack.pop()
                continue
            source = netlist.source(current)
            if source is not None:
                if source["kind"] == "tie":
                    body = "true" if source["value"] else "false"
                elif source["kind"] == "port":
                    body = self.variable("port " + source["name"])
                else:
                    pin = "Q" if source["pin"] == "Q_N" else source["pin"]
                    body = self.variable("%s %s" % (source["inst"], pin))
                    if source["pin"] == "Q_N":
                        body = "(not %s)" % body
            else:
                cell_name, pin = netlist.driver[current]
                cell, pins = netlist.instances[cell_name]
                inputs = {p: n for p, n in pins.items() if direction_of(netlist.cells, cell, p) != "output"}
                waiting = [n for n in inputs.values() if "%s_%d" % (side, netlist.net_index(n)) not in self.defined]
                if waiting:
                    stack.extend(waiting)
                    continue
                body = smt_function(FUNCTIONS[(cell, pin)],
                                    lambda operand: "%s_%d" % (side, netlist.net_index(inputs[operand])))
            self.lines.append("(define-fun %s () Bool %s)" % (name, body))
            self.defined.add(name)
            stack.pop()
        return "%s_%d" % (side, netlist.net_index(net))

    def add(self, patched_net, released_net):
        first = self.term("p", patched_net)
        second = self.term("r", released_net)
        self.lines.append("(push 1) (assert (not (= %s %s))) (check-sat) (pop 1)" % (first, second))
        self.checks.append((patched_net, released_net))

    def run(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if result.returncode != 0 or len(answers) != len(self.checks) or set(answers) - {"sat", "unsat"}:
            raise SystemExit("cones: the solver gave no answer for every check (exit %d): %s"
                             % (result.returncode, (result.stdout + result.stderr)[:400]))
        return {patched: released for (patched, released), answer in zip(self.checks, answers) if answer == "unsat"}


class Netlist:
    def __init__(self, path, cells, sequential):
        self.instances, self.ports = read_netlist(path)
        self.cells = cells
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if direction_of(cells, cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        cell = self.instances[name][0]
        if cell in self.sequential:
            return "register"
        if cell.startswith("RM_"):
            return "macro"
        if cell.startswith("sg13g2_tie"):
            return "tie"
        if "lgcp" in cell:
            return "clock_gate"
        return "gate"

    def source(self, net):
        # What drives a net that the cone does not copy
        if self.ports.get(net) == "input":
            return {"kind": "port", "name": net}
        if net in ("1'h0", "1'h1", "1'b0", "1'b1"):
            return {"kind": "tie", "value": int(net[-1])}
        if net not in self.driver:
            raise SystemExit("cones: net %s has no driver" % net)
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "tie":
            return {"kind": "tie", "value": 1 if "tiehi" in self.instances[name][0] else 0}
        if kind in ("register", "macro", "clock_gate"):
            return {"kind": kind, "inst": name, "pin": pin}
        return None

    def net_index(self, net):
        if not hasattr(self, "indices"):
            self.indices = {}
        return self.indices.setdefault(net, len(self.indices))

    def signatures(self):
        # Each net's value on the random patterns, from its boundary sources on
        self.signature = {}
        for start in list(self.driver) + list(self.ports):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in self.signature:
                    stack.pop()
                    continue
                source = self.source(net)
                if source is not None:
                    if source["kind"] == "tie":
                        value = MASK if source["value"] else 0
                    elif source["kind"] == "port":
                        value = pattern("port " + source["name"])
                    else:
                        value = pattern("%s %s" % (source["inst"], "Q" if source["pin"] == "Q_N" else source["pin"]))
                        if source["pin"] == "Q_N":
                            value ^= MASK
                    self.signature[net] = value
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                cell, pins = self.instances[name]
                inputs = {p: n for p, n in pins.items() if direction_of(self.cells, cell, p) != "output"}
                waiting = [n for n in inputs.values() if n not in self.signature]
                if waiting:
                    stack.extend(waiting)
                    continue
                self.signature[net] = evaluate(cell, pin, {p: self.signature[n] for p, n in inputs.items()})
                stack.pop()

    def cone(self, net, cone, reuse=None):
        stack = [net]
        while stack:
            net = stack.pop()
            if self.source(net) is not None:
                continue
            if reuse is not None and net in reuse:
                continue
            name, _ = self.driver[net]
            if name in cone:
                continue
            cone.add(name)
            cell, pins = self.instances[name]
            for pin, input_net in pins.items():
                if direction_of(self.cells, cell, pin) != "output":
                    stack.append(input_net)
        return cone


def word(value):
    return "{%s}" % tcl(value) if isinstance(value, (dict, list)) else tcl(value)


def tcl(value):
    # A Tcl list or dict, every word in braces; no name holds a brace
    if isinstance(value, dict):
        return " ".join("%s %s" % (tcl(str(key)), word(item)) for key, item in value.items())
    if isinstance(value, list):
        return " ".join(word(item) for item in value)
    text = str(value)
    if "{" in text or "}" in text:
        raise SystemExit("cones: name %s holds a brace" % text)
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("registers", help="list of changed and new registers")
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--layout", required=True, help="netlist of the routed block")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--proofs", required=True, help="the solver's input, written for the record")
    parser.add_argument("--out", required=True, help="the cones as a Tcl dict")
    parser.add_argument("--report", required=True, help="cone sizes as text")
    args = parser.parse_args()

    cells, sequential = liberty_pins(args.lib)
    released = Netlist(args.released, cells, sequential)
    patched = Netlist(args.patched, cells, sequential)

    # Logic that the layout already has is read from it rather than copied.
    # The layout's own netlist is matched, not the released synthesis, since
    # repair has restructured some of the latter's logic.
    layout = Netlist(args.layout, cells, sequential)
    layout.signatures()
    patched.signatures()

    # A net that is rarely 0 or rarely 1 on the patterns could match one of
    # another function, so such nets are copied, never matched
    reuse = {}
    for net, signature in layout.signature.items():
        if layout.source(net) is not None:
            continue
        ones = bin(signature).count("1")
        if ones < PATTERNS // 16 or ones > PATTERNS - PATTERNS // 16:
            continue
        driver_cell = layout.instances[layout.driver[net][0]][0]
        if signature not in reuse or not re.match(r"sg13g2_(buf|dlygate)", driver_cell):
            reuse[signature] = net

    entries = []
    for line in open(args.registers):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in ("changed", "new", "removed", "pin"):
            raise SystemExit("cones: unparsed line in %s: %s" % (args.registers, line.rstrip()))
        entries.append(tuple(words))
    if not entries:
        raise SystemExit("cones: %s lists nothing" % args.registers)
    if any(kind == "removed" for kind, _ in entries):
        raise SystemExit("cones: a removed register needs an ECO step that this script does not make")

    endpoints = []
    registers = []
    for kind, name in entries:
        if kind == "pin":
            instance, pin = name.rsplit(".", 1)
            if instance not in patched.instances or pin not in patched.instances[instance][1]:
                raise SystemExit("cones: no macro pin %s in the patched netlist" % name)
            endpoints.append({"status": kind, "inst": instance, "pin": pin})
            continue
        if name not in patched.instances or patched.kind(name) != "register":
            raise SystemExit("cones: no register %s in the patched netlist" % name)
        cell, pins = patched.instances[name]
        if kind == "changed" and (name not in released.instances or released.kind(name) != "register"):
            raise SystemExit("cones: changed register %s is not in the released netlist" % name)
        endpoints.append({"status": kind, "inst": name, "pin": "D"})
        if kind == "new":
            for pin in pins:
                if pin not in ("D", "Q", "Q_N", "CLK"):
                    endpoints.append({"status": kind, "inst": name, "pin": pin})
            clock = patched.source(pins["CLK"])
            if clock is None or clock["kind"] not in ("port", "clock_gate"):
                raise SystemExit("cones: the clock of %s is neither a port nor a clock gate" % name)
            registers.append({"name": name, "master": cell, "clock": clock,
                              "outputs": {pin: pins[pin] for pin in ("Q", "Q_N") if pin in pins}})

    # Candidates in the patched cones, proved before use. A net that fails
    # its proof is copied, and the cone goes on through it.
    candidates = {}
    for kind, name in entries:
        if kind == "pin":
            instance, pin = name.rsplit(".", 1)
            starts = [patched.instances[instance][1][pin]]
        else:
            starts = [net for pin, net in patched.instances[name][1].items() if pin not in ("Q", "Q_N", "CLK")]
        for start in starts:
            cone = patched.cone(start, set())
            nets = {start} | {net for cell in cone for net in patched.instances[cell][1].values()}
            for net in nets:
                if patched.source(net) is None and patched.signature.get(net) in reuse:
                    candidates[net] = reuse[patched.signature[net]]
    prover = Prover({"p": patched, "r": layout})
    for net, match in sorted(candidates.items()):
        prover.add(net, match)
    proved = prover.run(args.proofs)
    refused = len(candidates) - len(proved)
    reuse_by_net = proved

    # Cones in the patched netlist, one for each endpoint and their union
    union = set()
    full_union = set()
    sizes = []
    for endpoint in endpoints:
        net = patched.instances[endpoint["inst"]][1][endpoint["pin"]]
        endpoint["net"] = net
        cone = patched.cone(net, set(), reuse_by_net)
        endpoint["full_cone_cells"] = len(patched.cone(net, set()))
        full_union |= patched.cone(net, set())
        union |= cone
        old = set()
        if endpoint["status"] != "new" and endpoint["inst"] in released.instances:
            old_net = released.instances[endpoint["inst"]][1].get(endpoint["pin"])
            if old_net is not None:
                released.cone(old_net, old)
        endpoint["cone_cells"] = len(cone)
        endpoint["released_cone_cells"] = len(old)
        sizes.append(endpoint)

    # Released cells that feed only the changed endpoints, which the sweep removes
    changed_nets = set()
    old_union = set()
    for endpoint in endpoints:
        if endpoint["status"] == "new":
            continue
        net = released.instances[endpoint["inst"]][1][endpoint["pin"]]
        released.cone(net, old_union)
    sinks = {(e["inst"], e["pin"]) for e in endpoints}
    dead = set()
    changed = True
    while changed:
        changed = False
        for name in old_union - dead:
            cell, pins = released.instances[name]
            alive = False
            for pin, net in pins.items():
                if direction_of(cells, cell, pin) != "output":
                    continue
                if net in released.ports:
                    alive = True
                for load, load_pin in released.loads.get(net, []):
                    if (load, load_pin) in sinks or load in dead:
                        continue
                    alive = True
            if not alive:
                dead.add(name)
                changed = True

    # Nets: every net that a copied cell or a new register touches
    nets = {}
    cone_cells = []
    def kind_of(net):
        source = patched.source(net)
        if source is not None:
            return source
        if net in reuse_by_net:
            return {"kind": "released", "name": reuse_by_net[net].lstrip("\\")}
        return {"kind": "internal"}

    for name in sorted(union):
        cell, pins = patched.instances[name]
        cone_cells.append({"name": name, "master": cell, "pins": pins})
        for pin, net in pins.items():
            if net not in nets:
                nets[net] = kind_of(net)
    for endpoint in endpoints:
        nets[endpoint["net"]] = kind_of(endpoint["net"])
    for register in registers:
        for pin, net in register["outputs"].items():
            nets[net] = {"kind": "register", "inst": register["name"], "pin": pin}

    # As a Tcl dict, since the layout tool's Tcl has no JSON reader
    cones = {"cells": cone_cells, "nets": nets, "endpoints": endpoints, "registers": registers}
    with open(args.out, "w") as handle:
        handle.write("# generated by eco/cones.py\n")
        handle.write("set cones {%s}\n" % "\n".join(
            "%s %s" % (tcl(key), word(value)) for key, value in cones.items()))

    with open(args.report, "w") as handle:
        handle.write("# generated by eco/cones.py\n")
        handle.write("# cone: cells of the fan-in cone in the patched netlist; copied: those that the layout\n"
                     "# does not already have; released: the same register's cone in the released netlist\n")
        handle.write("%-8s %-48s %-8s %6s %7s %9s\n" % ("status", "register or pin", "pin", "cone", "copied", "released"))
        for endpoint in sizes:
            handle.write("%-8s %-48s %-8s %6d %7d %9d\n" % (endpoint["status"], endpoint["inst"], endpoint["pin"],
                                                           endpoint["full_cone_cells"], endpoint["cone_cells"],
                                                           endpoint["released_cone_cells"]))
        handle.write("cells in the union of the patched cones: %d\n" % len(full_union))
        handle.write("cells copied into the layout: %d\n" % len(union))
        handle.write("released cells that feed only the changed endpoints: %d\n" % len(dead))
        handle.write("nets matched by simulation: %d, proved equal: %d, refused by the proof: %d\n"
                     % (len(candidates), len(proved), refused))
        handle.write("nets read from the layout's own logic: %d\n"
                     % sum(1 for source in nets.values() if source["kind"] == "released"))
        handle.write("new registers: %d\n" % len(registers))
    print(open(args.report).read())


if __name__ == "__main__":
    main()
