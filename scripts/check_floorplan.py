#!/usr/bin/env python3
"""Checks a placed DEF against the floorplan and scan targets of the flow settings."""
import argparse
import math
import re
import sys
from collections import defaultdict

# The L is sized for the target exactly, from the synthesized cells with their
# scan flip-flops. Rounding the outline to sites and rows moves it by under
# half a point, and the buffers and tie cells of placement add up to three.
FILL = re.compile(r"sg13g2_(fill|decap)_")
UTILIZATION_BELOW = 0.5
UTILIZATION_ABOVE = 3.0
# Chains of one clock may differ by a few flip-flops, where a synchronizer
# pair may not be split
CHAIN_SPREAD = 2
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
ORIENT = {"up": "FS", "down": "N"}
# A spare cluster's cells after legalization, in um from their middle, and
# the cells of its unit that must lie within reach of that middle
SPARE_SPREAD = 40.0
SPARE_UNIT_CELLS = 25


def tcl_settings(path):
    """Plain 'set name value' lines of the settings, braced lists as lists."""
    text = open(path).read()
    values = {}
    for match in re.finditer(r'^set (\w+) (\{.*?\}|\S+)', text, re.M | re.S):
        name, value = match.groups()
        if value.startswith("{"):
            values[name] = value[1:-1].split()
        else:
            values[name] = value
    return values


def number(settings, name):
    return float(settings[name])


