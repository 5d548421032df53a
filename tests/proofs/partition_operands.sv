// Operands that the mutated logic of the operand select and the history read register could change, as
// the partition's schedule uses them from its reset on, with every port of the partition free
module partition_operands (
    (* gclk *) input logic formal_clock,
    input logic         rst_n,
    input logic         ch_valid,
    input logic [127:0] ch_data,
    input logic [9:0]   ch_index,
    input logic         ctl_start,
    input logic [1:0]   ctl_slot,
    input logic [1:0]   ctl_depth,
    input logic [15:0]  ctl_alpha,
    input logic         wr_ready,
    input logic         tap_valid,
    input logic         tap_write,
    input logic [8:0]   tap_addr,
    input logic [31:0]  tap_wdata
);

    import prc_partition_pkg::*;

`ifdef ELEMENT_ONE
    localparam logic [1:0] ELEMENT = 2'd1;
`else
    localparam logic [1:0] ELEMENT = 2'd0;
`endif

    // core clock, one edge of the formal clock per phase
    logic clk = 1'b0;

    always_ff @(posedge formal_clock) begin
        clk <= !clk;
    end

    // reset in the first three cycles, free afterwards; the partition registers its reset once
    logic [1:0] edges = '0;

    always_ff @(posedge clk) begin
        if (edges != 2'd3) begin
            edges <= edges + 2'd1;
        end
    end

    always_comb begin
        if (edges < 2'd3) begin
            assume (!rst_n);
        end
    end

    logic         ch_ready;
    logic         ctl_busy;

    // The distributor registers ch_valid from a send that needs ch_ready, so a beat arrives only in the
    // cycle after ch_ready was high. The writer puts a beat into the history memories ahead of a read.
    logic ch_ready_before = 1'b0;

    always_ff @(posedge clk) begin
        ch_ready_before <= ch_ready;
    end

    always_comb begin
        assume (!ch_valid || ch_ready_before);
    end

    // The sequencer rotates the history slot through 0, 1 and 2
    always_comb begin
        assume (!ctl_start || ctl_slot != 2'd3);
    end
    logic         wr_valid;
    logic [127:0] wr_data;
    logic [7:0]   wr_index;
    logic         tap_ready;
    logic [31:0]  tap_rdata;
    logic [3:0]   scan_out;

    // internal signals, made ports of the partition by the proof script
    tag_t         select_tag_a [2];
    tag_t         select_tag_b [2];
    stage_t       select_stage [2];
    product_t     products [2];
    tag_t         result_tag [2];
    logic [2*$bits(product_t)-1:0] product_bits;
    logic [2*$bits(tag_t)-1:0]     result_tag_bits;

    // the order of the two array elements in the bits does not matter to the checks below
    assign products[0] = product_bits[$bits(product_t)-1:0];
    assign products[1] = product_bits[2*$bits(product_t)-1:$bits(product_t)];
    assign result_tag[0] = result_tag_bits[$bits(tag_t)-1:0];
    assign result_tag[1] = result_tag_bits[2*$bits(tag_t)-1:$bits(tag_t)];
    logic [2:0]   read_pending;

`ifdef HISTORY
    // schedule and channel writer state for the invariants below
    logic [2:0]        phase;
    logic signed [7:0] cycle;
    logic              predict;
    logic [1:0]        slot;
    logic [4:0]        group;
    logic              lock;
    logic              start_request;
    logic [1:0]        start_slot;
    logic [5:0]        job [2];
    logic [2:0]        job_part [2];
    logic [1:0]        delay [2];
    logic [1:0]        active;
    logic [3:0]        read_row;
    logic [3:0]        read_timer;
    logic [2:0]        read_event_bits;
    logic              beat_valid;
`endif

    prc_partition u_partition (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (4'd0),
        .scan_out   (scan_out),
        .ch_valid   (ch_valid),
        .ch_ready   (ch_ready),
        .ch_data    (ch_data),
        .ch_index   (ch_index),
        .ctl_start  (ctl_start),
        .ctl_slot   (ctl_slot),
        .ctl_depth  (ctl_depth),
        .ctl_alpha  (ctl_alpha),
        .ctl_busy   (ctl_busy),
        .wr_valid   (wr_valid),
        .wr_ready   (wr_ready),
        .wr_data    (wr_data),
        .wr_index   (wr_index),
        .tap_valid  (tap_valid),
        .tap_ready  (tap_ready),
        .tap_write  (tap_write),
        .tap_addr   (tap_addr),
        .tap_wdata  (tap_wdata),
        .tap_rdata  (tap_rdata),
        .probe_tag_a_0 (select_tag_a[0]),
        .probe_tag_a_1 (select_tag_a[1]),
        .probe_tag_b_0 (select_tag_b[0]),
        .probe_tag_b_1 (select_tag_b[1]),
        .probe_stage_0 (select_stage[0]),
        .probe_stage_1 (select_stage[1]),
        .probe_product (product_bits),
        .probe_result_tag (result_tag_bits),
        .probe_read_pending_0 (read_pending[0]),
        .probe_read_pending_1 (read_pending[1]),
        .probe_read_pending_2 (read_pending[2])
`ifdef HISTORY
        ,
        .probe_phase         (phase),
        .probe_cycle         (cycle),
        .probe_predict       (predict),
        .probe_slot          (slot),
        .probe_group         (group),
        .probe_lock          (lock),
        .probe_start_request (start_request),
        .probe_start_slot    (start_slot),
        .probe_job_0         (job[0]),
        .probe_job_1         (job[1]),
        .probe_job_part_0    (job_part[0]),
        .probe_job_part_1    (job_part[1]),
        .probe_delay_0       (delay[0]),
        .probe_delay_1       (delay[1]),
        .probe_active        (active),
        .probe_read_row      (read_row),
        .probe_read_timer    (read_timer),
        .probe_read_event    (read_event_bits),
        .probe_beat_valid    (beat_valid)
