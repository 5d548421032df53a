// Control outputs of a routed netlist through a reset of minimum length, from an all-X start
`timescale 1ns / 1ps

module reset_state_tb;

    typedef enum {BEFORE, ASSERTED, RELEASED} phase_t;

    // The control outputs are the handshake, response and interrupt bits, which the neighbours act on in
    // every cycle. The data outputs (wt_data, ahb_hrdata, wr_data, wr_index, tap_rdata) are only read
    // together with a valid or ready, and the interface gives them no reset value, so they are left out.
    // scan_out matters in shift mode only.
    localparam int WINDOW_CYCLES = 400;

    phase_t phase = BEFORE;
    int     failures = 0;
    int     samples [string];
    int     wrong [string];
    int     reported [string];
    logic   unknown_before_reset;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

`ifdef LEVEL_TOP
    // Both resets fall and rise together, 16 hclk cycles apart. The core's registers are reset from the
    // third clk edge after rst_n falls, behind the two plain flops. The core leaves reset 4 clk edges
    // after rst_n rises (synchronizer and plain flops), and snd_ready stays low for 8 cycles more. Nothing
    // else holds it low while the inputs are idle, so it must be high by edge 16.
    localparam int RESET_CYCLES = 16;
    localparam int CORE_RESET_EDGES = 3;
    localparam int AHB_RESET_EDGES = 1;
    localparam int SND_READY_LOW_EDGES = 12;
    localparam int SND_READY_HIGH_EDGES = 16;

    logic         hclk = 1'b0;
    logic         ahb_hresetn = 1'b1;
    wire          snd_ready;
    wire          wt_valid;
    wire  [255:0] wt_data;
    wire          wt_last;
    wire          ahb_hreadyout;
    wire  [31:0]  ahb_hrdata;
    wire          ahb_hresp;
    wire          ahb_irq;
    wire  [18:0]  scan_out;

    // Idle inputs. wt_ready is held high, because a beamformer that waits from reset on must still see no
    // pass before the first weight set is complete.
    prc_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .snd_valid     (1'b0),
        .snd_ready     (snd_ready),
        .snd_data      (128'd0),
        .snd_last      (1'b0),
        .wt_valid      (wt_valid),
        .wt_ready      (1'b1),
        .wt_data       (wt_data),
        .wt_last       (wt_last),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (19'd0),
        .scan_out      (scan_out)
    );

    // 850 MHz core clock, 250 MHz AHB clock
    always #0.588 clk = ~clk;
    always #2 hclk = ~hclk;

    // clock edges in each phase
    int core_edges = 0;
    int ahb_edges = 0;

    always @(posedge clk) begin
        core_edges++;
    end

    always @(posedge hclk) begin
        ahb_edges++;
    end

    // core outputs, sampled mid-cycle
    always @(negedge clk) begin
        if ((phase == ASSERTED && core_edges >= CORE_RESET_EDGES)
            || (phase == RELEASED && core_edges <= WINDOW_CYCLES)) begin
            if (phase == ASSERTED || core_edges <= SND_READY_LOW_EDGES) begin
                check("snd_ready", snd_ready, 0);
            end else if (core_edges >= SND_READY_HIGH_EDGES) begin
                check("snd_ready", snd_ready, 1);
            end else begin
                check("snd_ready", snd_ready, -1);
            end
            check("wt_valid", wt_valid, 0);
            check("wt_last", wt_last, 0);
        end
    end

    // AHB outputs, sampled mid-cycle
    always @(negedge hclk) begin
        if ((phase == ASSERTED && ahb_edges >= AHB_RESET_EDGES)
            || (phase == RELEASED && ahb_edges <= WINDOW_CYCLES)) begin
            check("ahb_hreadyout", ahb_hreadyout, 1);
            check("ahb_hresp", ahb_hresp, 0);
            check("ahb_irq", ahb_irq, 0);
        end
    end

    // AHB-Lite asserts and releases its reset just after an hclk edge; rst_n is asynchronous
    initial begin
        repeat (4) @(posedge hclk);
        #0.5;
        unknown_before_reset = $isunknown({snd_ready, wt_valid, wt_last, ahb_hreadyout, ahb_hresp, ahb_irq});
        rst_n = 1'b0;
        ahb_hresetn = 1'b0;
        core_edges = 0;
        ahb_edges = 0;
        phase = ASSERTED;
        $display("reset asserted at %0.3f ns", $realtime);

        repeat (RESET_CYCLES) @(posedge hclk);
        #0.5;
        rst_n = 1'b1;
        ahb_hresetn = 1'b1;
        core_edges = 0;
        ahb_edges = 0;
        phase = RELEASED;
        $display("reset released at %0.3f ns", $realtime);

        wait (core_edges > WINDOW_CYCLES && ahb_edges > WINDOW_CYCLES);
        report_result("prc_top",
                      {"snd_ready", "wt_valid", "wt_last", "ahb_hreadyout", "ahb_hresp", "ahb_irq"});
    end
`else
    // The partition registers its reset at the port and uses it synchronously. It gets the synchronized
    // core reset, which lasts at least as long as the 55 clk cycles of a minimum-length rst_n. ch_ready
    // must be high again a few edges after release, as no frame holds the history.
    localparam int RESET_CYCLES = 55;
    localparam int RESET_EDGES = 2;
    localparam int CH_READY_LOW_EDGES = 1;
    localparam int CH_READY_HIGH_EDGES = 4;

    wire          ch_ready;
    wire          ctl_busy;
    wire          wr_valid;
    wire  [127:0] wr_data;
    wire  [7:0]   wr_index;
    wire          tap_ready;
    wire  [31:0]  tap_rdata;
    wire  [3:0]   scan_out;

    // idle inputs
    prc_partition dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (4'd0),
        .scan_out  (scan_out),
        .ch_valid  (1'b0),
        .ch_ready  (ch_ready),
        .ch_data   (128'd0),
        .ch_index  (10'd0),
        .ctl_start (1'b0),
        .ctl_slot  (2'd0),
        .ctl_depth (2'd0),
        .ctl_alpha (16'd0),
        .ctl_busy  (ctl_busy),
        .wr_valid  (wr_valid),
        .wr_ready  (1'b1),
        .wr_data   (wr_data),
        .wr_index  (wr_index),
        .tap_valid (1'b0),
        .tap_ready (tap_ready),
        .tap_write (1'b0),
        .tap_addr  (9'd0),
        .tap_wdata (32'd0),
        .tap_rdata (tap_rdata)
    );

    // 850 MHz core clock
    always #0.588 clk = ~clk;

    // clock edges in each phase
    int edges = 0;

    always @(posedge clk) begin
        edges++;
    end

    // outputs, sampled mid-cycle
    always @(negedge clk) begin
        if ((phase == ASSERTED && edges >= RESET_EDGES)
            || (phase == RELEASED && edges <= WINDOW_CYCLES)) begin
            if (phase == ASSERTED || edges <= CH_READY_LOW_EDGES) begin
                check("ch_ready", ch_ready, 0);
            end else if (edges >= CH_READY_HIGH_EDGES) begin
                check("ch_ready", ch_ready, 1);
            end else begin
                check("ch_ready", ch_ready, -1);
            end
            check("ctl_busy", ctl_busy, 0);
            check("wr_valid", wr_valid, 0);
            check("tap_ready", tap_ready, 0);
        end
    end

    // reset changes just after a clock edge, as the top's reset flops drive it
    initial begin
        repeat (4) @(posedge clk);
        #0.2;
        unknown_before_reset = $isunknown({ch_ready, ctl_busy, wr_valid, tap_ready});
        rst_n = 1'b0;
        edges = 0;
        phase = ASSERTED;
        $display("reset asserted at %0.3f ns", $realtime);

        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        edges = 0;
        phase = RELEASED;
        $display("reset released at %0.3f ns", $realtime);

        wait (edges > WINDOW_CYCLES);
        report_result("prc_partition", {"ch_ready", "ctl_busy", "wr_valid", "tap_ready"});
    end
`endif

    // A level of -1 asks only for a known value
    task automatic check(string name, logic value, int level);
        string when;

        when = (phase == ASSERTED) ? "in reset" : "after release";
        if (!samples.exists(name)) begin
            samples[name] = 0;
            wrong[name] = 0;
        end
        if (!reported.exists({name, when})) begin
            reported[{name, when}] = 0;
        end
        samples[name]++;
        if ($isunknown(value) || (level >= 0 && value !== level[0])) begin
            if (reported[{name, when}] < 3) begin
                $error("RESET FAIL %s is %b at %0.3f ns %s, expected %s", name, value, $realtime, when,
                       (level < 0) ? "0 or 1" : $sformatf("%0d", level));
                reported[{name, when}]++;
            end
            wrong[name]++;
            failures++;
        end
    endtask

    // An all-known start would make the check empty, so at least one output must be unknown before reset
    task automatic report_result(string level_name, string names [$]);
        foreach (names[index]) begin
            string name;
            name = names[index];
            if (!samples.exists(name) || samples[name] == 0) begin
                $error("RESET FAIL %s never sampled", name);
                failures++;
            end else begin
                $display("%s: %0d samples, %0d wrong", name, samples[name], wrong[name]);
            end
        end
        if (!unknown_before_reset) begin
            $error("RESET FAIL no control output unknown before reset, so the start was not all X");
            failures++;
        end
        if (failures != 0) begin
            $fatal(1, "RESET FAIL %s: %0d failed checks", level_name, failures);
        end
        $display("RESET PASS %s: control outputs known and at their reset values for %0d cycles after release",
                 level_name, WINDOW_CYCLES);
        $finish;
    endtask

endmodule
