// Operands of one multiplier: a registered pre-select of the stored sources, then a final select that
// takes a result written in the cycle before from any multiplier's result register or from the
// reciprocal square root, and on multiplier 0 the Newton operands
module prc_operand_select
    import prc_partition_pkg::*;
#(
    parameter int NUM_CMULT = 2,
    parameter bit NEWTON = 1'b0
) (
    input  logic               clk,
    input  logic               reset,

    // product from the schedule and the shared column address of the weights
    input  product_t           product,
    input  logic [2:0]         weight_antenna,

    // stored sources
    input  logic [127:0]       history [3],
    input  logic signed [17:0] channel_re [4],
    input  logic signed [17:0] channel_im [4],
    input  logic signed [17:0] weight_re [4],
    input  logic signed [17:0] weight_im [4],
    output logic [4:0]         work_a_index,
    output logic [4:0]         work_b_index,
    input  logic signed [17:0] work_a_re,
    input  logic signed [17:0] work_a_im,
    input  logic signed [17:0] work_b_re,
    input  logic signed [17:0] work_b_im,

    // bypasses
    input  logic signed [17:0] result_re [NUM_CMULT],
    input  logic signed [17:0] result_im [NUM_CMULT],
    input  tag_t               result_tag [NUM_CMULT],
    input  logic               reciprocal_valid,
    input  logic [1:0]         reciprocal_index,
    input  logic signed [17:0] reciprocal,

    // Newton step (multiplier 0)
    input  logic               newton_valid,
    input  logic signed [17:0] newton_x,
    input  logic signed [17:0] newton_c,

    // next values of the operand registers
    output logic signed [17:0] operand_a_re,
    output logic signed [17:0] operand_a_im,
    output logic signed [17:0] operand_b_re,
    output logic signed [17:0] operand_b_im,
    output stage_t             operand_stage
);

    logic signed [17:0] select_a_re;
    logic signed [17:0] select_a_im;
    logic signed [17:0] select_b_re;
    logic signed [17:0] select_b_im;
    tag_t               tag_a_next;
    tag_t               tag_b_next;

    logic signed [17:0] held_a_re;
    logic signed [17:0] held_a_im;
    logic signed [17:0] held_b_re;
    logic signed [17:0] held_b_im;
    tag_t               tag_a;
    tag_t               tag_b;
    stage_t             stage;

    logic [31:0]        sample;
    tag_t               reciprocal_tag;

    assign work_a_index = product.a_index;
    assign work_b_index = product.b_index;

    // pre-select: first operand
    always_comb begin
        case (product.a_source)
            SOURCE_CHANNEL: begin
                select_a_re = channel_re[product.a_index[1:0]];
                select_a_im = channel_im[product.a_index[1:0]];
            end
            SOURCE_WORK: begin
                select_a_re = work_a_re;
                select_a_im = work_a_im;
            end
            SOURCE_WEIGHT: begin
                select_a_re = weight_re[product.a_index[1:0]];
                select_a_im = weight_im[product.a_index[1:0]];
            end
            SOURCE_UNIT: begin
                select_a_re = 18'sd8192;
                select_a_im = '0;
            end
            default: begin
                select_a_re = '0;
                select_a_im = '0;
            end
        endcase
    end

    // pre-select: second operand; a history source is memory and element in b_index[3:2] and [1:0]
    always_comb begin
        sample = '0;
        for (int memory = 0; memory < 3; memory++) begin
            if (product.b_index[3:2] == 2'(memory)) begin
                sample = history[memory][32 * product.b_index[1:0] +: 32];
            end
        end
    end

    always_comb begin
        case (product.b_source)
            SOURCE_HISTORY: begin
                select_b_re = 18'(signed'(sample[15:0]));
                select_b_im = 18'(signed'(sample[31:16]));
            end
            SOURCE_CHANNEL: begin
                select_b_re = channel_re[product.b_index[1:0]];
                select_b_im = channel_im[product.b_index[1:0]];
            end
            SOURCE_WORK: begin
                select_b_re = work_b_re;
                select_b_im = work_b_im;
            end
            SOURCE_WEIGHT: begin
                select_b_re = weight_re[product.b_index[1:0]];
                select_b_im = weight_im[product.b_index[1:0]];
            end
            default: begin
                select_b_re = '0;
                select_b_im = '0;
            end
        endcase
    end

    // tags of the operands that a bypass may replace
    always_comb begin
        tag_a_next.valid = (product.a_source == SOURCE_WORK) || (product.a_source == SOURCE_WEIGHT);
        tag_a_next.weight = product.a_source == SOURCE_WEIGHT;
        tag_a_next.index = (product.a_source == SOURCE_WEIGHT) ? {weight_antenna, product.a_index[1:0]} : product.a_index;
        tag_b_next.valid = (product.b_source == SOURCE_WORK) || (product.b_source == SOURCE_WEIGHT);
        tag_b_next.weight = product.b_source == SOURCE_WEIGHT;
        tag_b_next.index = (product.b_source == SOURCE_WEIGHT) ? {weight_antenna, product.b_index[1:0]} : product.b_index;
    end

    // pre-select registers
    always_ff @(posedge clk) begin
        held_a_re <= select_a_re;
        held_a_im <= select_a_im;
        held_b_re <= select_b_re;
        held_b_im <= select_b_im;
        tag_a <= tag_a_next;
        tag_b <= tag_b_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage <= '0;
        end else begin
            stage.valid <= product.valid;
            stage.newton <= 1'b0;
            stage.a_conjugate <= product.a_conjugate;
            stage.b_conjugate <= product.b_conjugate;
            stage.first <= product.first;
            stage.last <= product.last;
            stage.negate <= product.negate;
            stage.init <= product.init;
            stage.init_index <= product.init_index;
            stage.shift <= product.shift;
            stage.narrow <= product.narrow;
            stage.dest <= product.dest;
            stage.dest_index <= product.dest_index;
        end
    end

    // final select
    assign reciprocal_tag.valid = reciprocal_valid;
    assign reciprocal_tag.weight = 1'b0;
    assign reciprocal_tag.index = x_index(int'(reciprocal_index), int'(reciprocal_index));

    always_comb begin
        operand_a_re = held_a_re;
        operand_a_im = held_a_im;
        operand_b_re = held_b_re;
        operand_b_im = held_b_im;
        for (int m = 0; m < NUM_CMULT; m++) begin
            if (tag_a.valid && (result_tag[m] == tag_a)) begin
                operand_a_re = result_re[m];
                operand_a_im = result_im[m];
            end
            if (tag_b.valid && (result_tag[m] == tag_b)) begin
                operand_b_re = result_re[m];
                operand_b_im = result_im[m];
            end
        end
        if (tag_a.valid && (reciprocal_tag == tag_a)) begin
            operand_a_re = reciprocal;
            operand_a_im = '0;
        end
        if (tag_b.valid && (reciprocal_tag == tag_b)) begin
            operand_b_re = reciprocal;
            operand_b_im = '0;
        end
        if (NEWTON && newton_valid) begin
            operand_a_re = newton_x;
            operand_a_im = '0;
            operand_b_re = newton_c;
            operand_b_im = '0;
        end
    end

    // the schedule holds its issue for the cycle that the Newton operands take
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(NEWTON && newton_valid && stage.valid))
    else $error("Newton operands and a product in one cycle");

    always_comb begin
        operand_stage = stage;
        if (NEWTON && newton_valid) begin
            operand_stage = '0;
            operand_stage.newton = 1'b1;
        end
    end

endmodule
