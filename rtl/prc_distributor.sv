// The distributor registers the sounding stream at the west edge, numbers the beats of each frame and
// forwards beat n to partition n/256 with its history slot and n mod 256 in ch_index. A frame whose
// snd_last comes early or late is dropped, and the beats of an overlong frame are discarded up to its
// snd_last. A two-entry queue absorbs the beats still in flight when a partition's registered ready
// falls, and snd_ready is held low after the last beat of a good frame until its computation ends.
module prc_distributor (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         snd_valid,
    output logic         snd_ready,
    input  logic [127:0] snd_data,
    input  logic         snd_last,

    output logic [3:0]   ch_valid,
    input  logic [3:0]   ch_ready,
    output logic [127:0] ch_data,
    output logic [9:0]   ch_index,

    input  logic [1:0]   slot,
    input  logic         frame_done,
    output logic         frame_good,
    output logic         frame_drop,
    output logic         drained
);

    localparam logic [9:0] LAST_BEAT = 10'd1023;
    localparam logic [3:0] WAKE_CYCLES = 4'd8;

    // pin registers
    logic         pin_valid;
    logic [127:0] pin_data;
    logic         pin_last;
    logic         ready_seen;

    always_ff @(posedge clk) begin
        pin_valid <= snd_valid;
        pin_data <= snd_data;
        pin_last <= snd_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= snd_ready;
        end
    end

    // frame numbering
    logic       beat_in;
    logic [9:0] beat;
    logic [9:0] beat_next;
    logic       discarding;
    logic       discarding_next;
    logic       forward;
    logic       good_now;
    logic       drop_now;

    assign beat_in = pin_valid & ready_seen;
    assign forward = beat_in & ~discarding;
    assign good_now = forward & pin_last & (beat == LAST_BEAT);
    assign drop_now = forward & (pin_last ^ (beat == LAST_BEAT));

    always_comb begin
        beat_next = beat;
        discarding_next = discarding;
        if (beat_in && discarding) begin
            discarding_next = ~pin_last;
        end else if (forward) begin
            if (pin_last || beat == LAST_BEAT) begin
                beat_next = '0;
            end else begin
                beat_next = beat + 10'd1;
            end
            discarding_next = ~pin_last & (beat == LAST_BEAT);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat <= '0;
            discarding <= 1'b0;
            frame_good <= 1'b0;
            frame_drop <= 1'b0;
        end else begin
            beat <= beat_next;
            discarding <= discarding_next;
            frame_good <= good_now;
            frame_drop <= drop_now;
        end
    end

    // incoming entry: partition, slot and beat with the data
    logic [139:0] incoming;

    assign incoming = {beat[9:8], slot, beat[7:0], pin_data};

    // queue ahead of the partition ports
    logic [1:0]   held;
    logic [1:0]   held_next;
    logic [139:0] entry0;
    logic [139:0] entry1;
    logic [139:0] head;
    logic         head_valid;
    logic         send;
    logic         push;
    logic         pop;
    logic         load_entry0;
    logic         load_entry1;
    logic         entry0_clk;
    logic         entry1_clk;

    assign head = (held != 2'd0) ? entry0 : incoming;
    assign head_valid = (held != 2'd0) | forward;
    assign send = head_valid & ch_ready[head[139:138]];
    assign pop = (held != 2'd0) & send;
    assign push = forward & ~((held == 2'd0) & send);
    assign held_next = held + {1'b0, push} - {1'b0, pop};
    assign load_entry0 = pop | ((held == 2'd0) & push);
    assign load_entry1 = push & (((held == 2'd1) & ~pop) | ((held == 2'd2) & pop));

    prc_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (load_entry0),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    prc_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (load_entry1),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always_ff @(posedge entry0_clk) begin
        entry0 <= (held == 2'd2) ? entry1 : incoming;
    end

    always_ff @(posedge entry1_clk) begin
        entry1 <= incoming;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held <= '0;
        end else begin
            held <= held_next;
        end
    end

    // partition ports
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ch_valid <= '0;
        end else begin
            ch_valid <= send ? (4'b0001 << head[139:138]) : 4'b0000;
        end
    end

    always_ff @(posedge clk) begin
        ch_index <= head[137:128];
        ch_data <= head[127:0];
    end

    assign drained = (held == 2'd0) & (ch_valid == 4'b0000);

    // wake-up count after reset
    logic [3:0] wake;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wake <= '0;
        end else if (wake != WAKE_CYCLES) begin
            wake <= wake + 4'd1;
        end
    end

    // frame hold until the computation ends
    logic hold;
    logic hold_next;

    assign hold_next = good_now | (hold & ~frame_done);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold <= 1'b0;
        end else begin
            hold <= hold_next;
        end
    end

    // Ready is a register, so it has to fall a cycle early: while a beat may be arriving that
    // could be the last of a good frame, and while the queue could not take two more beats.
    logic room;
    logic last_may_arrive;

    assign room = ({1'b0, held_next} + {2'b00, snd_ready}) <= 3'd1;
    assign last_may_arrive = snd_ready & ~discarding_next & (beat_next == LAST_BEAT);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snd_ready <= 1'b0;
        end else begin
            snd_ready <= (wake == WAKE_CYCLES) & ~hold_next & room & ~last_may_arrive;
        end
    end

    // every beat finds room
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && held == 2'd2));

endmodule
