// The readout and its mutated copy from the same inputs, compared at every output once the reset has acted
module readout_miter (
    (* gclk *) input logic formal_clock,
    input logic              rst_n,
    input logic              wt_ready,
    input logic              active_set,
    input logic              set_valid,
    input logic [3:0][255:0] bank_rdata
);

    // core clock, one edge of the formal clock per phase
    logic clk = 1'b0;

    always_ff @(posedge formal_clock) begin
        clk <= !clk;
    end

    // reset in the first two cycles, free afterwards
    logic [1:0] edges = '0;

    always_ff @(posedge clk) begin
        if (edges != 2'd3) begin
            edges <= edges + 2'd1;
        end
    end

    always_comb begin
        if (edges < 2'd2) begin
            assume (!rst_n);
        end
    end

    logic              golden_valid;
    logic [255:0]      golden_data;
    logic              golden_last;
    logic              golden_busy;
    logic              golden_set;
    logic              golden_block;
    logic              golden_issue;
    logic              golden_half;
    logic [7:0]        golden_address;
    logic              mutant_valid;
    logic [255:0]      mutant_data;
    logic              mutant_last;
    logic              mutant_busy;
    logic              mutant_set;
    logic              mutant_block;
    logic              mutant_issue;
    logic              mutant_half;
    logic [7:0]        mutant_address;

    prc_readout u_golden (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .wt_valid     (golden_valid),
        .wt_ready     (wt_ready),
        .wt_data      (golden_data),
        .wt_last      (golden_last),
        .active_set   (active_set),
        .set_valid    (set_valid),
        .read_busy    (golden_busy),
        .read_set     (golden_set),
        .swap_block   (golden_block),
        .read_issue   (golden_issue),
        .read_half    (golden_half),
        .read_address (golden_address),
        .bank_rdata   (bank_rdata)
    );

    prc_readout_mutant u_mutant (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .wt_valid     (mutant_valid),
        .wt_ready     (wt_ready),
        .wt_data      (mutant_data),
        .wt_last      (mutant_last),
        .active_set   (active_set),
        .set_valid    (set_valid),
        .read_busy    (mutant_busy),
        .read_set     (mutant_set),
        .swap_block   (mutant_block),
        .read_issue   (mutant_issue),
        .read_half    (mutant_half),
        .read_address (mutant_address),
        .bank_rdata   (bank_rdata)
    );

    always_comb begin
        if (edges == 2'd3) begin
            assert (golden_valid == mutant_valid);
            assert (golden_data == mutant_data);
            assert (golden_last == mutant_last);
            assert (golden_busy == mutant_busy);
            assert (golden_set == mutant_set);
            assert (golden_block == mutant_block);
            assert (golden_issue == mutant_issue);
            assert (golden_half == mutant_half);
            assert (golden_address == mutant_address);
        end
    end

endmodule
