// Predictor grid cell of a tile coordinate, held at the outer nodes
module kpiv_resampler_cell (
    input  logic signed [7:0] pixel,
    output logic [2:0]        low,
    output logic [2:0]        high,
    output logic [2:0]        weight
);

    logic [5:0] offset;

    // Clamp to 8..56, less 8
    always_comb begin
        if (pixel < 8'sd8) begin
            offset = 6'd0;
        end else if (pixel > 8'sd56) begin
            offset = 6'd48;
        end else begin
            offset = pixel[5:0] - 6'd8;
        end
    end

    assign low = offset[5:3];
    assign weight = offset[2:0];
    assign high = (offset[5:3] == 3'd6) ? 3'd6 : offset[5:3] + 3'd1;

endmodule
