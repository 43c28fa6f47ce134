#!/usr/bin/env python3
"""Sign-off's power at the workload by cell class and by unit."""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLASSES = ["clock tree", "clock gates", "flip-flops", "hold delay cells", "SRAMs", "other logic",
           "fill, tap, antenna, tie"]


def fail(message):
    print(f"power_table: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    if not text.endswith("\n"):
        fail(f"{path}: the last line is cut off")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: not an instance report")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
        except ValueError:
            fail(f"{path} line {number}: cannot parse '{line[:80]}'")
    return rows


def read_def(path):
    """Cells, the connections of each net, clock nets and their routed length."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and components and nets):
        fail(f"{path}: no units, components or nets")
    cells = {}
    for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        cells[name.replace("\\", "")] = cell

    connections = {}
    clock_nets = set()
    clock_length = 0
    for entry in nets.group(1).split(";\n"):
        header = re.match(r"\s*-\s+(\S+)(.*?)(?=\+|$)", entry, re.S)
        if header is None:
            continue
        net = header.group(1)
        connections[net] = [(instance.replace("\\", ""), pin)
                            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.group(2))]
        if "+ USE CLOCK" not in entry:
            continue
        clock_nets.add(net)
        for x0, y0, x1, y1 in re.findall(r"\(\s*(\d+)\s+(\d+)(?:\s+\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)",
                                         entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            clock_length += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return cells, connections, clock_nets, clock_length / int(units.group(1))


def cell_class(name, cell, drives_clock):
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if cell.startswith(("sg13g2_sdf", "sg13g2_dfrbp", "sg13g2_dl")) and not cell.startswith("sg13g2_dlygate"):
        return "flip-flops"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "fill, tap, antenna, tie"
    if drives_clock:
        return "clock tree"
    if cell.startswith("sg13g2_dlygate") or re.fullmatch(r"hold\d+", name):
        return "hold delay cells"
    return "other logic"


def units_of(cells, connections, classes):
    """First hierarchy level of each cell. Buffers and cells that the flow
    named at the top level go to the unit that most of their loads are in."""
    loads = collections.defaultdict(list)
    for net, pins in connections.items():
        drivers = [instance for instance, pin in pins if pin in OUTPUT_PINS]
        for driver in drivers:
            loads[driver] += [instance for instance, pin in pins if instance != driver and pin not in OUTPUT_PINS]
    unit = {}
    for name in cells:
        if classes[name] == "clock tree":
            unit[name] = "clock tree"
        elif name.startswith("spare_"):
            unit[name] = "spares"
        elif classes[name] == "fill, tap, antenna, tie" and not loads[name]:
            unit[name] = "fill, tap, antenna"
        elif "." in name:
            unit[name] = name.split(".")[0]
    for _ in range(20):
        changed = False
        for name in cells:
            if name in unit:
                continue
            votes = collections.Counter("ports" if instance == "PIN" else unit.get(instance) for instance in loads[name])
            votes.pop(None, None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    for name in cells:
        unit.setdefault(name, "top level")
    return unit


def number(value, places=2):
    return f"{abs(value) if round(value, places) == 0 else value:.{places}f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("def_file", help="the routed DEF of the layout that sign-off judged")
    parser.add_argument("--report", required=True, help="sign-off's report.json, for the total")
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    rows = read_instances(args.instances)
    cells, connections, clock_nets, clock_length = read_def(args.def_file)
    try:
        reported_mw = json.load(open(args.report))["figures"]["power_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.report}: no power_mw figure ({error})")

    missing = [row[0] for row in rows if row[0] not in cells]
    if missing:
        fail(f"{len(missing)} instances of the report are not in {args.def_file}, such as {missing[0]}")
    drives_clock = {instance for net in clock_nets for instance, pin in connections[net] if pin in ("X", "Y")}
    classes = {name: cell_class(name, cell, name in drives_clock) for name, cell in cells.items()}
    unit = units_of(cells, connections, classes)

    # Leakage is a line of its own, the classes are internal and switching
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    leakage = 0.0
    for name, cell, internal, switching, leak, total in rows:
        entry = by_class[classes[name]]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        leakage += leak * 1e3
        entry = by_unit[unit[name]]
        entry[0] += 1
        entry[1] += classes[name] == "flip-flops"
        entry[2] += internal * 1e3
        entry[3] += switching * 1e3
        entry[4] += leak * 1e3
    total_mw = sum(entry[1] + entry[2] for entry in by_class.values()) + leakage
    reported_sum = sum(row[5] for row in rows) * 1e3
    for label, value in (("the classes", total_mw), ("the report's rows", reported_sum)):
        if abs(value - reported_mw) > 1e-3 * reported_mw:
            fail(f"{label} add up to {value:.3f} mW, sign-off's total is {reported_mw:.3f} mW")

    class_rows = [[name, by_class[name][0], number(by_class[name][1]), number(by_class[name][2]),
                   number(by_class[name][1] + by_class[name][2]),
                   number(100 * (by_class[name][1] + by_class[name][2]) / total_mw, 1)] for name in CLASSES]
    class_rows.append(["leakage, all cells", len(rows), "", "", number(leakage, 3), number(100 * leakage / total_mw)])
    class_rows.append(["total", len(rows), number(sum(e[1] for e in by_class.values())),
                       number(sum(e[2] for e in by_class.values())), number(total_mw), "100.0"])
    unit_order = sorted(by_unit, key=lambda name: -(by_unit[name][2] + by_unit[name][3] + by_unit[name][4]))
    unit_rows = []
    for name in unit_order:
        count, flops, internal, switching, leak = by_unit[name]
        unit_total = internal + switching + leak
        unit_rows.append([name, count, flops, number(internal), number(switching), number(leak, 4), number(unit_total),
                          number(100 * unit_total / total_mw, 1)])
    clock = by_class["clock tree"]

    with open(args.tsv, "w") as tsv:
        tsv.write("kind\tname\tinstances\tflip_flops\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for name in CLASSES:
            count, internal, switching = by_class[name]
            tsv.write(f"class\t{name}\t{count}\t\t{internal:.4f}\t{switching:.4f}\t\t{internal + switching:.4f}\n")
        tsv.write(f"class\tleakage\t{len(rows)}\t\t\t\t{leakage:.4f}\t{leakage:.4f}\n")
        for name in unit_order:
            count, flops, internal, switching, leak = by_unit[name]
            tsv.write(f"unit\t{name}\t{count}\t{flops}\t{internal:.4f}\t{switching:.4f}\t{leak:.4f}\t"
                      f"{internal + switching + leak:.4f}\n")
        tsv.write(f"clock\tclock nets\t{len(clock_nets)}\t\t\t\t\t\n")
        tsv.write(f"clock\trouted length um\t{clock_length:.1f}\t\t\t\t\t\n")

    print(f"Power at the workload from {args.instances} ({len(rows)} instances, sign-off's total "
          f"{reported_mw:.2f} mW) on {args.def_file}.\n")
    print(list_table("Power by cell class (mW)", ["Class", "Instances", "Internal", "Switching", "Total", "Share (%)"],
                     class_rows))
    print(list_table("Power by unit (mW)", ["Unit", "Instances", "Flip-flops", "Internal", "Switching", "Leakage",
                                            "Total", "Share (%)"], unit_rows))
    print(f"The clock tree has {clock[0]} buffers and inverters on {len(clock_nets)} clock nets, which take "
          f"{clock[1] + clock[2]:.2f} mW and have {clock_length / 1000:.2f} mm of routed wire.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
