// Behavioural models of the ECP5 clock cells used by the top level
`timescale 1ns / 1ps

// EHXPLLL follows the divider arithmetic of nextpnr and Trellis: the
// feedback output runs at f_in * CLKFB_DIV / CLKI_DIV, the VCO at that
// times the feedback output's divider, and every output is the VCO divided
// by its own divider. An output's phase is (CPHASE + FPHASE / 8) VCO
// periods, taken relative to the feedback output, which is aligned to CLKI.
// The input period is measured continuously, so the outputs follow a
// drifting oscillator. LOCK rises after +pll_lock_us (default 5) of steady
// input and falls at once if CLKI stops or RST is asserted. With
// +pll_seed=N every instance shifts all its outputs together by its own
// random fraction of the feedback period, so that two PLLs fed from the
// same oscillator take an arbitrary phase relation, as they do in silicon.
module EHXPLLL (
    input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    // feedback divider and phase
    localparam integer FB_DIV =
        (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? CLKOP_DIV  :
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : 0;
    localparam integer FB_PHASE8 =
        (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 8 * CLKOP_CPHASE  + CLKOP_FPHASE  :
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 8 * CLKOS_CPHASE  + CLKOS_FPHASE  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
                                                                8 * CLKOS3_CPHASE + CLKOS3_FPHASE;

    real    lock_us;
    real    input_period;
    real    last_input_edge;
    real    reference_edge;
    integer steady_edges;
    reg     locked;
    reg     running;
    reg     fault;
    integer seed;
    real    shift;

    initial begin
        if (FB_DIV == 0) begin
            $display("FATAL EHXPLLL %m: feedback path %0s is not modelled", FEEDBK_PATH);
            $finish;
        end
        if (!$value$plusargs("pll_lock_us=%f", lock_us))
            lock_us = 5.0;
        input_period = 0.0;
        last_input_edge = -1.0;
        reference_edge = 0.0;
        steady_edges = 0;
        locked = 1'b0;
        running = 1'b0;
        fault = 1'b0;
        shift = 0.0;
        if ($value$plusargs("pll_seed=%d", seed)) begin
            seed = seed * 7919 + CLKI_DIV * 131 + CLKFB_DIV * 17 + FB_DIV;
            shift = ($random(seed) & 32'hFFFF) / 65536.0;
        end
    end

    // input period and lock
    always @(posedge CLKI) begin
        if (last_input_edge >= 0.0) begin
            if (input_period > 0.0 && ($realtime - last_input_edge > 1.01 * input_period ||
                                       $realtime - last_input_edge < 0.99 * input_period))
                steady_edges = 0;
            input_period = $realtime - last_input_edge;
        end
        last_input_edge = $realtime;
        reference_edge = $realtime;
        if (!RST) begin
            steady_edges = steady_edges + 1;
            if (steady_edges >= 4)
                running = 1'b1;
            if (input_period > 0.0 && steady_edges * input_period >= lock_us * 1000.0)
                locked = 1'b1;
        end
    end

    // input stopped or reset
    always begin
        #10;
        if (RST || (running && $realtime - last_input_edge > 4.0 * input_period)) begin
            locked = 1'b0;
            running = 1'b0;
            steady_edges = 0;
        end
    end

    reg [63:0] vco_bits;
    reg [63:0] reference_bits;
    always @(posedge CLKI) begin
        vco_bits <= $realtobits(input_period * CLKI_DIV / (CLKFB_DIV * FB_DIV));
        reference_bits <= $realtobits(reference_edge + shift * input_period * CLKI_DIV / CLKFB_DIV);
    end

    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;

    // outputs
    wire op, os, os2, os3;

    pll_output #(.DIV(CLKOP_DIV), .PHASE8(8 * CLKOP_CPHASE + CLKOP_FPHASE - FB_PHASE8),
                 .ENABLED(CLKOP_ENABLE == "ENABLED")) out_op (
        .running(running), .vco_bits(vco_bits), .reference_bits(reference_bits), .q(op));
    pll_output #(.DIV(CLKOS_DIV), .PHASE8(8 * CLKOS_CPHASE + CLKOS_FPHASE - FB_PHASE8),
                 .ENABLED(CLKOS_ENABLE == "ENABLED")) out_os (
        .running(running), .vco_bits(vco_bits), .reference_bits(reference_bits), .q(os));
    pll_output #(.DIV(CLKOS2_DIV), .PHASE8(8 * CLKOS2_CPHASE + CLKOS2_FPHASE - FB_PHASE8),
                 .ENABLED(CLKOS2_ENABLE == "ENABLED")) out_os2 (
        .running(running), .vco_bits(vco_bits), .reference_bits(reference_bits), .q(os2));
    pll_output #(.DIV(CLKOS3_DIV), .PHASE8(8 * CLKOS3_CPHASE + CLKOS3_FPHASE - FB_PHASE8),
                 .ENABLED(CLKOS3_ENABLE == "ENABLED")) out_os3 (
        .running(running), .vco_bits(vco_bits), .reference_bits(reference_bits), .q(os3));

    assign CLKOP = op;
    assign CLKOS = os;
    assign CLKOS2 = os2;
    assign CLKOS3 = os3;
    assign CLKINTFB =
        (FEEDBK_PATH == "INT_OS")  ? os  :
        (FEEDBK_PATH == "INT_OS2") ? os2 :
        (FEEDBK_PATH == "INT_OS3") ? os3 : op;
endmodule

// One divided PLL output. Real values cross the port as $realtobits.
module pll_output (
    input             running,
    input      [63:0] vco_bits,
    input      [63:0] reference_bits,
    output reg        q
);
    parameter integer DIV = 8;
    parameter integer PHASE8 = 0;
    parameter ENABLED = 1;

    real vco_period;
    real period;
    real next_edge;
    real offset;

    initial begin
        q = 1'b0;
        if (ENABLED) begin
            forever begin
                wait (running);
                vco_period = $bitstoreal(vco_bits);
                period = vco_period * DIV;
                offset = vco_period * PHASE8 / 8.0;
                while (offset < 0.0)
                    offset = offset + period;
                next_edge = $bitstoreal(reference_bits) + offset;
                while (next_edge <= $realtime)
                    next_edge = next_edge + period;
                while (running) begin
                    #(next_edge - $realtime);
                    q = 1'b1;
                    #(period / 2.0);
                    q = 1'b0;
                    vco_period = $bitstoreal(vco_bits);
                    period = vco_period * DIV;
                    next_edge = next_edge + period;
                    if (next_edge <= $realtime)
                        next_edge = $realtime + period / 2.0;
                end
            end
        end
    end
endmodule

module DCCA (input CLKI, input CE, output CLKO);
    reg enable;
    initial enable = 1'b0;
    always @(CLKI or CE)
        if (!CLKI)
            enable = CE;
    assign CLKO = CLKI & enable;
endmodule

module DCSC (input CLK1, input CLK0, input SEL1, input SEL0, input MODESEL, output DCSOUT);
    parameter DCSMODE = "POS";
    assign DCSOUT = SEL1 ? CLK1 : CLK0;
endmodule
