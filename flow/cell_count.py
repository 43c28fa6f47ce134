#!/usr/bin/env python3
"""Cell count and area of a flat netlist by top-level instance."""
import re
import sys
from collections import defaultdict


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for match, following in zip(starts, starts[1:] + [None]):
            body = text[match.end():following.start() if following else len(text)]
            area = re.search(r'area\s*:\s*([\d.]+)', body)
            sequential = bool(re.search(r'\bff\s*\(', body))
            cells[match.group(1)] = (float(area.group(1)) if area else 0.0, sequential)
    return cells


def main():
    netlist, libraries = sys.argv[1], sys.argv[2:]
    cells = liberty_cells(libraries)
    count = defaultdict(int)
    registers = defaultdict(int)
    area = defaultdict(float)
    macros = defaultdict(int)
    instance = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(', re.M)
    for master, name in instance.findall(open(netlist).read()):
        if master not in cells:
            continue
        name = name.lstrip('\\')
        unit = name.split('.')[0] if '.' in name else '(top)'
        unit = re.sub(r'\[\d+\]$', '[*]', unit)
        cell_area, sequential = cells[master]
        if master.startswith('RM_'):
            macros[unit] += 1
            continue
        count[unit] += 1
        area[unit] += cell_area
        registers[unit] += sequential
    print(f"{'instance':24} {'cells':>8} {'registers':>10} {'area um2':>12} {'macros':>7}")
    for unit in sorted(set(count) | set(macros), key=lambda u: -count[u]):
        print(f"{unit:24} {count[unit]:8d} {registers[unit]:10d} {area[unit]:12.0f} {macros[unit]:7d}")
    print(f"{'total':24} {sum(count.values()):8d} {sum(registers.values()):10d} "
          f"{sum(area.values()):12.0f} {sum(macros.values()):7d}")


main()
