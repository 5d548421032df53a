// Counter in bytes. Each upper byte keeps a registered flag that the bytes below it are all ones, so
// its carry comes straight from a register and no carry ripples through more than one byte a cycle.
module prc_counter #(
    parameter int BYTES = 4
) (
    input  logic               clk,
    input  logic               clear,
    input  logic               load,
    input  logic [8*BYTES-1:0] load_value,
    input  logic               increment,
    output logic [8*BYTES-1:0] count
);

    logic [8*BYTES-1:0] next;

    for (genvar b = 0; b < BYTES; b++) begin : g_byte
        logic carry;

        if (b == 0) begin : g_first
            assign carry = increment;
        end else begin : g_upper
            logic below_full;

            assign carry = increment & below_full;

            // the bytes below are all ones after this cycle's step
            always_ff @(posedge clk) begin
                if (clear) begin
                    below_full <= 1'b0;
                end else if (load) begin
                    below_full <= &load_value[8*b-1:0];
                end else if (increment) begin
                    below_full <= (&count[8*b-1:1]) & ~count[0];
                end
            end
        end

        assign next[8*b+7:8*b] = count[8*b+7:8*b] + {7'd0, carry};
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            count <= '0;
        end else if (load) begin
            count <= load_value;
        end else begin
            count <= next;
        end
    end

endmodule
