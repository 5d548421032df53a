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
    logic       test_rst_n;

    // synchronizer with asynchronous assertion
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 2'b00;
        end else begin
            meta <= {meta[0], 1'b1};
        end
    end

    // The tester's reset passes only through this kit gate, which test_mode low holds at 0: synthesis
    // then cannot fold rst_n into the functional reset's logic, and outside test the raw reset reaches
    // the synchronizer's clear pins alone
    AND2x2_ASAP7_75t_L u_test_reset (
        .A (test_mode),
        .B (rst_n),
        .Y (test_rst_n)
    );

    assign async_stage_n = test_rst_n | (!test_mode & meta[1]);

    // assertion made synchronous
    always_ff @(posedge clk) begin
        plain <= {plain[0], async_stage_n};
    end

    assign sync_rst_n = test_rst_n | (!test_mode & plain[1]);

endmodule
