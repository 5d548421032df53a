// Shift through every scan chain of a routed netlist. Each chain gets a pseudo-random stream, one bit a
// shift clock, for twice the longest chain; from the clock that fills a chain, every bit at its scan_out
// must be the bit shifted in as many clocks before as the chain has flops, inverted once per flop, because
// the scan flops have only QN.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
    localparam int CHAINS = 19;
`else
    localparam int CHAINS = 4;
`endif

    logic              clk = 1'b0;
    logic              scan_en = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    int lengths [CHAINS];
    int longest = 0;

`ifdef LEVEL_TOP
    prc_top dut (
        .clk       (clk),
        .hclk      (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    prc_partition dut (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // 100 MHz shift clock
    always #5 clk = ~clk;

    // chain lengths from the layout
    initial begin
        string file_name;
        int handle;
        int chain;
        int length;

        if (!$value$plusargs("lengths=%s", file_name)) begin
            $fatal(1, "no +lengths=FILE");
        end
        handle = $fopen(file_name, "r");
        if (handle == 0) begin
            $fatal(1, "cannot read %s", file_name);
        end
        for (int line = 0; line < CHAINS; line++) begin
            if ($fscanf(handle, "%d %d", chain, length) != 2 || chain != line) begin
                $fatal(1, "%s has no length for chain %0d", file_name, line);
            end
            lengths[chain] = length;
            if (length > longest) begin
                longest = length;
            end
        end
        $fclose(handle);
    end

    // stimulus and check
    logic [CHAINS-1:0] sent [$];
    int errors [CHAINS];
    int checked [CHAINS];

    logic [31:0] lfsr = 32'h1d872b41;

    initial begin
        #1;
        repeat (2 * longest + 8) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                scan_in[chain] = lfsr[0];
            end
            sent.push_front(scan_in);
            @(posedge clk);
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (sent.size() >= lengths[chain]) begin
                    logic expected;
                    expected = sent[lengths[chain] - 1][chain] ^ logic'(lengths[chain] % 2);
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 3) begin
                            $display("chain %0d: scan_out %b, expected %b, %0d clocks after it was shifted in",
                                     chain, scan_out[chain], expected, lengths[chain]);
                        end
                        errors[chain]++;
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, lengths[chain], checked[chain],
                     errors[chain]);
            if (errors[chain] != 0 || checked[chain] == 0) begin
                $error("SCAN FAIL chain %0d", chain);
            end
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
