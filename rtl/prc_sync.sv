// Multi-flop synchronizer for one level; clear holds this end of the crossing in reset
module prc_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic clear,
    input  logic d,
    output logic q
);

    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
        if (clear) begin
            stage <= '0;
        end else begin
            stage <= {stage[STAGES-2:0], d};
        end
    end

    assign q = stage[STAGES-1];

endmodule
