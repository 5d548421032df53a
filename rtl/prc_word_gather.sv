// Gather for one partition's weight writes: half 0 waits in the gather register, half 1 completes the word
// in the word buffer, and a half 1 that finds the buffer still waiting for its bank goes to the skid
// entry. wr_ready is a register, so it falls while the next half could be one that has no room.
module prc_word_gather (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         wr_valid,
    output logic         wr_ready,
    input  logic [127:0] wr_data,
    input  logic [7:0]   wr_index,

    output logic         word_valid,
    output logic [255:0] word_data,
    output logic [6:0]   word_address,
    input  logic         word_taken
);

    logic         gather_full;
    logic [127:0] gather;
    logic         skid_valid;
    logic [127:0] skid_data;
    logic [6:0]   skid_address;

    // steps of this cycle
    logic word_free;
    logic take_first;
    logic take_second;
    logic complete_from_skid;
    logic complete_from_port;
    logic to_skid;

    assign word_free = ~word_valid | word_taken;
    assign take_first = wr_valid & ~wr_index[0];
    assign take_second = wr_valid & wr_index[0];
    assign complete_from_skid = skid_valid & word_free;
    assign complete_from_port = ~skid_valid & take_second & word_free;
    assign to_skid = ~skid_valid & take_second & ~word_free;

    // gated registers
    logic gather_clk;
    logic skid_clk;
    logic word_clk;

    prc_clock_gate u_gather_gate (
        .clk         (clk),
        .enable      (take_first),
        .test_enable (scan_en),
        .gated_clk   (gather_clk)
    );

    prc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (to_skid),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    prc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (complete_from_skid | complete_from_port),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge gather_clk) begin
        gather <= wr_data;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= wr_data;
        skid_address <= wr_index[7:1];
    end

    always_ff @(posedge word_clk) begin
        word_data <= {skid_valid ? skid_data : wr_data, gather};
        word_address <= skid_valid ? skid_address : wr_index[7:1];
    end

    // occupancy
    logic gather_full_next;
    logic skid_valid_next;
    logic word_valid_next;

    assign gather_full_next = take_first | (gather_full & ~complete_from_skid & ~complete_from_port);
    assign skid_valid_next = to_skid | (skid_valid & ~complete_from_skid);
    assign word_valid_next = complete_from_skid | complete_from_port | (word_valid & ~word_taken);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gather_full <= 1'b0;
            skid_valid <= 1'b0;
            word_valid <= 1'b0;
            wr_ready <= 1'b0;
        end else begin
            gather_full <= gather_full_next;
            skid_valid <= skid_valid_next;
            word_valid <= word_valid_next;
            wr_ready <= ~skid_valid_next & ~(word_valid_next & gather_full_next);
        end
    end

    // every half finds room
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(wr_valid && skid_valid));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take_first && gather_full));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take_second && !gather_full));

endmodule
