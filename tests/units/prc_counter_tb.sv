// Byte counter against a plain 32-bit count
module prc_counter_tb;

    logic        clk = 1'b0;
    logic        clear;
    logic        load;
    logic [31:0] load_value;
    logic        increment;
    logic [31:0] count;

    prc_counter dut (
        .clk        (clk),
        .clear      (clear),
        .load       (load),
        .load_value (load_value),
        .increment  (increment),
        .count      (count)
    );

    always #1 clk = ~clk;

    logic [31:0] expected;
    int unsigned errors = 0;
    longint unsigned steps = 0;

    // the reference, updated on the same edge
    always @(posedge clk) begin
        if (clear) begin
            expected <= '0;
        end else if (load) begin
            expected <= load_value;
        end else if (increment) begin
            expected <= expected + 32'd1;
        end
    end

    // every cycle after the first clear
    bit checking = 1'b0;
    always @(negedge clk) begin
        if (checking) begin
            steps++;
            if (count !== expected) begin
                errors++;
                if (errors <= 5) begin
                    $error("UNIT FAIL prc_counter: count %h, expected %h after %0d cycles", count, expected, steps);
                end
            end
        end
    end

    task automatic step(input logic c, input logic l, input logic [31:0] v, input logic i);
        @(negedge clk);
        clear = c;
        load = l;
        load_value = v;
        increment = i;
    endtask

    initial begin
        clear = 1'b1;
        load = 1'b0;
        load_value = '0;
        increment = 1'b0;
        @(posedge clk);
        checking = 1'b1;

        // From zero through 2^22 increments. The upper bits of the turnaround count are reached only
        // here, since the top's bench has no room for a stall of 2^21 cycles.
        step(1'b0, 1'b0, '0, 1'b1);
        repeat ((1 << 22) + 8) @(posedge clk);

        // loads just below each byte's carry and at the top, then counting through it with gaps
        for (int b = 1; b <= 4; b++) begin
            for (int k = 0; k < 4; k++) begin
                logic [31:0] value;
                value = (b == 4) ? 32'hffff_fff0 : ((32'd1 << (8 * b)) - 32'd6);
                value = value ^ (k[1] ? 32'h0001_0100 : 32'd0);
                step(1'b0, 1'b1, value, k[0]);
                repeat (24) step(1'b0, 1'b0, $urandom, ($urandom % 4) != 0);
            end
        end

        // random clears, loads and increments
        repeat (200000) begin
            automatic int unsigned pick = $urandom % 100;
            automatic logic [31:0] value = $urandom;
            if (($urandom % 2) == 0) begin
                value[7:0] = 8'hff - 8'($urandom % 3);
            end
            step(pick < 1, pick >= 1 && pick < 4, value, ($urandom % 3) != 0);
        end

        step(1'b0, 1'b0, '0, 1'b0);
        @(negedge clk);
        if (errors == 0) begin
            $display("UNIT PASS prc_counter: %0d cycles", steps);
        end else begin
            $error("UNIT FAIL prc_counter: %0d cycles of %0d differ", errors, steps);
        end
        $finish;
    end

    // watchdog
    initial begin
        #40_000_000;
        $error("UNIT FAIL prc_counter: watchdog");
        $finish;
    end

endmodule
