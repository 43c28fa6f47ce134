// Stall register: freezes the array side for one cycle per cycle of any cause
module kpiv_stall (
    input  logic       clk,
    input  logic       reset_early,
    input  logic       need_valid,
    input  logic [5:0] need_window,
    input  logic [4:0] need_rows_a,
    input  logic [4:0] need_rows_b,
    input  logic [5:0] res_window,
    input  logic [4:0] res_rows_a,
    input  logic [4:0] res_rows_b,
    input  logic       plane_full,
    input  logic       vec_valid,
    input  logic       vec_ready,
    output logic       stall_q,
    output logic       stall_resampler,
    output logic       stall_plane,
    output logic       stall_output
);

    logic rows_missing;
    logic resampler_behind;
    logic output_blocked;

    assign rows_missing = (res_rows_a < need_rows_a) | (res_rows_b < need_rows_b);
    assign resampler_behind = need_valid & ((need_window > res_window) | ((need_window == res_window) & rows_missing));
    assign output_blocked = vec_valid & ~vec_ready;

    always_ff @(posedge clk) begin
        if (reset_early) begin
            stall_q <= 1'b0;
            stall_resampler <= 1'b0;
            stall_plane <= 1'b0;
            stall_output <= 1'b0;
        end else begin
            stall_q <= resampler_behind | plane_full | output_blocked;
            stall_resampler <= resampler_behind;
            stall_plane <= plane_full;
            stall_output <= output_blocked;
        end
    end

endmodule
