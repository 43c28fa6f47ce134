// Fraction table of the peak unit's logarithm: round(256 * log2(1 + m / 64))
module kpiv_log_rom (
    input  logic [5:0] mantissa,
    output logic [7:0] fraction
);

    always_comb begin
        case (mantissa)
            6'd0: fraction = 8'd0;
            6'd1: fraction = 8'd6;
            6'd2: fraction = 8'd11;
            6'd3: fraction = 8'd17;
            6'd4: fraction = 8'd22;
            6'd5: fraction = 8'd28;
            6'd6: fraction = 8'd33;
            6'd7: fraction = 8'd38;
            6'd8: fraction = 8'd44;
            6'd9: fraction = 8'd49;
            6'd10: fraction = 8'd54;
            6'd11: fraction = 8'd59;
            6'd12: fraction = 8'd63;
            6'd13: fraction = 8'd68;
            6'd14: fraction = 8'd73;
            6'd15: fraction = 8'd78;
            6'd16: fraction = 8'd82;
            6'd17: fraction = 8'd87;
            6'd18: fraction = 8'd92;
            6'd19: fraction = 8'd96;
            6'd20: fraction = 8'd100;
            6'd21: fraction = 8'd105;
            6'd22: fraction = 8'd109;
            6'd23: fraction = 8'd113;
            6'd24: fraction = 8'd118;
            6'd25: fraction = 8'd122;
            6'd26: fraction = 8'd126;
            6'd27: fraction = 8'd130;
            6'd28: fraction = 8'd134;
            6'd29: fraction = 8'd138;
            6'd30: fraction = 8'd142;
            6'd31: fraction = 8'd146;
            6'd32: fraction = 8'd150;
            6'd33: fraction = 8'd154;
            6'd34: fraction = 8'd157;
            6'd35: fraction = 8'd161;
            6'd36: fraction = 8'd165;
            6'd37: fraction = 8'd169;
            6'd38: fraction = 8'd172;
            6'd39: fraction = 8'd176;
            6'd40: fraction = 8'd179;
            6'd41: fraction = 8'd183;
            6'd42: fraction = 8'd186;
            6'd43: fraction = 8'd190;
            6'd44: fraction = 8'd193;
            6'd45: fraction = 8'd197;
            6'd46: fraction = 8'd200;
            6'd47: fraction = 8'd203;
            6'd48: fraction = 8'd207;
            6'd49: fraction = 8'd210;
            6'd50: fraction = 8'd213;
            6'd51: fraction = 8'd216;
            6'd52: fraction = 8'd220;
            6'd53: fraction = 8'd223;
            6'd54: fraction = 8'd226;
            6'd55: fraction = 8'd229;
            6'd56: fraction = 8'd232;
            6'd57: fraction = 8'd235;
            6'd58: fraction = 8'd238;
            6'd59: fraction = 8'd241;
            6'd60: fraction = 8'd244;
            6'd61: fraction = 8'd247;
            6'd62: fraction = 8'd250;
            6'd63: fraction = 8'd253;
        endcase
    end

endmodule
