#!/usr/bin/env python3
"""Complete a timing model as the router writes it: supply pins, clock pin limits and the clock band checks.

    python3 scripts/liberty_complete.py RAW.lib --sdc HANDOFF.sdc --lef kpiv.lef -o OUT.lib
"""

import argparse
import ast
import math
import operator
import os
import re
import sys


class Unreadable(Exception):
    pass


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"line {text.count(chr(10), 0, position) + 1}: unreadable text")
        word = match.group()
        if word.startswith("/*") and not (len(word) >= 4 and word.endswith("*/")):
            raise Unreadable(f"line {text.count(chr(10), 0, position) + 1}: unterminated comment")
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            tokens.append((word, match.start(), match.end()))
        position = match.end()
    return tokens


class Group:
    def __init__(self, name, args, start):
        self.name, self.args, self.start = name, args, start
        self.attributes = []
        self.groups = []
        self.open = self.close = None

    def attribute(self, name):
        found = [item for item in self.attributes if item["name"] == name]
        if len(found) > 1:
            raise Unreadable(f"{self.name}({', '.join(self.args)}) has {name} {len(found)} times")
        return found[0] if found else None

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def parse_liberty(text):
    tokens = tokenize(text)
    index = 0

    def line(position):
        return text.count("\n", 0, position) + 1

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Unreadable("unexpected end of file")
        word, start, end = tokens[index]
        if expected is not None and word != expected:
            raise Unreadable(f"line {line(start)}: '{expected}' expected, found '{word}'")
        index += 1
        return word, start, end

    def arguments():
        args = []
        take("(")
        while True:
            word, start, _ = take()
            if word == ")":
                return args
            if word in ("{", "}", ":", ";", ","):
                raise Unreadable(f"line {line(start)}: '{word}' in an argument list")
            args.append(word.strip('"'))
            following = tokens[index][0] if index < len(tokens) else ""
            if following == ",":
                take(",")
            elif following != ")":
                raise Unreadable(f"line {line(start)}: ',' or ')' expected after '{word}'")

    def body(group):
        while True:
            word, start, end = take()
            if word == "}":
                group.close = start
                return
            if not re.fullmatch(r"[A-Za-z_][\w.]*", word):
                raise Unreadable(f"line {line(start)}: '{word}' where a statement should start")
            following = tokens[index][0] if index < len(tokens) else ""
            if following == ":":
                take(":")
                value, value_start, value_end = take()
                if value in ("(", ")", "{", "}", ":", ";", ","):
                    raise Unreadable(f"line {line(start)}: no value for {word}")
                _, _, stop = take(";")
                group.attributes.append({"name": word, "value": value.strip('"'), "start": start,
                                         "value_start": value_start, "value_end": value_end, "end": stop})
            elif following == "(":
                args = arguments()
                after = tokens[index][0] if index < len(tokens) else ""
                if after == "{":
                    _, open_start, _ = take("{")
                    child = Group(word, args, start)
                    child.open = open_start
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    _, _, stop = take(";")
                    group.attributes.append({"name": word, "args": args, "start": start, "end": stop})
                else:
                    raise Unreadable(f"line {line(start)}: ';' or '{{' expected after {word}(...)")
            else:
                raise Unreadable(f"line {line(start)}: ':' or '(' expected after '{word}'")

    name, start, _ = take()
    if name != "library":
        raise Unreadable(f"line {line(start)}: the file does not start with a library group")
    library = Group(name, arguments(), start)
    _, library.open, _ = take("{")
    body(library)
    if index != len(tokens):
        raise Unreadable(f"line {line(tokens[index][1])}: text after the library group")
    return library


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{what} is '{text}', not a number") from None


# LEF supply pins

def supply_pins(lef_path):
    with open(lef_path) as file:
        text = file.read()
    pins = {"POWER": [], "GROUND": []}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if use and use.group(1) in pins:
            pins[use.group(1)].append(name)
    if len(pins["POWER"]) != 1 or len(pins["GROUND"]) != 1:
        raise Unreadable(f"{lef_path}: power pins {pins['POWER']} and ground pins {pins['GROUND']}, not one of each")
    return pins["POWER"][0], pins["GROUND"][0]


# SDC clocks, uncertainties and the clock transition limit

ARITHMETIC = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}

