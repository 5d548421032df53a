// Work registers of the factorization: each entry has its own clock gate, opened by a write from a
// multiplier's rounding stage or, on the diagonal, from the reciprocal square root. At the start of a
// group twelve of them take the group's predictor taps from the taps memory.
module prc_work_registers
    import prc_partition_pkg::*;
#(
    parameter int NUM_CMULT = 2
) (
    input  logic               clk,
    input  logic               scan_en,

    // writes
    input  logic               write_valid [NUM_CMULT],
    input  dest_t              write_dest [NUM_CMULT],
    input  logic [4:0]         write_index [NUM_CMULT],
    input  logic signed [17:0] write_re [NUM_CMULT],
    input  logic signed [17:0] write_im [NUM_CMULT],
    input  logic               reciprocal_valid,
    input  logic [1:0]         reciprocal_slot,
    input  logic signed [17:0] reciprocal,
    input  logic [1:0]         taps_load,
    input  logic [255:0]       taps_row,

    // operand and start-value reads of each multiplier
    input  logic [4:0]         a_index [NUM_CMULT],
    output logic signed [17:0] a_re [NUM_CMULT],
    output logic signed [17:0] a_im [NUM_CMULT],
    input  logic [4:0]         b_index [NUM_CMULT],
    output logic signed [17:0] b_re [NUM_CMULT],
    output logic signed [17:0] b_im [NUM_CMULT],
    input  logic [3:0]         init_index [NUM_CMULT],
    output logic signed [17:0] init_re [NUM_CMULT],
    output logic signed [17:0] init_im [NUM_CMULT]
);

    logic signed [17:0] entry_re [WORK_COUNT];
    logic signed [17:0] entry_im [WORK_COUNT];

    for (genvar e = 0; e < WORK_COUNT; e++) begin : g_entry
        logic               enable;
        logic signed [17:0] data_re;
        logic signed [17:0] data_im;
        logic               gated_clk;

        // write select; one writer per entry and cycle
        always_comb begin
            enable = 1'b0;
            data_re = write_re[0];
            data_im = write_im[0];
            for (int m = NUM_CMULT - 1; m >= 0; m--) begin
                if (write_valid[m] && (write_dest[m] == DEST_WORK) && (write_index[m] == 5'(e))) begin
                    enable = 1'b1;
                    data_re = write_re[m];
                    data_im = write_im[m];
                end
            end
            if ((e == X00 || e == X11 || e == X22 || e == X33) && reciprocal_valid
                && (x_index(int'(reciprocal_slot), int'(reciprocal_slot)) == 5'(e))) begin
                enable = 1'b1;
                data_re = reciprocal;
            end
            for (int tap = 0; tap < 12; tap++) begin
                if ((tap_entry(tap) == 5'(e)) && taps_load[tap / 6]) begin
                    enable = 1'b1;
                    data_re = 18'(signed'(taps_row[32 * (tap % 6) +: 16]));
                    data_im = 18'(signed'(taps_row[32 * (tap % 6) + 16 +: 16]));
                end
            end
        end

        prc_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        logic signed [17:0] value_re;

        always_ff @(posedge gated_clk) begin
            value_re <= data_re;
        end

        assign entry_re[e] = value_re;

        // the diagonals hold real values only
        if (is_real_entry(e)) begin : g_real
            assign entry_im[e] = '0;
        end else begin : g_complex
            logic signed [17:0] value_im;

            always_ff @(posedge gated_clk) begin
                value_im <= data_im;
            end

            assign entry_im[e] = value_im;
        end
    end

    // reads; the second operand takes only the factor and the inverse, and a start value only a
    // Gram entry that begins a pivot or a numerator
    for (genvar m = 0; m < NUM_CMULT; m++) begin : g_read
        always_comb begin
            a_re[m] = '0;
            a_im[m] = '0;
            b_re[m] = '0;
            b_im[m] = '0;
            init_re[m] = '0;
            init_im[m] = '0;
            for (int e = 0; e < WORK_COUNT; e++) begin
                if (a_index[m] == 5'(e)) begin
                    a_re[m] = entry_re[e];
                    a_im[m] = entry_im[e];
                end
                if ((b_index[m] == 5'(e)) && (e <= X33 || (e >= M10 && e <= M32))) begin
                    b_re[m] = entry_re[e];
                    b_im[m] = entry_im[e];
                end
                if ((init_index[m] == 4'(e)) && (e == X11 || e == X21 || e == X22 || e == X31 || e == X32
                    || e == X33)) begin
                    init_re[m] = entry_re[e];
                    init_im[m] = entry_im[e];
                end
            end
        end
    end

endmodule
