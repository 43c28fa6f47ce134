#!/usr/bin/env python3
"""Runs a unit bench on a copy of its RTL with one planted fault, for every fault; every run must fail."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FAULT_DIR = "build/unit/faults"

CHANNEL = "rtl/kpiv_resampler_channel.sv"
FIELD = "rtl/kpiv_resampler_field.sv"
CACHE = "rtl/kpiv_field_cache.sv"

# Clock gate enables of the resampler, each tied open and tied closed
GATE_ENABLES = [
    (CHANNEL, "assign entry_load = reset | push & (write_pointer_q == POINTER_BITS'(entry));"),
    (CHANNEL, "assign address_load = reset | bank_read[bank];"),
    (CHANNEL, "assign tag_load = reset | tag_valid[stage];"),
    (CHANNEL, "assign capture_load = reset | fetched_q[bank];"),
    (CHANNEL, "assign first_load = reset | read_valid_q[2] & read_q[2].take_0;"),
    (CHANNEL, "assign second_load = reset | read_valid_q[2] & read_q[2].take_1;"),
    (CHANNEL, "assign line_load = reset | tap_valid_q;"),
    (CHANNEL, "assign base_load = reset | line_valid_q;"),
    (CHANNEL, "assign assembly_load = reset | base_valid_q;"),
    (CHANNEL, "assign head_load = reset | head_free & (tail_valid_q | word_in);"),
    (CHANNEL, "assign tail_load = reset | word_in & (tail_valid_q | ~head_free);"),
    (CHANNEL, "assign progress_load = reset | restart | word_out;"),
    (FIELD, "assign scan_load = reset | scan_start | scan_q & advance;"),
    (FIELD, "assign s1_load = reset | advance & scan_q;"),
    (FIELD, "assign s2_load = reset | advance & s1_valid_q;"),
    (FIELD, "assign s3_load = reset | advance & s2_valid_q;"),
    (FIELD, "assign s4_load = reset | advance & s3_valid_q;"),
    (FIELD, "assign s5_load = reset | advance & s4_valid_q;"),
    (CACHE, "assign range_load = reset | fill_start;"),
    (CACHE, "assign walk_load = reset | fill_start | granted;"),
    (CACHE, "assign node_load = reset | shift & (row < 4) | store & (pending_y_q[1] == 3'(row)) & "
            "(pending_x_q[1] == 3'(column));"),
]

# Bench, its file list, the RTL file, the line as it stands and as planted
FAULTS = [
    ("array", "tests/unit/array_tb.f", "rtl/kpiv_corr_array.sv",
     "assign plane_full = ((drain_load & (drain_sweep == 3'd0)) | first_pending_q) & (planes_held >= 6'd3);",
     "assign plane_full = 1'b0;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv",
     "remainder_q <= {1'b0, magnitude, 5'd0} + {3'd0, denominator_q};",
     "remainder_q <= {1'b0, magnitude, 5'd0};"),
    ("control", "tests/unit/control_tb.f", "rtl/kpiv_sequencer.sv",
     "assign region_in_stream = out_busy & (out_region_q == dst_region_q);",
     "assign region_in_stream = 1'b0;"),
    ("resampler", "tests/unit/resampler.f", "rtl/kpiv_resampler_channel.sv",
     "base_q <= {line_0_q, 5'd0} + 18'd512;",
     "base_q <= {line_0_q, 5'd0};"),
    # Tile bank reads: a read in every issue slot, and both banks for every sample
    ("resampler", "tests/unit/resampler.f", CHANNEL,
     "assign bank_read[bank] = issue & row_used[bank] & ~(held_q[bank] & (read_addr[bank] == bank_addr_q[bank]));",
     "assign bank_read[bank] = issue & row_used[bank];"),
    ("resampler", "tests/unit/resampler.f", CHANNEL,
     "assign row_used = {head.row_0[0] | both_rows, ~head.row_0[0] | both_rows};",
     "assign row_used = 2'b11;"),
    # Channel A's queue takes a fifth sample, a mutant that the top-level bench misses
    ("resampler", "tests/unit/resampler.f", CHANNEL,
     "assign in_ready = count_q < DEPTH[POINTER_BITS:0];",
     "assign in_ready = count_q < ((DEPTH == 4) ? 5 : DEPTH);"),
] + [("resampler", "tests/unit/resampler.f", source, line, "%s = 1'b%d;" % (line.split(" = ")[0], value))
     for source, line in GATE_ENABLES for value in (1, 0)]


def plant(bench, file_list, source, original, planted):
    folder = os.path.join(FAULT_DIR, bench)
    os.makedirs(folder, exist_ok=True)
    with open(source) as handle:
        text = handle.read()
    if text.count(original) != 1:
        sys.exit("plant_faults: the line to change is not found exactly once in %s" % source)
    copy = os.path.join(folder, os.path.basename(source))
    with open(copy, "w") as handle:
        handle.write(text.replace(original, planted))

    # The file list with the copy in place of the RTL file
    with open(file_list) as handle:
        lines = handle.read().splitlines()
    if lines.count(source) != 1:
        sys.exit("plant_faults: %s is not listed exactly once in %s" % (source, file_list))
    copy_list = os.path.join(folder, os.path.basename(file_list))
    with open(copy_list, "w") as handle:
        handle.write("\n".join(copy if line == source else line for line in lines) + "\n")
    return folder, copy_list


def main():
    os.chdir(ROOT)
    missed = 0
    # Benches named on the command line, or every bench
    chosen = sys.argv[1:]
    for bench, file_list, source, original, planted in FAULTS:
        if chosen and bench not in chosen:
            continue
        folder, copy_list = plant(bench, file_list, source, original, planted)
        run = subprocess.run(["make", "--no-print-directory", "unit", "UNIT_BENCHES=" + bench,
                              "UNIT_DIR=" + folder, "UNIT_LIST_%s=%s" % (bench, copy_list)],
                             capture_output=True, text=True)
        result = run.stdout.strip()
        caught = run.returncode != 0 and result == "unit %s: FAIL (see %s/%s.log)" % (bench, folder, bench)
        print("fault %s in %s, %s: %s, %s" % (bench, source, planted, result or run.stderr.strip(),
                                               "caught" if caught else "NOT CAUGHT"))
        missed += not caught
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
