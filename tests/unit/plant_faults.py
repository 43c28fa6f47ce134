#!/usr/bin/env python3
"""Runs each unit bench once on a copy of its RTL with one planted fault; every bench must fail."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FAULT_DIR = "build/unit/faults"

# Lane group enables of the window feed, each tied high and tied low, and
# each reset value cleared
FEED = "rtl/kpiv_window_feed.sv"
LANE_ENABLES = [
    ("compute", "assign compute_next = cur_real_q & (phase_q >= COMPUTE_FROM || cur_y_q != 4'd0) | "
                "last_row_done_q & (phase_q <= COMPUTE_LAST);"),
    ("shadow", "assign shadow_next = (phase_q >= SHADOW_FROM) ? next_active_q : cur_real_q & (phase_q <= SHADOW_LAST);"),
    ("drain", "assign drain_next = drain_load_next | drain_load | drain_running;"),
]
LANE_FAULTS = [("array-%s-%s" % (group, level), "array", "tests/unit/array_tb.f", FEED, line,
                line.split(" = ")[0] + " = 1'b%d;" % value)
               for group, line in LANE_ENABLES for level, value in (("high", 1), ("low", 0))]
LANE_FAULTS += [("array-%s-reset" % group, "array", "tests/unit/array_tb.f", FEED,
                 "%s_enable_q <= '1;" % group, "%s_enable_q <= '0;" % group)
                for group, _ in LANE_ENABLES]

# The feed's row gate tied high and low, and without reset
ROW_LOAD = "assign row_load = reset | row_end;"
LANE_FAULTS += [("array-row-%s" % level, "array", "tests/unit/array_tb.f", FEED, ROW_LOAD, planted)
                for level, planted in (("high", "assign row_load = 1'b1;"), ("low", "assign row_load = 1'b0;"),
                                       ("reset", "assign row_load = row_end;"))]

# Name, bench, its file list, the RTL file, the line as it stands and as planted
FAULTS = [
    ("array", "array", "tests/unit/array_tb.f", "rtl/kpiv_corr_array.sv",
     "assign plane_full = ((drain_load & (drain_sweep == 3'd0)) | first_pending_q) & (planes_held >= 6'd3);",
     "assign plane_full = 1'b0;"),
    ("array-planes-held", "array", "tests/unit/array_tb.f", "rtl/kpiv_corr_array.sv",
     "assign planes_held = planes_done_q - planes_freed;",
     "assign planes_held = (planes_done_q - planes_freed) | 6'd1;"),
] + LANE_FAULTS + [
    ("backend", "backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv",
     "remainder_q <= {1'b0, magnitude, 5'd0} + {3'd0, denominator_q};",
     "remainder_q <= {1'b0, magnitude, 5'd0};"),
    ("control", "control", "tests/unit/control_tb.f", "rtl/kpiv_sequencer.sv",
     "assign region_in_stream = out_busy & (out_region_q == dst_region_q);",
     "assign region_in_stream = 1'b0;"),
    ("resampler", "resampler", "tests/unit/resampler.f", "rtl/kpiv_resampler_channel.sv",
     "base_q <= {line_0_q, 5'd0} + 18'd512;",
     "base_q <= {line_0_q, 5'd0};"),
]


def plant(name, file_list, source, original, planted):
    folder = os.path.join(FAULT_DIR, name)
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
    only = sys.argv[1:]
    unknown = set(only) - set(fault[0] for fault in FAULTS)
    if unknown:
        sys.exit("plant_faults: no fault named %s" % ", ".join(sorted(unknown)))
    for name, bench, file_list, source, original, planted in FAULTS:
        if only and name not in only:
            continue
        folder, copy_list = plant(name, file_list, source, original, planted)
        run = subprocess.run(["make", "--no-print-directory", "unit", "UNIT_BENCHES=" + bench,
                              "UNIT_DIR=" + folder, "UNIT_LIST_%s=%s" % (bench, copy_list)],
                             capture_output=True, text=True)
        result = run.stdout.strip()
        caught = run.returncode != 0 and result == "unit %s: FAIL (see %s/%s.log)" % (bench, folder, bench)
        print("fault %s in %s: %s, %s" % (name, source, result or run.stderr.strip(),
                                           "caught" if caught else "NOT CAUGHT"))
        missed += not caught
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
