// Round half up by a shift of 11 to 16 and saturate to 18 bits, or to 16 when narrow
module prc_round
    import prc_partition_pkg::*;
(
    input  logic signed [39:0] value,
    input  shift_t             shift,
    input  logic               narrow,
    output logic signed [17:0] result
);

    logic signed [28:0] shifted;
    logic               over;
    logic               under;

    // the start value of the sum already holds half an LSB, so rounding is a plain shift
    always_comb begin
        case (shift)
            SHIFT_11: shifted = 29'(value >>> 11);
            SHIFT_12: shifted = 29'(value >>> 12);
            SHIFT_14: shifted = 29'(value >>> 14);
            SHIFT_15: shifted = 29'(value >>> 15);
            default: shifted = 29'(value >>> 16);
        endcase
    end

    always_comb begin
        if (narrow) begin
            over = !shifted[28] && (shifted[27:15] != '0);
            under = shifted[28] && (shifted[27:15] != '1);
        end else begin
            over = !shifted[28] && (shifted[27:17] != '0);
            under = shifted[28] && (shifted[27:17] != '1);
        end
    end

    always_comb begin
        if (over) begin
            result = narrow ? 18'sd32767 : 18'sd131071;
        end else if (under) begin
            result = narrow ? -18'sd32768 : -18'sd131072;
        end else begin
            result = shifted[17:0];
        end
    end

endmodule
