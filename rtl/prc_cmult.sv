// Complex multiplier with accumulator and rounding. Operands are 18-bit complex values, either of which
// may be conjugated; the four real products are formed from thirds of the second operand so that
// each stage fits the cycle, and the product reaches the accumulator 3 cycles after the operand registers.
// The rounding stage shifts and saturates a finished sum and writes it to its destination and to the
// result register that the operand selects take as a bypass.
module prc_cmult
    import prc_partition_pkg::*;
(
    input  logic                clk,
    input  logic                reset,

    // operand registers' next values, from the final select
    input  logic signed [17:0]  operand_a_re,
    input  logic signed [17:0]  operand_a_im,
    input  logic signed [17:0]  operand_b_re,
    input  logic signed [17:0]  operand_b_im,
    input  stage_t              operand_stage,

    // start values of an accumulation
    output logic [3:0]          init_index,
    input  logic signed [17:0]  init_work_re,
    input  logic signed [17:0]  init_work_im,
    input  logic [16:0]         loading,

    // product of a Newton step, for the reciprocal square root
    output logic                newton_valid,
    output logic signed [36:0]  newton_product,

    // rounded result, written where its destination says
    output logic                write_valid,
    output dest_t               write_dest,
    output logic [4:0]          write_index,
    output logic signed [17:0]  write_re,
    output logic signed [17:0]  write_im,

    // result register, for the bypasses and the group exponent
    output logic signed [17:0]  result_re,
    output logic signed [17:0]  result_im,
    output tag_t                result_tag,
    output logic                result_channel
);

    logic signed [17:0] a_re;
    logic signed [17:0] a_im;
    logic signed [17:0] b_re;
    logic signed [17:0] b_im;
    stage_t             stage_m1;

    // partial products of the first operand with each 6-bit third of the second
    logic signed [23:0] rr_part [3];
    logic signed [23:0] ii_part [3];
    logic signed [23:0] ri_part [3];
    logic signed [23:0] ir_part [3];
    stage_t             stage_m2;

    logic signed [35:0] rr;
    logic signed [35:0] ii;
    logic signed [35:0] ri;
    logic signed [35:0] ir;
    logic signed [36:0] product_re_next;
    logic signed [36:0] product_im_next;
    logic signed [39:0] init_re_next;
    logic signed [39:0] init_im_next;
    logic signed [36:0] product_re;
    logic signed [36:0] product_im;
    logic signed [39:0] init_re;
    logic signed [39:0] init_im;
    stage_t             stage_acc;

    logic signed [39:0] base_re;
    logic signed [39:0] base_im;
    logic signed [39:0] term_re;
    logic signed [39:0] term_im;
    logic signed [39:0] acc_re;
    logic signed [39:0] acc_im;
    stage_t             stage_wb;

    logic signed [17:0] rounded_re;
    logic signed [17:0] rounded_im;
    logic               result_fresh;
    logic               result_weight;
    logic [4:0]         result_index;

    // operand registers
    always_ff @(posedge clk) begin
        a_re <= operand_a_re;
        a_im <= operand_a_im;
        b_re <= operand_b_re;
        b_im <= operand_b_im;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_m1 <= '0;
        end else begin
            stage_m1 <= operand_stage;
        end
    end

    // partial products: the second operand in thirds, the upper one signed and the others unsigned
    always_ff @(posedge clk) begin
        rr_part[0] <= 24'(a_re * $signed({1'b0, b_re[5:0]}));
        rr_part[1] <= 24'(a_re * $signed({1'b0, b_re[11:6]}));
        rr_part[2] <= 24'(a_re * $signed(b_re[17:12]));
        ii_part[0] <= 24'(a_im * $signed({1'b0, b_im[5:0]}));
        ii_part[1] <= 24'(a_im * $signed({1'b0, b_im[11:6]}));
        ii_part[2] <= 24'(a_im * $signed(b_im[17:12]));
        ri_part[0] <= 24'(a_re * $signed({1'b0, b_im[5:0]}));
        ri_part[1] <= 24'(a_re * $signed({1'b0, b_im[11:6]}));
        ri_part[2] <= 24'(a_re * $signed(b_im[17:12]));
        ir_part[0] <= 24'(a_im * $signed({1'b0, b_re[5:0]}));
        ir_part[1] <= 24'(a_im * $signed({1'b0, b_re[11:6]}));
        ir_part[2] <= 24'(a_im * $signed(b_re[17:12]));
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_m2 <= '0;
        end else begin
            stage_m2 <= stage_m1;
        end
    end

    // complex product; conjugating a negates its imaginary part
    assign rr = (36'(rr_part[2]) <<< 12) + (36'(rr_part[1]) <<< 6) + 36'(rr_part[0]);
    assign ii = (36'(ii_part[2]) <<< 12) + (36'(ii_part[1]) <<< 6) + 36'(ii_part[0]);
    assign ri = (36'(ri_part[2]) <<< 12) + (36'(ri_part[1]) <<< 6) + 36'(ri_part[0]);
    assign ir = (36'(ir_part[2]) <<< 12) + (36'(ir_part[1]) <<< 6) + 36'(ir_part[0]);

    always_comb begin
        if (stage_m2.a_conjugate ^ stage_m2.b_conjugate) begin
            product_re_next = 37'(rr) + 37'(ii);
        end else begin
            product_re_next = 37'(rr) - 37'(ii);
        end
        case ({stage_m2.b_conjugate, stage_m2.a_conjugate})
            2'b00: product_im_next = 37'(ri) + 37'(ir);
            2'b01: product_im_next = 37'(ri) - 37'(ir);
            2'b10: product_im_next = 37'(ir) - 37'(ri);
            default: product_im_next = -37'(ri) - 37'(ir);
        endcase
    end

    // start value: half an LSB of the rounding, the scaled loading, or a work register shifted by 16
    assign init_index = stage_m2.init_index;

    always_comb begin
        case (stage_m2.init)
            INIT_LOADING: begin
                init_re_next = (40'(loading) <<< 14) + 40'sd8192;
                init_im_next = 40'sd8192;
            end
            INIT_WORK: begin
                init_re_next = (40'(init_work_re) <<< 16) + 40'sd32768;
                init_im_next = (40'(init_work_im) <<< 16) + 40'sd32768;
            end
            default: begin
                case (stage_m2.shift)
                    SHIFT_11: init_re_next = 40'sd1024;
                    SHIFT_12: init_re_next = 40'sd2048;
                    SHIFT_14: init_re_next = 40'sd8192;
                    SHIFT_15: init_re_next = 40'sd16384;
                    default: init_re_next = 40'sd32768;
                endcase
                init_im_next = init_re_next;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        product_re <= product_re_next;
        product_im <= product_im_next;
    end

    always_ff @(posedge clk) begin
        if (stage_m2.first) begin
            init_re <= init_re_next;
            init_im <= init_im_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_acc <= '0;
        end else begin
            stage_acc <= stage_m2;
        end
    end

    assign newton_valid = stage_acc.newton;
    assign newton_product = product_re;

    // accumulator
    assign base_re = stage_acc.first ? init_re : acc_re;
    assign base_im = stage_acc.first ? init_im : acc_im;
    assign term_re = stage_acc.negate ? -40'(product_re) : 40'(product_re);
    assign term_im = stage_acc.negate ? -40'(product_im) : 40'(product_im);

    always_ff @(posedge clk) begin
        if (stage_acc.valid) begin
            acc_re <= base_re + term_re;
            acc_im <= base_im + term_im;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_wb <= '0;
        end else begin
            stage_wb <= stage_acc;
        end
    end

    // rounding and saturation of a finished sum
    prc_round u_round_re (
        .value  (acc_re),
        .shift  (stage_wb.shift),
        .narrow (stage_wb.narrow),
        .result (rounded_re)
    );

    prc_round u_round_im (
        .value  (acc_im),
        .shift  (stage_wb.shift),
        .narrow (stage_wb.narrow),
        .result (rounded_im)
    );

    assign write_valid = stage_wb.valid & stage_wb.last;
    assign write_dest = stage_wb.dest;
    assign write_index = stage_wb.dest_index;
    assign write_re = rounded_re;
    assign write_im = rounded_im;

    // result register; the tag is valid only in the cycle after the write, when the register file
    // does not yet show the value to the pre-select
    always_ff @(posedge clk) begin
        if (write_valid) begin
            result_re <= rounded_re;
            result_im <= rounded_im;
            result_weight <= write_dest == DEST_WEIGHT;
            result_index <= write_index;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            result_fresh <= 1'b0;
            result_channel <= 1'b0;
        end else begin
            result_fresh <= write_valid & ((write_dest == DEST_WORK) | (write_dest == DEST_WEIGHT));
            result_channel <= write_valid & (write_dest == DEST_CHANNEL);
        end
    end

    assign result_tag.valid = result_fresh;
    assign result_tag.weight = result_weight;
    assign result_tag.index = result_index;

endmodule
