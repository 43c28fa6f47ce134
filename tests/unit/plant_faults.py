#!/usr/bin/env python3
"""Runs each unit bench once on a copy of its RTL with one planted fault; every bench must fail."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FAULT_DIR = "build/unit/faults"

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
]

# Clock gate enables, each tied open and tied closed: bench, file list, RTL
# file and the enable's line
GATE_ENABLES = [
    ("backend", "tests/unit/backend.f", "rtl/kpiv_validator.sv", "assign run_load = running_q | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_validator.sv",
     "assign phase_0_load = (running_q & (phase_q == 2'd0)) | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_validator.sv",
     "assign phase_1_load = (running_q & (phase_q == 2'd1)) | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_validator.sv",
     "assign phase_2_load = (running_q & (phase_q == 2'd2)) | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_validator.sv",
     "assign phase_3_load = (running_q & (phase_q == 2'd3)) | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_validator.sv",
     "assign result_load = ((phase_q == 2'd0) & active_q[2]) | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv", "assign plane_load = return_first_q | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv", "assign scan_load = plane_start | scan_landing | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv",
     "assign read_load = plane_start | (state_q == SCAN_DRAIN) | plane_granted | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv", "assign log_load = log_start | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv",
     "assign entry_load = ({5{log_valid_q}} & (5'd1 << log_tag_q)) | {5{reset}};"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv", "assign fit_load = (state_q == FIT_TERMS) | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv",
     "assign divide_load = (state_q == DIVIDE_SETUP) | (state_q == DIVIDE) | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv", "assign predictor_load = plane_start | fm_rvalid | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv", "assign address_load = predictor_read | raw_write | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv", "assign word_load = raw_write | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_peak.sv",
     "assign window_load = pass_start | ((state_q == WRITE) & fm_gnt & ~last_window) | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_vector_out.sv", "assign queue_load = candidate_valid | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_vector_out.sv", "assign address_load = start | granted | reset;"),
    ("backend", "tests/unit/backend.f", "rtl/kpiv_field_arbiter.sv", "assign data_load = (|read_grant_q) | reset;"),
    ("gates_control", "tests/unit/gates_control_tb.f", "rtl/kpiv_dma_port.sv", "assign beat_load = beat_take | reset;"),
    ("gates_control", "tests/unit/gates_control_tb.f", "rtl/kpiv_dma_port.sv",
     "assign count_load = (beat_take & (dma_last | (beat_count_q != PAIR_BEATS))) | reset;"),
    ("gates_control", "tests/unit/gates_control_tb.f", "rtl/kpiv_axi_regs.sv", "assign count_load[0] = pair_done | reset;"),
    ("gates_control", "tests/unit/gates_control_tb.f", "rtl/kpiv_axi_regs.sv", "assign count_load[1] = dma_error | reset;"),
    ("gates_control", "tests/unit/gates_control_tb.f", "rtl/kpiv_axi_regs.sv", "assign count_load[2] = outlier | reset;"),
    ("gates_control", "tests/unit/gates_control_tb.f", "rtl/kpiv_axi_regs.sv",
     "assign count_load[3] = stall_resampler | reset;"),
    ("gates_control", "tests/unit/gates_control_tb.f", "rtl/kpiv_axi_regs.sv", "assign count_load[4] = stall_plane | reset;"),
    ("gates_control", "tests/unit/gates_control_tb.f", "rtl/kpiv_axi_regs.sv", "assign count_load[5] = stall_output | reset;"),
    ("gates_control", "tests/unit/gates_control_tb.f", "rtl/kpiv_axi_regs.sv", "assign read_load = read_ready_q | axi_reset;"),
]

for bench, file_list, source, line in GATE_ENABLES:
    for value in ("'1", "'0"):
        FAULTS.append((bench, file_list, source, line, line.split(" = ")[0] + " = " + value + ";"))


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
    selected = [fault for fault in FAULTS if all(word in " ".join(fault) for word in sys.argv[1:])]
    for bench, file_list, source, original, planted in selected:
        folder, copy_list = plant(bench, file_list, source, original, planted)
        run = subprocess.run(["make", "--no-print-directory", "unit", "UNIT_BENCHES=" + bench,
                              "UNIT_DIR=" + folder, "UNIT_LIST_%s=%s" % (bench, copy_list)],
                             capture_output=True, text=True)
        result = run.stdout.strip()
        caught = run.returncode != 0 and result == "unit %s: FAIL (see %s/%s.log)" % (bench, folder, bench)
        print("fault %s in %s, %s: %s, %s" % (bench, source, planted, result or run.stderr.strip(),
                                               "caught" if caught else "NOT CAUGHT"))
        missed += not caught
    print("plant_faults: %d of %d faults caught" % (len(selected) - missed, len(selected)))
    sys.exit(1 if missed or not selected else 0)


if __name__ == "__main__":
    main()
