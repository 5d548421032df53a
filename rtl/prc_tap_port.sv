// Taps memory port: the schedule's two row reads at the start of a group, and the tap accesses, each a
// read of the row and, for a write, the row written back with one lane replaced. An access starts only
// while the schedule does not claim the memory, and the schedule waits while an access holds it.
module prc_tap_port (
    input  logic         clk,
    input  logic         reset,

    // tap port
    input  logic         tap_valid,
    input  logic         tap_write,
    input  logic [8:0]   tap_addr,
    input  logic [31:0]  tap_wdata,
    output logic         tap_ready,
    output logic [31:0]  tap_rdata,

    // reads of the schedule
    input  logic         claim,
    input  logic         read,
    input  logic [5:0]   read_row,
    output logic         busy,

    // taps memory port
    output logic         memory_enable,
    output logic         memory_write,
    output logic [5:0]   memory_address,
    output logic [255:0] memory_data,
    input  logic [255:0] memory_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        READ,
        WAIT,
        MERGE,
        DONE
    } state_t;

    state_t      state;
    logic        request;
    logic        request_write;
    logic [8:0]  request_addr;
    logic [31:0] request_data;
    logic [31:0] lane;

    // port registers
    always_ff @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
        end else begin
            request <= tap_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_write <= tap_write;
        request_addr <= tap_addr;
        request_data <= tap_wdata;
    end

    // access: read the row, merge in the cycle its data arrives, then wait for the request to fall
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (request && !claim) begin
                        state <= READ;
                    end
                end
                READ: state <= WAIT;
                WAIT: state <= MERGE;
                MERGE: state <= DONE;
                default: begin
                    if (!request) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign busy = (state == READ) || (state == WAIT) || (state == MERGE);

    assign lane = memory_rdata[32 * request_addr[2:0] +: 32];

    // lane replaced by constant selects, one per lane
    always_comb begin
        for (int position = 0; position < 8; position++) begin
            if (request_addr[2:0] == 3'(position)) begin
                memory_data[32 * position +: 32] = request_data;
            end else begin
                memory_data[32 * position +: 32] = memory_rdata[32 * position +: 32];
            end
        end
    end

    assign memory_enable = read || (state == READ) || ((state == MERGE) && request_write);
    assign memory_write = (state == MERGE) && request_write;
    assign memory_address = read ? read_row : request_addr[8:3];

    always_ff @(posedge clk) begin
        if (reset) begin
            tap_ready <= 1'b0;
        end else begin
            tap_ready <= state == MERGE;
        end
    end

    always_ff @(posedge clk) begin
        if (state == MERGE) begin
            tap_rdata <= request_write ? request_data : lane;
        end
    end

    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read && busy))
    else $error("taps memory read by the schedule during an access");

endmodule
