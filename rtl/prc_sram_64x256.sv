// fakeram7_64x256 behind the common memory port; read data registered once, in the cycle after a read
module prc_sram_64x256 (
    input  logic clk,
    input  logic ce,
    input  logic we,
    input  logic [5:0] addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);

    logic [255:0] macro_rdata;
    logic read_pending;

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
    );

    always_ff @(posedge clk) begin
        read_pending <= ce & ~we;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_rdata;
        end
    end

endmodule
