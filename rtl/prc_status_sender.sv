// Core end of the status crossing: a snapshot of the counters, the status fields and the events
// since the last snapshot, announced by a toggle and taken again once the AHB side toggles back.
module prc_status_sender (
    input  logic         clk,
    input  logic         cross_clear,

    input  logic [31:0]  frame_count,
    input  logic [31:0]  drop_count,
    input  logic [31:0]  turnaround,
    input  logic [4:0]   status,
    input  logic         swap_event,
    input  logic         drop_event,

    output logic         status_toggle,
    input  logic         status_return,
    output logic [102:0] snapshot
);

    // return synchronizer
    logic return_sync;

    prc_sync #(
        .STAGES (3)
    ) u_status_return_sync (
        .clk   (clk),
        .clear (cross_clear),
        .d     (status_return),
        .q     (return_sync)
    );

    logic take;
    logic swap_pending;
    logic drop_pending;

    assign take = ~cross_clear & (return_sync == status_toggle);

    // snapshot, held while the AHB side reads it
    always_ff @(posedge clk) begin
        if (take) begin
            snapshot <= {swap_pending | swap_event, drop_pending | drop_event, status, turnaround, drop_count,
                         frame_count};
        end
    end

    // toggle and events not yet sent, cleared at this end of the crossing by the core reset
    always_ff @(posedge clk) begin
        if (cross_clear) begin
            status_toggle <= 1'b0;
            swap_pending <= 1'b0;
            drop_pending <= 1'b0;
        end else if (take) begin
            status_toggle <= ~status_toggle;
            swap_pending <= 1'b0;
            drop_pending <= 1'b0;
        end else begin
            swap_pending <= swap_pending | swap_event;
            drop_pending <= drop_pending | drop_event;
        end
    end

endmodule
