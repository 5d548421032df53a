// Channel beats into the history memories, and the history reads of the prediction. A beat is
// registered at the port and written in the next cycle; the schedule lowers ch_ready for a frame's
// computation before it reads, so a write never meets a read and the port register is the skid entry
// for the beat that follows the fall of ch_ready.
module prc_channel_writer (
    input  logic         clk,
    input  logic         reset,

    // channel port
    input  logic         ch_valid,
    input  logic [127:0] ch_data,
    input  logic [9:0]   ch_index,

    // reads of the prediction
    input  logic [2:0]   read,
    input  logic [7:0]   read_address [3],

    // history memory ports
    output logic [2:0]   memory_enable,
    output logic [2:0]   memory_write,
    output logic [7:0]   memory_address [3],
    output logic [127:0] memory_data
);

    logic       beat_valid;
    logic [9:0] beat_index;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= ch_valid;
        end
    end

    always_ff @(posedge clk) begin
        beat_index <= ch_index;
        memory_data <= ch_data;
    end

    // beat b of local group l at address 8 l + b of slot ch_index[9:8]
    for (genvar memory = 0; memory < 3; memory++) begin : g_memory
        logic write;

        assign write = beat_valid && (beat_index[9:8] == 2'(memory));
        assign memory_enable[memory] = write || read[memory];
        assign memory_write[memory] = write;
        assign memory_address[memory] = write ? beat_index[7:0] : read_address[memory];

        assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write && read[memory]))
        else $error("history memory %0d written and read in one cycle", memory);
    end

endmodule
