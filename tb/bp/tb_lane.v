// Lane with its multiplier stages in the DSP against the lane with them in flops
`timescale 1ns / 1ps
module tb_lane;
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg        bank_we = 1'b0;
    reg [8:0]  bank_waddr = 9'd0;
    reg [31:0] bank_wdata = 32'd0;
    reg        next_we = 1'b0;
    reg [23:0] next_t = 24'd0;
    reg [17:0] next_cos = 18'd0, next_sin = 18'd0;
    reg        load = 1'b0, fire = 1'b0, row_end = 1'b0, slot = 1'b0;
    wire signed [23:0] fabric_value, dsp_value;

    bp_lane #(.MULT_REGS(0)) fabric (
        .clk(clk), .bank_we(bank_we), .bank_waddr(bank_waddr), .bank_wdata(bank_wdata),
        .next_we(next_we), .next_t(next_t), .next_cos(next_cos), .next_sin(next_sin),
        .load(load), .fire(fire), .row_end(row_end), .slot(slot), .value(fabric_value));

    bp_lane #(.MULT_REGS(1)) dsp (
        .clk(clk), .bank_we(bank_we), .bank_waddr(bank_waddr), .bank_wdata(bank_wdata),
        .next_we(next_we), .next_t(next_t), .next_cos(next_cos), .next_sin(next_sin),
        .load(load), .fire(fire), .row_end(row_end), .slot(slot), .value(dsp_value));

    integer cycle, compared, errors, changes, seed;
    reg signed [23:0] last_value;

    // every bank word first, so that no read returns X
    initial begin
        seed = 7;
        errors = 0;
        compared = 0;
        changes = 0;
        last_value = 24'sd0;
        for (cycle = 0; cycle < 512; cycle = cycle + 1) begin
            @(negedge clk);
            bank_we = 1'b1;
            bank_waddr = cycle;
            bank_wdata = $random(seed);
        end
        @(negedge clk);
        bank_we = 1'b0;

        // random groups, steps and row ends, and bank rewrites under way
        for (cycle = 0; cycle < 50000; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle > 20) begin
                compared = compared + 1;
                if (fabric_value !== last_value)
                    changes = changes + 1;
                last_value = fabric_value;
                if (dsp_value !== fabric_value) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("ERROR cycle %0d: DSP lane %0d, flop lane %0d", cycle, dsp_value, fabric_value);
                end
            end
            next_we = ($random(seed) & 15) == 0;
            next_t = $random(seed);
            next_cos = $random(seed);
            next_sin = $random(seed);
            load = ($random(seed) & 63) == 0 || cycle == 2;
            fire = ($random(seed) & 3) != 0;
            row_end = ($random(seed) & 31) == 0;
            slot = $random(seed);
            bank_we = ($random(seed) & 7) == 0;
            bank_waddr = $random(seed);
            bank_wdata = $random(seed);
        end
        // a lane whose value never moves would pass for the wrong reason
        if (changes < compared / 4)
            $display("FAIL tb_lane: the value changed in only %0d of %0d cycles", changes, compared);
        else if (errors == 0)
            $display("PASS tb_lane: %0d cycles equal, the value changed in %0d", compared, changes);
        else
            $display("FAIL tb_lane: %0d of %0d cycles differ", errors, compared);
        $finish;
    end
endmodule
