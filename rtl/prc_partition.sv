// Tone-group partition: computes the regularized zero-forcing weights of its 32 tone groups after each
// sounding frame. Channel beats go into three history memories; for each group the schedule predicts
// the channel into registers, forms and factors the loaded Gram matrix, and forms and normalizes the
// weights, with every product on NUM_CMULT complex multipliers, and the weight writer sends each group's
// 8 half words. The compute datapath runs on a gated clock that is open while a frame is computed.
module prc_partition
    import prc_partition_pkg::*;
#(
    parameter int NUM_CMULT = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    // channel write
    input  logic         ch_valid,
    output logic         ch_ready,
    input  logic [127:0] ch_data,
    input  logic [9:0]   ch_index,

    // control
    input  logic         ctl_start,
    input  logic [1:0]   ctl_slot,
    input  logic [1:0]   ctl_depth,
    input  logic [15:0]  ctl_alpha,
    output logic         ctl_busy,

    // weight write
    output logic         wr_valid,
    input  logic         wr_ready,
    output logic [127:0] wr_data,
    output logic [7:0]   wr_index,

    // tap access
    input  logic         tap_valid,
    output logic         tap_ready,
    input  logic         tap_write,
    input  logic [8:0]   tap_addr,
    input  logic [31:0]  tap_wdata,
    output logic [31:0]  tap_rdata
);

    logic               reset_sync;
    logic               reset;
    logic               compute_clk;

    // schedule
    product_t           product [NUM_CMULT];
    logic [2:0]         channel_antenna;
    logic [2:0]         weight_antenna;
    logic               exponent_clear;
    logic [15:0]        alpha;
    logic [2:0]         history_read;
    logic [7:0]         history_address [3];
    logic               taps_read;
    logic [5:0]         taps_row;
    logic               taps_claim;
    logic               taps_busy;
    logic [1:0]         taps_load;
    logic               writer_start;
    logic [4:0]         writer_group;
    logic               writer_idle;

    // memories
    logic [2:0]         history_enable;
    logic [2:0]         history_write;
    logic [7:0]         history_memory_address [3];
    logic [127:0]       history_wdata;
    logic [127:0]       history_rdata [3];
    logic               taps_enable;
    logic               taps_write;
    logic [5:0]         taps_address;
    logic [255:0]       taps_wdata;
    logic [255:0]       taps_rdata;

    // stored operands
    logic signed [17:0] channel_re [4];
    logic signed [17:0] channel_im [4];
    logic [16:0]        loading;
    logic signed [17:0] weight_re [4];
    logic signed [17:0] weight_im [4];
    logic [2:0]         schedule_antenna;
    logic [2:0]         writer_antenna;
    logic [4:0]         work_a_index [NUM_CMULT];
    logic [4:0]         work_b_index [NUM_CMULT];
    logic signed [17:0] work_a_re [NUM_CMULT];
    logic signed [17:0] work_a_im [NUM_CMULT];
    logic signed [17:0] work_b_re [NUM_CMULT];
    logic signed [17:0] work_b_im [NUM_CMULT];
    logic [3:0]         init_index [NUM_CMULT];
    logic signed [17:0] init_re [NUM_CMULT];
    logic signed [17:0] init_im [NUM_CMULT];

    // multipliers
    logic signed [17:0] operand_a_re [NUM_CMULT];
    logic signed [17:0] operand_a_im [NUM_CMULT];
    logic signed [17:0] operand_b_re [NUM_CMULT];
    logic signed [17:0] operand_b_im [NUM_CMULT];
    stage_t             operand_stage [NUM_CMULT];
    logic               write_valid [NUM_CMULT];
    dest_t              write_dest [NUM_CMULT];
    logic [4:0]         write_index [NUM_CMULT];
    logic signed [17:0] write_re [NUM_CMULT];
    logic signed [17:0] write_im [NUM_CMULT];
    logic signed [17:0] result_re [NUM_CMULT];
    logic signed [17:0] result_im [NUM_CMULT];
    tag_t               result_tag [NUM_CMULT];
    logic               result_channel [NUM_CMULT];
    logic [NUM_CMULT-1:0] pivot_write;
    logic               newton_product_valid [NUM_CMULT];
    logic signed [36:0] newton_product [NUM_CMULT];

    // reciprocal square root
    logic               take;
    logic               newton_valid;
    logic signed [17:0] newton_x;
    logic signed [17:0] newton_c;
    logic               reciprocal_write;
    logic [1:0]         reciprocal_slot;
    logic signed [17:0] reciprocal_value;
    logic               reciprocal_valid;
    logic [1:0]         reciprocal_index;
    logic signed [17:0] reciprocal;

    // scan chains are stitched in the layout
    assign scan_out = '0;

    // reset, registered at the port and used synchronously
    always_ff @(posedge clk) begin
        reset_sync <= rst_n;
    end

    assign reset = !reset_sync;

    // compute datapath clock, open while a frame is computed and during reset
    prc_clock_gate u_compute_gate (
        .clk         (clk),
        .enable      (ctl_busy || reset),
        .test_enable (scan_en),
        .gated_clk   (compute_clk)
    );

    prc_schedule #(
        .NUM_CMULT (NUM_CMULT)
    ) u_schedule (
        .clk              (clk),
        .reset            (reset),
        .ctl_start        (ctl_start),
        .ctl_slot         (ctl_slot),
        .ctl_depth        (ctl_depth),
        .ctl_alpha        (ctl_alpha),
        .ctl_busy         (ctl_busy),
        .alpha            (alpha),
        .channel_ready    (ch_ready),
        .history_read     (history_read),
        .history_address  (history_address),
        .taps_read        (taps_read),
        .taps_row         (taps_row),
        .taps_claim       (taps_claim),
        .taps_busy        (taps_busy),
        .taps_load        (taps_load),
        .product          (product),
        .channel_antenna  (channel_antenna),
        .weight_antenna   (schedule_antenna),
        .exponent_clear   (exponent_clear),
        .take             (take),
        .reciprocal_write (reciprocal_write),
        .reciprocal_slot  (reciprocal_slot),
        .writer_start     (writer_start),
        .writer_group     (writer_group),
        .writer_idle      (writer_idle)
    );

    // channel history
    prc_channel_writer u_channel_writer (
        .clk            (clk),
        .reset          (reset),
        .ch_valid       (ch_valid),
        .ch_data        (ch_data),
        .ch_index       (ch_index),
        .read           (history_read),
        .read_address   (history_address),
        .memory_enable  (history_enable),
        .memory_write   (history_write),
        .memory_address (history_memory_address),
        .memory_data    (history_wdata)
    );

    prc_sram_256x128 u_history0 (
        .clk   (clk),
        .ce    (history_enable[0]),
        .we    (history_write[0]),
        .addr  (history_memory_address[0]),
        .wdata (history_wdata),
        .rdata (history_rdata[0])
    );

    prc_sram_256x128 u_history1 (
        .clk   (clk),
        .ce    (history_enable[1]),
        .we    (history_write[1]),
        .addr  (history_memory_address[1]),
        .wdata (history_wdata),
        .rdata (history_rdata[1])
    );

    prc_sram_256x128 u_history2 (
        .clk   (clk),
        .ce    (history_enable[2]),
        .we    (history_write[2]),
        .addr  (history_memory_address[2]),
        .wdata (history_wdata),
        .rdata (history_rdata[2])
    );

    // predictor taps
    prc_tap_port u_tap_port (
        .clk            (clk),
        .reset          (reset),
        .tap_valid      (tap_valid),
        .tap_write      (tap_write),
        .tap_addr       (tap_addr),
        .tap_wdata      (tap_wdata),
        .tap_ready      (tap_ready),
        .tap_rdata      (tap_rdata),
        .claim          (taps_claim),
        .read           (taps_read),
        .read_row       (taps_row),
        .busy           (taps_busy),
        .memory_enable  (taps_enable),
        .memory_write   (taps_write),
        .memory_address (taps_address),
        .memory_data    (taps_wdata),
        .memory_rdata   (taps_rdata)
    );

    prc_sram_64x256 u_taps (
        .clk   (clk),
        .ce    (taps_enable),
        .we    (taps_write),
        .addr  (taps_address),
        .wdata (taps_wdata),
        .rdata (taps_rdata)
    );

    // predicted channel, work and weight registers
    prc_channel_registers #(
        .NUM_CMULT (NUM_CMULT)
    ) u_channel_registers (
        .clk         (clk),
        .compute_clk (compute_clk),
        .scan_en     (scan_en),
        .write_valid (write_valid),
        .write_dest  (write_dest),
        .write_index (write_index),
        .write_re    (write_re),
        .write_im    (write_im),
        .result_channel (result_channel),
        .result_re   (result_re),
        .result_im   (result_im),
        .clear       (exponent_clear),
        .alpha       (alpha),
        .loading     (loading),
        .antenna     (channel_antenna),
        .column_re   (channel_re),
        .column_im   (channel_im)
    );

    prc_work_registers #(
        .NUM_CMULT (NUM_CMULT)
    ) u_work_registers (
        .clk              (clk),
        .scan_en          (scan_en),
        .write_valid      (write_valid),
        .write_dest       (write_dest),
        .write_index      (write_index),
        .write_re         (write_re),
        .write_im         (write_im),
        .reciprocal_valid (reciprocal_write),
        .reciprocal_slot  (reciprocal_slot),
        .reciprocal       (reciprocal_value),
        .taps_load        (taps_load),
        .taps_row         (taps_rdata),
        .a_index          (work_a_index),
        .a_re             (work_a_re),
        .a_im             (work_a_im),
        .b_index          (work_b_index),
        .b_re             (work_b_re),
        .b_im             (work_b_im),
        .init_index       (init_index),
        .init_re          (init_re),
        .init_im          (init_im)
    );

    prc_weight_registers #(
        .NUM_CMULT (NUM_CMULT)
    ) u_weight_registers (
        .clk         (clk),
        .scan_en     (scan_en),
        .write_valid (write_valid),
        .write_dest  (write_dest),
        .write_index (write_index),
        .write_re    (write_re),
        .write_im    (write_im),
        .antenna     (weight_antenna),
        .column_re   (weight_re),
        .column_im   (weight_im)
    );

    // the weight writer reads the weight column while it sends, and the schedule does not
    assign weight_antenna = writer_idle ? schedule_antenna : writer_antenna;

    // multipliers
    for (genvar m = 0; m < NUM_CMULT; m++) begin : g_cmult
        prc_operand_select #(
            .NUM_CMULT (NUM_CMULT),
            .NEWTON    (m == 0)
        ) u_operand_select (
            .clk              (compute_clk),
            .reset            (reset),
            .product          (product[m]),
            .weight_antenna   (weight_antenna),
            .history          (history_rdata),
            .channel_re       (channel_re),
            .channel_im       (channel_im),
            .weight_re        (weight_re),
            .weight_im        (weight_im),
            .work_a_index     (work_a_index[m]),
            .work_b_index     (work_b_index[m]),
            .work_a_re        (work_a_re[m]),
            .work_a_im        (work_a_im[m]),
            .work_b_re        (work_b_re[m]),
            .work_b_im        (work_b_im[m]),
            .result_re        (result_re),
            .result_im        (result_im),
            .result_tag       (result_tag),
            .reciprocal_valid (reciprocal_valid),
            .reciprocal_index (reciprocal_index),
            .reciprocal       (reciprocal),
            .newton_valid     (newton_valid),
            .newton_x         (newton_x),
            .newton_c         (newton_c),
            .operand_a_re     (operand_a_re[m]),
            .operand_a_im     (operand_a_im[m]),
            .operand_b_re     (operand_b_re[m]),
            .operand_b_im     (operand_b_im[m]),
            .operand_stage    (operand_stage[m])
        );

        prc_cmult u_cmult (
            .clk            (compute_clk),
            .reset          (reset),
            .operand_a_re   (operand_a_re[m]),
            .operand_a_im   (operand_a_im[m]),
            .operand_b_re   (operand_b_re[m]),
            .operand_b_im   (operand_b_im[m]),
            .operand_stage  (operand_stage[m]),
            .init_index     (init_index[m]),
            .init_work_re   (init_re[m]),
            .init_work_im   (init_im[m]),
            .loading        (loading),
            .newton_valid   (newton_product_valid[m]),
            .newton_product (newton_product[m]),
            .write_valid    (write_valid[m]),
            .write_dest     (write_dest[m]),
            .write_index    (write_index[m]),
            .write_re       (write_re[m]),
            .write_im       (write_im[m]),
            .result_re      (result_re[m]),
            .result_im      (result_im[m]),
            .result_tag     (result_tag[m]),
            .result_channel (result_channel[m])
        );

        assign pivot_write[m] = write_valid[m] && (write_dest[m] == DEST_PIVOT);
    end

    prc_rsqrt #(
        .NUM_CMULT (NUM_CMULT)
    ) u_rsqrt (
        .clk           (compute_clk),
        .reset         (reset),
        .pivot_write   (pivot_write),
        .pivot_value   (write_re),
        .pivot_index   (write_index),
        .take          (take),
        .newton_valid  (newton_valid),
        .newton_x      (newton_x),
        .newton_c      (newton_c),
        .product_valid (newton_product_valid[0]),
        .product       (newton_product[0]),
        .write_valid   (reciprocal_write),
        .write_slot    (reciprocal_slot),
        .write_value   (reciprocal_value),
        .result_valid  (reciprocal_valid),
        .result_index  (reciprocal_index),
        .result        (reciprocal)
    );

    // weight port
    prc_weight_writer u_weight_writer (
        .clk       (clk),
        .reset     (reset),
        .start     (writer_start),
        .group     (writer_group),
        .idle      (writer_idle),
        .antenna   (writer_antenna),
        .column_re (weight_re),
        .column_im (weight_im),
        .wr_valid  (wr_valid),
        .wr_ready  (wr_ready),
        .wr_data   (wr_data),
        .wr_index  (wr_index)
    );

endmodule
