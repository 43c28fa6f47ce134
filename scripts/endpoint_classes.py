#!/usr/bin/env python3
"""Group setup endpoints by path class, from scripts/endpoint_classes.tcl.

    python3 scripts/endpoint_classes.py REPORT [--period 6.25] [--near 0.3]

Prints, per class, the endpoints under the margin, the failing ones and the
worst slack with its path, and ends with "classes: done".
"""
import argparse
import re
import sys

SRAM = r"(g_bank\\?\[\d\\?\]\.u_sram|u_field_sram|u_plane_sram|u_window_[ab])\.u_macro/"

# First match wins
CLASSES = [
    ("sram_read", "SRAM read to capture register and bcast_word_q (edge 1)",
     lambda s, e, sc, ec: re.match(SRAM, s) and not re.match(SRAM, e)),
    ("reg_to_sram", "register to SRAM input",
     lambda s, e, sc, ec: re.match(SRAM, e)),
    ("edge4", "broadcast edge 4 to product_q",
     lambda s, e, sc, ec: "product_q" in e),
    ("bcast_23", "broadcast edges 2 and 3",
     lambda s, e, sc, ec: re.search(r"bcast_(pixel|leg)_q", e)),
    ("stall", "stall_q to the lane clock gates",
     lambda s, e, sc, ec: "stall_q" in s),
    ("vec_ready", "vec_ready to stall_q",
     lambda s, e, sc, ec: s == "vec_ready"),
    ("dma_inputs", "DMA inputs",
     lambda s, e, sc, ec: s.startswith("dma_")),
    ("stream_outputs", "stream outputs and dma_ready",
     lambda s, e, sc, ec: e.startswith(("vec_", "irq", "dma_"))),
    ("axi_inputs", "AXI inputs",
     lambda s, e, sc, ec: s.startswith("s_axi_")),
    ("axi_outputs", "AXI outputs",
     lambda s, e, sc, ec: e.startswith("s_axi_")),
    ("ports_other", "other ports",
     lambda s, e, sc, ec: "/" not in s or "/" not in e),
    ("crossing", "clk and axi_clk crossings",
     lambda s, e, sc, ec: sc != ec),
    ("axi_clk", "axi_clk register paths",
     lambda s, e, sc, ec: ec == "axi_clk"),
    ("peak_plane", "plane buffer and the peak unit",
     lambda s, e, sc, ec: e.startswith("u_peak.")),
    ("rest", "the rest", lambda s, e, sc, ec: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--near", type=float, default=0.3)
    args = parser.parse_args()
    rows = {name: [] for name, _, _ in CLASSES}
    total = None
    for line in open(args.report):
        if line.startswith("end "):
            fields = line.split()
            if len(fields) != 6:
                sys.exit("classes: unparsed line: %s" % line.rstrip())
            _, start, end, start_clock, end_clock, slack = fields
            for name, _, test in CLASSES:
                if test(start, end, start_clock, end_clock):
                    rows[name].append((float(slack), start, end))
                    break
        elif line.startswith("classes: "):
            total = int(line.split()[1])
    if total is None:
        sys.exit("classes: the report has no closing line")
    if total != sum(len(r) for r in rows.values()):
        sys.exit("classes: %d endpoints listed, %d read" % (total, sum(len(r) for r in rows.values())))
    print("%-15s %6s %6s %6s  %s" % ("class", "near", "fail", "worst", "worst path"))
    for name, label, _ in CLASSES:
        ends = sorted(rows[name])
        failing = sum(1 for slack, _, _ in ends if slack < 0)
        near = sum(1 for slack, _, _ in ends if slack < args.near)
        worst = "%+.3f" % ends[0][0] if ends else "-"
        path = "%s -> %s" % (ends[0][1], ends[0][2]) if ends else label
        print("%-15s %6d %6d %6s  %s" % (name, near, failing, worst, path))
    print("classes: done")


if __name__ == "__main__":
    main()
