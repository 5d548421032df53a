// AHB-Lite slave and register file on hclk, with the AHB ends of the three crossings. The address phase
// is decoded ahead of the hreadyout register: register reads load hrdata from the registers' next values,
// so that a write still in its data phase is seen, and writes land at the end of the data phase. A
// TAP_DATA access holds hreadyout low from its first data-phase cycle, captures the write data into
// held registers and runs a four-phase handshake with the core, ending in ERROR if the core is in reset.
module prc_ahb_slave (
    input  logic         hclk,
    input  logic         hresetn,

    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic [31:0]  hrdata,
    output logic         hresp,
    output logic         irq,

    input  logic         core_up,

    input  logic         config_request,
    output logic         config_acknowledge,
    output logic [16:0]  config_hold,

    output logic         tap_request,
    input  logic         tap_acknowledge,
    output logic         hold_write,
    output logic [10:0]  hold_address,
    output logic [31:0]  hold_wdata,
    input  logic [31:0]  hold_rdata,

    input  logic         status_toggle,
    output logic         status_return,
    input  logic [102:0] snapshot
);

    localparam logic [31:0] IDENTIFICATION = 32'h5052_4301;
    localparam logic [15:0] ALPHA_RESET = 16'h0040;
    localparam logic [2:0]  SIZE_WORD = 3'd2;

    localparam logic [3:0] REG_ID = 4'd0;
    localparam logic [3:0] REG_CTRL = 4'd1;
    localparam logic [3:0] REG_STATUS = 4'd2;
    localparam logic [3:0] REG_ALPHA = 4'd3;
    localparam logic [3:0] REG_TAP_ADDR = 4'd4;
    localparam logic [3:0] REG_TAP_DATA = 4'd5;
    localparam logic [3:0] REG_FRAME_COUNT = 4'd6;
    localparam logic [3:0] REG_DROP_COUNT = 4'd7;
    localparam logic [3:0] REG_ERROR_COUNT = 4'd8;
    localparam logic [3:0] REG_TURNAROUND = 4'd9;
    localparam logic [3:0] REG_IRQ_STATUS = 4'd10;
    localparam logic [3:0] REG_IRQ_ENABLE = 4'd11;

    typedef enum logic [1:0] {
        IDLE,
        ERROR,
        TAP_START,
        TAP_WAIT
    } phase_t;

    phase_t phase;

    // this end of the configuration and tap crossings is held clear while either domain is in reset;
    // this end of the status crossing and the status copies only while the core is, so that an AHB
    // reset alone leaves them showing the core's state
    logic cross_clear;
    logic status_clear;

    assign cross_clear = ~hresetn | ~core_up;
    assign status_clear = ~core_up;

    // synchronizers
    logic config_request_sync;
    logic tap_acknowledge_sync;
    logic status_toggle_sync;

    prc_sync #(
        .STAGES (3)
    ) u_config_request_sync (
        .clk   (hclk),
        .clear (cross_clear),
        .d     (config_request),
        .q     (config_request_sync)
    );

    prc_sync #(
        .STAGES (3)
    ) u_tap_acknowledge_sync (
        .clk   (hclk),
        .clear (cross_clear),
        .d     (tap_acknowledge),
        .q     (tap_acknowledge_sync)
    );

    prc_sync #(
        .STAGES (3)
    ) u_status_toggle_sync (
        .clk   (hclk),
        .clear (status_clear),
        .d     (status_toggle),
        .q     (status_toggle_sync)
    );

    // address phase decode
    logic       sample;
    logic       size_ok;
    logic       in_map;
    logic [3:0] index;
    logic       tap_access;
    logic       start_error;
    logic       start_tap;
    logic       register_read;
    logic       register_write;

    assign sample = (phase == IDLE) & hsel & htrans[1] & hready;
    assign size_ok = (hsize == SIZE_WORD);
    assign index = haddr[5:2];
    assign in_map = (haddr[11:6] == 6'd0) & (index <= REG_IRQ_ENABLE);
    assign tap_access = in_map & (index == REG_TAP_DATA);
    assign start_tap = sample & size_ok & tap_access & core_up;
    assign register_read = sample & size_ok & ~tap_access & ~hwrite;
    assign register_write = sample & size_ok & ~tap_access & hwrite & in_map;

    // tap access steps
    logic tap_go;
    logic tap_done;
    logic tap_lost;

    assign tap_go = (phase == TAP_START) & core_up & ~tap_acknowledge_sync;
    assign tap_done = (phase == TAP_WAIT) & core_up & tap_acknowledge_sync;
    assign tap_lost = ((phase == TAP_START) | (phase == TAP_WAIT)) & ~core_up;
    assign start_error = (sample & (~size_ok | (tap_access & ~core_up))) | tap_lost;

    // write in its data phase
    logic       write_pending;
    logic [3:0] write_index;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= register_write;
        end
    end

    always_ff @(posedge hclk) begin
        if (register_write) begin
            write_index <= index;
        end
    end

    logic write_ctrl;
    logic write_alpha;
    logic write_tap_address;
    logic write_irq_status;
    logic write_irq_enable;

    assign write_ctrl = write_pending & (write_index == REG_CTRL);
    assign write_alpha = write_pending & (write_index == REG_ALPHA);
    assign write_tap_address = write_pending & (write_index == REG_TAP_ADDR);
    assign write_irq_status = write_pending & (write_index == REG_IRQ_STATUS);
    assign write_irq_enable = write_pending & (write_index == REG_IRQ_ENABLE);

    // status from the core
    logic         capture;
    logic [31:0]  frame_count;
    logic [31:0]  drop_count;
    logic [31:0]  turnaround;
    logic [4:0]   core_status;
    logic [31:0]  frame_count_next;
    logic [31:0]  drop_count_next;
    logic [31:0]  turnaround_next;
    logic [4:0]   core_status_next;

    assign capture = ~status_clear & (status_toggle_sync != status_return);
    assign frame_count_next = status_clear ? 32'd0 : (capture ? snapshot[31:0] : frame_count);
    assign drop_count_next = status_clear ? 32'd0 : (capture ? snapshot[63:32] : drop_count);
    assign turnaround_next = status_clear ? 32'd0 : (capture ? snapshot[95:64] : turnaround);
    assign core_status_next = status_clear ? 5'd0 : (capture ? snapshot[100:96] : core_status);

    always_ff @(posedge hclk) begin
        frame_count <= frame_count_next;
        drop_count <= drop_count_next;
        turnaround <= turnaround_next;
        core_status <= core_status_next;
    end

    always_ff @(posedge hclk) begin
        if (status_clear) begin
            status_return <= 1'b0;
        end else begin
            status_return <= status_toggle_sync;
        end
    end

    // register file
    logic        pred_enable;
    logic [15:0] alpha;
    logic [10:0] tap_address;
    logic [1:0]  irq_status;
    logic [1:0]  irq_enable;
    logic [31:0] error_count;
    logic        pred_enable_next;
    logic [15:0] alpha_next;
    logic [10:0] tap_address_next;
    logic [1:0]  irq_status_next;
    logic [1:0]  irq_enable_next;
    logic [31:0] error_count_next;
    logic [1:0]  irq_set;
    logic [1:0]  irq_clear;

    assign irq_set = capture ? {snapshot[101], snapshot[102]} : 2'b00;
    assign irq_clear = write_irq_status ? hwdata[1:0] : 2'b00;

    assign pred_enable_next = write_ctrl ? hwdata[0] : pred_enable;
    assign alpha_next = write_alpha ? hwdata[15:0] : alpha;
    assign tap_address_next = write_tap_address ? hwdata[10:0] : (tap_address + {10'd0, tap_done});
    assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
    assign irq_enable_next = write_irq_enable ? hwdata[1:0] : irq_enable;
    assign error_count_next = error_count + {31'd0, start_error};

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            pred_enable <= 1'b1;
            alpha <= ALPHA_RESET;
            tap_address <= '0;
            irq_status <= '0;
            irq_enable <= '0;
            error_count <= '0;
            irq <= 1'b0;
        end else begin
            pred_enable <= pred_enable_next;
            alpha <= alpha_next;
            tap_address <= tap_address_next;
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            error_count <= error_count_next;
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

    // read data from the next values
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        if (in_map) begin
            case (index)
                REG_ID: read_value = IDENTIFICATION;
                REG_CTRL: read_value = {31'd0, pred_enable_next};
                REG_STATUS: read_value = {26'd0, core_status_next, ~core_up};
                REG_ALPHA: read_value = {16'd0, alpha_next};
                REG_TAP_ADDR: read_value = {21'd0, tap_address_next};
                REG_FRAME_COUNT: read_value = frame_count_next;
                REG_DROP_COUNT: read_value = drop_count_next;
                REG_ERROR_COUNT: read_value = error_count_next;
                REG_TURNAROUND: read_value = turnaround_next;
                REG_IRQ_STATUS: read_value = {30'd0, irq_status_next};
                REG_IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
                default: read_value = '0;
            endcase
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            hrdata <= '0;
        end else if (register_read) begin
            hrdata <= read_value;
        end else if (tap_done && !hold_write) begin
            hrdata <= hold_rdata;
        end
    end

    // transfer response
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            phase <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else if (start_error) begin
            phase <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
        end else begin
            case (phase)
                IDLE: begin
                    hreadyout <= ~start_tap;
                    hresp <= 1'b0;
                    if (start_tap) begin
                        phase <= TAP_START;
                    end
                end
                ERROR: begin
                    phase <= IDLE;
                    hreadyout <= 1'b1;
                    hresp <= 1'b1;
                end
                TAP_START: begin
                    if (tap_go) begin
                        phase <= TAP_WAIT;
                    end
                end
                TAP_WAIT: begin
                    if (tap_done) begin
                        phase <= IDLE;
                        hreadyout <= 1'b1;
                    end
                end
                default: begin
                    phase <= IDLE;
                    hreadyout <= 1'b1;
                    hresp <= 1'b0;
                end
            endcase
        end
    end

    // tap access: the direction is kept from the address phase
    logic tap_write_phase;

    always_ff @(posedge hclk) begin
        if (start_tap) begin
            tap_write_phase <= hwrite;
        end
    end

    // held data for the core, loaded only while no request is in flight and never reset
    always_ff @(posedge hclk) begin
        if (tap_go) begin
            hold_write <= tap_write_phase;
            hold_address <= tap_address;
            hold_wdata <= hwdata;
        end
    end

    always_ff @(posedge hclk) begin
        if (cross_clear) begin
            tap_request <= 1'b0;
        end else if (tap_go) begin
            tap_request <= 1'b1;
        end else if (tap_done) begin
            tap_request <= 1'b0;
        end
    end

    // configuration copy: the values as they stand when the request arrives
    always_ff @(posedge hclk) begin
        if (config_request_sync && !config_acknowledge && !cross_clear) begin
            config_hold <= {pred_enable, alpha};
        end
    end

    always_ff @(posedge hclk) begin
        if (cross_clear) begin
            config_acknowledge <= 1'b0;
        end else begin
            config_acknowledge <= config_request_sync;
        end
    end

endmodule
