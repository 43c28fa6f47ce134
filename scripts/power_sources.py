#!/usr/bin/env python3
"""Supply feed points for the IR drop check, from the routed block's grid.

The chip feeds the block from TopMetal2 straps, taken to run across the
block at a 150 um pitch, each net's straps half a pitch from the other's. A
feed point is wherever such a strap would cross one of the block's own
TopMetal1 straps of the same net. The points are written as the [power]
sources of the sign-off configuration.
"""

import argparse
import re
import sys

PITCH_UM = 150.0
FIRST_UM = {"VDD": 37.5, "VSS": 112.5}
LAYER = "TopMetal1"


def straps(def_path):
    """Vertical TopMetal1 segments of each supply net, as (x, y_low, y_high) in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"{def_path}: no special nets")
    found = {net: [] for net in FIRST_UM}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name is None or name.group(1) not in found:
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\bNEW\b|$)", entry, re.S):
            layer, body = wire.group(1), wire.group(3)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body)
            if layer != LAYER or len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            found[name.group(1)].append((int(x0) / units, low / units, high / units))
    for net, segments in found.items():
        if not segments:
            raise SystemExit(f"{def_path}: no {LAYER} straps on {net}")
    return found


def sources(found):
    points = {}
    for net, segments in found.items():
        top = max(high for _, _, high in segments)
        lines = []
        y = FIRST_UM[net]
        while y <= top:
            lines.append(y)
            y += PITCH_UM
        points[net] = sorted({(x, y) for x, low, high in segments for y in lines if low <= y <= high})
        if not points[net]:
            raise SystemExit(f"no feed point on {net}")
    return points


def toml(points):
    lines = [
        "# Feed points of the IR drop check: TopMetal1 straps crossed by the",
        f"# chip's TopMetal2 straps at a {PITCH_UM:g} um pitch. Written by",
        "# scripts/power_sources.py from the routed DEF; not edited by hand.",
        "",
        "[power.sources]",
    ]
    for net, net_points in points.items():
        lines.append(f"{net} = [")
        lines.extend(f'    ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in net_points)
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--write", metavar="TOML", help="write the sources to this file")
    parser.add_argument("--check", metavar="TOML", help="fail unless this file holds the same sources")
    args = parser.parse_args()

    points = sources(straps(args.def_file))
    text = toml(points)
    for net, net_points in points.items():
        print(f"power_sources: {net} {len(net_points)} feed points")
    if args.write:
        open(args.write, "w").write(text)
    if args.check:
        try:
            committed = open(args.check).read()
        except OSError as error:
            print(f"power_sources: FAIL {error}")
            return 1
        if committed != text:
            print(f"power_sources: FAIL {args.check} differs from the grid of {args.def_file}")
            return 1
        print(f"power_sources: PASS {args.check} matches the grid")
    if not (args.write or args.check):
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
