// Weights of one group in 32 gated registers, entry 4 antenna + user, written by multiplier
// user mod NUM_CMULT and read a column (one antenna, four users) at a time. They hold the unnormalized
// weights and then, in place, the output weights until the weight writer has sent them.
module prc_weight_registers
    import prc_partition_pkg::*;
#(
    parameter int NUM_CMULT = 2
) (
    input  logic               clk,
    input  logic               scan_en,

    input  logic               write_valid [NUM_CMULT],
    input  dest_t              write_dest [NUM_CMULT],
    input  logic [4:0]         write_index [NUM_CMULT],
    input  logic signed [17:0] write_re [NUM_CMULT],
    input  logic signed [17:0] write_im [NUM_CMULT],

    // column of one antenna for the multipliers
    input  logic [2:0]         antenna,
    output logic signed [17:0] column_re [4],
    output logic signed [17:0] column_im [4]
);

    logic signed [17:0] entry_re [32];
    logic signed [17:0] entry_im [32];

    for (genvar e = 0; e < 32; e++) begin : g_entry
        localparam int WRITER = (e % 4) % NUM_CMULT;
        logic enable;
        logic gated_clk;

        assign enable = write_valid[WRITER] && (write_dest[WRITER] == DEST_WEIGHT) && (write_index[WRITER] == 5'(e));

        prc_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        logic signed [17:0] value_re;
        logic signed [17:0] value_im;

        always_ff @(posedge gated_clk) begin
            value_re <= write_re[WRITER];
            value_im <= write_im[WRITER];
        end

        assign entry_re[e] = value_re;
        assign entry_im[e] = value_im;
    end

    for (genvar u = 0; u < 4; u++) begin : g_column
        assign column_re[u] = entry_re[4 * int'(antenna) + u];
        assign column_im[u] = entry_im[4 * int'(antenna) + u];
    end

endmodule
