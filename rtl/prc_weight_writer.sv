// Weight write port: the 8 halves of a finished group, in user and half order, with a ready latency of
// one cycle. Each half is gathered into the output register one antenna at a time over the weight
// registers' column read, which the multipliers do not use between a group's scaling and the next
// group's column power. The ready input goes straight into the valid register, as the port requires.
module prc_weight_writer (
    input  logic               clk,
    input  logic               reset,

    // group from the schedule
    input  logic               start,
    input  logic [4:0]         group,
    output logic               idle,

    // column read of the weight registers
    output logic [2:0]         antenna,
    input  logic signed [17:0] column_re [4],
    input  logic signed [17:0] column_im [4],

    // weight port
    output logic               wr_valid,
    input  logic               wr_ready,
    output logic [127:0]       wr_data,
    output logic [7:0]         wr_index
);

    logic       sending;
    logic [4:0] sending_group;
    logic [2:0] half;
    logic [1:0] lane;
    logic       complete;
    logic       send;

    // half h of user u holds antennas 4h to 4h + 3
    assign antenna = {half[0], lane};
    assign send = complete && wr_ready;
    assign idle = !sending;

    always_ff @(posedge clk) begin
        if (reset) begin
            sending <= 1'b0;
            half <= '0;
            lane <= '0;
            complete <= 1'b0;
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= send;
            if (start) begin
                sending <= 1'b1;
                half <= '0;
                lane <= '0;
                complete <= 1'b0;
            end else if (send) begin
                complete <= 1'b0;
                half <= half + 3'd1;
                if (half == 3'd7) begin
                    sending <= 1'b0;
                end
            end else if (sending && !complete && !wr_valid) begin
                lane <= lane + 2'd1;
                if (lane == 2'd3) begin
                    complete <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            sending_group <= group;
        end
    end

    // output weights are 16-bit parts, I low and Q high; the register holds while it is sent
    always_ff @(posedge clk) begin
        for (int position = 0; position < 4; position++) begin
            if (sending && !complete && !wr_valid && (lane == 2'(position))) begin
                wr_data[32 * position +: 32] <= {column_im[half[2:1]][15:0], column_re[half[2:1]][15:0]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            wr_index <= {sending_group, half};
        end
    end

endmodule