# A clock's arrival after its port's input driver, at the port and at the
# first cell behind it, which the hand-off SDC states in comments, as measured
# on the routed block
PORT_ARRIVAL_START = re.compile(r"#\s*\w+: arrival at ")
PORT_ARRIVAL = re.compile(r"# (\w+): arrival (at its port after the input driver|at the first cell behind its port) "
                          r"(-?\d+\.\d+) ns late and (-?\d+\.\d+) ns early")
ARRIVAL_PLACES = {"at its port after the input driver": "port", "at the first cell behind its port": "cell"}

# Commands that do not bear on the clocks' relation at the pins
UNRELATED = {"set_units", "set_propagated_clock", "set_case_analysis", "set_driving_cell", "set_load",
             "set_input_delay", "set_output_delay", "set_input_transition"}


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        depth = []
        while position < len(text) and (depth or not text[position].isspace()):
            character = text[position]
            if character in "[{":
                depth.append("]" if character == "[" else "}")
            elif depth and character == depth[-1]:
                depth.pop()
            elif character in "]}":
                raise Unreadable(f"unbalanced '{character}'")
            position += 1
        if depth:
            raise Unreadable("unbalanced brackets")
        words.append(text[start:position])
    return words


class Constraints:
    def __init__(self, path):
        self.path = path
        self.variables = {}
        self.clocks = {}
        self.uncertainty = {}
        self.clock_transition = None
        self.port_arrivals = {}
        with open(path) as file:
            text = file.read().replace("\\\n", " ")
        for line_number, line in enumerate(text.split("\n"), 1):
            line = line.strip()
            if PORT_ARRIVAL_START.match(line):
                self.port_arrival(line, line_number)
                continue
            if not line or line.startswith("#"):
                continue
            try:
                self.command(tcl_words(line))
            except Unreadable as error:
                raise Unreadable(f"{path}, line {line_number}: {error}: {line}") from None

    def port_arrival(self, line, line_number):
        match = PORT_ARRIVAL.fullmatch(line)
        if not match:
            raise Unreadable(f"{self.path}, line {line_number}: a clock's arrival that is not understood: {line}")
        clock, place = match.group(1), ARRIVAL_PLACES[match.group(2)]
        if place in self.port_arrivals.get(clock, {}):
            raise Unreadable(f"{self.path}, line {line_number}: a second arrival of {clock} {match.group(2)}")
        self.port_arrivals.setdefault(clock, {})[place] = {"late": float(match.group(3)), "early": float(match.group(4))}

    def value(self, word):
        if word.startswith("$"):
            if word[1:] not in self.variables or self.variables[word[1:]] is None:
                raise Unreadable(f"{word} holds no number")
            return self.variables[word[1:]]
        match = re.fullmatch(r"\[expr \{(.*)\}\]", word)
        if match:
            expression = re.sub(r"\$(\w+)", lambda name: repr(self.value(name.group())), match.group(1))
            try:
                tree = ast.parse(expression, mode="eval")
            except SyntaxError:
                raise Unreadable(f"'{word}' is not arithmetic") from None
            return self.arithmetic(tree.body)
        try:
            return float(word)
        except ValueError:
            raise Unreadable(f"'{word}' is not a number") from None

    def arithmetic(self, node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.BinOp) and type(node.op) in ARITHMETIC:
            return ARITHMETIC[type(node.op)](self.arithmetic(node.left), self.arithmetic(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -self.arithmetic(node.operand)
        raise Unreadable("an expression beyond arithmetic")

    def objects(self, word, kind):
        match = re.fullmatch(r"\[(get_ports|get_clocks|all_clocks)(?: \{?([\w ]+)\}?)?\]", word)
        if not match or (match.group(1) == "all_clocks") != (match.group(2) is None):
            raise Unreadable(f"'{word}' is not a list of {kind}")
        if match.group(1) == "all_clocks" and kind == "clocks":
            return list(self.clocks)
        if match.group(1) != f"get_{kind}":
            raise Unreadable(f"'{word}' is not a list of {kind}")
        names = match.group(2).split()
        if kind == "clocks" and any(name not in self.clocks for name in names):
            raise Unreadable(f"'{word}' names an undefined clock")
        return names

    def options(self, words, flags, valued):
        found = {}
        rest = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in flags:
                found[word] = True
            elif word in valued:
                if index + 1 >= len(words):
                    raise Unreadable(f"no value after {word}")
                found[word] = words[index + 1]
                index += 1
            elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
                raise Unreadable(f"option {word} is not understood here")
            else:
                rest.append(word)
            index += 1
        return found, rest

    def command(self, words):
        name, args = words[0], words[1:]
        if name == "set":
            if len(args) != 2:
                raise Unreadable("set with other than a name and a value")
            try:
                self.variables[args[0]] = self.value(args[1])
            except Unreadable:
                if re.search(r"clock|period|uncertaint", args[0]):
                    raise
                self.variables[args[0]] = None
        elif name == "set_units":
            found, rest = self.options(args, (), ("-time", "-capacitance"))
            if found.get("-time") != "ns" or rest:
                raise Unreadable("time units other than ns")
        elif name == "create_clock":
            found, rest = self.options(args, (), ("-name", "-period"))
            if set(found) != {"-name", "-period"} or len(rest) != 1:
                raise Unreadable("a clock other than -name, -period and one port")
            ports = self.objects(rest[0], "ports")
            self.clocks[found["-name"]] = {"period": self.value(found["-period"]), "port": ports[0],
                                           "master": None, "divide": 1}
        elif name == "create_generated_clock":
            found, rest = self.options(args, (), ("-name", "-source", "-divide_by"))
            if set(found) != {"-name", "-source", "-divide_by"} or len(rest) != 1:
                raise Unreadable("a generated clock other than -name, -source, -divide_by and one port")
            source = self.objects(found["-source"], "ports")
            masters = [clock for clock, data in self.clocks.items() if data["port"] == source[0]]
            divide = self.value(found["-divide_by"])
            if len(masters) != 1 or divide != int(divide) or divide < 1:
                raise Unreadable("a generated clock without one master or a whole divisor")
            master = self.clocks[masters[0]]
            self.clocks[found["-name"]] = {"period": master["period"] * divide, "port": self.objects(rest[0], "ports")[0],
                                           "master": masters[0], "divide": int(divide)}
        elif name == "set_clock_uncertainty":
            found, rest = self.options(args, ("-setup", "-hold"), ("-from", "-to"))
            checks = [check for check in ("-setup", "-hold") if check in found]
            if len(checks) != 1 or not rest:
                raise Unreadable("an uncertainty that is not for setup or hold alone")
            check = checks[0][1:]
            value = self.value(rest[0])
            if "-from" in found or "-to" in found:
                if len(rest) != 1 or "-from" not in found or "-to" not in found:
                    raise Unreadable("an inter-clock uncertainty without -from and -to")
                for launch in self.objects(found["-from"], "clocks"):
                    for capture in self.objects(found["-to"], "clocks"):
                        self.uncertainty[(check, launch, capture)] = value
            else:
                if len(rest) != 2:
                    raise Unreadable("a clock uncertainty without its clocks")
                for clock in self.objects(rest[1], "clocks"):
                    self.uncertainty[(check, clock)] = value
        elif name == "set_max_transition":
            found, rest = self.options(args, ("-clock_path",), ())
            if "-clock_path" in found:
                if len(rest) != 2 or set(self.objects(rest[1], "clocks")) != set(self.clocks):
                    raise Unreadable("a clock transition limit that is not for every clock")
                self.clock_transition = self.value(rest[0])
            elif len(rest) != 2 or rest[1] != "[current_design]":
                raise Unreadable("a transition limit on other than the design")
        elif name == "set_timing_derate":
            found, _ = self.options(args, ("-early", "-late", "-cell_delay", "-net_delay"), ())
            if not ("-cell_delay" in found or "-net_delay" in found):
                raise Unreadable("a derate that may reach timing checks")
        elif name not in UNRELATED:
            raise Unreadable(f"{name} may bear on the clocks and is not understood")

    def path_uncertainty(self, check, launch, capture):
        # As the timer takes it: the inter-clock figure where one is set, the
        # capture clock's own otherwise
        for key in ((check, launch, capture), (check, capture)):
            if key in self.uncertainty:
                return self.uncertainty[key]
        raise Unreadable(f"{self.path}: no {check} uncertainty from {launch} to {capture}")


def fixed(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def band_checks(constraints):
    """Setup and hold values on the generated clock's pin against its master's pin."""
    generated = [name for name, clock in constraints.clocks.items() if clock["master"]]
    if len(generated) != 1 or len(constraints.clocks) != 2:
        raise Unreadable(f"{constraints.path}: clocks {list(constraints.clocks)}, not one clock and one generated from it")
    clock = generated[0]
    master = constraints.clocks[clock]["master"]
    period = constraints.clocks[master]["period"]

    # The band as the SDC holds it: the inter-clock uncertainty less the
    # capture clock's own, read in both directions
    def widening(check, launch, capture):
        return constraints.path_uncertainty(check, launch, capture) - constraints.path_uncertainty(check, capture, capture)
    late = widening("setup", clock, master)
    early = widening("hold", clock, master)
    if abs(widening("setup", master, clock) - early) > 1e-9 or abs(widening("hold", master, clock) - late) > 1e-9:
        raise Unreadable(f"{constraints.path}: the uncertainties between {master} and {clock} hold no consistent band")

    # The SDC takes the band at the clock sources, ahead of the ports' input
    # drivers, but the checks measure at the pins. Each end moves by the
    # drivers' arrivals as the timer pairs them there (the generated clock
    # late against its master early at the late end, early against late at
    # the early end). Timers differ on whether the delay of the wire from the
    # port to the first cell behind it belongs to the port's arrival, so each
    # end is taken from whichever place gives the narrower band, and rounded
    # inward to 0.1 ps.
    arrivals = constraints.port_arrivals
    if set(arrivals) != {clock, master} or any(set(arrivals[name]) != set(ARRIVAL_PLACES.values()) for name in arrivals):
        found = sorted(f"{name} {place}" for name in arrivals for place in arrivals[name])
        raise Unreadable(f"{constraints.path}: measured arrivals for {found or 'no clock'}, not for {master} and {clock} "
                         f"at the port and at the first cell behind it, so the band at the pins is unknown")
    late_ends = {place: late + arrivals[clock][place]["late"] - arrivals[master][place]["early"] for place in ARRIVAL_PLACES.values()}
    early_ends = {place: -early + arrivals[clock][place]["early"] - arrivals[master][place]["late"] for place in ARRIVAL_PLACES.values()}
    late_place = min(late_ends, key=late_ends.get)
    early_place = max(early_ends, key=early_ends.get)
    pin_late = math.floor(late_ends[late_place] * 1e4 + 1e-6) / 1e4
    pin_early = math.floor(-early_ends[early_place] * 1e4 + 1e-6) / 1e4
    if pin_late <= -pin_early:
        raise Unreadable(f"{constraints.path}: no band left at the pins ({-pin_early} to {pin_late} ns)")

    # Both clocks rise at time zero, and the generated clock's rising edges
    # fall on rising edges of its master, so the timer pairs a rising edge of
    # the generated clock with the master's next rising edge, one period on,
    # for setup, and with the coincident one for hold. It also takes the
    # inter-clock uncertainty off each check, which the values give back.
    setup_uncertainty = constraints.path_uncertainty("setup", clock, master)
    hold_uncertainty = constraints.path_uncertainty("hold", clock, master)
    return {
        "pin": constraints.clocks[clock]["port"],
        "related": constraints.clocks[master]["port"],
        "clock": clock, "master": master, "period": period, "divide": constraints.clocks[clock]["divide"],
        "early": early, "late": late, "pin_early": pin_early, "pin_late": pin_late,
        "late_arrivals": (arrivals[clock][late_place]["late"], arrivals[master][late_place]["early"]),
        "early_arrivals": (arrivals[clock][early_place]["early"], arrivals[master][early_place]["late"]),
        "setup_uncertainty": setup_uncertainty, "hold_uncertainty": hold_uncertainty,
        "setup": period - setup_uncertainty - pin_late,
        "hold": -pin_early - hold_uncertainty,
    }


# Edits

def complete(text, constraints, power, ground, generator_line):
    library = parse_liberty(text)
    edits = []

    def insert(position, addition):
        edits.append((position, position, addition))

    def line_end(position):
        return text.index("\n", position) + 1

    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells, not one")
    cell = cells[0]

    # Supply voltages and pins
    nominal = library.attribute("nom_voltage")
    if nominal is None:
        raise Unreadable("no nom_voltage")
    voltages = {}
    for item in library.attributes:
        if item["name"] == "voltage_map":
            if len(item.get("args", [])) != 2:
                raise Unreadable("a voltage_map without a name and a voltage")
            voltages[item["args"][0]] = number(item["args"][1], f"voltage_map {item['args'][0]}")
    wanted_voltages = {power: number(nominal["value"], "nom_voltage"), ground: 0.0}
    for name, voltage in wanted_voltages.items():
        if name not in voltages:
            insert(line_end(nominal["end"]), f'  voltage_map("{name}", {voltage:.2f});\n')
        elif abs(voltages[name] - voltage) > 1e-6:
            raise Unreadable(f"voltage_map {name} is {voltages[name]}, not {voltage}")
    if set(voltages) - set(wanted_voltages):
        raise Unreadable(f"voltages {sorted(voltages)} other than {power} and {ground}")

    supplies = {group.args[0]: group for group in cell.children("pg_pin")}
    wanted_supplies = {power: "primary_power", ground: "primary_ground"}
    if not supplies:
        insert(line_end(cell.open), "".join(
            f'    pg_pin("{name}") {{\n      pg_type : {kind};\n      voltage_name : "{name}";\n    }}\n'
            for name, kind in wanted_supplies.items()))
    elif set(supplies) != set(wanted_supplies):
        raise Unreadable(f"pg_pin groups {sorted(supplies)}, not the LEF's {power} and {ground}")
    else:
        for name, group in supplies.items():
            kind, voltage = group.attribute("pg_type"), group.attribute("voltage_name")
            if not kind or kind["value"] != wanted_supplies[name] or not voltage or voltage["value"] != name:
                raise Unreadable(f"pg_pin {name} is not {wanted_supplies[name]} with voltage_name {name}")

    # Signal pins and buses name their supplies
    buses = cell.children("bus")
    pins = cell.children("pin") + [member for bus in buses for member in bus.children("pin")]
    for group in pins + buses:
        direction = group.attribute("direction")
        if direction is None:
            raise Unreadable(f"{group.name} {group.args[0]} has no direction")
        present = {name: group.attribute(name) for name in ("related_power_pin", "related_ground_pin")}
        if all(present.values()):
            if (present["related_power_pin"]["value"], present["related_ground_pin"]["value"]) != (power, ground):
                raise Unreadable(f"{group.args[0]} names supplies other than {power} and {ground}")
            continue
        if any(present.values()):
            raise Unreadable(f"{group.args[0]} names one supply pin of two")
        indent = text[text.rindex("\n", 0, direction["start"]) + 1:direction["start"]]
        insert(line_end(direction["end"]),
               f'{indent}related_power_pin : "{power}";\n{indent}related_ground_pin : "{ground}";\n')

    # Clock pins take the constraints' clock transition limit
    if constraints.clock_transition is None:
        raise Unreadable(f"{constraints.path}: no clock transition limit")
    clock_pins = sorted(group.args[0] for group in pins
                        if group.attribute("clock") and group.attribute("clock")["value"] == "true")
    clock_ports = sorted(clock["port"] for clock in constraints.clocks.values())
    if clock_pins != clock_ports:
        raise Unreadable(f"clock pins {clock_pins}, but the SDC's clocks are on {clock_ports}")
    by_name = {group.args[0]: group for group in pins}
    for name in clock_pins:
        limit = by_name[name].attribute("max_transition")
        if limit is None:
            raise Unreadable(f"clock pin {name} has no max_transition")
        edits.append((limit["value_start"], limit["value_end"], fixed(constraints.clock_transition)))

    # Setup and hold checks of the generated clock's pin against its master's
    band = band_checks(constraints)
    target = by_name[band["pin"]]
    for timing in target.children("timing"):
        related = timing.attribute("related_pin")
        if related and related["value"] == band["related"]:
            raise Unreadable(f"pin {band['pin']} already has checks against {band['related']}")
    clock, master = band["clock"], band["master"]
    comment = (
        f"      /* Band of {clock} against {master} at the pins, {-band['pin_early']:+.4f} to {band['pin_late']:+.4f} ns.\n"
        f"         The SDC takes {fixed(-band['early'])} to +{fixed(band['late'])} ns at the clock sources, ahead of the ports'\n"
        f"         input drivers. Each end moves by {clock}'s arrival after its driver less\n"
        f"         {master}'s (late less early at the late end, early less late at the early\n"
        f"         end), taken at the port or at the first cell behind it, whichever gives\n"
        f"         the narrower band, since timers differ on which of the two carries the\n"
        f"         delay of the wire between them. Rounded inward to 0.1 ps, the late end\n"
        f"         is {fixed(band['late'])} + {band['late_arrivals'][0]:.5f} - {band['late_arrivals'][1]:.5f} ns and the early end"
        f" {fixed(-band['early'])} + {band['early_arrivals'][0]:.5f} - {band['early_arrivals'][1]:.5f} ns.\n"
        f"         The timer pairs a rising edge of {clock} with the next rising edge\n"
        f"         of {master} for setup and the same edge for hold, and takes the SDC's\n"
        f"         inter-clock uncertainty ({fixed(band['setup_uncertainty'])} ns setup, {fixed(band['hold_uncertainty'])} ns hold) off each check,\n"
        f"         so setup is {fixed(band['period'])} - {fixed(band['setup_uncertainty'])} - {fixed(band['pin_late'])} ns"
        f" and hold is {fixed(-band['pin_early'])} - {fixed(band['hold_uncertainty'])} ns. */\n")
    checks = "".join(
        f'      timing() {{\n        related_pin : "{band["related"]}";\n        timing_type : {kind}_rising;\n'
        f'        rise_constraint(scalar) {{\n          values("{fixed(band[kind])}");\n        }}\n      }}\n'
        for kind in ("setup", "hold"))
    insert(text.rindex("\n", 0, target.close) + 1, comment + checks)

    # Header
    if not text.startswith("/*"):
        raise Unreadable("no header line")
    insert(line_end(0), generator_line + "\n")

    edits.sort(key=lambda edit: (edit[0], edit[1]))
    for earlier, later in zip(edits, edits[1:]):
        if later[0] < earlier[1]:
            raise Unreadable("overlapping edits")
    output = text
    for start, end, replacement in reversed(edits):
        output = output[:start] + replacement + output[end:]
    return output, band


def verify(text, constraints, power, ground, band):
    cell = parse_liberty(text).children("cell")[0]
    pins = cell.children("pin") + [member for bus in cell.children("bus") for member in bus.children("pin")]
    for group in pins + cell.children("bus"):
        for name, wanted in (("related_power_pin", power), ("related_ground_pin", ground)):
            found = group.attribute(name)
            if not found or found["value"] != wanted:
                raise Unreadable(f"written model: {group.args[0]} lacks {name} {wanted}")
    checks = {}
    for group in pins:
        if group.attribute("clock") and group.attribute("clock")["value"] == "true":
            limit = group.attribute("max_transition")
            if not limit or number(limit["value"], "max_transition") != constraints.clock_transition:
                raise Unreadable(f"written model: clock pin {group.args[0]} keeps another max_transition")
        for timing in group.children("timing"):
            kind = timing.attribute("timing_type")
            related = timing.attribute("related_pin")
            if kind and related and related["value"] == band["related"] and group.args[0] == band["pin"]:
                checks.setdefault(kind["value"], []).append(timing)
    if sorted(checks) != ["hold_rising", "setup_rising"] or any(len(found) != 1 for found in checks.values()):
        raise Unreadable(f"written model: checks {sorted(checks)} on {band['pin']}")
    for kind in ("setup", "hold"):
        constraint = checks[f"{kind}_rising"][0].children("rise_constraint")
        values = [item for item in constraint[0].attributes if item["name"] == "values"] if len(constraint) == 1 else []
        if len(values) != 1 or values[0]["args"] != [fixed(band[kind])]:
            raise Unreadable(f"written model: the {kind} check on {band['pin']} is not {fixed(band[kind])} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("--sdc", required=True, help="the hand-off SDC of the model's grade, mode and corner")
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        power, ground = supply_pins(args.lef)
        constraints = Constraints(args.sdc)
        with open(args.raw) as file:
            raw = file.read()
        generator = f"/* Completed by scripts/liberty_complete.py with the supply pins of {os.path.basename(args.lef)} and the clocks of {os.path.basename(args.sdc)} */"
        text, band = complete(raw, constraints, power, ground, generator)
        verify(text, constraints, power, ground, band)
    except (OSError, Unreadable) as error:
        sys.exit(f"liberty_complete: {args.raw}: {error}")

    partial = args.output + ".partial"
    with open(partial, "w") as file:
        file.write(text)
    os.replace(partial, args.output)
    print(f"liberty_complete: {args.output}: {band['clock']} against {band['master']} at the pins "
          f"{-band['pin_early']:+.4f} to {band['pin_late']:+.4f} ns, setup {fixed(band['setup'])} hold {fixed(band['hold'])} ns, "
          f"clock pins max_transition {fixed(constraints.clock_transition)} ns, supplies {power} {ground}")


if __name__ == "__main__":
    main()