`endif
    );

    // whether each history read register was loaded at the last edge
    logic [2:0] loaded;

    always_ff @(posedge clk) begin
        loaded <= read_pending;
    end

`ifdef HISTORY
    // Invariants of the prediction, proved together with the property. Within the phase every register
    // of the read timer, the job pointers and the history read registers is a function of the cycle
    // count, its mode and the slot, which k-induction needs spelled out. The array read_event flattens
    // with element 0 in its top bit.

    // codes of the schedule's phase_t
    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_PREDICT = 3'd1;
    localparam logic [2:0] PHASE_SCALE = 3'd6;

    // whether a memory is read a given number of cycles after the first row read of its position
    function automatic logic read_at(input int offset, input int position, input logic predicting);
        int period;
        period = predicting ? 6 : 2;
        return (position == 0 || predicting) && offset >= 0 && (offset % period) == 0 && (offset / period) <= 7;
    endfunction

    always_comb begin
        int count;
        int period;
        int elapsed;
        count = int'(cycle);
        period = predict ? 6 : 2;
        elapsed = count + 2;

        // channel port held off while a frame is predicted
        if (lock) begin
            assert (!ch_ready);
        end
        if (phase >= PHASE_PREDICT && phase <= PHASE_SCALE && (phase == PHASE_PREDICT || group != 5'd31)) begin
            assert (lock);
        end
        if (phase != PHASE_IDLE) begin
            assert (slot != 2'd3);
        end
        if (start_request) begin
            assert (start_slot != 2'd3);
        end

        // reads of H1 and H2, one and two cycles after the read of H0 in the same row
        assert (read_event_bits[1] == (phase == PHASE_PREDICT && predict && count >= -1 && count <= 41 && ((count + 1) % 6) == 0));
        assert (read_event_bits[0] == (phase == PHASE_PREDICT && predict && count >= 0 && count <= 42 && (count % 6) == 0));

        if (phase == PHASE_PREDICT) begin
            assert (count >= -4 && count <= (predict ? 48 : 15));

            // job pointers
            for (int m = 0; m < 2; m++) begin
                if (count < 0) begin
                    assert (job[m] == 6'(m) && job_part[m] == 3'd0 && active[m] && delay[m] == 2'(m));
                end else if (!predict) begin
                    assert (job[m] == 6'(2 * count + m) && job_part[m] == 3'd0 && active[m] && delay[m] == 2'(m));
                end else if (m == 0) begin
                    if (count <= 47) begin
                        assert (job[0] == 6'(2 * (count / 3)) && job_part[0] == 3'(count % 3) && active[0] && delay[0] == 2'd0);
                    end else begin
                        assert (job[0] == 6'd32 && job_part[0] == 3'd0 && !active[0] && delay[0] == 2'd0);
                    end
                end else begin
                    if (count == 0) begin
                        assert (job[1] == 6'd1 && job_part[1] == 3'd0 && active[1] && delay[1] == 2'd1);
                    end else begin
                        assert (job[1] == 6'(1 + 2 * ((count - 1) / 3)) && job_part[1] == 3'((count - 1) % 3) && active[1] && delay[1] == 2'd0);
                    end
                end
            end

            // read timer from the first row read at cycle -2
            if (count >= -2) begin
                assert (read_timer == 4'((period - elapsed % period) % period));
                assert (read_row == 4'(((elapsed + period - 1) / period > 8) ? 8 : (elapsed + period - 1) / period));
            end

            // no channel beat is written from cycle -2 on
            if (count >= -3) begin
                assert (!ch_ready_before);
            end
            if (count >= -2) begin
                assert (!beat_valid);
            end

            // read registers: the memory of position p is read at cycle p - 2 + r * period
            for (int memory = 0; memory < 3; memory++) begin
                int position;
                position = (int'(slot) - memory + 3) % 3;
                if (count >= -1) begin
                    assert (read_pending[memory] == read_at(count + 1 - position, position, predict));
                end
                if (count >= 0) begin
                    assert (loaded[memory] == read_at(count - position, position, predict));
                end
            end
        end
    end
`endif

    for (genvar m = 0; m < 2; m++) begin : g_select
        tag_t     tag_a;
        tag_t     tag_b;
        stage_t   stage;
        product_t product;

        assign tag_a = select_tag_a[m];
        assign tag_b = select_tag_b[m];
        assign stage = select_stage[m];
        assign product = products[m];

`ifdef BYPASS
        // a valid product in the final select takes no result bypass on its second operand
        always_comb begin
            if (edges == 2'd3 && stage.valid && tag_b.valid) begin
                assert (result_tag[0] != tag_b);
                assert (result_tag[1] != tag_b);
            end
        end
`endif

`ifdef BYPASS_A
        // the same on the first operand, which the schedule does use
        always_comb begin
            if (edges == 2'd3 && stage.valid && tag_a.valid) begin
                assert (result_tag[0] != tag_a);
                assert (result_tag[1] != tag_a);
            end
        end
`endif

`ifdef HISTORY
        // a valid product that reads element 0 of a history row (element 1 for the counter-case) reads
        // it in the first cycle of the read register
        always_comb begin
            if (edges == 2'd3 && product.valid && product.b_source == SOURCE_HISTORY && product.b_index[1:0] == ELEMENT) begin
                assert (product.b_index[3:2] != 2'd3);
                assert (loaded[product.b_index[3:2]]);
            end
        end
`endif
    end

endmodule