def lef_sizes(paths):
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def statements(text, section):
    match = re.search(r'^%s \d+ ;(.*?)^END %s' % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r';\s*\n', match.group(1)) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        points = re.search(r'DIEAREA (.*?);', text).group(1)
        self.die = [(int(x) / self.units, int(y) / self.units) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', points)]
        self.components = {}
        for item in statements(text, "COMPONENTS"):
            match = re.match(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', item, re.S)
            if not match:
                raise SystemExit("check_floorplan: unplaced or unread component: " + item[:80])
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / self.units, int(y) / self.units
            self.components[unescape(name)] = (master, orient, (x, y, x + width, y + height))
        self.pins = {}
        self.directions = {}
        for item in statements(text, "PINS"):
            name = unescape(item.split()[1])
            layer = re.search(r'\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', item)
            placed = re.search(r'\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', item)
            special = "+ SPECIAL" in item
            direction = re.search(r'\+ DIRECTION (\S+)', item)
            if not layer or not placed:
                raise SystemExit("check_floorplan: unplaced pin " + name)
            x0, y0, x1, y1 = (int(v) / self.units for v in layer.groups()[1:])
            x, y = (int(v) / self.units for v in placed.groups())
            self.pins[name] = (layer.group(1), (x + x0, y + y0, x + x1, y + y1), special)
            self.directions[name] = direction.group(1) if direction else "INOUT"
        self.nets = {}
        self.routed_layers = set()
        for item in statements(text, "NETS"):
            name = unescape(item.split()[1])
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', item.split("+")[0])]
            self.routed_layers.update(re.findall(r'(?:ROUTED|NEW)\s+(\S+)', item))
        self.supply_shapes = []
        for item in statements(text, "SPECIALNETS"):
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r'(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)', item):
                half = int(width) / 2 / self.units
                x0, y0 = int(x0) / self.units, int(y0) / self.units
                x1 = x0 if x1 == "*" else int(x1) / self.units
                y1 = y0 if y1 == "*" else int(y1) / self.units
                self.supply_shapes.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def fault_note(faults):
    return "; %d faults, such as %s" % (len(faults), faults[0]) if faults else ""


def check_spares(settings, layout, directions, drivers, loads, net_of, chain_clock, reached, used, check):
    """Spare clusters: count and mix, place by unit, scan and clock, ties."""
    prefix = settings["spare_prefix"]
    mix = dict(zip(settings["spare_cells"][0::2], (int(n) for n in settings["spare_cells"][1::2])))
    table = settings["spare_units"] + settings["spare_neighbours"]
    units = {name: (path, clock) for name, path, clock in zip(table[0::3], table[1::3], table[2::3])}
    named = settings["spare_units"][0::3]
    reach = number(settings, "spare_reach")
    most_loads = int(settings["tie_max_loads"])
    ties = ["sg13g2_tielo", "sg13g2_tiehi"]
    flops = [cell for cell in mix if cell.startswith("sg13g2_sdf")]
    cells = [cell[len("sg13g2_"):] for cell in list(mix) + ties]
    name = re.compile(r"%s_((%s)_\d+)_(%s)_\d+$" % (re.escape(prefix), "|".join(map(re.escape, units)),
                                                   "|".join(map(re.escape, cells))))

    # Clusters from the names; a spare flip-flop may have been sized up
    clusters = defaultdict(list)
    unread = []
    for component, (master, _, box) in layout.components.items():
        if not component.startswith(prefix + "_"):
            continue
        match = name.match(component)
        if not match:
            unread.append(component)
            continue
        clusters[match.group(1)].append((component, match.group(2), master, box))
    faults = ["unread spare name %s" % component for component in unread]
    least = int(settings["spare_least_clusters"])
    if len(clusters) < least:
        faults.append("%d clusters, fewer than %d" % (len(clusters), least))
    spread = 0.0
    middles = {}
    for cluster, members in sorted(clusters.items()):
        count = defaultdict(int)
        for _, _, master, _ in members:
            slot = next((flop for flop in flops if re.sub(r"_\d+$", "", flop) == re.sub(r"_\d+$", "", master)), master)
            count[slot] += 1
        wrong = {cell: count[cell] for cell in mix if count[cell] != mix[cell]}
        wrong.update({cell: n for cell, n in count.items() if cell not in mix and cell not in ties})
        if wrong:
            faults.append("cluster %s holds %s" % (cluster, ", ".join("%d %s" % (n, c) for c, n in sorted(wrong.items()))))
        if not all(count[tie] for tie in ties):
            faults.append("cluster %s lacks a tie cell of each kind" % cluster)
        points = [centre(box) for _, _, _, box in members]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        middles[cluster] = middle
        spread = max([spread] + [math.hypot(x - middle[0], y - middle[1]) for x, y in points])
    if spread > SPARE_SPREAD:
        faults.append("cells up to %.0f um from their cluster's middle" % spread)
    by_unit = defaultdict(int)
    for members in clusters.values():
        by_unit[members[0][1]] += 1
    total = sum(len(members) for members in clusters.values())
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for members in clusters.values() for _, _, _, box in members)
    check(not faults, "spares: %d clusters of the mix, %d cells with their tie cells, %.0f um2, within %.0f um of their "
          "middles (%s)%s" % (len(clusters), total, area, spread,
                              ", ".join("%s %d" % item for item in sorted(by_unit.items())),
                              fault_note(faults)))

    # Each cluster near the cells of the unit it is named after, and each
    # unit of its own with a cluster near its cells
    unit_cells = defaultdict(list)
    for component, (master, _, box) in layout.components.items():
        for unit, (path, _) in units.items():
            if component.startswith(path) and not master.startswith("RM_"):
                unit_cells[unit].append(centre(box))

    def near(unit, middle):
        points = unit_cells[unit]
        found = sum(1 for x, y in points if math.hypot(x - middle[0], y - middle[1]) <= reach)
        return found >= min(SPARE_UNIT_CELLS, max(1, len(points) // 10)), found

    faults = []
    served = set()
    for cluster, members in sorted(clusters.items()):
        unit = members[0][1]
        near_enough, found = near(unit, middles[cluster])
        if near_enough:
            served.add(unit)
        else:
            faults.append("cluster %s has %d cells of %s within %.0f um" % (cluster, found, unit, reach))
    for unit in named:
        if not unit_cells[unit]:
            faults.append("no cell of %s (%s)" % (unit, units[unit][0]))
        elif unit not in served:
            faults.append("no cluster of %s within %.0f um of its cells" % (unit, reach))
    check(not faults, "spares: each of %d units with a cluster of its own within %.0f um of its cells, and every "
          "cluster near its unit's cells (at least %d of them, or a tenth)%s" % (len(named), reach, SPARE_UNIT_CELLS,
                                                                                 fault_note(faults)))

    # Spare flip-flops: in a chain of their domain, clocked from its port
    # through buffers and inverter pairs alone, scan enable likewise
    def root(term):
        inverted = False
        for _ in range(64):
            net = net_of.get(term)
            if net is None or net not in drivers:
                return "nothing"
            driver, pin = drivers[net]
            if driver == "PIN":
                return pin + (" inverted" if inverted else "")
            master = layout.components[driver][0]
            if not re.match(r"sg13g2_(buf|inv|dlygate)", master):
                return driver
            inverted ^= master.startswith("sg13g2_inv")
            term = (driver, "A")
        return "a long string of buffers"

    faults = []
    flop_count = 0
    for cluster, members in sorted(clusters.items()):
        for component, unit, master, _ in members:
            if not master.startswith("sg13g2_sdf"):
                continue
            flop_count += 1
            clock = units[unit][1]
            found = root((component, "CLK"))
            if found != clock:
                faults.append("%s clocked from %s, not %s" % (component, found, clock))
            if chain_clock.get(component) != clock:
                faults.append("%s in %s" % (component, "a chain of " + chain_clock[component]
                                            if component in chain_clock else "no chain"))
            found = root((component, "SCE"))
            if found != settings["scan_enable_port"]:
                faults.append("%s has its scan enable from %s" % (component, found))
    check(not faults and flop_count, "spares: %d flip-flops in chains of their own clock, clocked from its port "
          "through buffers and inverter pairs alone, scan enable likewise%s" % (flop_count, fault_note(faults)))

    # A spare gate that a change uses has every input driven by logic, not by
    # a tie cell, and its output loaded
    def on_tie(net):
        driver, _ = drivers.get(net, (None, None))
        return driver is None or (driver != "PIN" and layout.components[driver][0] in ties)

    def used_spare_faults(component, master):
        found = []
        for pin, direction in directions[master].items():
            net = net_of.get((component, pin))
            if direction == "INPUT" and on_tie(net):
                found.append("%s/%s is in use but not driven by logic" % (component, pin))
            elif direction == "OUTPUT" and not (net is not None and loads.get(net)):
                found.append("%s/%s is in use but drives nothing" % (component, pin))
        return found

    # Reset nets: nets driven by logic or a port on which RESET_B of a
    # non-spare flip-flop lies directly. Tie nets never count, so where every
    # register resets synchronously there is no reset net, and a used spare
    # flip-flop keeps RESET_B on its cluster's tie-high cell.
    reset_nets = set()
    for net, terms in layout.nets.items():
        if on_tie(net):
            continue
        for component, pin in terms:
            if pin == "RESET_B" and component != "PIN" and not component.startswith(prefix + "_") \
                    and re.match(r"sg13g2_s?dfr", layout.components[component][0]):
                reset_nets.add(net)
                break

    # A spare flip-flop in use: D from logic or a port, Q loaded beyond the
    # scan path, RESET_B on its cluster's tie-high cell or on a reset net.
    # Its clock and scan pins stay as placed, which the chain and spare
    # flip-flop checks above hold.
    def used_flop_faults(component, cluster):
        found = []
        net = net_of.get((component, "D"))
        driver, _ = drivers.get(net, (None, None))
        if driver is None:
            found.append("%s/D is in use but not driven" % component)
        elif on_tie(net):
            found.append("%s/D is in use but still on the tie cell %s" % (component, driver))
        net = net_of.get((component, "RESET_B"))
        driver, _ = drivers.get(net, (None, None))
        own_tie = driver not in (None, "PIN") and driver.startswith("%s_%s_" % (prefix, cluster)) \
            and layout.components[driver][0] == "sg13g2_tiehi"
        if not own_tie and net not in reset_nets:
            found.append("%s/RESET_B is in use on %s, neither a tie-high cell of its cluster nor a reset net"
                         % (component, net or "no net"))
        functional = [(c, p) for c, p in reached(net_of.get((component, "Q")))
                      if p.rstrip("~") != "SCD" and not (c == "PIN" and p.startswith("scan_out"))
                      and (c == "PIN" or layout.components[c][0] != "sg13g2_antennanp")]
        if not functional:
            found.append("%s/Q is in use but drives only its scan path" % component)
        return found

    # Inputs on tie cells of the cluster's own, outputs free. Antenna diodes
    # that routing adds are no loads.
    def tie_loads(net):
        return [(c, p) for c, p in loads[net] if c == "PIN" or layout.components[c][0] != "sg13g2_antennanp"]

    faults = []
    tied = 0
    taken = 0
    for cluster, members in sorted(clusters.items()):
        for component, unit, master, _ in members:
            if master in ties:
                continue
            is_flop = master.startswith("sg13g2_sdf")
            if component in used:
                taken += 1
                faults.extend(used_flop_faults(component, cluster) if is_flop else used_spare_faults(component, master))
                continue
            for pin, direction in directions[master].items():
                net = net_of.get((component, pin))
                if direction == "OUTPUT":
                    if not is_flop and net is not None and loads.get(net):
                        faults.append("%s/%s drives %d loads" % (component, pin, len(loads[net])))
                    continue
                if direction != "INPUT" or (is_flop and pin in ("CLK", "SCE", "SCD")):
                    continue
                tie, _ = drivers.get(net, (None, None))
                want = {"D": "sg13g2_tielo", "RESET_B": "sg13g2_tiehi"}.get(pin) if is_flop else None
                if tie is None or tie == "PIN" or layout.components[tie][0] not in ties \
                        or not tie.startswith("%s_%s_" % (prefix, cluster)) or (want and layout.components[tie][0] != want):
                    faults.append("%s/%s is not on a tie cell of its cluster%s" % (component, pin, " (%s)" % want if want else ""))
                elif len(tie_loads(net)) > most_loads:
                    faults.append("%s/%s shares its tie cell with %d loads" % (component, pin, len(tie_loads(net))))
                else:
                    tied += 1
    unknown = sorted(set(used) - {component for members in clusters.values() for component, *_ in members})
    faults.extend("%s is listed as used but is no spare" % component for component in unknown)
    check(not faults and tied, "spares: %d inputs on tie cells of their own cluster with at most %d loads, gate outputs "
          "free, %d spares in use%s" % (tied, most_loads, taken, fault_note(faults)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan", help="chain record of the flow, for the domains")
    parser.add_argument("--used-spares", help="file naming the spare cells that a change uses, one a line")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed: utilization is reported without fill cells, not held to the start target")
    args = parser.parse_args()

    settings = tcl_settings(args.settings)
    sizes, directions = lef_sizes(args.lef)
    layout = Layout(args.def_file, sizes)
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # Outline: an L whose notch is the northeast corner
    xs = sorted({x for x, _ in layout.die})
    ys = sorted({y for _, y in layout.die})
    check(len(layout.die) == 6 and len(xs) == 3 and len(ys) == 3, "outline: the die is an L of six corners")
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    corner_x, corner_y = xs[1], ys[1]
    check((xs[-1], ys[-1]) not in layout.die and (corner_x, corner_y) in layout.die,
          "outline: the notch is the northeast corner, inner corner at (%.2f, %.2f)" % (corner_x, corner_y))

    # Utilization of the L core, the notch left out
    margin_x = number(settings, "margin_sites") * number(settings, "site_width")
    margin_y = number(settings, "margin_rows") * number(settings, "row_height")
    core_area = ((width - 2 * margin_x) * (corner_y - 2 * margin_y)
                 + (corner_x - 2 * margin_x) * (height - corner_y))
    placed_area = sum((box[2] - box[0]) * (box[3] - box[1]) for master, _, box in layout.components.values()
                      if not FILL.match(master))
    target = 100 * number(settings, "target_utilization")
    utilization = 100 * placed_area / core_area
    if args.routed:
        # The specification's 53% is the starting utilization, which the tree,
        # repair and hold buffers raise, so the routed figure is only printed.
        print("info  utilization: %.1f%% of the L core without fill (%.0f of %.0f um2), start target %.0f%%"
              % (utilization, placed_area, core_area, target))
    else:
        check(target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
              "utilization: %.1f%% of the L core (%.0f of %.0f um2), target %.0f%% -%.1f/+%.1f"
              % (utilization, placed_area, core_area, target, UTILIZATION_BELOW, UTILIZATION_ABOVE))

    # Notch keep-out: no cell, pin or supply shape within it
    keepout = number(settings, "notch_keepout")
    notch = (corner_x - keepout, corner_y - keepout, xs[-1] + keepout, ys[-1] + keepout)
    intruders = [name for name, (_, _, box) in layout.components.items() if overlaps(box, notch)]
    intruders += ["pin " + name for name, (_, box, _) in layout.pins.items() if overlaps(box, notch)]
    intruders += ["%s supply shape" % layer for layer, box in layout.supply_shapes if overlaps(box, notch)]
    check(not intruders, "notch: nothing within %.0f um of the notch (%d intruders%s)"
          % (keepout, len(intruders), ", such as " + intruders[0] if intruders else ""))

    # Pin sides
    def bits(names):
        found = []
        for name in names:
            found += [pin for pin in layout.pins if pin == name or re.fullmatch(re.escape(name) + r'\[\d+\]', pin)]
        return found

    sides = {}
    for pin in bits(settings["west_pins"]):
        sides[pin] = "west"
    for pin in bits(settings["south_test_pins"]):
        sides[pin] = "south west half"
    for pin in bits(settings["south_stream_pins"]):
        sides[pin] = "south"
    signal_pins = [name for name, (_, _, special) in layout.pins.items() if not special]
    misplaced = []
    for name in signal_pins:
        layer, box, _ = layout.pins[name]
        side = sides.get(name)
        on_west = box[0] <= xs[0] + 1e-3
        on_south = box[1] <= ys[0] + 1e-3
        on_notch = (box[2] >= corner_x - 1e-3 and box[1] >= corner_y - 1e-3) or \
                   (box[3] >= corner_y - 1e-3 and box[0] >= corner_x - 1e-3)
        if side is None or on_notch or \
                (side == "west" and not on_west) or \
                (side == "south" and not on_south) or \
                (side == "south west half" and not (on_south and box[2] <= xs[0] + width / 2)):
            misplaced.append(name)
    check(len(sides) == len(signal_pins) and not misplaced,
          "pins: %d signal pins each on its side, none on the notch edges (%d misplaced%s)"
          % (len(signal_pins), len(misplaced), ", such as " + misplaced[0] if misplaced else ""))

    # SRAM orientation, spacing and halos
    column = settings["west_column"]
    wanted = {path: ORIENT[facing] for path, facing in zip(column[0::2], column[1::2])}
    south = settings["south_column"]
    wanted.update({path: ORIENT[facing] for path, facing in zip(south[0::2], south[1::2])})
    macros = {name: value for name, value in layout.components.items() if value[0].startswith("RM_")}
    wrong = [name for name, (_, orient, _) in macros.items() if wanted.get(name) != orient]
    check(len(macros) == len(wanted) and not wrong,
          "macros: %d SRAMs, each with its pins toward its logic (%d wrong%s)"
          % (len(macros), len(wrong), ", such as " + wrong[0] if wrong else ""))
    halo = number(settings, "macro_halo")
    gap = number(settings, "pin_edge_gap")
    close = []
    for name, (_, orient, box) in macros.items():
        for other, (_, _, other_box) in macros.items():
            if other != name and overlaps((box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3), other_box):
                close.append(name + " near " + other)
        pins_up = orient == "FS"
        keep = (box[0] - halo, box[1] - (gap if not pins_up else halo), box[2] + halo, box[3] + (gap if pins_up else halo))
        for cell, (master, _, cell_box) in layout.components.items():
            if not master.startswith("RM_") and overlaps(keep, cell_box):
                close.append(cell + " in the halo of " + name)
                break
    check(not close, "halos: SRAMs %.0f um apart and free of cells for %.0f um, %.0f um at the pin edge (%d faults%s)"
          % (halo, halo, gap, len(close), ", such as " + close[0] if close else ""))

    # Routing layers
    pin_layers = {layout.pins[name][0] for name in signal_pins}
    bad = (pin_layers | layout.routed_layers) - set(SIGNAL_LAYERS)
    bad |= {layer for layer, _ in layout.supply_shapes} - set(SUPPLY_LAYERS)
    check(not bad, "layers: signals on Metal1 to Metal5, supplies up to TopMetal1 (%s)"
          % ("outside: " + " ".join(sorted(bad)) if bad else "none outside"))

    # Scan chains: eight, from scan_in[n] to scan_out[n], each on one clock
    drivers = {}
    loads = defaultdict(list)
    for net, terms in layout.nets.items():
        for component, pin in terms:
            if component == "PIN":
                if layout.directions.get(pin) == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = layout.components[component][0]
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    net_of = {}
    for net, terms in layout.nets.items():
        for term in terms:
            net_of[term] = net

    def clock_root(component):
        term = (component, "CLK")
        for _ in range(64):
            net = net_of.get(term)
            if net is None or net not in drivers:
                return None
            driver, pin = drivers[net]
            if driver == "PIN":
                return pin
            master = layout.components[driver][0]
            term = (driver, "CLK" if "CLK" in directions[master] else "A")
        return None

    flops = [name for name, (master, _, _) in layout.components.items() if re.match(r'sg13g2_s?dfr', master)]
    plain = [name for name in flops if not layout.components[name][0].startswith("sg13g2_sdf")]
    check(not plain, "scan: every flip-flop is a scan flip-flop (%d plain)" % len(plain))
    first_patterns = [re.escape(p).replace(r'\*', '.*').replace(r'\$', r'\$') for p in settings["sync_first_patterns"]]

    def sync_first(name):
        return any(re.fullmatch(p, name) for p in first_patterns)

    domains = dict(zip(settings["scan_chains"][0::2], (int(n) for n in settings["scan_chains"][1::2])))
    expected = [root for root, count in domains.items() for _ in range(count)]
    chained = set()
    chain_clock = {}
    lengths = defaultdict(list)
    faults = []
    def reached(net, inverted=False):
        # Loads of a net, through the buffers and inverter pairs of placement;
        # a load behind an odd number of inverters is marked
        found = []
        for component, pin in loads.get(net, []):
            master = layout.components[component][0] if component != "PIN" else ""
            if re.match(r'sg13g2_(buf|dlygate)', master):
                found += reached(net_of.get((component, "X")), inverted)
            elif re.match(r'sg13g2_inv', master):
                found += reached(net_of.get((component, "Y")), not inverted)
            else:
                found.append((component, pin + ("~" if inverted else "")))
        return found

    for index, root in enumerate(expected):
        net = net_of.get(("PIN", "scan_in[%d]" % index))
        members = []
        while net is not None:
            nexts = [(c, p) for c, p in reached(net) if p == "SCD"]
            ends = [p for c, p in reached(net) if c == "PIN" and p.startswith("scan_out")]
            if ends:
                if ends != ["scan_out[%d]" % index]:
                    faults.append("chain %d ends at %s" % (index, ends))
                break
            if len(nexts) != 1:
                faults.append("chain %d breaks after %d flip-flops" % (index, len(members)))
                break
            component = nexts[0][0]
            if component in chained:
                faults.append("chain %d loops at %s" % (index, component))
                break
            members.append(component)
            chained.add(component)
            net = net_of.get((component, "Q"))
        roots = {clock_root(member) for member in members}
        if roots != {root}:
            faults.append("chain %d is clocked by %s, not %s" % (index, sorted(map(str, roots)), root))
        if members and sync_first(members[-1]):
            faults.append("chain %d ends on the synchronizer stage %s" % (index, members[-1]))
        for position, member in enumerate(members[:-1]):
            if sync_first(member):
                q = net_of.get((member, "Q"))
                readers = {c for c, _ in reached(q)}
                if readers != {members[position + 1]}:
                    faults.append("synchronizer stage %s feeds %d cells" % (member, len(readers)))
        lengths[root].append(len(members))
        chain_clock.update((member, root) for member in members)
    unchained = [name for name in flops if name not in chained]
    for root, counts in lengths.items():
        if max(counts) - min(counts) > CHAIN_SPREAD:
            faults.append("chains on %s differ in length: %s" % (root, counts))
    summary = ", ".join("%s %s" % (root, "/".join(map(str, counts))) for root, counts in lengths.items())
    check(not faults and not unchained,
          "scan: %d chains (%s), %d flip-flops in none%s"
          % (len(expected), summary, len(unchained), "; " + faults[0] if faults else ""))

    used = set()
    if args.used_spares:
        with open(args.used_spares) as listing:
            used = {line.split("#")[0].strip() for line in listing} - {""}
    check_spares(settings, layout, directions, drivers, loads, net_of, chain_clock, reached, used, check)

    print("check_floorplan: %s" % ("FAIL, %d of the checks above" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


sys.exit(main())
