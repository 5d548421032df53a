// Weight write path into the banks: a word gather for each partition, and for each bank of the
// inactive set a round robin between the two partitions that share it. Partitions 0 and 1 write the
// set's first bank, 2 and 3 its second; bit 7 of the bank address names the partition within the pair.
module prc_bank_writer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic [3:0]         wr_valid,
    output logic [3:0]         wr_ready,
    input  logic [3:0][127:0]  wr_data,
    input  logic [3:0][7:0]    wr_index,

    output logic [1:0]         bank_write,
    output logic [1:0][7:0]    bank_address,
    output logic [1:0][255:0]  bank_wdata,

    input  logic               start,
    output logic               words_done
);

    localparam logic [9:0] SET_WORDS = 10'd512;

    logic [3:0]        word_valid;
    logic [3:0][255:0] word_data;
    logic [3:0][6:0]   word_address;
    logic [3:0]        word_taken;

    for (genvar p = 0; p < 4; p++) begin : g_gather
        prc_word_gather u_gather (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .wr_valid     (wr_valid[p]),
            .wr_ready     (wr_ready[p]),
            .wr_data      (wr_data[p]),
            .wr_index     (wr_index[p]),
            .word_valid   (word_valid[p]),
            .word_data    (word_data[p]),
            .word_address (word_address[p]),
            .word_taken   (word_taken[p])
        );
    end

    // round robin for each bank
    logic [1:0] second_first;

    for (genvar h = 0; h < 2; h++) begin : g_bank
        logic grant_first;
        logic grant_second;

        assign grant_first = word_valid[2*h] & (~word_valid[2*h+1] | ~second_first[h]);
        assign grant_second = word_valid[2*h+1] & (~word_valid[2*h] | second_first[h]);
        assign word_taken[2*h] = grant_first;
        assign word_taken[2*h+1] = grant_second;

        assign bank_write[h] = grant_first | grant_second;
        assign bank_address[h] = grant_second ? {1'b1, word_address[2*h+1]} : {1'b0, word_address[2*h]};
        assign bank_wdata[h] = grant_second ? word_data[2*h+1] : word_data[2*h];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                second_first[h] <= 1'b0;
            end else if (grant_first) begin
                second_first[h] <= 1'b1;
            end else if (grant_second) begin
                second_first[h] <= 1'b0;
            end
        end
    end

    // words written since the start
    logic [9:0] written;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written <= '0;
        end else if (start) begin
            written <= '0;
        end else begin
            written <= written + {9'd0, bank_write[0]} + {9'd0, bank_write[1]};
        end
    end

    assign words_done = (written == SET_WORDS);

endmodule
