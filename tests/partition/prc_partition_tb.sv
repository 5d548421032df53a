// Unit bench of the tone-group partition: whole frames against the reference model
`timescale 1ps / 1ps
module prc_partition_tb;
    import prc_model_pkg::*;

    localparam int PERIOD = 1176;

    logic         clk;
    logic         rst_n;
    logic         ch_valid;
    logic         ch_ready;
    logic [127:0] ch_data;
    logic [9:0]   ch_index;
    logic         ctl_start;
    logic [1:0]   ctl_slot;
    logic [1:0]   ctl_depth;
    logic [15:0]  ctl_alpha;
    logic         ctl_busy;
    logic         wr_valid;
    logic         wr_ready;
    logic [127:0] wr_data;
    logic [7:0]   wr_index;
    logic         tap_valid;
    logic         tap_ready;
    logic         tap_write;
    logic [8:0]   tap_addr;
    logic [31:0]  tap_wdata;
    logic [31:0]  tap_rdata;
    logic [3:0]   scan_out;

    // bench state
    logic [1023:0] channel [3][32];
    logic [255:0]  taps_rows [64];
    logic [127:0]  received [256];
    int            received_count;
    int            errors;
    int            seed;
    int            ready_percent;
    int            channel_gap_percent;
    int            special_percent;
    int            reset_frame;
    int            tap_count;
    real           level;
    longint        frame_cycles;
    longint        cycle_count;

    prc_partition dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (4'b0000),
        .scan_out  (scan_out),
        .ch_valid  (ch_valid),
        .ch_ready  (ch_ready),
        .ch_data   (ch_data),
        .ch_index  (ch_index),
        .ctl_start (ctl_start),
        .ctl_slot  (ctl_slot),
        .ctl_depth (ctl_depth),
        .ctl_alpha (ctl_alpha),
        .ctl_busy  (ctl_busy),
        .wr_valid  (wr_valid),
        .wr_ready  (wr_ready),
        .wr_data   (wr_data),
        .wr_index  (wr_index),
        .tap_valid (tap_valid),
        .tap_ready (tap_ready),
        .tap_write (tap_write),
        .tap_addr  (tap_addr),
        .tap_wdata (tap_wdata),
        .tap_rdata (tap_rdata)
    );

    // state that the ports do not show
    prc_partition_checks u_checks ();

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = !clk;
    end

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
    end

    // Gaussian part at the chosen RMS level (of the complex element), clamped to 16 bits
    function automatic logic [15:0] random_part();
        real u1;
        real u2;
        real value;
        u1 = (real'($urandom_range(1, 1000000))) / 1000000.0;
        u2 = (real'($urandom_range(0, 1000000))) / 1000000.0;
        value = $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2) * level * 32768.0 / $sqrt(2.0);
        if (value > 32767.0) value = 32767.0;
        if (value < -32768.0) value = -32768.0;
        return 16'($rtoi(value));
    endfunction

    // weight port: random ready, and every transfer checked for order
    always @(posedge clk) begin
        if (!rst_n) begin
            wr_ready <= 1'b0;
        end else begin
            wr_ready <= ($urandom_range(0, 99) < ready_percent);
        end
        if (rst_n && wr_valid) begin
            if (wr_index != 8'(received_count)) begin
                $error("weight half %0d arrived as index %0d", received_count, wr_index);
                errors++;
            end
            if (received_count < 256) begin
                received[received_count] = wr_data;
            end
            received_count++;
        end
    end

    // ready latency one on the weight port
    logic wr_ready_last;
    always @(posedge clk) begin
        wr_ready_last <= wr_ready;
        if (rst_n && wr_valid && !wr_ready_last) begin
            $error("wr_valid without wr_ready in the cycle before");
            errors++;
        end
    end

    // a group's channel: independent users, with now and then a zero, a repeated or a scaled user, or
    // parts at full scale
    task automatic make_channel(input int frame_slot, input int group);
        int shape;
        shape = $urandom_range(0, 99);
        for (int part = 0; part < 64; part++) begin
            channel[frame_slot][group][16 * part +: 16] = random_part();
        end
        if (shape < special_percent) begin
            case (shape % 4)
                0: channel[frame_slot][group][256 * $urandom_range(0, 3) +: 256] = '0;
                1: channel[frame_slot][group][256 +: 256] = channel[frame_slot][group][0 +: 256];
                2: begin
                    for (int part = 0; part < 16; part++) begin
                        channel[frame_slot][group][512 + 16 * part +: 16] =
                            16'($signed(channel[frame_slot][group][16 * part +: 16]) >>> 1);
                    end
                end
                default: begin
                    for (int part = 0; part < 64; part++) begin
                        channel[frame_slot][group][16 * part +: 16] = $urandom_range(0, 1) ? 16'h7fff : 16'h8000;
                    end
                end
            endcase
        end
    endtask

    task automatic send_channel(input int frame_slot);
        int beat;
        logic ready_last;
        beat = 0;
        ready_last = ch_ready;
        while (beat < 256) begin
            @(negedge clk);
            if (ready_last && ($urandom_range(0, 99) >= channel_gap_percent)) begin
                ch_valid = 1'b1;
                ch_index = {2'(frame_slot), 8'(beat)};
                ch_data = channel[frame_slot][beat / 8][128 * (beat % 8) +: 128];
                beat++;
            end else begin
                ch_valid = 1'b0;
            end
            @(posedge clk);
            ready_last = ch_ready;
        end
        @(negedge clk);
        ch_valid = 1'b0;
    endtask

    task automatic tap_access(input logic write, input logic [8:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        @(negedge clk);
        tap_valid = 1'b1;
        tap_write = write;
        tap_addr = address;
        tap_wdata = data;
        do begin
            @(posedge clk);
        end while (!tap_ready);
        read_data = tap_rdata;
        @(negedge clk);
        @(negedge clk);
        tap_valid = 1'b0;
    endtask

    task automatic write_taps();
        logic [31:0] read_data;
        for (int row = 0; row < 64; row++) begin
            for (int lane = 0; lane < 8; lane++) begin
                logic [31:0] value;
                // taps near the constant-velocity extrapolator 3, -3, 1 with a random spread
                case (lane % 3)
                    0: value = {16'($signed(24576 + $signed($urandom_range(0, 4096)) - 2048)),
                                16'($signed($signed($urandom_range(0, 4096)) - 2048))};
                    1: value = {16'($signed(-24576 + $signed($urandom_range(0, 4096)) - 2048)),
                                16'($signed($signed($urandom_range(0, 4096)) - 2048))};
                    default: value = {16'($signed(8192 + $signed($urandom_range(0, 2048)) - 1024)),
                                      16'($signed($signed($urandom_range(0, 2048)) - 1024))};
                endcase
                if (lane >= 6) value = $urandom();
                tap_access(1'b1, {6'(row), 3'(lane)}, value, read_data);
                if (read_data != value) begin
                    $error("tap write of row %0d lane %0d returned %h", row, lane, read_data);
                    errors++;
                end
                taps_rows[row][32 * lane +: 32] = value;
            end
        end
    endtask

    // reads of random lanes while the partition computes; the values are known
    task automatic read_taps_during(input int count);
        logic [31:0] read_data;
        for (int k = 0; k < count; k++) begin
            int row;
            int lane;
            row = $urandom_range(0, 63);
            lane = $urandom_range(0, 7);
            repeat ($urandom_range(0, 8000 / tap_count)) @(negedge clk);
            tap_access($urandom_range(0, 1) == 1, {6'(row), 3'(lane)}, taps_rows[row][32 * lane +: 32], read_data);
            if (read_data != taps_rows[row][32 * lane +: 32]) begin
                $error("tap access of row %0d lane %0d returned %h", row, lane, read_data);
                errors++;
            end
        end
    endtask

    // a core reset in the computation of a frame, at a random cycle; the frame's weights are not checked
    task automatic reset_during(input int cycles);
        repeat (cycles) @(negedge clk);
        rst_n = 1'b0;
        repeat (55) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (ch_ready !== 1'b1 || ctl_busy !== 1'b0 || wr_valid !== 1'b0 || tap_ready !== 1'b0) begin
            $error("control outputs after a reset in mid-frame: ch_ready %b ctl_busy %b wr_valid %b tap_ready %b",
                   ch_ready, ctl_busy, wr_valid, tap_ready);
            errors++;
        end
    endtask

    task automatic run_frame(input int frame, input int depth, input logic [15:0] alpha);
        int frame_slot;
        longint start_cycle;
        logic [1023:0] expected;
        frame_slot = frame % 3;
        for (int group = 0; group < 32; group++) begin
            make_channel(frame_slot, group);
        end
        send_channel(frame_slot);
        $display("frame %0d sent at cycle %0d", frame, cycle_count);
        repeat ($urandom_range(1, 6)) @(negedge clk);
        received_count = 0;
        ctl_start = 1'b1;
        ctl_slot = 2'(frame_slot);
        ctl_depth = 2'(depth);
        ctl_alpha = alpha;
        start_cycle = cycle_count;
        @(negedge clk);
        ctl_start = 1'b0;
        ctl_slot = 2'($urandom_range(0, 3));
        ctl_depth = 2'($urandom_range(0, 3));
        ctl_alpha = 16'($urandom());
        repeat (3) @(negedge clk);
        if (frame == reset_frame) begin
            reset_during($urandom_range(10, 9000));
            $display("frame %0d stopped by a core reset", frame);
            return;
        end
        fork
            read_taps_during(tap_count);
            begin
                while (ctl_busy) @(negedge clk);
            end
        join
        while (ctl_busy) @(negedge clk);
        frame_cycles = cycle_count - start_cycle;
        if (received_count != 256) begin
            $error("frame %0d: %0d halves instead of 256", frame, received_count);
            errors++;
        end
        for (int group = 0; group < 32; group++) begin
            expected = prc_group_weights(channel[frame_slot][group], channel[(frame_slot + 2) % 3][group],
                                         channel[(frame_slot + 1) % 3][group],
                                         {taps_rows[2 * group + 1], taps_rows[2 * group]}, alpha, depth == 3);
            for (int half = 0; half < 8; half++) begin
                if (received[8 * group + half] !== expected[128 * half +: 128]) begin
                    $error("frame %0d group %0d half %0d: %h, model %h", frame, group, half,
                           received[8 * group + half], expected[128 * half +: 128]);
                    errors++;
                end
            end
        end
        $display("frame %0d depth %0d alpha %0d: %0d cycles, %0d errors so far", frame, depth, alpha,
                 frame_cycles, errors);

        // new taps for some groups, written between frames
        for (int k = 0; k < 8; k++) begin
            logic [31:0] read_data;
            int row;
            int lane;
            logic [31:0] value;
            row = $urandom_range(0, 63);
            lane = $urandom_range(0, 7);
            value = {16'($urandom_range(0, 65535)), 16'($urandom_range(0, 65535))};
            tap_access(1'b1, {6'(row), 3'(lane)}, value, read_data);
            taps_rows[row][32 * lane +: 32] = value;
        end
    endtask

    initial begin
        int frames;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("frames=%d", frames)) frames = 5;
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
        if (!$value$plusargs("gap=%d", channel_gap_percent)) channel_gap_percent = 20;
        if (!$value$plusargs("special=%d", special_percent)) special_percent = 10;
        if (!$value$plusargs("reset_frame=%d", reset_frame)) reset_frame = -1;
        if (!$value$plusargs("taps=%d", tap_count)) tap_count = 4;
        if (!$value$plusargs("level=%f", level)) level = 0.125;
        void'($urandom(seed));
        errors = 0;
        cycle_count = 0;
        rst_n = 1'b0;
        ch_valid = 1'b0;
        ch_data = '0;
        ch_index = '0;
        ctl_start = 1'b0;
        ctl_slot = '0;
        ctl_depth = '0;
        ctl_alpha = '0;
        tap_valid = 1'b0;
        tap_write = 1'b0;
        tap_addr = '0;
        tap_wdata = '0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        if (ch_ready !== 1'b1 || ctl_busy !== 1'b0 || wr_valid !== 1'b0 || tap_ready !== 1'b0) begin
            $error("control outputs after reset: ch_ready %b ctl_busy %b wr_valid %b tap_ready %b",
                   ch_ready, ctl_busy, wr_valid, tap_ready);
            errors++;
        end
        write_taps();
        $display("taps written at cycle %0d", cycle_count);
        begin
            int good;
            good = 0;
            for (int frame = 0; frame < frames; frame++) begin
                logic [15:0] alpha;
                case (frame % 4)
                    0: alpha = 16'd0;
                    1: alpha = 16'd64;
                    2: alpha = 16'($urandom_range(0, 4096));
                    default: alpha = (frame % 8 == 7) ? 16'hffff : 16'($urandom_range(0, 65535));
                endcase
                run_frame(frame, (good < 2) ? good + 1 : 3, alpha);
                good = (frame == reset_frame) ? 0 : good + 1;
            end
        end
        if (errors == 0) begin
            $display("FIGURE frame_cycles %0d", frame_cycles);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(longint'(PERIOD) * 200000);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
