// Readout of the active weight set in passes of 512 words. A pass starts when the registered wt_ready is
// seen high outside the cycle that took the last word, reads word 0 from the set active in that cycle and
// holds off a swap until word 0 is offered, so the pass is bound to the set active when wt_valid rises.
// Reads take two cycles, and wt_ready acts in its own cycle on the output registers, the two-entry skid
// buffer and the read issue, which counts every word held or in flight against the three places it can
// land in.
module prc_readout (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    output logic              wt_valid,
    input  logic              wt_ready,
    output logic [255:0]      wt_data,
    output logic              wt_last,

    input  logic              active_set,
    input  logic              set_valid,
    output logic              read_busy,
    output logic              read_set,
    output logic              swap_block,

    output logic              read_issue,
    output logic              read_half,
    output logic [7:0]        read_address,
    input  logic [3:0][255:0] bank_rdata
);

    localparam logic [8:0] LAST_WORD = 9'd511;

    typedef enum logic [1:0] {
        IDLE,
        READ,
        DRAIN
    } state_t;

    state_t state;

    // pin register, and the end of the last pass: the ready that took word 511 starts no pass
    logic ready_seen;
    logic last_taken;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
            last_taken <= 1'b0;
        end else begin
            ready_seen <= wt_ready;
            last_taken <= wt_valid & wt_ready & wt_last;
        end
    end

    // words held or in flight
    logic       issued1;
    logic       issued1_half;
    logic       issued1_last;
    logic       issued2;
    logic       issued2_half;
    logic       issued2_last;
    logic [1:0] skid_count;
    logic       accept;
    logic [2:0] occupancy;
    logic       room;

    assign accept = wt_valid & wt_ready;
    assign occupancy = {2'b00, wt_valid} + {1'b0, skid_count} + {2'b00, issued1} + {2'b00, issued2};
    assign room = (occupancy <= 3'd2) | ((occupancy == 3'd3) & accept);

    // read issue
    logic       starting;
    logic [8:0] next_word;
    logic       pass_set;
    logic       bound;

    assign starting = (state == IDLE) & set_valid & ready_seen & ~last_taken;
    assign read_issue = starting | ((state == READ) & room);
    assign read_half = next_word[8];
    assign read_address = next_word[7:0];
    assign read_set = (state == IDLE) ? active_set : pass_set;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            next_word <= '0;
        end else begin
            case (state)
                IDLE: begin
                    next_word <= '0;
                    if (starting) begin
                        state <= READ;
                        next_word <= 9'd1;
                    end
                end
                READ: begin
                    if (read_issue) begin
                        next_word <= next_word + 9'd1;
                        if (next_word == LAST_WORD) begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    if (accept && wt_last) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (starting) begin
            pass_set <= active_set;
        end
    end

    // the pass is bound once word 0 is offered
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bound <= 1'b0;
        end else if (starting) begin
            bound <= 1'b0;
        end else if (wt_valid) begin
            bound <= 1'b1;
        end
    end

    assign read_busy = (state != IDLE);
    assign swap_block = starting | ((state != IDLE) & ~bound & ~wt_valid);

    // reads in flight
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued1 <= 1'b0;
            issued2 <= 1'b0;
        end else begin
            issued1 <= read_issue;
            issued2 <= issued1;
        end
    end

    always_ff @(posedge clk) begin
        issued1_half <= next_word[8];
        issued1_last <= (next_word == LAST_WORD);
        issued2_half <= issued1_half;
        issued2_last <= issued1_last;
    end

    // read data of the pass set
    logic [255:0] arriving;

    assign arriving = bank_rdata[{pass_set, issued2_half}];

    // output registers and skid buffer in queue order
    logic [255:0] skid0_data;
    logic [255:0] skid1_data;
    logic         skid0_last;
    logic         skid1_last;
    logic         load_out;
    logic         load_skid0;
    logic         load_skid1;
    logic [2:0]   total;

    assign load_out = (accept | ~wt_valid) & ((skid_count != 2'd0) | issued2);
    assign load_skid0 = (accept & (skid_count == 2'd2))
                      | (accept & (skid_count == 2'd1) & issued2)
                      | (~accept & wt_valid & (skid_count == 2'd0) & issued2);
    assign load_skid1 = issued2
                      & ((accept & (skid_count == 2'd2)) | (~accept & wt_valid & (skid_count == 2'd1)));
    assign total = {2'b00, wt_valid} + {1'b0, skid_count} + {2'b00, issued2} - {2'b00, accept};

    logic out_clk;
    logic skid0_clk;
    logic skid1_clk;

    prc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load_out),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    prc_clock_gate u_skid0_gate (
        .clk         (clk),
        .enable      (load_skid0),
        .test_enable (scan_en),
        .gated_clk   (skid0_clk)
    );

    prc_clock_gate u_skid1_gate (
        .clk         (clk),
        .enable      (load_skid1),
        .test_enable (scan_en),
        .gated_clk   (skid1_clk)
    );

    always_ff @(posedge out_clk) begin
        wt_data <= (skid_count != 2'd0) ? skid0_data : arriving;
    end

    always_ff @(posedge skid0_clk) begin
        skid0_data <= (skid_count == 2'd2) ? skid1_data : arriving;
        skid0_last <= (skid_count == 2'd2) ? skid1_last : issued2_last;
    end

    always_ff @(posedge skid1_clk) begin
        skid1_data <= arriving;
        skid1_last <= issued2_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wt_valid <= 1'b0;
            wt_last <= 1'b0;
            skid_count <= '0;
        end else begin
            wt_valid <= (total != 3'd0);
            skid_count <= (total == 3'd0) ? 2'd0 : total[1:0] - 2'd1;
            if (load_out) begin
                wt_last <= (skid_count != 2'd0) ? skid0_last : issued2_last;
            end else if (accept) begin
                wt_last <= 1'b0;
            end
        end
    end

    // every word read finds room
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) total <= 3'd3);

endmodule
