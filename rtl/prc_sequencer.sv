// The frame sequencer runs one computation for each good frame. It copies ALPHA and PRED_EN from the
// AHB domain over a four-phase handshake, waits until no readout pass is reading the inactive set,
// pulses ctl_start, and swaps the sets once all four partitions are idle and every word is written.
// An AHB reset that cancels the copy leaves the last copied values in use, so the frame still runs.
module prc_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cross_clear,

    input  logic        frame_good,
    input  logic        frame_drop,
    input  logic        drained,
    output logic        frame_done,
    output logic [1:0]  slot,

    output logic        config_req,
    input  logic        config_ack,
    input  logic [16:0] config_hold,

    output logic        ctl_start,
    output logic [1:0]  ctl_slot,
    output logic [1:0]  ctl_depth,
    output logic [15:0] ctl_alpha,
    input  logic [3:0]  ctl_busy,
    input  logic        words_done,

    input  logic        read_busy,
    input  logic        read_set,
    input  logic        swap_block,
    output logic        active_set,
    output logic        set_valid,

    output logic        busy,
    output logic [1:0]  depth,
    output logic [31:0] frame_count,
    output logic [31:0] drop_count,
    output logic [31:0] turnaround,
    output logic        swap_event,
    output logic        drop_event
);

    localparam logic [15:0] ALPHA_RESET = 16'h0040;
    localparam logic [1:0]  BUSY_IGNORE = 2'd3;

    typedef enum logic [2:0] {
        IDLE,
        COPY,
        CLOSE,
        WAIT,
        RUN,
        SWAP
    } state_t;

    state_t state;

    // acknowledge synchronizer
    logic ack_sync;

    prc_sync #(
        .STAGES (3)
    ) u_config_ack_sync (
        .clk   (clk),
        .clear (cross_clear),
        .d     (config_ack),
        .q     (ack_sync)
    );

    // conditions
    logic overwrite_blocked;
    logic partitions_idle;
    logic [1:0] ignore;

    assign overwrite_blocked = read_busy & (read_set == ~active_set);
    assign partitions_idle = (ignore == 2'd0) & (ctl_busy == 4'b0000) & words_done;

    // configuration copied from the AHB registers
    logic        pred_enable;
    logic [15:0] alpha;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pred_enable <= 1'b1;
            alpha <= ALPHA_RESET;
        end else if (state == COPY && ack_sync) begin
            pred_enable <= config_hold[16];
            alpha <= config_hold[15:0];
        end
    end

    // copy request, cleared at this end of the crossing by either reset
    always_ff @(posedge clk) begin
        if (cross_clear) begin
            config_req <= 1'b0;
        end else if (state == IDLE && frame_good) begin
            config_req <= 1'b1;
        end else if (ack_sync) begin
            config_req <= 1'b0;
        end
    end

    // frame steps
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (frame_good) begin
                        state <= cross_clear ? WAIT : COPY;
                    end
                end
                COPY: begin
                    if (cross_clear) begin
                        state <= WAIT;
                    end else if (ack_sync) begin
                        state <= CLOSE;
                    end
                end
                CLOSE: begin
                    if (cross_clear || !ack_sync) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (drained && !overwrite_blocked) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (partitions_idle) begin
                        state <= SWAP;
                    end
                end
                SWAP: begin
                    if (!swap_block) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // start pulse and its fields
    logic start_now;
    logic swap_now;

    assign start_now = (state == WAIT) & drained & ~overwrite_blocked;
    assign swap_now = (state == SWAP) & ~swap_block;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctl_start <= 1'b0;
        end else begin
            ctl_start <= start_now;
        end
    end

    always_ff @(posedge clk) begin
        if (start_now) begin
            ctl_slot <= slot;
            ctl_depth <= pred_enable ? depth : 2'd0;
            ctl_alpha <= alpha;
        end
    end

    // ctl_busy rises two cycles after ctl_start, so it is not read for three cycles
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ignore <= '0;
        end else if (start_now) begin
            ignore <= BUSY_IGNORE;
        end else if (ignore != 2'd0) begin
            ignore <= ignore - 2'd1;
        end
    end

    // history slot and depth
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot <= '0;
            depth <= '0;
        end else begin
            if (swap_now) begin
                slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
            end
            if (frame_drop) begin
                depth <= '0;
            end else if (state == IDLE && frame_good && depth != 2'd3) begin
                depth <= depth + 2'd1;
            end
        end
    end

    // weight sets
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_set <= 1'b0;
            set_valid <= 1'b0;
        end else if (swap_now) begin
            active_set <= ~active_set;
            set_valid <= 1'b1;
        end
    end

    // Turnaround: the last beat was transferred two cycles before frame_good is seen here, so the
    // count starts at 3 for the cycle that follows and is recorded as it stands at the swap.
    logic [31:0] turn_count;

    prc_counter u_turn_counter (
        .clk        (clk),
        .clear      (1'b0),
        .load       (state == IDLE),
        .load_value (32'd3),
        .increment  (1'b1),
        .count      (turn_count)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turnaround <= '0;
        end else if (swap_now) begin
            turnaround <= turn_count;
        end
    end

    // counters
    prc_counter u_frame_counter (
        .clk        (clk),
        .clear      (~rst_n),
        .load       (1'b0),
        .load_value (32'd0),
        .increment  (swap_now),
        .count      (frame_count)
    );

    prc_counter u_drop_counter (
        .clk        (clk),
        .clear      (~rst_n),
        .load       (1'b0),
        .load_value (32'd0),
        .increment  (frame_drop),
        .count      (drop_count)
    );

    assign frame_done = swap_now;
    assign busy = (state != IDLE);
    assign swap_event = swap_now;
    assign drop_event = frame_drop;

endmodule
