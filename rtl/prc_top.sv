// Pukaki-PRC top level: four tone-group partitions around a spine that holds the sounding distributor,
// the frame sequencer, the weight write path, the four weight banks, the readout and the AHB slave.
module prc_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,

    input  logic         snd_valid,
    output logic         snd_ready,
    input  logic [127:0] snd_data,
    input  logic         snd_last,

    output logic         wt_valid,
    input  logic         wt_ready,
    output logic [255:0] wt_data,
    output logic         wt_last,

    input  logic         ahb_hresetn,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    output logic         ahb_irq,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [18:0]  scan_in,
    output logic [18:0]  scan_out
);

    // core reset
    logic core_rst_n;

    prc_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_rst_n)
    );

    // reset state of each domain, carried to the other
    logic ahb_up;
    logic core_up;

    prc_sync #(
        .STAGES (2)
    ) u_ahb_state_sync (
        .clk   (clk),
        .clear (~core_rst_n),
        .d     (ahb_hresetn),
        .q     (ahb_up)
    );

    // the core's reset state is not cleared by the AHB reset, so the AHB side knows it from the first
    // cycle after an AHB reset alone
    prc_sync #(
        .STAGES (2)
    ) u_core_state_sync (
        .clk   (hclk),
        .clear (1'b0),
        .d     (core_rst_n),
        .q     (core_up)
    );

    // the core end of the configuration and tap crossings is held clear while either domain is in
    // reset; the core end of the status crossing only while the core is
    logic core_cross_clear;

    assign core_cross_clear = ~core_rst_n | ~ahb_up;

    // partition ports
    logic [3:0]         ch_valid;
    logic [3:0]         ch_ready;
    logic [127:0]       ch_data;
    logic [9:0]         ch_index;
    logic               ctl_start;
    logic [1:0]         ctl_slot;
    logic [1:0]         ctl_depth;
    logic [15:0]        ctl_alpha;
    logic [3:0]         ctl_busy;
    logic [3:0]         wr_valid;
    logic [3:0]         wr_ready;
    logic [3:0][127:0]  wr_data;
    logic [3:0][7:0]    wr_index;
    logic [3:0]         tap_valid;
    logic [3:0]         tap_ready;
    logic               tap_write;
    logic [8:0]         tap_addr;
    logic [31:0]        tap_wdata;
    logic [3:0][31:0]   tap_rdata;

    // sounding distributor
    logic       frame_done;
    logic       frame_good;
    logic       frame_drop;
    logic       drained;
    logic [1:0] slot;

    prc_distributor u_distributor (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .snd_valid  (snd_valid),
        .snd_ready  (snd_ready),
        .snd_data   (snd_data),
        .snd_last   (snd_last),
        .ch_valid   (ch_valid),
        .ch_ready   (ch_ready),
        .ch_data    (ch_data),
        .ch_index   (ch_index),
        .slot       (slot),
        .frame_done (frame_done),
        .frame_good (frame_good),
        .frame_drop (frame_drop),
        .drained    (drained)
    );

    // frame sequencer
    logic         config_request;
    logic         config_acknowledge;
    logic [16:0]  config_hold;
    logic         words_done;
    logic         read_busy;
    logic         read_set;
    logic         swap_block;
    logic         active_set;
    logic         set_valid;
    logic         busy;
    logic [1:0]   depth;
    logic [31:0]  frame_count;
    logic [31:0]  drop_count;
    logic [31:0]  turnaround;
    logic         swap_event;
    logic         drop_event;

    prc_sequencer u_sequencer (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .cross_clear (core_cross_clear),
        .frame_good  (frame_good),
        .frame_drop  (frame_drop),
        .drained     (drained),
        .frame_done  (frame_done),
        .slot        (slot),
        .config_req  (config_request),
        .config_ack  (config_acknowledge),
        .config_hold (config_hold),
        .ctl_start   (ctl_start),
        .ctl_slot    (ctl_slot),
        .ctl_depth   (ctl_depth),
        .ctl_alpha   (ctl_alpha),
        .ctl_busy    (ctl_busy),
        .words_done  (words_done),
        .read_busy   (read_busy),
        .read_set    (read_set),
        .swap_block  (swap_block),
        .active_set  (active_set),
        .set_valid   (set_valid),
        .busy        (busy),
        .depth       (depth),
        .frame_count (frame_count),
        .drop_count  (drop_count),
        .turnaround  (turnaround),
        .swap_event  (swap_event),
        .drop_event  (drop_event)
    );

    // weight write path
    logic [1:0]        bank_write;
    logic [1:0][7:0]   bank_address;
    logic [1:0][255:0] bank_wdata;

    prc_bank_writer u_bank_writer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .wr_valid     (wr_valid),
        .wr_ready     (wr_ready),
        .wr_data      (wr_data),
        .wr_index     (wr_index),
        .bank_write   (bank_write),
        .bank_address (bank_address),
        .bank_wdata   (bank_wdata),
        .start        (ctl_start),
        .words_done   (words_done)
    );

    // readout
    logic              read_issue;
    logic              read_half;
    logic [7:0]        read_address;
    logic [3:0][255:0] bank_rdata;

    prc_readout u_readout (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .wt_valid     (wt_valid),
        .wt_ready     (wt_ready),
        .wt_data      (wt_data),
        .wt_last      (wt_last),
        .active_set   (active_set),
        .set_valid    (set_valid),
        .read_busy    (read_busy),
        .read_set     (read_set),
        .swap_block   (swap_block),
        .read_issue   (read_issue),
        .read_half    (read_half),
        .read_address (read_address),
        .bank_rdata   (bank_rdata)
    );

    // Bank ports: the banks of the set being read take the read address, the others the write
    // path's. Writes go to the inactive set, which no pass reads once a computation has started.
    logic [3:0]       bank_ce;
    logic [3:0]       bank_we;
    logic [3:0][7:0]  bank_addr;

    for (genvar b = 0; b < 4; b++) begin : g_bank_port
        logic read_select;
        logic write_here;

        assign read_select = (read_set == b[1]);
        assign write_here = bank_write[b[0]] & (active_set != b[1]);
        assign bank_ce[b] = read_select ? (read_issue & (read_half == b[0])) : write_here;
        assign bank_we[b] = ~read_select & write_here;
        assign bank_addr[b] = read_select ? read_address : bank_address[b[0]];

        // no write into the set being read
        assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) !(read_select && write_here));
    end

    // weight banks: set A is banks 0 and 1, set B banks 2 and 3
    prc_sram_256x256 u_bank0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (bank_wdata[0]),
        .rdata (bank_rdata[0])
    );

    prc_sram_256x256 u_bank1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (bank_wdata[1]),
        .rdata (bank_rdata[1])
    );

    prc_sram_256x256 u_bank2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[2]),
        .wdata (bank_wdata[0]),
        .rdata (bank_rdata[2])
    );

    prc_sram_256x256 u_bank3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[3]),
        .wdata (bank_wdata[1]),
        .rdata (bank_rdata[3])
    );

    // tap access, core end
    logic        tap_request;
    logic        tap_acknowledge;
    logic        hold_write;
    logic [10:0] hold_address;
    logic [31:0] hold_wdata;
    logic [31:0] hold_rdata;

    prc_tap_access u_tap_access (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .cross_clear     (core_cross_clear),
        .tap_request     (tap_request),
        .tap_acknowledge (tap_acknowledge),
        .hold_write      (hold_write),
        .hold_address    (hold_address),
        .hold_wdata      (hold_wdata),
        .hold_rdata      (hold_rdata),
        .tap_valid       (tap_valid),
        .tap_ready       (tap_ready),
        .tap_write       (tap_write),
        .tap_addr        (tap_addr),
        .tap_wdata       (tap_wdata),
        .tap_rdata       (tap_rdata)
    );

    // status, core end
    logic         status_toggle;
    logic         status_return;
    logic [102:0] snapshot;

    prc_status_sender u_status_sender (
        .clk           (clk),
        .cross_clear   (~core_rst_n),
        .frame_count   (frame_count),
        .drop_count    (drop_count),
        .turnaround    (turnaround),
        .status        ({depth, busy, set_valid, active_set}),
        .swap_event    (swap_event),
        .drop_event    (drop_event),
        .status_toggle (status_toggle),
        .status_return (status_return),
        .snapshot      (snapshot)
    );

    // AHB slave
    prc_ahb_slave u_ahb_slave (
        .hclk               (hclk),
        .hresetn            (ahb_hresetn),
        .hsel               (ahb_hsel),
        .haddr              (ahb_haddr),
        .htrans             (ahb_htrans),
        .hwrite             (ahb_hwrite),
        .hsize              (ahb_hsize),
        .hwdata             (ahb_hwdata),
        .hready             (ahb_hready),
        .hreadyout          (ahb_hreadyout),
        .hrdata             (ahb_hrdata),
        .hresp              (ahb_hresp),
        .irq                (ahb_irq),
        .core_up            (core_up),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .config_hold        (config_hold),
        .tap_request        (tap_request),
        .tap_acknowledge    (tap_acknowledge),
        .hold_write         (hold_write),
        .hold_address       (hold_address),
        .hold_wdata         (hold_wdata),
        .hold_rdata         (hold_rdata),
        .status_toggle      (status_toggle),
        .status_return      (status_return),
        .snapshot           (snapshot)
    );

    // partitions; the top's own scan chains are stitched by the flow

    prc_partition u_partition0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0]),
        .ch_valid  (ch_valid[0]),
        .ch_ready  (ch_ready[0]),
        .ch_data   (ch_data),
        .ch_index  (ch_index),
        .ctl_start (ctl_start),
        .ctl_slot  (ctl_slot),
        .ctl_depth (ctl_depth),
        .ctl_alpha (ctl_alpha),
        .ctl_busy  (ctl_busy[0]),
        .wr_valid  (wr_valid[0]),
        .wr_ready  (wr_ready[0]),
        .wr_data   (wr_data[0]),
        .wr_index  (wr_index[0]),
        .tap_valid (tap_valid[0]),
        .tap_ready (tap_ready[0]),
        .tap_write (tap_write),
        .tap_addr  (tap_addr),
        .tap_wdata (tap_wdata),
        .tap_rdata (tap_rdata[0])
    );

    prc_partition u_partition1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4]),
        .ch_valid  (ch_valid[1]),
        .ch_ready  (ch_ready[1]),
        .ch_data   (ch_data),
        .ch_index  (ch_index),
        .ctl_start (ctl_start),
        .ctl_slot  (ctl_slot),
        .ctl_depth (ctl_depth),
        .ctl_alpha (ctl_alpha),
        .ctl_busy  (ctl_busy[1]),
        .wr_valid  (wr_valid[1]),
        .wr_ready  (wr_ready[1]),
        .wr_data   (wr_data[1]),
        .wr_index  (wr_index[1]),
        .tap_valid (tap_valid[1]),
        .tap_ready (tap_ready[1]),
        .tap_write (tap_write),
        .tap_addr  (tap_addr),
        .tap_wdata (tap_wdata),
        .tap_rdata (tap_rdata[1])
    );

    prc_partition u_partition2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8]),
        .ch_valid  (ch_valid[2]),
        .ch_ready  (ch_ready[2]),
        .ch_data   (ch_data),
        .ch_index  (ch_index),
        .ctl_start (ctl_start),
        .ctl_slot  (ctl_slot),
        .ctl_depth (ctl_depth),
        .ctl_alpha (ctl_alpha),
        .ctl_busy  (ctl_busy[2]),
        .wr_valid  (wr_valid[2]),
        .wr_ready  (wr_ready[2]),
        .wr_data   (wr_data[2]),
        .wr_index  (wr_index[2]),
        .tap_valid (tap_valid[2]),
        .tap_ready (tap_ready[2]),
        .tap_write (tap_write),
        .tap_addr  (tap_addr),
        .tap_wdata (tap_wdata),
        .tap_rdata (tap_rdata[2])
    );

    prc_partition u_partition3 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12]),
        .ch_valid  (ch_valid[3]),
        .ch_ready  (ch_ready[3]),
        .ch_data   (ch_data),
        .ch_index  (ch_index),
        .ctl_start (ctl_start),
        .ctl_slot  (ctl_slot),
        .ctl_depth (ctl_depth),
        .ctl_alpha (ctl_alpha),
        .ctl_busy  (ctl_busy[3]),
        .wr_valid  (wr_valid[3]),
        .wr_ready  (wr_ready[3]),
        .wr_data   (wr_data[3]),
        .wr_index  (wr_index[3]),
        .tap_valid (tap_valid[3]),
        .tap_ready (tap_ready[3]),
        .tap_write (tap_write),
        .tap_addr  (tap_addr),
        .tap_wdata (tap_wdata),
        .tap_rdata (tap_rdata[3])
    );

    assign scan_out[18:16] = 3'b000;

endmodule
