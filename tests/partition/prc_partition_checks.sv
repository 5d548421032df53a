// Partition state that its ports do not show
`timescale 1ps / 1ps
module prc_partition_checks;

    // reset state
    int releases = 0;
    int errors = 0;
    logic reset_before = 1'b0;

    always @(negedge prc_partition_tb.clk) begin
        if (reset_before === 1'b1 && prc_partition_tb.dut.reset === 1'b0) begin
            releases++;
            for (int m = 0; m < 2; m++) begin
                if ($isunknown({prc_partition_tb.dut.u_schedule.job[m], prc_partition_tb.dut.u_schedule.job_part[m],
                                prc_partition_tb.dut.u_schedule.delay[m]})) begin
                    errors++;
                    $error("CHECK FAIL: job pointer %0d unknown at the end of reset", m);
                end
            end
            if ($isunknown({prc_partition_tb.dut.u_schedule.active, prc_partition_tb.dut.u_schedule.phase,
                            prc_partition_tb.dut.u_schedule.group, prc_partition_tb.dut.u_schedule.cycle,
                            prc_partition_tb.dut.u_schedule.gap, prc_partition_tb.dut.u_schedule.round,
                            prc_partition_tb.dut.u_schedule.part, prc_partition_tb.dut.u_schedule.step,
                            prc_partition_tb.dut.u_schedule.busy})) begin
                errors++;
                $error("CHECK FAIL: schedule state unknown at the end of reset");
            end
            if ($isunknown({prc_partition_tb.dut.g_cmult[0].u_cmult.stage_m1, prc_partition_tb.dut.g_cmult[0].u_cmult.stage_m2,
                            prc_partition_tb.dut.g_cmult[0].u_cmult.stage_acc, prc_partition_tb.dut.g_cmult[0].u_cmult.stage_wb,
                            prc_partition_tb.dut.g_cmult[1].u_cmult.stage_m1, prc_partition_tb.dut.g_cmult[1].u_cmult.stage_m2,
                            prc_partition_tb.dut.g_cmult[1].u_cmult.stage_acc, prc_partition_tb.dut.g_cmult[1].u_cmult.stage_wb})) begin
                errors++;
                $error("CHECK FAIL: multiplier pipeline unknown at the end of reset");
            end
        end
        reset_before = prc_partition_tb.dut.reset;
    end

    // compute clock: open in a cycle whose enable was high before the edge, and only then
    logic gate_open = 1'b0;
    int open_cycles = 0;
    int closed_cycles = 0;

    always @(negedge prc_partition_tb.clk) begin
        gate_open = prc_partition_tb.dut.ctl_busy || prc_partition_tb.dut.reset;
    end

    always @(posedge prc_partition_tb.clk) begin
        #1;
        if (gate_open === 1'b1) begin
            open_cycles++;
            if (prc_partition_tb.dut.compute_clk !== 1'b1) begin
                errors++;
                $error("CHECK FAIL: compute clock held in a cycle that is busy or in reset");
            end
        end else if (gate_open === 1'b0) begin
            closed_cycles++;
            if (prc_partition_tb.dut.compute_clk !== 1'b0) begin
                errors++;
                $error("CHECK FAIL: compute clock running while the partition is idle");
            end
        end
    end

    // Cholesky step: changes only at the end of a phase or in reset
    logic [2:0] step_before;
    logic change_allowed = 1'b1;
    int step_changes = 0;

    always @(negedge prc_partition_tb.clk) begin
        if (change_allowed !== 1'b1 && prc_partition_tb.dut.u_schedule.step !== step_before) begin
            errors++;
            $error("CHECK FAIL: step went from %0d to %0d without a phase change", step_before,
                   prc_partition_tb.dut.u_schedule.step);
        end
        if (prc_partition_tb.dut.u_schedule.step !== step_before) begin
            step_changes++;
        end
        step_before = prc_partition_tb.dut.u_schedule.step;
        change_allowed = prc_partition_tb.dut.u_schedule.phase_done || prc_partition_tb.dut.reset;
    end

    final begin
        $display("CHECKS %s: %0d reset releases, %0d open and %0d closed compute clock cycles, %0d step changes",
                 (errors == 0 && releases > 0 && open_cycles > 0 && closed_cycles > 0 && step_changes > 0) ? "PASS" : "FAIL",
                 releases, open_cycles, closed_cycles, step_changes);
    end

endmodule
