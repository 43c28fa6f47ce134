// Tap pair of a sample position in 1/32 pixel, clamped to the tile
module kpiv_resampler_taps (
    input  logic signed [13:0] position,
    output logic [5:0]         tap_0,
    output logic [5:0]         tap_1,
    output logic [4:0]         fraction,
    output logic               straddle
);

    logic [8:0] whole;
    logic       below;
    logic       above;
    logic       last;

    assign whole = position[13:5];
    assign below = whole[8];
    assign above = ~whole[8] & (whole[7:6] != 2'd0);
    assign last = whole[5:0] == 6'd63;
    assign fraction = position[4:0];

    always_comb begin
        if (below) begin
            tap_0 = 6'd0;
            tap_1 = 6'd0;
        end else if (above) begin
            tap_0 = 6'd63;
            tap_1 = 6'd63;
        end else if (last) begin
            tap_0 = 6'd63;
            tap_1 = 6'd63;
        end else begin
            tap_0 = whole[5:0];
            tap_1 = whole[5:0] + 6'd1;
        end
    end

    // The second column lies in the next word, and its weight is not zero
    assign straddle = ~below & ~above & ~last & (whole[2:0] == 3'd7) & (fraction != 5'd0);

endmodule
