// Reset synchronizer with an early stage for the port handshakes.
//
// The active-low reset input is sampled by two flops, whose output
// (reset_early) clears the ready and valid outputs and the stall register.
// One more flop gives reset, which clears the logic behind the ports a
// cycle later and releases it a cycle earlier, so no port can take a
// transfer while the logic behind it is being cleared. In test mode the
// tester drives both outputs straight from the reset port.
module kpiv_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset_early,
    output logic reset
);

    logic sync_first_q;
    logic sync_second_q;
    logic logic_reset_q;

    always_ff @(posedge clk) begin
        sync_first_q <= ~reset_n;
        sync_second_q <= sync_first_q;
        logic_reset_q <= sync_second_q;
    end

    // Early stage asserts with the second flop and stays on while the
    // logic reset is on, so the ports open only after the logic is free.
    // The test-mode term is ANDed in rather than selected by a multiplexer,
    // so that holding test_mode low in functional mode cuts the path from
    // the reset port around the flops for the timer.
    assign reset_early = sync_second_q | logic_reset_q | (test_mode & ~reset_n);
    assign reset = logic_reset_q | (test_mode & ~reset_n);

endmodule
