#!/usr/bin/env python3
"""Mutants of release 2.2's new register logic against the patched bench."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

# Each mutant replaces one exact statement of the patched register block
MUTANTS = [
    ("write copy stuck at 0",
     "write_bit3_q <= s_axi_wdata[3];", "write_bit3_q <= 1'b0;"),
    ("enable bit 3 written from bit 0",
     "irq_enable_q <= {write_bit3_q, write_low_q};", "irq_enable_q <= {write_low_q[0], write_low_q};"),
    ("enable bit 3 kept through the AXI reset",
     "irq_enable_q <= 4'b0000;", "irq_enable_q <= {irq_enable_q[3], 3'b000};"),
    ("clear toggle never flips",
     "outlier_clear_toggle_q <= outlier_clear_toggle_q ^ write_bit3_q;", "outlier_clear_toggle_q <= outlier_clear_toggle_q;"),
    ("clear toggle kept through the AXI reset",
     "outlier_clear_toggle_q <= 1'b0;", "outlier_clear_toggle_q <= outlier_clear_toggle_q;"),
    ("seen copy kept through the AXI reset",
     "toggle_seen_q <= 4'b0000;", "toggle_seen_q <= {toggle_seen_q[3], 3'b000};"),
    ("status never set",
     "outlier_q <= outlier | (outlier_q & ~outlier_clear);", "outlier_q <= outlier_q & ~outlier_clear;"),
    ("status never cleared",
     "outlier_q <= outlier | (outlier_q & ~outlier_clear);", "outlier_q <= outlier | outlier_q;"),
    ("status cleared by the DMA_ERROR event",
     "outlier_q <= outlier | (outlier_q & ~outlier_clear);", "outlier_q <= outlier | (outlier_q & ~toggle_event[2]);"),
    ("clear wins over a set at the same edge",
     "outlier_q <= outlier | (outlier_q & ~outlier_clear);", "outlier_q <= (outlier | outlier_q) & ~outlier_clear;"),
    ("status kept through the core reset",
     "outlier_q <= 1'b0;", "outlier_q <= outlier_q;"),
    ("irq leaves bit 3 out",
     "irq_q <= |(irq_status & irq_enable_q);", "irq_q <= |(irq_status[2:0] & irq_enable_q[2:0]);"),
    ("irq takes bit 3 without its enable",
     "irq_q <= |(irq_status & irq_enable_q);", "irq_q <= |(irq_status & irq_enable_q) | outlier_q;"),
    ("IRQ_STATUS reads bit 3 as 0",
     "read_word = {28'd0, irq_status};", "read_word = {29'd0, irq_status[2:0]};"),
    ("IRQ_ENABLE reads bit 3 as 0",
     "read_word = {28'd0, irq_enable_q};", "read_word = {29'd0, irq_enable_q[2:0]};"),
]

SELECT = """
    int mutant = 0;
    initial begin
        if (!$value$plusargs("mutant=%d", mutant)) mutant = 0;
    end
"""


# Statements with mutants become an if chain on the plusarg; the read
# word's case items, which are one statement each, likewise
def instrument(source):
    text = source
    groups = {}
    for number, (name, original, mutated) in enumerate(MUTANTS, start=1):
        groups.setdefault(original, []).append((number, mutated))
    for original, mutants in groups.items():
        count = text.count(original)
        if count != 1:
            sys.exit(f"eco_mutants: '{original}' found {count} times in the register block")
        chain = " else ".join(f"if (mutant == {number}) {mutated}" for number, mutated in mutants)
        text = text.replace(original, f"begin {chain} else {original} end", 1)
    header = re.search(r"module kpiv_axi_regs \([^;]*\);", text, re.S)
    if not header:
        sys.exit("eco_mutants: no module header in the register block")
    return text[:header.end()] + SELECT + text[header.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design_eco.json")
    parser.add_argument("--out", default="build/eco/mutants")
    parser.add_argument("--tests", default="outlier_irq,regs,resets")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.load(open(args.design))
    out = pathlib.Path(args.out)
    (out / "rtl").mkdir(parents=True, exist_ok=True)
    files = []
    for name in design["files"]:
        path = pathlib.Path(name)
        if path.name == "kpiv_axi_regs.sv":
            copy = out / "rtl" / path.name
            copy.write_text(instrument(path.read_text()))
            files.append(str(copy))
        else:
            files.append(name)
    if not any(f.startswith(str(out)) for f in files):
        sys.exit("eco_mutants: the design names no kpiv_axi_regs.sv")

    sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = ["tb/models/sg13g2_slgcp_1.v"] + [f"{sram}/{m}.v" for m in (
        "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist")]
    command = ("verilator --binary --timing --assert -Wno-fatal -j 4 -DFUNCTIONAL --top-module kpiv_tb "
               f"--Mdir {out}/obj -o ../Vkpiv_tb " + " ".join(models + files + design["bench"]["files"]))
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"eco_mutants: the bench did not build, see {out}/build.log")

    period = design["clocks"][0]["period_ns"]
    tests = args.tests.split(",")

    def run(mutant, test):
        log = out / f"m{mutant}_{test}.log"
        try:
            result = subprocess.run([str(out / "Vkpiv_tb"), f"+test={test}", f"+mutant={mutant}", f"+period_ns={period}"],
                                    stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return "hang"
        lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
        last = lines[-1] if lines else ""
        return "pass" if result.returncode == 0 and last == "BENCH PASS" else "fail"

    status = 0
    for test in tests:
        verdict = run(0, test)
        print(f"mutants: no mutant, +test={test}: {verdict}")
        if verdict != "pass":
            status = 1
    if status:
        sys.exit("eco_mutants: FAIL, the bench does not pass without a mutant")

    caught = 0
    for number, (name, _, _) in enumerate(MUTANTS, start=1):
        start = time.time()
        catchers = [test for test in tests if run(number, test) != "pass"]
        if catchers:
            caught += 1
        print(f"mutant {number:2d} {name}: {'caught by ' + ','.join(catchers) if catchers else 'SURVIVED'} "
              f"({time.time() - start:.0f} s)")
    print(f"mutants: {caught} of {len(MUTANTS)} caught")
    if caught < len(MUTANTS):
        print("eco_mutants: FAIL, a mutant survived")
        sys.exit(1)
    print("eco_mutants: PASS")


if __name__ == "__main__":
    main()
