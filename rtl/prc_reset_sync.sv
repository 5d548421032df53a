// Core reset: asynchronous assertion into a two-flop synchronizer, then two plain flops so that
// every synchronous reset in the core asserts and releases on a clock edge. test_mode bypasses
// the asynchronous part so that scan controls the reset directly.
module prc_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic [1:0] meta;
    logic       async_stage_n;
    logic [1:0] plain;

    // synchronizer with asynchronous assertion
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 2'b00;
        end else begin
            meta <= {meta[0], 1'b1};
        end
    end

    assign async_stage_n = test_mode ? rst_n : meta[1];

    // assertion made synchronous
    always_ff @(posedge clk) begin
        plain <= {plain[0], async_stage_n};
    end

    assign sync_rst_n = test_mode ? rst_n : plain[1];

endmodule
