// Gated weight registers against a plain array
module prc_weight_registers_tb;
    import prc_partition_pkg::*;

    localparam int NUM_CMULT = 2;
    localparam int CYCLES = 200000;

    logic               clk = 1'b0;
    logic               scan_en;
    logic               write_valid [NUM_CMULT];
    dest_t              write_dest [NUM_CMULT];
    logic [4:0]         write_index [NUM_CMULT];
    logic signed [17:0] write_re [NUM_CMULT];
    logic signed [17:0] write_im [NUM_CMULT];
    logic [2:0]         antenna;
    logic signed [17:0] column_re [4];
    logic signed [17:0] column_im [4];

    prc_weight_registers #(
        .NUM_CMULT (NUM_CMULT)
    ) dut (
        .clk         (clk),
        .scan_en     (scan_en),
        .write_valid (write_valid),
        .write_dest  (write_dest),
        .write_index (write_index),
        .write_re    (write_re),
        .write_im    (write_im),
        .antenna     (antenna),
        .column_re   (column_re),
        .column_im   (column_im)
    );

    always #1 clk = ~clk;

    // the reference: each entry's value, and whether it has one yet
    logic signed [17:0] model_re [32];
    logic signed [17:0] model_im [32];
    bit                 known [32];

    always @(posedge clk) begin
        for (int e = 0; e < 32; e++) begin
            automatic int w = (e % 4) % NUM_CMULT;
            if (scan_en || (write_valid[w] && write_dest[w] == DEST_WEIGHT && write_index[w] == 5'(e))) begin
                model_re[e] <= write_re[w];
                model_im[e] <= write_im[w];
                known[e] <= 1'b1;
            end
        end
    end

    int unsigned errors = 0;
    int unsigned compared = 0;
    int unsigned refused = 0;

    task automatic check_column();
        for (int u = 0; u < 4; u++) begin
            automatic int e = 4 * int'(antenna) + u;
            if (known[e]) begin
                compared++;
                if (column_re[u] !== model_re[e] || column_im[u] !== model_im[e]) begin
                    errors++;
                    if (errors <= 5) begin
                        $error("UNIT FAIL prc_weight_registers: entry %0d reads (%0d, %0d), expected (%0d, %0d)",
                               e, column_re[u], column_im[u], model_re[e], model_im[e]);
                    end
                end
            end
        end
    endtask

    initial begin
        scan_en = 1'b0;
        antenna = '0;
        for (int w = 0; w < NUM_CMULT; w++) begin
            write_valid[w] = 1'b0;
            write_dest[w] = DEST_CHANNEL;
            write_index[w] = '0;
            write_re[w] = '0;
            write_im[w] = '0;
        end
        for (int e = 0; e < 32; e++) begin
            known[e] = 1'b0;
        end

        repeat (CYCLES) begin
            @(negedge clk);
            check_column();
            antenna = 3'($urandom);
            // scan_en in bursts, rarely
            if (($urandom % 2000) == 0) begin
                scan_en = 1'b1;
            end else if (($urandom % 8) == 0) begin
                scan_en = 1'b0;
            end
            // Most writes lack the valid or the destination term of the enable, so that a clock gate
            // that opens without its whole enable changes an entry that is read back later.
            for (int w = 0; w < NUM_CMULT; w++) begin
                automatic int unsigned kind = $urandom % 8;
                write_valid[w] = (kind == 0) || (kind == 1);
                write_dest[w] = (kind == 1 || kind >= 4) ? DEST_WEIGHT : dest_t'($urandom % 4);
                write_index[w] = 5'($urandom);
                write_re[w] = 18'($urandom);
                write_im[w] = 18'($urandom);
                // a write that would be taken but for one missing term of the enable
                if (!write_valid[w] || write_dest[w] != DEST_WEIGHT) begin
                    refused++;
                end
            end
        end

        @(negedge clk);
        check_column();
        if (errors == 0 && compared > CYCLES) begin
            $display("UNIT PASS prc_weight_registers: %0d entries compared in %0d cycles, %0d writes refused",
                     compared, CYCLES, refused);
        end else begin
            $error("UNIT FAIL prc_weight_registers: %0d of %0d entries differ", errors, compared);
        end
        $finish;
    end

    // watchdog
    initial begin
        #2_000_000;
        $error("UNIT FAIL prc_weight_registers: watchdog");
        $finish;
    end

endmodule
