// Predicted channel of one group in 32 gated registers of 16-bit parts, read a column (one antenna,
// four users) at a time. The group's exponent follows the parts as they are written, and the column
// is read already scaled by it, so the Gram and weight products see the normalized channel.
module prc_channel_registers
    import prc_partition_pkg::*;
#(
    parameter int NUM_CMULT = 2
) (
    input  logic               clk,
    input  logic               compute_clk,
    input  logic               scan_en,

    // predictor results: element e = 8 user + antenna comes from multiplier e mod NUM_CMULT
    input  logic               write_valid [NUM_CMULT],
    input  dest_t              write_dest [NUM_CMULT],
    input  logic [4:0]         write_index [NUM_CMULT],
    input  logic signed [17:0] write_re [NUM_CMULT],
    input  logic signed [17:0] write_im [NUM_CMULT],

    // the same results a cycle later, from the result registers
    input  logic               result_channel [NUM_CMULT],
    input  logic signed [17:0] result_re [NUM_CMULT],
    input  logic signed [17:0] result_im [NUM_CMULT],

    // group normalization
    input  logic               clear,
    input  logic [15:0]        alpha,
    output logic [16:0]        loading,

    // column of the normalized channel
    input  logic [2:0]         antenna,
    output logic signed [17:0] column_re [4],
    output logic signed [17:0] column_im [4]
);

    logic signed [15:0] element_re [32];
    logic signed [15:0] element_im [32];
    logic [14:0]        written_bits;
    logic [14:0]        sign_bits;
    logic [3:0]         exponent;
    logic [16:0]        loading_next;

    // registers, one gate per element
    for (genvar e = 0; e < 32; e++) begin : g_element
        localparam int WRITER = e % NUM_CMULT;
        logic enable;
        logic gated_clk;

        assign enable = write_valid[WRITER] && (write_dest[WRITER] == DEST_CHANNEL) && (write_index[WRITER] == 5'(e));

        prc_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        logic signed [15:0] value_re;
        logic signed [15:0] value_im;

        always_ff @(posedge gated_clk) begin
            value_re <= write_re[WRITER][15:0];
            value_im <= write_im[WRITER][15:0];
        end

        assign element_re[e] = value_re;
        assign element_im[e] = value_im;
    end

    // bits that differ from the bit above, over every part written in the group
    always_comb begin
        written_bits = '0;
        for (int m = 0; m < NUM_CMULT; m++) begin
            if (result_channel[m]) begin
                written_bits = written_bits | 15'(result_re[m][15:0] ^ (result_re[m][15:0] >> 1));
                written_bits = written_bits | 15'(result_im[m][15:0] ^ (result_im[m][15:0] >> 1));
            end
        end
    end

    always_ff @(posedge compute_clk) begin
        if (clear) begin
            sign_bits <= '0;
        end else begin
            sign_bits <= sign_bits | written_bits;
        end
    end

    // exponent: the largest e up to 13 with every part times 2^e in [-2^13, 2^13)
    always_comb begin
        exponent = 4'd13;
        for (int position = 0; position <= 12; position++) begin
            if (sign_bits[position]) begin
                exponent = 4'(12 - position);
            end
        end
        if (sign_bits[14:13] != 2'b00) begin
            exponent = 4'd0;
        end
    end

    // loading: alpha times 4^e, clamped to 17 bits
    always_comb begin
        if ((48'(alpha) << (2 * exponent)) > 48'd131071) begin
            loading_next = 17'd131071;
        end else begin
            loading_next = 17'(48'(alpha) << (2 * exponent));
        end
    end

    always_ff @(posedge compute_clk) begin
        loading <= loading_next;
    end

    // column read, scaled by the exponent
    for (genvar u = 0; u < 4; u++) begin : g_column
        logic signed [15:0] raw_re;
        logic signed [15:0] raw_im;

        assign raw_re = element_re[8 * u + int'(antenna)];
        assign raw_im = element_im[8 * u + int'(antenna)];
        assign column_re[u] = 18'(signed'(16'(raw_re <<< exponent)));
        assign column_im[u] = 18'(signed'(16'(raw_im <<< exponent)));
    end

endmodule
