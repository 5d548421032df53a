// Reciprocal square root of the pivots and column powers: one seed lookup and one Newton step whose
// product runs on multiplier 0. Each multiplier rounds its pivots into a pivot register of its own; with
// several waiting, the lowest multiplier's is taken first, and the schedule holds its issue in that cycle
// so that multiplier 0's operand registers are free for the Newton operands in the next. The result is
// written to the diagonal of the work registers 6 cycles after the pivot is taken and is offered to
// every multiplier's final select in the same cycle.
module prc_rsqrt
    import prc_partition_pkg::*;
#(
    parameter int NUM_CMULT = 2
) (
    input  logic                clk,
    input  logic                reset,

    // pivots, as the multipliers round them
    input  logic [NUM_CMULT-1:0] pivot_write,
    input  logic signed [17:0]  pivot_value [NUM_CMULT],
    input  logic [4:0]          pivot_index [NUM_CMULT],

    // issue hold while a pivot is taken
    output logic                take,

    // Newton product on multiplier 0
    output logic                newton_valid,
    output logic signed [17:0]  newton_x,
    output logic signed [17:0]  newton_c,
    input  logic                product_valid,
    input  logic signed [36:0]  product,

    // reciprocal written to the diagonal, and the register that the final selects take
    output logic                write_valid,
    output logic [1:0]          write_slot,
    output logic signed [17:0]  write_value,
    output logic                result_valid,
    output logic [1:0]          result_index,
    output logic signed [17:0]  result
);

    logic [NUM_CMULT-1:0] waiting;
    logic [NUM_CMULT-1:0] taken;
    logic signed [17:0]   pivot_held [NUM_CMULT];
    logic [1:0]           index_held [NUM_CMULT];
    logic signed [17:0]   pivot;
    logic [1:0]           pivot_slot;

    logic [16:0]          clamped;
    logic [15:0]          normalized;
    logic signed [3:0]    exponent;
    logic [24:0]          seed_rom [256];
    logic [24:0]          seed;

    logic [15:0]          seed_x;
    logic [15:0]          seed_cube;
    logic [8:0]           seed_y0;
    logic signed [3:0]    seed_exponent;
    logic [1:0]           seed_slot;
    logic                 seed_valid;

    logic [8:0]           delayed_y0 [3];
    logic signed [3:0]    delayed_exponent [3];
    logic [1:0]           delayed_slot [3];
    logic [2:0]           delayed_valid;
    logic [34:0]          offset;

    logic signed [35:0]   difference;
    logic signed [3:0]    difference_exponent;
    logic [1:0]           difference_slot;
    logic                 difference_valid;

    logic signed [24:0]   scaled;
    logic signed [17:0]   saturated;

    // seed table: Y0[I] = round(512 / sqrt((I + 0.5) / 64)) and C[I] = round(Y0[I]^3 / 2^11), halves up;
    // Y0 is the largest y with (2y - 1)^2 (2I + 1) <= 2^27
    function automatic logic [8:0] seed_root(input int index);
        longint limit;
        longint root;
        limit = (longint'(1) <<< 27) / (2 * index + 1);
        root = 0;
        for (int position = 13; position >= 0; position--) begin
            if ((root + (longint'(1) <<< position)) * (root + (longint'(1) <<< position)) <= limit) begin
                root = root + (longint'(1) <<< position);
            end
        end
        return 9'((root + 1) >>> 1);
    endfunction

    function automatic logic [15:0] seed_cubed(input int index);
        longint y0;
        y0 = longint'(seed_root(index));
        return 16'((y0 * y0 * y0 + 1024) >>> 11);
    endfunction

    // pivot registers; a multiplier rounds its next pivot only after this one has been taken
    assign taken = waiting & ~(waiting - 1'b1);
    assign take = |waiting;

    for (genvar m = 0; m < NUM_CMULT; m++) begin : g_wait
        always_ff @(posedge clk) begin
            if (reset) begin
                waiting[m] <= 1'b0;
            end else begin
                waiting[m] <= pivot_write[m] | (waiting[m] & ~taken[m]);
            end
        end

        always_ff @(posedge clk) begin
            if (pivot_write[m]) begin
                pivot_held[m] <= pivot_value[m];
                index_held[m] <= pivot_index[m][1:0];
            end
        end

        assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pivot_write[m] && waiting[m] && !taken[m]))
        else $error("pivot of multiplier %0d overwritten before it was taken", m);
    end

    always_comb begin
        pivot = pivot_held[0];
        pivot_slot = index_held[0];
        for (int m = NUM_CMULT - 1; m >= 0; m--) begin
            if (taken[m]) begin
                pivot = pivot_held[m];
                pivot_slot = index_held[m];
            end
        end
    end

    // normalize: D clamped at one LSB, then X = D >> 2 or D << s with 2^14 <= X < 2^16
    assign clamped = (pivot < 18'sd1) ? 17'd1 : pivot[16:0];

    always_comb begin
        if (clamped[16]) begin
            normalized = 16'(clamped >> 2);
            exponent = -4'sd5;
        end else if (clamped[15:14] != 2'b00) begin
            normalized = clamped[15:0];
            exponent = -4'sd4;
        end else if (clamped[13:12] != 2'b00) begin
            normalized = {clamped[13:0], 2'b00};
            exponent = -4'sd3;
        end else if (clamped[11:10] != 2'b00) begin
            normalized = {clamped[11:0], 4'b0000};
            exponent = -4'sd2;
        end else if (clamped[9:8] != 2'b00) begin
            normalized = {clamped[9:0], 6'b000000};
            exponent = -4'sd1;
        end else if (clamped[7:6] != 2'b00) begin
            normalized = {clamped[7:0], 8'b00000000};
            exponent = 4'sd0;
        end else if (clamped[5:4] != 2'b00) begin
            normalized = {clamped[5:0], 10'b0000000000};
            exponent = 4'sd1;
        end else if (clamped[3:2] != 2'b00) begin
            normalized = {clamped[3:0], 12'b000000000000};
            exponent = 4'sd2;
        end else begin
            normalized = {clamped[1:0], 14'b00000000000000};
            exponent = 4'sd3;
        end
    end

    // seed lookup on I = X >> 8, which is at least 64
    for (genvar index = 0; index < 256; index++) begin : g_seed
        if (index < 64) begin : g_unused
            assign seed_rom[index] = '0;
        end else begin : g_entry
            assign seed_rom[index] = {seed_root(index), seed_cubed(index)};
        end
    end

    assign seed = seed_rom[normalized[15:8]];

    always_ff @(posedge clk) begin
        seed_x <= normalized;
        seed_y0 <= seed[24:16];
        seed_cube <= seed[15:0];
        seed_exponent <= exponent;
        seed_slot <= pivot_slot;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            seed_valid <= 1'b0;
        end else begin
            seed_valid <= take;
        end
    end

    // Newton operands into multiplier 0
    assign newton_valid = seed_valid;
    assign newton_x = 18'(seed_x);
    assign newton_c = 18'(seed_cube);

    // seed values wait for the product
    always_ff @(posedge clk) begin
        delayed_y0[0] <= seed_y0;
        delayed_exponent[0] <= seed_exponent;
        delayed_slot[0] <= seed_slot;
        for (int stage = 1; stage < 3; stage++) begin
            delayed_y0[stage] <= delayed_y0[stage - 1];
            delayed_exponent[stage] <= delayed_exponent[stage - 1];
            delayed_slot[stage] <= delayed_slot[stage - 1];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            delayed_valid <= '0;
        end else begin
            delayed_valid <= {delayed_valid[1:0], seed_valid};
        end
    end

    // 192 Y0 at the product's scale, with both roundings folded in: Y1 = floor((offset - X C) / 2^15),
    // and for k < 0 the half LSB of the shift by -k as well
    always_comb begin
        offset = (35'(delayed_y0[2]) * 35'd192 <<< 15) + 35'd16383;
        if (delayed_exponent[2] < 0) begin
            offset = offset + (35'd1 <<< (14 - delayed_exponent[2]));
        end
    end

    // subtraction, in the cycle the product reaches the result register
    always_ff @(posedge clk) begin
        difference <= 36'(offset) - 36'(product);
        difference_exponent <= delayed_exponent[2];
        difference_slot <= delayed_slot[2];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= delayed_valid[2] & product_valid;
        end
    end

    // denormalize: Y1 << k for k >= 0, the rounded Y1 >> -k otherwise, then saturate
    always_comb begin
        case (difference_exponent)
            -4'sd5: scaled = 25'(difference >>> 20);
            -4'sd4: scaled = 25'(difference >>> 19);
            -4'sd3: scaled = 25'(difference >>> 18);
            -4'sd2: scaled = 25'(difference >>> 17);
            -4'sd1: scaled = 25'(difference >>> 16);
            4'sd0: scaled = 25'(difference >>> 15);
            4'sd1: scaled = 25'(difference >>> 15) <<< 1;
            4'sd2: scaled = 25'(difference >>> 15) <<< 2;
            default: scaled = 25'(difference >>> 15) <<< 3;
        endcase
    end

    always_comb begin
        if (!scaled[24] && (scaled[23:17] != '0)) begin
            saturated = 18'sd131071;
        end else if (scaled[24] && (scaled[23:17] != '1)) begin
            saturated = -18'sd131072;
        end else begin
            saturated = scaled[17:0];
        end
    end

    assign write_valid = difference_valid;
    assign write_slot = difference_slot;
    assign write_value = saturated;

    always_ff @(posedge clk) begin
        if (difference_valid) begin
            result <= saturated;
            result_index <= difference_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= difference_valid;
        end
    end

    // R1: a pivot reaches the reciprocal register within 9 cycles of loading its own register. The check
    // looks back from 10 edges after the pivot's register was loaded, over every edge at which the
    // reciprocal register may have shown the result, from 2 to 10 edges after it.
    for (genvar m = 0; m < NUM_CMULT; m++) begin : g_latency
        assert property (@(posedge clk) disable iff (reset !== 1'b0)
            $past(pivot_write[m], 10) |->
                (result_valid && (result_index == $past(pivot_index[m][1:0], 10)))
                || ($past(result_valid, 1) && ($past(result_index, 1) == $past(pivot_index[m][1:0], 10)))
                || ($past(result_valid, 2) && ($past(result_index, 2) == $past(pivot_index[m][1:0], 10)))
                || ($past(result_valid, 3) && ($past(result_index, 3) == $past(pivot_index[m][1:0], 10)))
                || ($past(result_valid, 4) && ($past(result_index, 4) == $past(pivot_index[m][1:0], 10)))
                || ($past(result_valid, 5) && ($past(result_index, 5) == $past(pivot_index[m][1:0], 10)))
                || ($past(result_valid, 6) && ($past(result_index, 6) == $past(pivot_index[m][1:0], 10)))
                || ($past(result_valid, 7) && ($past(result_index, 7) == $past(pivot_index[m][1:0], 10)))
                || ($past(result_valid, 8) && ($past(result_index, 8) == $past(pivot_index[m][1:0], 10))))
        else $error("pivot of multiplier %0d without its reciprocal within 9 cycles", m);
    end

endmodule
