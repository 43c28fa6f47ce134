#!/usr/bin/env python3
"""Registers of the patched netlist whose next state differs from the released one."""
# The equivalence checker pairs the two synthesized netlists register by
# register. It refuses a register without a partner, so a register that only
# one netlist has is cut out of it: its output net is driven by a new input
# port, which both netlists get. Every paired register whose next state then
# differs is a changed register.

import argparse
import json
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^  (sg13g2_\w+) (\\\S+|\w+)\s+\(\s*$")


def sequential_cells(libraries):
    cells = set()
    for library in libraries:
        name = None
        with open(library) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                elif name and re.match(r"\s*(ff|latch)\s*\(", line):
                    cells.add(name)
    return cells


def read_netlist(path, sequential):
    lines = open(path).read().split("\n")
    registers = {}
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and match.group(1) in sequential:
            start = index
            while not lines[index].strip().endswith(");"):
                index += 1
            body = " ".join(lines[start:index + 1])
            output = re.search(r"\.Q\((.*?)\s*\)\s*[,)]", body)
            if output is None:
                raise SystemExit("eco-registers: no Q pin on %s in %s" % (match.group(2), path))
            registers[match.group(2)] = (start, index, output.group(1).strip())
        index += 1
    if not registers:
        raise SystemExit("eco-registers: no register found in %s" % path)
    return lines, registers


def port_name(register):
    return "eco_cut_" + re.sub(r"\W", "_", register.lstrip("\\"))


def write_cut(lines, registers, cut, ports, path):
    drop = set()
    assigns = []
    for name in cut:
        start, end, net = registers[name]
        drop.update(range(start, end + 1))
        assigns.append("  assign %s = %s;" % (net if net.endswith(" ") or not net.startswith("\\") else net + " ",
                                              port_name(name)))
    out = []
    module_seen = False
    for number, line in enumerate(lines):
        if number in drop:
            continue
        if not module_seen and line.startswith("module kpiv("):
            line = line.replace("module kpiv(", "module kpiv(" + "".join(p + ", " for p in ports), 1)
            module_seen = True
            out.append(line)
            continue
        if line.strip() == "endmodule":
            out.extend(assigns)
        out.append(line)
        if line == "  input clk;":
            out.extend("  input %s;" % p for p in ports)
    if not module_seen:
        raise SystemExit("eco-registers: no module kpiv in the netlist")
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True, help="real folder; the netlists go one folder below")
    parser.add_argument("--out", required=True, help="list of changed and new registers")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    sequential = sequential_cells(args.lib)
    released_lines, released = read_netlist(args.released, sequential)
    patched_lines, patched = read_netlist(args.patched, sequential)
    new = sorted(set(patched) - set(released))
    removed = sorted(set(released) - set(patched))
    ports = [port_name(name) for name in new + removed]

    os.makedirs(os.path.join(args.work, "in"), exist_ok=True)
    write_cut(released_lines, released, removed, ports, os.path.join(args.work, "in", "released.v"))
    write_cut(patched_lines, patched, new, ports, os.path.join(args.work, "in", "patched.v"))

    # Every difference is listed, so that the changed registers are complete
    job = ["input_paths: [in/released.v, in/patched.v]",
           "verilog_design1_top: kpiv",
           "verilog_design2_top: kpiv",
           "liberty_files: [%s]" % ", ".join("'%s'" % library for library in args.lib),
           "registers: paired",
           "mode: strict",
           "clock: [clk, axi_clk]",
           "control_rule: off",
           "max_reported_differences: 100000",
           "threads: %s" % args.threads,
           "budget_wall_s: %s" % args.wall,
           "report_json: report.json"]
    with open(os.path.join(args.work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    report_path = os.path.join(args.work, "report.json")
    if os.path.exists(report_path):
        os.remove(report_path)
    with open(os.path.join(args.work, "eqcheck.out"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=args.work,
                                 stdout=log, stderr=subprocess.STDOUT)
    if not os.path.exists(report_path):
        raise SystemExit("eco-registers: the checker wrote no report (exit %d)" % status)
    report = json.load(open(report_path))
    verdict = report.get("verdict")
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing", [])
    if status not in (0, 1) or verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
        raise SystemExit("eco-registers: no answer from the checker (exit %d, %s)" % (status, verdict))
    if diagnosis.get("undecided") or diagnosis.get("unmatched"):
        raise SystemExit("eco-registers: undecided or unpaired points remain")
    if diagnosis.get("failing_found", 0) != len(failing):
        raise SystemExit("eco-registers: %s differences found, %d listed"
                         % (diagnosis.get("failing_found"), len(failing)))

    # A point is a register's pin, a macro's input pin or an output port
    patched_names = {name.lstrip("\\"): name for name in patched}
    changed = set()
    pins = set()
    for point in failing:
        name = point["candidate"]
        register = name.split(":")[0]
        if register in patched_names:
            changed.add(register)
        elif re.match(r"^[\w.\[\]]+\.[A-Z]\w*(\[\d+\])?$", name):
            pins.add(name)
        else:
            raise SystemExit("eco-registers: point %s is neither a register nor a macro pin" % name)
    if not changed and not new and not pins:
        raise SystemExit("eco-registers: the two netlists have the same registers and next states")

    with open(args.out, "w") as handle:
        handle.write("# generated by tools/eco_registers.py from %s and %s\n" % (args.released, args.patched))
        for name in sorted(changed):
            handle.write("changed %s\n" % name)
        for name in new:
            handle.write("new %s\n" % name.lstrip("\\"))
        for name in removed:
            handle.write("removed %s\n" % name.lstrip("\\"))
        for name in sorted(pins):
            handle.write("pin %s\n" % name)
    print("eco-registers: %d changed, %d new, %d removed registers, %d macro pins; list in %s"
          % (len(changed), len(new), len(removed), len(pins), args.out))


if __name__ == "__main__":
    main()
