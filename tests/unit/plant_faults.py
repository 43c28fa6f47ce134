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

# Clock gate enables, each tied open and tied closed: bench, file list, RTL
# file and the enable's line
BACK_ENABLES = [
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

CHANNEL = "rtl/kpiv_resampler_channel.sv"
FIELD = "rtl/kpiv_resampler_field.sv"
CACHE = "rtl/kpiv_field_cache.sv"

# Clock gate enables of the resampler, each tied open and tied closed: the
# RTL file and the enable's line
RESAMPLER_ENABLES = [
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

# Every gate enable above tied open and tied closed
def tied(prefix, bench, file_list, source, line):
    name = "%s-%s" % (prefix, line.split(" = ")[0].split()[-1].replace("[", "").replace("]", ""))
    return [("%s-%s" % (name, level), bench, file_list, source, line, "%s = %s;" % (line.split(" = ")[0], value))
            for level, value in (("high", "'1"), ("low", "'0"))]


GATE_FAULTS = []
for bench, file_list, source, line in BACK_ENABLES:
    GATE_FAULTS += tied(bench + "-" + os.path.basename(source)[5:-3], bench, file_list, source, line)
for source, line in RESAMPLER_ENABLES:
    GATE_FAULTS += tied("resampler-" + os.path.basename(source)[5:-3], "resampler", "tests/unit/resampler.f", source, line)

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
    # Tile bank reads: a read in every issue slot, and both banks for every sample
    ("resampler-reads-every-slot", "resampler", "tests/unit/resampler.f", CHANNEL,
     "assign bank_read[bank] = issue & row_used[bank] & ~(held_q[bank] & (read_addr[bank] == bank_addr_q[bank]));",
     "assign bank_read[bank] = issue & row_used[bank];"),
    ("resampler-reads-both-banks", "resampler", "tests/unit/resampler.f", CHANNEL,
     "assign row_used = {head.row_0[0] | both_rows, ~head.row_0[0] | both_rows};",
     "assign row_used = 2'b11;"),
    # Channel A's queue takes a fifth sample, a mutant that the top-level bench misses
    ("resampler-queue-fifth", "resampler", "tests/unit/resampler.f", CHANNEL,
     "assign in_ready = count_q < DEPTH[POINTER_BITS:0];",
     "assign in_ready = count_q < ((DEPTH == 4) ? 5 : DEPTH);"),
] + GATE_FAULTS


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
    count = len([fault for fault in FAULTS if not only or fault[0] in only])
    print("plant_faults: %d of %d faults caught" % (count - missed, count))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
