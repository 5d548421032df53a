// Core end of the tap access handshake. The synchronized request loads the address and data held by
// the AHB slave and starts one access on the addressed partition's tap port, whose read data is held
// here for the acknowledge. An access that has reached a partition is always finished, even when an
// AHB reset clears the crossing meanwhile, so the row is left old or fully written.
module prc_tap_access (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            cross_clear,

    input  logic            tap_request,
    output logic            tap_acknowledge,
    input  logic            hold_write,
    input  logic [10:0]     hold_address,
    input  logic [31:0]     hold_wdata,
    output logic [31:0]     hold_rdata,

    output logic [3:0]      tap_valid,
    input  logic [3:0]      tap_ready,
    output logic            tap_write,
    output logic [8:0]      tap_addr,
    output logic [31:0]     tap_wdata,
    input  logic [3:0][31:0] tap_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        ACCESS,
        ACKNOWLEDGE
    } state_t;

    state_t state;

    // request synchronizer
    logic request_sync;

    prc_sync #(
        .STAGES (3)
    ) u_tap_request_sync (
        .clk   (clk),
        .clear (cross_clear),
        .d     (tap_request),
        .q     (request_sync)
    );

    // access fields, loaded from the held AHB values under the synchronized request
    logic [1:0] partition;
    logic       start;
    logic       done;

    assign start = (state == IDLE) & request_sync;
    assign done = (state == ACCESS) & tap_ready[partition];

    always_ff @(posedge clk) begin
        if (start) begin
            partition <= hold_address[10:9];
            tap_addr <= hold_address[8:0];
            tap_write <= hold_write;
            tap_wdata <= hold_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (done) begin
            hold_rdata <= tap_rdata[partition];
        end
    end

    // access steps
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            tap_valid <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ACCESS;
                        tap_valid <= 4'b0001 << hold_address[10:9];
                    end
                end
                ACCESS: begin
                    if (done) begin
                        state <= cross_clear ? IDLE : ACKNOWLEDGE;
                        tap_valid <= '0;
                    end
                end
                ACKNOWLEDGE: begin
                    if (cross_clear || !request_sync) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // acknowledge, cleared at this end of the crossing by either reset
    always_ff @(posedge clk) begin
        if (cross_clear) begin
            tap_acknowledge <= 1'b0;
        end else begin
            tap_acknowledge <= (state == ACKNOWLEDGE) ? request_sync : done;
        end
    end

endmodule
