// Top-level testbench of fbp_top; one scenario per run, chosen by +scenario=
`timescale 1ns / 1ps
`include "case.vh"

// The probes read the top level's reset and clock nets and, inside its
// core, the crossings and the register master. A synthesized netlist has
// none of them, so with TB_NETLIST they read constant stand-ins and only
// the checks at the pins remain.
`ifdef TB_NETLIST
`define TB_TOP probes
`define TB_CORE probes
`else
`define TB_TOP dut
`ifndef TB_CORE
`define TB_CORE dut.core
`endif
`endif

// The image is the shipping one unless TB_FANBEAM is defined or the case
// is a fan-beam case, whose frames are fan rows and whose registers load
// the rebinning unit's arrays as well.
`ifdef CASE_FANBEAM
`define TB_FAN_CASE 1
`define TB_IMAGE_FAN 1
`define TB_RING_VIEWS `CASE_RING_VIEWS
`define TB_FILTER_TIME `CASE_FILTER_TIME
`define TB_LATE_BOUND `CASE_LATE_BOUND
`define TB_FRAME_PERIOD `CASE_FRAME_PERIOD
`define TB_CROSS_CODE `CASE_CROSS_CODE
`define TB_CROSS_ENTRY `CASE_CROSS_ENTRY
`else
`define TB_FAN_CASE 0
`define TB_RING_VIEWS 384
`define TB_FILTER_TIME 1419
`define TB_LATE_BOUND 97280
`define TB_FRAME_PERIOD 0
`define TB_CROSS_CODE 0
`define TB_CROSS_ENTRY 0
`ifdef TB_FANBEAM
`define TB_IMAGE_FAN 1
`else
`define TB_IMAGE_FAN 0
`endif
`endif

`ifdef CASE_SAT_REBIN
`define TB_SAT_REBIN `CASE_SAT_REBIN
`else
`define TB_SAT_REBIN 0
`endif

`ifdef CASE_CORRUPT_FRAME
`define TB_CORRUPT_FRAME `CASE_CORRUPT_FRAME
`else
`define TB_CORRUPT_FRAME -1
`endif

// The case files (frames.hex, regs.hex, images.hex, images.txt) are read
// from the working directory. A case is sent again as new rotations by
// adding a multiple of ROTATIONS to every rotation number, and the host
// files each image under its pass.
module tb_top #(
    parameter DET_ROWS  = `CASE_DET_ROWS,
    parameter VIEWS     = `CASE_VIEWS,
    parameter CHANNELS  = `CASE_CHANNELS,
    parameter PAD       = `CASE_PAD,
    parameter FFT_LOG2  = `CASE_FFT_LOG2,
    parameter IMAGE     = `CASE_IMAGE,
    parameter BLOCK     = `CASE_BLOCK,
    parameter ROTATIONS = `CASE_ROTATIONS,
    parameter FRAMES    = `CASE_FRAMES,
    parameter IMAGES    = `CASE_IMAGES,
    parameter REGS      = `CASE_REGS,
    parameter CORRUPT_FRAME = `TB_CORRUPT_FRAME,
    parameter FANBEAM   = `TB_IMAGE_FAN,
    parameter FAN_CASE  = `TB_FAN_CASE,
    parameter RING_VIEWS = `TB_RING_VIEWS,
    parameter FILTER_TIME = `TB_FILTER_TIME,
    parameter LATE_BOUND = `TB_LATE_BOUND
);
    localparam FRAME_WORDS = CHANNELS + 6;

    // Frame pacing scaled from the link specification by the transform
    // size: nominally 5,787 link words per frame at N = 1,024, and no
    // closer than 4,010 (40.1 us), which the filter needs for a row. The
    // filter has a fixed overhead per row pair that does not scale (about
    // 30 cycles, seen in the small case), so the minimum gets 40 words more.
    localparam NOMINAL_PERIOD = (5787 << FFT_LOG2) / 1024 + 1;
    localparam MINIMUM_PERIOD = (4010 << FFT_LOG2) / 1024 + 40;
    localparam RING_PAGES = (IMAGE * IMAGE / 2 + 511) / 512;
    localparam FAN_RING_PAGES = FANBEAM ? DET_ROWS * ((CHANNELS + 127) / 128) * RING_VIEWS / 8 : 0;
    localparam FAN_RING_BASE = 27856;
    localparam POOL_PAGES = 33 * VIEWS + 16 * RING_PAGES + FAN_RING_PAGES + 64;
    // a fan-beam case gives its frame spacing in link_clk cycles, and its
    // FILTER_TIME holds only at that spacing or wider
    localparam FAN_PERIOD = `TB_FRAME_PERIOD;
    localparam [31:0] NONE = 32'hFFFF_FFFF;

    // ------------------------------------------------------------------
    // board

    reg  clk_25m;
    reg  rst_n;
    wire [3:0] led;

    wire link_clk_p, link_frame_p;
    wire [3:0] link_data_p;

    wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;

    wire rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    wire [3:0] rgmii_rxd, rgmii_txd;
    wire mdc, mdio, phy_rst_n;
    wire flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

    pullup (mdio);
    pullup (flash_miso);

    // assumed identification bytes of the flash model
    localparam [23:0] FLASH_IDENTIFICATION = 24'h5A4018;

`ifdef TB_NETLIST
    tb_netlist_probes probes ();
`else
    // configuration flash, program and erase a thousand times faster
    spi_flash #(.IDENTIFICATION(FLASH_IDENTIFICATION), .TIME_DIVISOR(1000)) config_flash (
        .sck(dut.flash_clock.mclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
    );
`endif

    // a netlist was synthesized with the case's geometry and has no parameters
    fbp_top
`ifndef TB_NETLIST
    #(
        .DET_ROWS(DET_ROWS), .VIEWS(VIEWS), .CHANNELS(CHANNELS), .PAD(PAD),
        .FFT_LOG2(FFT_LOG2), .IMAGE(IMAGE), .BLOCK(BLOCK), .AREAS(33), .FAST_SIM(1),
        .FANBEAM(FANBEAM), .RING_VIEWS(RING_VIEWS), .FILTER_TIME(FILTER_TIME), .LATE_BOUND(LATE_BOUND)
    )
`endif
    dut (
        .clk_25m(clk_25m), .rst_n(rst_n), .led(led),
        .link_clk_p(link_clk_p), .link_frame_p(link_frame_p), .link_data_p(link_data_p),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n)
    );

    // oscillator, offset by +osc_ppm
    real osc_ppm;
    initial begin
        if (!$value$plusargs("osc_ppm=%f", osc_ppm)) osc_ppm = 0.0;
        clk_25m = 1'b0;
        forever #(20.0 / (1.0 + osc_ppm * 1.0e-6)) clk_25m = ~clk_25m;
    end

    // acquisition board
    reg        link_start;
    reg [31:0] link_first, link_count, link_row_period;
    reg [15:0] link_rotation_offset;
    reg [31:0] crc_error_frame, missing_frame, repeat_frame, unlock_frame, unlock_words;
    reg        clock_stop;
    reg        link_hold;

    // fan-beam counters, read by several scenarios
    reg [31:0] fan_dropped, fan_late, fan_views, fan_overwrites, fan_crc;
    wire       link_busy;
    wire [31:0] frames_sent;

    link_tx #(.CHANNELS(CHANNELS), .MAX_WORDS(FRAMES * FRAME_WORDS), .FRAMES_FILE("frames.hex")) board (
        .link_clk_p(link_clk_p), .link_frame_p(link_frame_p), .link_data_p(link_data_p),
        .start(link_start), .first_frame(link_first), .frame_count(link_count),
        .row_period(link_row_period), .rotation_offset(link_rotation_offset),
        .busy(link_busy), .frames_sent(frames_sent),
        .crc_error_frame(crc_error_frame), .missing_frame(missing_frame), .repeat_frame(repeat_frame),
        .unlock_frame(unlock_frame), .unlock_words(unlock_words), .clock_stop(clock_stop),
        .hold(link_hold)
    );

    // SDRAM, with the FAST_SIM power-up wait
    // board delay of the SDRAM I/O budget: tCO 3.2 ns and 0.5 ns each way
    sdram_model #(.POOL_PAGES(POOL_PAGES), .AREA_PAGES(VIEWS), .T_POWERUP(2000.0), .T_BOARD(4.2)) memory (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
        .dqm(sdram_dqm), .dq(sdram_dq)
    );

    // PHY and host
    rgmii_host #(.IMAGE(IMAGE), .IMAGES(IMAGES), .ROTATIONS(ROTATIONS)) host (
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .phy_rst_n(phy_rst_n)
    );

    // ------------------------------------------------------------------
    // result

    reg [8*32-1:0]  scenario;
    reg [8*32-1:0]  name;
    reg [8*120-1:0] reason;
    reg             failed;
    reg             expect_clamps;
    reg             dumping;
    real            timeout_us;

    task fail(input [8*120-1:0] why);
        begin
            if (!failed)
                reason = why;
            failed = 1'b1;
            $display("ERROR tb_top at %0.1f us: %0s", $realtime / 1000.0, why);
        end
    endtask

    reg [8*200-1:0] dump_file;

    // status and counters of every block, printed when a run fails
    task dump_block(input [19:0] first, input integer count);
        integer k;
        reg [31:0] dump_status;
        reg        dump_ok;
        begin
            host.sequence_number = host.sequence_number + 1;
            host.request(8'd1, first, count, host.session, host.sequence_number, 1, dump_status, dump_ok);
            if (!dump_ok)
                $display("status %h: no answer", first);
            else
                for (k = 0; k < count; k = k + 1)
                    $display("status %h = %h%0s", first + k, host.response_words[k],
                             dump_status != 0 && k >= dump_status[15:0] ? " (not read)" : "");
        end
    endtask

    task finish;
        begin
            print_stalls;
            if (failed && rst_n && !dumping) begin
                dumping = 1'b1;
                host.timeout_us = 50;
                dump_block(20'h01000, 8);
                dump_block(20'h02000, 5);
                dump_block(20'h02010, 15);
                dump_block(20'h03000, 9);
            end
            if ($value$plusargs("sdram_dump=%s", dump_file))
                memory.dump(dump_file);
`ifndef TB_NETLIST
            if (config_flash.errors != 0 || config_flash.timing_errors != 0)
                fail("the flash model saw a protocol or timing error");
`endif
            if (failed) begin
                $display("FAIL %0s: %0s", name, reason);
                $display("0 passed, 1 failed");
            end else begin
                $display("PASS %0s", name);
                $display("1 passed, 0 failed");
            end
            $finish;
        end
    endtask

    initial begin
        if (!$value$plusargs("timeout_us=%f", timeout_us))
            timeout_us = 3000.0 + 0.04 * FRAMES * NOMINAL_PERIOD;
        #(timeout_us * 1000.0);
        fail("time-out of the whole run");
        finish;
    end

    // ------------------------------------------------------------------
    // probes of the top level's own nets, for reset counting and for
    // timing resets against traffic

    integer reset_rises [0:4];
    real    reset_rise_time [0:4];
    real    reset_fall_time [0:4];
    wire [4:0] domain_reset = {`TB_TOP.flash_rst, `TB_TOP.eth_rx_rst, `TB_TOP.mem_rst, `TB_TOP.proc_rst,
                               `TB_TOP.link_rst};
    genvar d;
    generate
        for (d = 0; d < 5; d = d + 1) begin : reset_watch
            initial reset_rises[d] = 0;
            always @(posedge domain_reset[d]) begin
                reset_rises[d] = reset_rises[d] + 1;
                reset_rise_time[d] = $realtime;
            end
            always @(negedge domain_reset[d])
                reset_fall_time[d] = $realtime;
        end
    endgenerate

`ifndef TB_NETLIST
    // The SDRAM I/O budget needs sdram_clk half a period (4.0 ns) behind
    // mem_clk at the pins, so the PLL setting is measured once it locks.
    real mem_edge_time, sdram_lag;
    initial begin
        wait (`TB_TOP.mem_lock === 1'b1);
        repeat (50) @(posedge `TB_TOP.mem_clk);
        mem_edge_time = $realtime;
        @(posedge sdram_clk);
        sdram_lag = $realtime - mem_edge_time;
        if (sdram_lag < 3.9 || sdram_lag > 4.1) begin
            $display("tb_top: sdram_clk rises %0.3f ns after mem_clk, the budget needs 4.0 ns", sdram_lag);
            fail("sdram_clk phase differs from the SDRAM I/O budget");
        end
    end
`endif

    // bus strobes of the register master, timed on mem_clk
    real last_strobe_time;
    reg [19:0] last_strobe_address;
    always @(posedge `TB_TOP.mem_clk)
        if (`TB_CORE.reg_stb) begin
            last_strobe_time = $realtime;
            last_strobe_address = `TB_CORE.reg_addr;
        end

    // first word out of each stream crossing after a reset must be a
    // START; checked on the read side of the row, segment response and
    // image crossings
    reg row_fresh, segment_fresh, image_fresh;
    integer crossing_errors;
    initial begin
        row_fresh = 1'b1;
        segment_fresh = 1'b1;
        image_fresh = 1'b1;
        crossing_errors = 0;
    end

    always @(posedge `TB_TOP.mem_clk) begin
        if (`TB_TOP.mem_rst || `TB_TOP.proc_rst)
            row_fresh = 1'b1;
        else if (`TB_CORE.row_rd_valid && `TB_CORE.row_rd_ready) begin
            if (row_fresh && `TB_CORE.row_rd_data[35:32] != 4'd1) begin
                crossing_errors = crossing_errors + 1;
                $display("ERROR tb_top at %0.1f us: first row word after a reset has type %0d", $realtime / 1000.0, `TB_CORE.row_rd_data[35:32]);
            end
            row_fresh = 1'b0;
        end
        if (`TB_TOP.mem_rst || `TB_TOP.proc_rst)
            image_fresh = 1'b1;
        else if (`TB_CORE.im_rd_valid && `TB_CORE.im_rd_ready) begin
            if (image_fresh && `TB_CORE.im_rd_data[35:32] != 4'd1) begin
                crossing_errors = crossing_errors + 1;
                $display("ERROR tb_top at %0.1f us: first image word after a reset has type %0d", $realtime / 1000.0, `TB_CORE.im_rd_data[35:32]);
            end
            image_fresh = 1'b0;
        end
    end

    always @(posedge `TB_TOP.proc_clk) begin
        if (`TB_TOP.mem_rst || `TB_TOP.proc_rst)
            segment_fresh = 1'b1;
        else if (`TB_CORE.sr_rd_valid && `TB_CORE.sr_rd_ready) begin
            if (segment_fresh && `TB_CORE.sr_rd_data[35:32] != 4'd1) begin
                crossing_errors = crossing_errors + 1;
                $display("ERROR tb_top at %0.1f us: first segment word after a reset has type %0d", $realtime / 1000.0, `TB_CORE.sr_rd_data[35:32]);
            end
            segment_fresh = 1'b0;
        end
    end

    // R3: the packer starts a burst only when the image crossing can take
    // all of it, so its stream never waits on a full crossing
    integer image_stalls;
    initial image_stalls = 0;
    always @(posedge `TB_TOP.proc_clk)
        if (!`TB_TOP.proc_rst && `TB_CORE.im_wr_open === 1'b1 && `TB_CORE.im_wr_valid === 1'b1 && `TB_CORE.im_wr_ready !== 1'b1) begin
            image_stalls = image_stalls + 1;
            if (image_stalls == 1)
                $display("ERROR tb_top at %0.1f us: image stream waits on a full crossing", $realtime / 1000.0);
        end

    // ------------------------------------------------------------------
    // Header byte 4 of every image row, which must be the same for every
    // packet of one slice. The host's fields are read when its row count
    // moves, since take_image_row sets them before it counts the row.

    reg [7:0] slice_byte4 [0:4095];
    reg       slice_seen [0:4095];
    integer   byte4_errors, byte4_rows, slice_key, slice_index;
    reg [7:0] row_byte4;
    initial begin
        byte4_errors = 0;
        byte4_rows = 0;
        for (slice_index = 0; slice_index < 4096; slice_index = slice_index + 1)
            slice_seen[slice_index] = 1'b0;
    end

    always @(host.image_rows)
        if (host.image_rows > 0) begin
            byte4_rows = byte4_rows + 1;
            row_byte4 = host.header_flags | host.detector_row;
            slice_key = (host.rotation % 256) * 16 + host.detector_row % 16;
            if (!slice_seen[slice_key]) begin
                slice_seen[slice_key] = 1'b1;
                slice_byte4[slice_key] = row_byte4;
            end else if (slice_byte4[slice_key] != row_byte4) begin
                byte4_errors = byte4_errors + 1;
                if (byte4_errors <= 5)
                    $display("ERROR tb_top at %0.1f us: rotation %0d detector row %0d image row %0d has byte 4 %h, its first packet %h",
                             $realtime / 1000.0, host.rotation, host.detector_row, host.image_y, row_byte4,
                             slice_byte4[slice_key]);
            end
        end

    // END entries of the image stream, per rotation: a rotation's slices
    // have all been sent when DET_ROWS of them have gone into the crossing
    integer slice_ends [0:255];
    real    rotation_sent_time [0:255];
    integer latest_sent, end_rotation;
    initial begin
        latest_sent = -1;
        for (slice_index = 0; slice_index < 256; slice_index = slice_index + 1)
            slice_ends[slice_index] = 0;
    end

    always @(posedge `TB_TOP.proc_clk)
        if (!`TB_TOP.proc_rst && `TB_CORE.im_wr_valid === 1'b1 && `TB_CORE.im_wr_ready === 1'b1
            && `TB_CORE.im_wr_data[35:32] == 4'd4) begin
            end_rotation = `TB_CORE.im_wr_data[23:8];
            slice_ends[end_rotation % 256] = slice_ends[end_rotation % 256] + 1;
            if (slice_ends[end_rotation % 256] == DET_ROWS) begin
                rotation_sent_time[end_rotation % 256] = $realtime;
                if (end_rotation > latest_sent)
                    latest_sent = end_rotation;
            end
        end

    // ------------------------------------------------------------------
    // lane cycles while the backprojector has work, by cause

    integer busy_cycles, update_cycles, load_wait_cycles, drain_wait_cycles, flush_cycles;
    initial begin
        busy_cycles = 0;
        update_cycles = 0;
        load_wait_cycles = 0;
        drain_wait_cycles = 0;
        flush_cycles = 0;
    end

    always @(posedge `TB_TOP.proc_clk)
        if (`TB_CORE.bp_busy === 1'b1) begin
            busy_cycles = busy_cycles + 1;
            if (`TB_CORE.bp_stat_update === 1'b1) update_cycles = update_cycles + 1;
            if (`TB_CORE.bp_stat_load_wait === 1'b1) load_wait_cycles = load_wait_cycles + 1;
            if (`TB_CORE.bp_stat_drain_wait === 1'b1) drain_wait_cycles = drain_wait_cycles + 1;
            if (`TB_CORE.bp_stat_flush === 1'b1) flush_cycles = flush_cycles + 1;
        end

    task print_stalls;
        begin
            if (busy_cycles > 0)
                $display("stall fraction %0.2f%% of %0d busy cycles: load wait %0.2f%%, drain wait %0.2f%%, flush %0.2f%%, other %0.2f%%",
                         100.0 * (busy_cycles - update_cycles) / busy_cycles, busy_cycles,
                         100.0 * load_wait_cycles / busy_cycles, 100.0 * drain_wait_cycles / busy_cycles,
                         100.0 * flush_cycles / busy_cycles,
                         100.0 * (busy_cycles - update_cycles - load_wait_cycles - drain_wait_cycles - flush_cycles) / busy_cycles);
            $display("sdram: %0d reads, %0d writes, %0d refreshes, %0d initialisations, %0d reads of unwritten words",
                     memory.reads, memory.writes, memory.refreshes, memory.inits, memory.unwritten_reads);
        end
    endtask

    // ------------------------------------------------------------------
    // four-state check of the outputs, armed 1 us after PLL lock. The SDRAM
    // model checks the data bus on every write beat, and rgmii_txd is
    // checked while TX_CTL is high.

    reg fourstate_armed;
    initial fourstate_armed = 1'b0;

    // self-test of the check: +inject_x_us=T makes the sampled sdram_cke
    // X for 100 ns at T, which a four-state run must report
    real inject_x_us;
    reg  inject_x;
    initial begin
        inject_x = 1'b0;
        if ($value$plusargs("inject_x_us=%f", inject_x_us)) begin
            #(inject_x_us * 1000.0);
            inject_x = 1'bx;
            #100;
            inject_x = 1'b0;
        end
    end

    wire [28:0] control_pins = {led, sdram_clk, sdram_cke ^ inject_x, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                sdram_we_n, sdram_ba, sdram_dqm, rgmii_txc, rgmii_tx_ctl, mdc,
                                phy_rst_n, mdio, sdram_a[3:0], flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n};
    integer fourstate_reports;
    initial fourstate_reports = 0;
    always @(control_pins or sdram_a or fourstate_armed or rgmii_txd or rgmii_tx_ctl or inject_x) begin
        if (fourstate_armed) begin
            if (^{control_pins, sdram_a} === 1'bx || (rgmii_tx_ctl === 1'b1 && ^rgmii_txd === 1'bx)) begin
                fourstate_reports = fourstate_reports + 1;
                if (fourstate_reports <= 20)
                    $display("tb_top at %0.1f ns: led %b clk %b cke %b cs/ras/cas/we %b%b%b%b ba %b dqm %b a %b txc %b tx_ctl %b txd %b mdc %b mdio %b phy_rst_n %b flash cs/mosi/wp/hold %b%b%b%b",
                             $realtime, led, sdram_clk, sdram_cke ^ inject_x, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                             sdram_ba, sdram_dqm, sdram_a, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, mdio, phy_rst_n,
                             flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n);
                if (fourstate_reports <= 20 && ^{control_pins, sdram_a} === 1'bx)
                    fail("a control output is X or Z after reset");
                if (fourstate_reports <= 20 && rgmii_tx_ctl === 1'b1 && ^rgmii_txd === 1'bx)
                    fail("rgmii_txd is X or Z while TX_CTL is high");
            end
        end
    end

    // ------------------------------------------------------------------
    // host steps

    reg [31:0] status, value;
    reg        ok;
    reg [31:0] case_regs [0:2*REGS-1];

    task next_sequence;
        host.sequence_number = host.sequence_number + 1;
    endtask

    task reg_write_body(input [19:0] address, input [31:0] data, output [31:0] result);
        begin
            next_sequence;
            host.request_words[0] = data;
            host.request(8'd2, address, 1, host.session, host.sequence_number, 3, result, ok);
            if (!ok)
                fail("register write got no response");
        end
    endtask

    task reg_read_body(input [19:0] address, output [31:0] data, output [31:0] result);
        begin
            next_sequence;
            host.request(8'd1, address, 1, host.session, host.sequence_number, 3, result, ok);
            data = host.response_words[0];
            if (!ok)
                fail("register read got no response");
        end
    endtask

    task expect_write(input [19:0] address, input [31:0] data);
        begin
            reg_write(address, data, status);
            if (ok && status != 0) begin
                $display("ERROR tb_top: write of %h to %h answered status %h", data, address, status);
                fail("register write failed");
            end
        end
    endtask

    task wait_for(input integer bit_index, input real limit_us, input [8*40-1:0] what);
        real started;
        begin
            started = $realtime;
            while (led[bit_index] !== 1'b1 && $realtime - started < limit_us * 1000.0)
                #100;
            if (led[bit_index] !== 1'b1) begin
                $display("ERROR tb_top: %0s did not happen in %0.1f us", what, limit_us);
                fail("start-up step timed out");
                finish;
            end
        end
    endtask

    task power_up_body;
        begin
            rst_n = 1'b0;
            #1000;
            rst_n = 1'b1;
            wait_for(0, 200.0, "PLL lock");
            #1000;
            fourstate_armed = 1'b1;
            wait_for(2, 200.0, "SDRAM initialisation");
            wait_for(1, 1000.0, "link word lock");
        end
    endtask

    task host_setup_body;
        real started;
        begin
            host.send_arp;
            started = $realtime;
            while (host.arp_replies == 0 && $realtime - started < 50000.0)
                #100;
            if (host.arp_replies == 0)
                fail("no ARP reply");
            reg_read(20'h00000, value, status);
            if (status != 0 || value != 32'h4246_5031)
                fail("ID register read wrong");
            expect_write(20'h00007, 32'hC0A8_010A);
            expect_write(20'h00008, 32'h0000_0200);
            expect_write(20'h00009, 32'h0000_00AA);
            expect_write(20'h0000A, 32'd40000);
        end
    endtask

    // case registers in runs of consecutive addresses, up to 256 words
    task load_case_registers_body(input tables);
        integer n, run, first;
        begin
            n = 0;
            while (n < REGS) begin
                first = n;
                run = 1;
                host.request_words[0] = case_regs[2*n + 1];
                while (n + run < REGS && run < 256 && case_regs[2*(n + run)] == case_regs[2*first] + run) begin
                    host.request_words[run] = case_regs[2*(n + run) + 1];
                    run = run + 1;
                end
                if (tables || case_regs[2*first] < 32'h10000) begin
                    next_sequence;
                    host.request(8'd2, case_regs[2*first], run, host.session, host.sequence_number, 3, status, ok);
                    if (!ok || status != 0) begin
                        $display("ERROR tb_top: case write of %0d words at %h: status %h", run, case_regs[2*first], status);
                        fail("case register load failed");
                    end
                end
                n = n + run;
            end
        end
    endtask

    task start_frames(input [31:0] first, input [31:0] count, input [15:0] offset);
        begin
            link_first = first;
            link_count = count;
            link_rotation_offset = offset;
            link_start = 1'b1;
            #20;
            link_start = 1'b0;
            #20;
        end
    endtask

    task wait_frames_sent;
        begin
            while (link_busy)
                #100;
        end
    endtask

    task wait_pass_body(input integer pass, input real limit_us);
        real started;
        begin
            started = $realtime;
            while (!host.pass_complete(pass) && $realtime - started < limit_us * 1000.0)
                #500;
            if (!host.pass_complete(pass)) begin
                $display("ERROR tb_top: pass %0d incomplete, %0d complete images in all", pass, host.images_complete);
                fail("images missing after the last frame");
            end
        end
    endtask

    task check_clean_body;
        begin
            if (host.pixel_errors != 0)
                fail("pixels differ from the model");
            if (host.flag_errors != 0)
                fail("image header clamp flags differ from the model");
            if (host.packet_errors != 0)
                fail("bad frames from the board");
            if (host.unexpected_rows != 0)
                fail("image rows of a rotation that should have been dropped");
            if (host.duplicate_rows != 0)
                fail("image rows received twice");
            if (crossing_errors != 0)
                fail("a crossing passed a stale word after a reset");
            if (image_stalls != 0)
                fail("R3: the image stream waited on a full crossing");
            if (byte4_errors != 0)
                fail("packets of one slice carry different header bytes 4");
            if (host.image_rows > 0 && byte4_rows == 0)
                fail("the header byte 4 monitor saw no image row");
        end
    endtask

    // the whole case once, bit-exact
    task run_case_body(input integer pass, input real limit_us);
        begin
            wait_for(1, 1000.0, "link word lock");
            start_frames(0, FRAMES, pass * ROTATIONS);
            wait_frames_sent;
            wait_pass(pass, limit_us);
        end
    endtask

    task bring_up_body;
        begin
            power_up;
            host_setup;
            load_case_registers(1'b1);
            expect_write(20'h02000, 32'h1);
        end
    endtask


    // ------------------------------------------------------------------
    // Shared steps run in server loops and are called through thin tasks,
    // because Verilator inlines a task at every call site, and one large
    // scenario process takes the C++ compiler many minutes.

    reg [31:0] call_address, call_data, call_result, call_value;
    integer    call_pass, call_domain, call_gap;
    real       call_limit;
    reg        call_tables;
    reg [7:0]  call_operation;
    reg [19:0] call_probe_address;
    reg [31:0] call_probe_data;
    reg [15:0] busy_steps;

    initial busy_steps = 16'd0;

    `define TB_SERVE(index, body) \
        initial forever begin \
            wait (busy_steps[index]); \
            body; \
            busy_steps[index] = 1'b0; \
        end

    `TB_SERVE(0, reg_write_body(call_address[19:0], call_data, call_result))
    `TB_SERVE(1, reg_read_body(call_address[19:0], call_value, call_result))
    `TB_SERVE(2, power_up_body)
    `TB_SERVE(3, host_setup_body)
    `TB_SERVE(4, load_case_registers_body(call_tables))
    `TB_SERVE(5, wait_pass_body(call_pass, call_limit))
    `TB_SERVE(6, check_clean_body)
    `TB_SERVE(7, run_case_body(call_pass, call_limit))
    `TB_SERVE(8, bring_up_body)
    `TB_SERVE(9, reset_and_probe_body(call_domain, call_gap, call_operation, call_probe_address, call_probe_data))

    task automatic call_step(input integer index);
        begin
            busy_steps[index] = 1'b1;
            #0;
            wait (!busy_steps[index]);
        end
    endtask

    task reg_write(input [19:0] address, input [31:0] data, output [31:0] result);
        begin
            call_address = address;
            call_data = data;
            call_step(0);
            result = call_result;
        end
    endtask

    task reg_read(input [19:0] address, output [31:0] data, output [31:0] result);
        begin
            call_address = address;
            call_step(1);
            data = call_value;
            result = call_result;
        end
    endtask

    task power_up;
        call_step(2);
    endtask

    task host_setup;
        call_step(3);
    endtask

    task load_case_registers(input tables);
        begin
            call_tables = tables;
            call_step(4);
        end
    endtask

    task wait_pass(input integer pass, input real limit_us);
        begin
            call_pass = pass;
            call_limit = limit_us;
            call_step(5);
        end
    endtask

    task check_clean;
        call_step(6);
    endtask

    task run_case(input integer pass, input real limit_us);
        begin
            call_pass = pass;
            call_limit = limit_us;
            call_step(7);
        end
    endtask

    task bring_up;
        call_step(8);
    endtask

    task reset_and_probe(input integer domain, input integer gap_bytes, input [7:0] probe_operation,
                         input [19:0] probe_address, input [31:0] probe_data);
        begin
            call_domain = domain;
            call_gap = gap_bytes;
            call_operation = probe_operation;
            call_probe_address = probe_address;
            call_probe_data = probe_data;
            call_step(9);
        end
    endtask

    // ------------------------------------------------------------------
    // scenarios

    real     settle_us;
    integer  family;
    integer  n, attempt, trial, gap, before_rises, before_inits, pass;
    reg [19:0] probe_address;
    reg [31:0] saved_sequence;

    task scenario_normal;
        begin
            bring_up;
            run_case(0, 2000.0);
            #(settle_us * 1000.0);
            check_clean;
            check_clamp_registers;
        end
    endtask

    // SAT_CORRECTION .. SAT_ROTATION after the case's last rotation, as the
    // model counts them
    reg [31:0] clamp_expected [0:6];
    reg [31:0] clamp_total;
    integer    clamp_index;
    reg [31:0] clamp_read [0:6];
    integer    scaler_allowed;

    // Inside the input class the five filter counts are zero and the
    // rotation is the case's last. The scaler of row768 clamps five pixels,
    // which the specification states, and +scaler_allowed= can set another
    // figure (a bad value shows that the check can fail).
    task check_normal_clamps;
        begin
            if (!$value$plusargs("scaler_allowed=%d", scaler_allowed))
                scaler_allowed = (CHANNELS == 768 && IMAGE == 32 && DET_ROWS == 1) ? 5 : 0;
            for (clamp_index = 0; clamp_index < 5; clamp_index = clamp_index + 1)
                if (clamp_read[clamp_index] != 0) begin
                    $display("ERROR tb_top: register %h reads %0d after a case inside the input class",
                             20'h02020 + clamp_index, clamp_read[clamp_index]);
                    fail("a case inside the input class clamped in the correction or the filter");
                end
            if (clamp_read[5] != scaler_allowed) begin
                $display("ERROR tb_top: SAT_SCALER reads %0d, the specification gives %0d for this case",
                         clamp_read[5], scaler_allowed);
                fail("SAT_SCALER differs from the specification's figure for this case");
            end
            if (clamp_read[6] != host.first_rotation + ROTATIONS - 1) begin
                $display("ERROR tb_top: SAT_ROTATION reads %0d, the case's last rotation is %0d",
                         clamp_read[6], host.first_rotation + ROTATIONS - 1);
                fail("SAT_ROTATION does not name the case's last rotation");
            end
        end
    endtask

    task check_clamp_registers;
        begin
            clamp_expected[0] = `CASE_SAT_CORRECTION;
            clamp_expected[1] = `CASE_SAT_FORWARD;
            clamp_expected[2] = `CASE_SAT_KERNEL;
            clamp_expected[3] = `CASE_SAT_INVERSE;
            clamp_expected[4] = `CASE_SAT_STORED;
            clamp_expected[5] = `CASE_SAT_SCALER;
            clamp_expected[6] = `CASE_SAT_ROTATION;
            clamp_total = 0;
            for (clamp_index = 0; clamp_index < 7; clamp_index = clamp_index + 1) begin
                reg_read(20'h02020 + clamp_index, value, status);
                if (status != 0 || value != clamp_expected[clamp_index]) begin
                    $display("ERROR tb_top: register %h reads %0d (status %h), the model gives %0d",
                             20'h02020 + clamp_index, value, status, clamp_expected[clamp_index]);
                    fail("clamp counts differ from the model");
                end
                if (clamp_index < 6)
                    clamp_total = clamp_total + value;
                clamp_read[clamp_index] = value;
            end
            if (!expect_clamps)
                check_normal_clamps;
            $display("tb_top: clamp counts %0d %0d %0d %0d %0d %0d of rotation %0d, %0d image rows flagged",
                     clamp_expected[0], clamp_expected[1], clamp_expected[2], clamp_expected[3],
                     clamp_expected[4], clamp_expected[5], clamp_expected[6], host.flagged_rows);
            if (expect_clamps && (clamp_total == 0 || host.flagged_rows == 0))
                fail("the saturating case gave no clamps or no flagged image rows");
        end
    endtask

    // link faults on CORRUPT_FRAME of a case whose images.txt leaves its
    // rotation out
    task scenario_link_fault(input [8*16-1:0] fault);
        begin
            if (CORRUPT_FRAME < 0) begin
                fail("the case names no frame to corrupt");
                finish;
            end
            bring_up;
            if (fault == "crc") crc_error_frame = CORRUPT_FRAME;
            if (fault == "missing") missing_frame = CORRUPT_FRAME;
            if (fault == "repeat") repeat_frame = CORRUPT_FRAME;
            if (fault == "unlock") begin
                unlock_frame = CORRUPT_FRAME;
                unlock_words = 64;
            end
            start_frames(0, FRAMES, 0);
            if (fault == "clock_stop") begin
                while (frames_sent < CORRUPT_FRAME || !board.in_frame)
                    #10;
                #((FRAME_WORDS / 2) * 10);
                clock_stop = 1'b1;
                #3000;
                clock_stop = 1'b0;
            end
            // The link trains again for a few hundred microseconds, which is
            // longer than a reduced rotation, so the board holds the next
            // rotation until the lock is back, as a real rotation of 667 ms
            // would give it time to.
            if (fault == "unlock" || fault == "clock_stop") begin
                while (frames_sent < (CORRUPT_FRAME / (FRAMES / ROTATIONS) + 1) * (FRAMES / ROTATIONS) - 1)
                    #100;
                link_hold = 1'b1;
                #2000;
                while (led[1] !== 1'b1)
                    #100;
                link_hold = 1'b0;
            end
            wait_frames_sent;
            wait_pass(0, 2000.0);
            #(settle_us * 1000.0);
            check_clean;
        end
    endtask

    // A reset write and a probe access behind it, gap_bytes of idle apart.
    // Delta is the probe's strobe time (for the receive domain, its first
    // byte on the wire) less the end of the domain's reset, so it is
    // negative when the probe met the reset.
    reg [31:0] probe_status;
    reg        probe_ok;
    real       delta;

    task reset_and_probe_body(input integer domain, input integer gap_bytes, input [7:0] probe_operation,
                              input [19:0] probe_address, input [31:0] probe_data);
        reg [31:0] reset_sequence, probe_sequence, reset_status;
        reg        reset_ok;
        real       sent, probe_sent;
        begin
            before_rises = reset_rises[domain];
            sent = $realtime;
            next_sequence;
            reset_sequence = host.sequence_number;
            host.request_words[0] = 32'h1 << domain;
            host.send_request(8'd2, 20'h00002, 1, host.session, reset_sequence);
            next_sequence;
            probe_sequence = host.sequence_number;
            host.request_words[0] = probe_data;
            host.gap_bytes = gap_bytes;
            host.send_request(probe_operation, probe_address, 1, host.session, probe_sequence);
            probe_sent = host.frame_start_time;
            host.gap_bytes = 12;
            host.wait_response(host.session, reset_sequence, sent, reset_status, reset_ok);
            host.wait_response(host.session, probe_sequence, sent, probe_status, probe_ok);
            if (!reset_ok || reset_status != 0)
                fail("no good response to a reset write");
            if (reset_rises[domain] != before_rises + 1)
                fail("a reset write did not give exactly one reset pulse");
            // A pulse of 1,024 mem_clk cycles outlasts both responses, so
            // the end of this pulse is awaited. A probe that the bridge
            // refused during the pulse never reached the bus.
            while (domain_reset[domain] === 1'b1)
                #10;
            if (domain == 3 || last_strobe_time < reset_rise_time[domain])
                delta = probe_sent - reset_fall_time[domain];
            else
                delta = last_strobe_time - reset_fall_time[domain];
            $display("tb_top: reset of domain %0d, gap %0d bytes: probe %0.1f ns after the reset end, %0s status %h",
                     domain, gap_bytes, delta, probe_ok ? "answered" : "no answer", probe_status);
        end
    endtask

    // Access in the first mem_clk cycle after a domain reset ends. No
    // request frame can be executed that early, because the bridge needs
    // longer to turn round than the reset pulse lasts, so the access is
    // driven on the top level's register master with force, while the
    // bridge is idle. It must be answered exactly once, with an error or
    // with the right data.
    reg        injected_ack, injected_err;
    reg [31:0] injected_rdata;
    integer    injected_acks;

    task inject_first_cycle_access(input integer domain, input [19:0] address, input write,
                                   input [31:0] data);
        integer cycles;
        begin
            injected_acks = 0;
            injected_err = 1'b0;
            injected_rdata = 32'd0;
            @(negedge domain_reset[domain]);
            #0.1;
            force `TB_CORE.reg_stb = 1'b1;
            force `TB_CORE.reg_we = write;
            force `TB_CORE.reg_addr = address;
            force `TB_CORE.reg_wdata = data;
            @(posedge `TB_TOP.mem_clk);
            #0.1;
            force `TB_CORE.reg_stb = 1'b0;
            for (cycles = 0; cycles < 400; cycles = cycles + 1) begin
                @(posedge `TB_TOP.mem_clk);
                if (`TB_CORE.reg_ack) begin
                    injected_acks = injected_acks + 1;
                    injected_err = `TB_CORE.reg_err;
                    injected_rdata = `TB_CORE.reg_rdata;
                end
            end
            release `TB_CORE.reg_stb;
            release `TB_CORE.reg_we;
            release `TB_CORE.reg_addr;
            release `TB_CORE.reg_wdata;
            $display("tb_top: access in the first cycle after the reset of domain %0d: %0d answers, %0s, data %h",
                     domain, injected_acks, injected_err ? "error" : "done", injected_rdata);
            if (injected_acks != 1)
                fail("the access in the first cycle after a reset was not answered exactly once");
        end
    endtask

    // Register reset of one domain in mid-traffic, with the probe access
    // tuned into the first mem_clk cycle after the reset ends. Then the
    // case is sent again as new rotations and must be exact.
    task scenario_domain_reset(input integer domain);
        reg hit;
        begin
            if (FAN_CASE) begin
                fan_bring_up;
                link_row_period = FAN_PERIOD;
            end else
                bring_up;
            host.strict_sequence = 1'b0;
            case (domain)
                0: probe_address = 20'h01000;
                1: probe_address = 20'h02003;
                2: probe_address = 20'h03000;
                4: probe_address = 20'h05002;
                default: probe_address = 20'h04000;
            endcase
            start_frames(0, FRAMES, 0);
            while (frames_sent < FRAMES / ROTATIONS + 2)
                #100;

            // probe frames behind the reset write; for the receive domain the
            // gap is tuned until the probe starts right after the reset
            if (domain == 3)
                host.timeout_us = 30;
            gap = 12;
            hit = 1'b0;
            if (FAN_CASE && domain == 2) begin
                fan_mem_reset_in_gather;
                hit = 1'b1;
            end
            for (trial = 0; trial < (domain == 3 ? 6 : 1) && !hit; trial = trial + 1) begin
                reset_and_probe(domain, gap, domain == 1 ? 8'd2 : 8'd1, probe_address, 32'h0000_1234 + trial);
                if (!probe_ok && !(domain == 3 && delta < 0.0))
                    fail("probe access got no response");
                if (probe_ok && probe_status != 0 && probe_status != 32'h0001_0000)
                    fail("probe access answered a status other than done or domain in reset");
                if (domain == 1) begin
                    reg_read(probe_address, value, status);
                    if (probe_ok && probe_status == 0 && value != 32'h0000_1234 + trial)
                        fail("probe write answered done but did not take effect");
                    if (probe_ok && probe_status != 0 && value == 32'h0000_1234 + trial)
                        fail("probe write answered an error but took effect");
                end
                if (delta >= 0.0 && delta < 8.0)
                    hit = 1'b1;
                else if (delta < 0.0)
                    gap = gap + $rtoi((-delta) / 8.0) + 1;
                else
                    gap = (gap - $rtoi(delta / 8.0) > 12) ? gap - $rtoi(delta / 8.0) : 12;
                #5000;
            end
            host.timeout_us = 200;

            // the first-cycle access itself, on the register master
            if (domain != 3) begin
                next_sequence;
                host.request_words[0] = 32'h1 << domain;
                host.send_request(8'd2, 20'h00002, 1, host.session, host.sequence_number);
                inject_first_cycle_access(domain, probe_address, domain == 1, 32'h0000_5678);
                if (domain == 1) begin
                    reg_read(probe_address, value, status);
                    if (!injected_err && value != 32'h0000_5678)
                        fail("first-cycle write answered done but did not take effect");
                    if (injected_err && value == 32'h0000_5678)
                        fail("first-cycle write answered an error but took effect");
                end
            end else if (!hit) begin
                fail("no request frame reached the receive domain in the first cycle after its reset");
            end

            // The processing reset clears RUN and the scaler registers, and in
            // fan-beam mode MODE, FAN_HALF_VIEWS, the run counts and every
            // good flag. The arrays keep their contents, so they are only
            // checked again.
            if (domain == 1) begin
                load_case_registers(1'b0);
                if (FAN_CASE) begin
                    fan_table_checks;
                    expect_write(20'h02030, 32'h1);
                end
                expect_write(20'h02000, 32'h1);
            end
            wait_frames_sent;
            #(settle_us * 1000.0);
            run_case(1, FAN_CASE ? 4000.0 : 2000.0);
            #(settle_us * 1000.0);
            check_clean;
            if (FAN_CASE) begin
                read_fan_counters;
                if (fan_overwrites != 0)
                    fail("RING_OVERWRITES counted a rotation");
            end
        end
    endtask

    // R4: memory reset with the response dropped and the request resent
    task scenario_r4;
        reg [31:0] reset_status;
        reg        reset_ok, met;
        real       sent;
        begin
            bring_up;
            start_frames(0, FRAMES, 0);
            while (frames_sent < FRAMES / ROTATIONS + 2)
                #100;

            // a memory access right behind the reset write must meet the
            // reset; the gap is cut below the usual 12 bytes on the retry
            met = 1'b0;
            host.strict_sequence = 1'b0;
            for (trial = 0; trial < 2 && !met; trial = trial + 1) begin
                reset_and_probe(2, 12 - 4 * trial, 8'd1, 20'h03000, 32'h0);
                // an access that meets the domain in reset is answered by the
                // crossing itself and never strobes the far side, so the
                // in-reset status is itself the proof that it met the reset
                if (delta < 0.0 || (probe_ok && probe_status == 32'h0001_0000)) begin
                    met = 1'b1;
                    if (!probe_ok || probe_status != 32'h0001_0000)
                        fail("R4: memory access during the reset did not answer domain in reset");
                end
                #20000;
            end
            if (!met)
                fail("R4: no host access can reach the memory domain while its reset pulse lasts");

            // response dropped, then the same session and sequence again
            before_rises = reset_rises[2];
            before_inits = memory.inits;
            next_sequence;
            saved_sequence = host.sequence_number;
            host.request_words[0] = 32'h4;
            host.drop_responses = 1'b1;
            sent = $realtime;
            host.send_request(8'd2, 20'h00002, 1, host.session, saved_sequence);
            while (host.dropped_responses == 0 && $realtime - sent < 100000.0)
                #20;
            host.drop_responses = 1'b0;
            if (host.dropped_responses == 0)
                fail("R4: no response to drop");
            sent = $realtime;
            host.send_request(8'd2, 20'h00002, 1, host.session, saved_sequence);
            host.wait_response(host.session, saved_sequence, sent, reset_status, reset_ok);
            if (!reset_ok)
                fail("R4: no response to the resent request");
            else begin
                if (host.response_length != host.saved_length)
                    fail("R4: the resent response differs in length from the saved one");
                for (n = 0; n < host.response_length; n = n + 1)
                    if (host.response_bytes[n] != host.saved_bytes[n])
                        fail("R4: the resent response differs from the saved one");
            end
            #20000;
            if (reset_rises[2] != before_rises + 1)
                fail("R4: resending the request gave a second reset pulse");
            if (memory.inits != before_inits + 1)
                fail("R4: SDRAM was not initialised exactly once more");
            reg_read(20'h00000, value, status);
            if (status != 0 || value != 32'h4246_5031)
                fail("R4: register bus dead after the memory reset");

            wait_frames_sent;
            #(settle_us * 1000.0);
            run_case(1, 2000.0);
            #(settle_us * 1000.0);
            check_clean;
        end
    endtask

    // R5: a reset that lands inside a segment burst or a row write. A burst
    // runs from its START entry to its LAST entry, on the processing side
    // of the row crossing (rows) or of the segment response crossing. The
    // first attempt measures the delay from the reset request to the reset,
    // and each later one aims the reset a little further into a burst.
    reg  r5_rows;
    reg  in_row, in_segment;
    real row_start_time, segment_start_time, previous_segment_start;
    reg  trace_bursts;
    initial trace_bursts = $test$plusargs("trace_bursts");

    initial begin
        r5_rows = 1'b0;
        in_row = 1'b0;
        in_segment = 1'b0;
        row_start_time = 0.0;
        segment_start_time = 0.0;
        previous_segment_start = 0.0;
    end

    always @(posedge `TB_TOP.proc_clk) begin
        if (`TB_TOP.proc_rst)
            in_row <= 1'b0;
        else if (`TB_CORE.row_wr_valid === 1'b1 && `TB_CORE.row_wr_ready === 1'b1) begin
            if (`TB_CORE.row_wr_data[35:32] == 4'd1) begin
                if (trace_bursts)
                    $display("tb_top: row START at %0.1f ns, %0.1f ns after a frame end", $realtime, $realtime - board.frame_end_time);
                in_row <= 1'b1;
                if (!in_row && $realtime - row_start_time > 1000.0)
                    row_start_time = $realtime;
            end else if (`TB_CORE.row_wr_data[35:32] == 4'd3)
                in_row <= 1'b0;
        end
        if (`TB_TOP.proc_rst)
            in_segment <= 1'b0;
        else if (`TB_CORE.sr_rd_valid === 1'b1 && `TB_CORE.sr_rd_ready === 1'b1) begin
            if (`TB_CORE.sr_rd_data[35:32] == 4'd1) begin
                in_segment <= 1'b1;
                previous_segment_start = segment_start_time;
                segment_start_time = $realtime;
            end else if (`TB_CORE.sr_rd_data[35:32] == 4'd3)
                in_segment <= 1'b0;
        end
    end

    reg row_in_burst_at_reset, segment_in_burst_at_reset;
    always @(posedge `TB_TOP.proc_rst or posedge `TB_TOP.mem_rst) begin
        row_in_burst_at_reset = in_row | `TB_CORE.row_rd_valid;
        segment_in_burst_at_reset = in_segment | `TB_CORE.sr_wr_valid | `TB_CORE.sr_rd_valid;
    end

    task scenario_r5(input integer domain, input want_row);
        reg     landed;
        real    sent, latency, aim, spacing, limit, started, last_seen, delay, second_end;
        integer per_rotation, boundary;
        begin
            bring_up;
            host.strict_sequence = 1'b0;
            r5_rows = want_row;
            if (want_row)
                link_row_period = MINIMUM_PERIOD;
            limit = 3.0 * (FRAMES / ROTATIONS) * link_row_period * 10.0 + 100000.0;
            per_rotation = FRAMES / ROTATIONS;
            start_frames(0, FRAMES, 0);
            landed = 1'b0;
            latency = 0.0;
            delay = 0.0;
            for (attempt = 0; attempt < 10 && !landed; attempt = attempt + 1) begin
                if (want_row) begin
                    // A reset drops the rotation, so each attempt aims at the
                    // first row pair of the next one, which is written a fixed
                    // time after the rotation's second frame ends. The first
                    // attempt measures that time and the request latency.
                    started = $realtime;
                    boundary = (frames_sent / per_rotation + 1) * per_rotation;
                    while (frames_sent < boundary + 1 && $realtime - started < limit) begin
                        if (!link_busy) begin
                            wait_for(1, 1000.0, "link word lock");
                            start_frames(0, FRAMES, 2 * ROTATIONS);
                            boundary = (frames_sent / per_rotation + 1) * per_rotation;
                        end
                        #10;
                    end
                    if ($realtime - started >= limit) begin
                        fail("R5: the board stopped sending frames");
                        finish;
                    end
                    second_end = board.frame_end_time + link_row_period * 10.0;
                    if (attempt == 0) begin
                        while (row_start_time < second_end && $realtime - started < limit)
                            #10;
                        delay = row_start_time - second_end;
                    end else begin
                        aim = second_end + delay + 40.0 * attempt - latency;
                        if (aim > $realtime)
                            #(aim - $realtime);
                    end
                    spacing = 0.0;
                end else begin
                    // segment bursts follow each other closely, so the next
                    // one is aimed from the spacing of the last two
                    started = $realtime;
                    last_seen = segment_start_time;
                    while (segment_start_time == last_seen && $realtime - started < limit) begin
                        if (!link_busy) begin
                            wait_for(1, 1000.0, "link word lock");
                            start_frames(0, FRAMES, 2 * ROTATIONS);
                        end
                        #10;
                    end
                    if ($realtime - started >= limit) begin
                        fail("R5: no segment burst within three rotations");
                        finish;
                    end
                    spacing = segment_start_time - previous_segment_start;
                    if (attempt > 0) begin
                        aim = segment_start_time + 10.0 * attempt - latency;
                        while (aim < $realtime)
                            aim = aim + spacing;
                        #(aim - $realtime);
                    end
                end

                sent = $realtime;
                if (trace_bursts)
                    $display("tb_top: reset request at %0.1f ns", sent);
                expect_write(20'h00002, 32'h1 << domain);
                // the pulse starts when the response is queued and lasts
                // 1,024 mem_clk cycles, so wait for its start and its end
                while (reset_rise_time[domain] < sent && $realtime - sent < 50000.0)
                    #100;
                while (domain_reset[domain] === 1'b1)
                    #100;
                #2000;
                latency = reset_rise_time[domain] - sent;
                landed = want_row ? row_in_burst_at_reset : segment_in_burst_at_reset;
                $display("tb_top: R5 attempt %0d: reset at %0.1f us, %0.1f ns after the request and %0.1f ns after a burst start, %0s",
                         attempt, reset_rise_time[domain] / 1000.0, latency,
                         reset_rise_time[domain] - (want_row ? row_start_time : segment_start_time),
                         landed ? "landed in a burst" : "missed");
                if (domain == 1) begin
                    load_case_registers(1'b0);
                    expect_write(20'h02000, 32'h1);
                end
            end
            if (!landed)
                fail("R5: no reset landed inside the traffic it targets");
            wait_frames_sent;
            #(settle_us * 1000.0);
            run_case(3, 2000.0);
            #(settle_us * 1000.0);
            check_clean;
        end
    endtask

    // S4: a CRC error on the first frame of the next rotation, sent right
    // behind the last row of a good rotation while that row is still in
    // the filter, drops only the new rotation
    task scenario_late_error;
        begin
            bring_up;
            link_row_period = MINIMUM_PERIOD;
            crc_error_frame = FRAMES / ROTATIONS;
            host.dropped_rotation = host.first_rotation + 1;
            start_frames(0, FRAMES, 0);
            wait_frames_sent;
            wait_pass(0, 2000.0);
            #(settle_us * 1000.0);
            check_clean;
        end
    endtask

    // F2: frames of rotation 1 sent closer than the link's minimum spacing,
    // 16 training words apart, until the link crossing must overflow. The
    // crossing holds 1,024 entries whatever the geometry, so the burst runs
    // a little over 2,048 words, which needs a case with long rotations (mid).
    // The drop must be counted, rotation 1 must give no image, and the case
    // sent again must be exact, so the next index pulse was taken.
    integer close_frames;
    reg [31:0] link_dropped, rotations_dropped, rotations_ready;

    task scenario_pacing;
        integer first_close;
        begin
            if (!$value$plusargs("close_frames=%d", close_frames))
                close_frames = 2048 / FRAME_WORDS + 4;
            if (close_frames > FRAMES / ROTATIONS - 8)
                close_frames = FRAMES / ROTATIONS - 8;
            first_close = FRAMES / ROTATIONS + 4;
            bring_up;
            host.dropped_rotation = host.first_rotation + 1;
            start_frames(0, FRAMES, 0);

            // a frame's start is set when the frame before it ends
            while (frames_sent < first_close - 1)
                #10;
            link_row_period = 1;
            while (frames_sent < first_close + close_frames - 1)
                #10;
            link_row_period = NOMINAL_PERIOD;

            wait_frames_sent;
            wait_pass(0, 2000.0);
            #(settle_us * 1000.0);
            run_case(1, 2000.0);
            #(settle_us * 1000.0);

            reg_read(20'h01006, link_dropped, status);
            reg_read(20'h02016, rotations_dropped, status);
            reg_read(20'h02018, rotations_ready, status);
            $display("tb_top: %0d frames closer than the minimum: %0d frames dropped by the link, %0d rotations dropped, %0d ready",
                     close_frames, link_dropped, rotations_dropped, rotations_ready);
            if (link_dropped == 0)
                fail("F2: no frame drop counted in the link block");
            if (rotations_dropped != 1)
                fail("F2: the processing block did not count exactly one dropped rotation");
            if (rotations_ready != 2 * ROTATIONS - 1)
                fail("F2: not every rotation but the dropped one became ready");
            check_clean;
        end
    endtask

    // a restarted host with a new session reuses the last sequence number
    task scenario_host_restart;
        begin
            power_up;
            host_setup;
            expect_write(20'h02003, 32'h0000_1111);
            saved_sequence = host.sequence_number;

            host.session = host.session + 32'h0001_0000;
            host.request_words[0] = 32'h0000_2222;
            host.request(8'd2, 20'h02003, 1, host.session, saved_sequence, 3, status, ok);
            if (!ok || status != 0)
                fail("restart: write of the new session failed");

            // a true repeat of the new session is answered but not executed
            host.request_words[0] = 32'h0000_3333;
            host.request(8'd2, 20'h02003, 1, host.session, saved_sequence, 3, status, ok);
            if (!ok || status != 0)
                fail("restart: repeat got no saved response");
            host.sequence_number = saved_sequence;
            reg_read(20'h02003, value, status);
            if (value != 32'h0000_2222)
                fail("restart: the new session's write was not executed, or its repeat was");
            check_clean;
        end
    endtask

    // SAT registers across rotations of small_sat, whose even-numbered
    // rotations (from its first) repeat the first rotation's rows and the
    // odd ones the last's. The first rotation's counts are given as
    // plusargs, from the case's README, and the last's are in case.vh.
    reg [31:0] first_counts [0:5];
    reg [31:0] poll_words [0:6];
    reg [31:0] poll_before, poll_after, poll_want;
    integer    poll_count, poll_rotation, poll_later, sat_index, sat_errors;
    real       poll_sent;

    task load_first_counts;
        reg [31:0] value;
        integer    found;
        begin
            // Icarus takes a plain variable only as the plusarg's target
            found = 0;
            if ($value$plusargs("first_correction=%d", value)) begin first_counts[0] = value; found = found + 1; end
            if ($value$plusargs("first_forward=%d", value)) begin first_counts[1] = value; found = found + 1; end
            if ($value$plusargs("first_kernel=%d", value)) begin first_counts[2] = value; found = found + 1; end
            if ($value$plusargs("first_inverse=%d", value)) begin first_counts[3] = value; found = found + 1; end
            if ($value$plusargs("first_stored=%d", value)) begin first_counts[4] = value; found = found + 1; end
            if ($value$plusargs("first_scaler=%d", value)) begin first_counts[5] = value; found = found + 1; end
            if (found != 6) begin
                fail("the first rotation's clamp counts are not given");
                finish;
            end
        end
    endtask

    // One consistent read of all seven: SAT_ROTATION before and after the
    // block read must agree with its own word, or the read is not counted.
    task sat_poll(input integer want_rotation);
        begin
            poll_sent = $realtime;
            reg_read(20'h02026, poll_before, status);
            next_sequence;
            host.request(8'd1, 20'h02020, 7, host.session, host.sequence_number, 3, status, ok);
            if (!ok || status != 0)
                fail("block read of the SAT registers failed");
            for (sat_index = 0; sat_index < 7; sat_index = sat_index + 1)
                poll_words[sat_index] = host.response_words[sat_index];
            reg_read(20'h02026, poll_after, status);
            if (poll_before == poll_words[6] && poll_after == poll_words[6]) begin
                poll_count = poll_count + 1;
                poll_rotation = poll_words[6];
                for (sat_index = 0; sat_index < 6; sat_index = sat_index + 1) begin
                    if (poll_rotation == 0)
                        poll_want = 0;
                    else if ((poll_rotation - host.first_rotation) % 2 == 0)
                        poll_want = first_counts[sat_index];
                    else
                        poll_want = clamp_expected[sat_index];
                    if (poll_words[sat_index] != poll_want) begin
                        sat_errors = sat_errors + 1;
                        $display("ERROR tb_top at %0.1f us: register %h reads %0d with SAT_ROTATION %0d, expected %0d",
                                 $realtime / 1000.0, 20'h02020 + sat_index, poll_words[sat_index], poll_rotation,
                                 poll_want);
                        fail("SAT counts do not belong to the rotation that SAT_ROTATION names");
                    end
                end
                if (poll_rotation != 0 && slice_ends[poll_rotation % 256] != DET_ROWS) begin
                    $display("ERROR tb_top at %0.1f us: SAT_ROTATION %0d, which has %0d of %0d slices sent",
                             $realtime / 1000.0, poll_rotation, slice_ends[poll_rotation % 256], DET_ROWS);
                    fail("SAT_ROTATION names a rotation whose slices were not all sent");
                end
                // a later rotation sent since the last processing reset and
                // 2 us before the read must have replaced it
                for (poll_later = (poll_rotation == 0 ? host.first_rotation : poll_rotation + 1);
                     poll_later <= latest_sent; poll_later = poll_later + 1)
                    if (slice_ends[poll_later % 256] == DET_ROWS
                        && rotation_sent_time[poll_later % 256] > reset_rise_time[1]
                        && rotation_sent_time[poll_later % 256] < poll_sent - 2000.0) begin
                        $display("ERROR tb_top at %0.1f us: SAT_ROTATION %0d, but rotation %0d was sent at %0.1f us",
                                 $realtime / 1000.0, poll_rotation, poll_later,
                                 rotation_sent_time[poll_later % 256] / 1000.0);
                        fail("SAT_ROTATION does not name the last rotation whose slices were all sent");
                    end
                if (want_rotation >= 0 && poll_rotation != want_rotation) begin
                    $display("ERROR tb_top at %0.1f us: SAT_ROTATION %0d, expected %0d",
                             $realtime / 1000.0, poll_rotation, want_rotation);
                    fail("SAT_ROTATION is not the expected rotation");
                end
            end else if (want_rotation >= 0)
                fail("SAT registers changed while the run was idle");
        end
    endtask

    // one pass of the case, with the SAT registers read all along
    task run_polled(input integer pass, input integer final_rotation);
        real started;
        begin
            wait_for(1, 1000.0, "link word lock");
            start_frames(0, FRAMES, pass * ROTATIONS);
            started = $realtime;
            while ((link_busy || !host.pass_complete(pass)) && $realtime - started < 4000000.0) begin
                sat_poll(-1);
                #1000;
            end
            wait_pass(pass, 10.0);
            #(settle_us * 1000.0);
            sat_poll(final_rotation);
            $display("tb_top: pass %0d: %0d consistent SAT reads, SAT_ROTATION %0d, counts %0d %0d %0d %0d %0d %0d",
                     pass, poll_count, poll_words[6], poll_words[0], poll_words[1], poll_words[2],
                     poll_words[3], poll_words[4], poll_words[5]);
        end
    endtask

    // Reads of one SAT register from the first mem_clk cycle after a
    // processing reset ends, one access per cycle until one is answered
    // with data. Answers with an error (the domain still in reset) are
    // allowed, but the first data must be zero.
    integer first_data_cycle;

    task read_after_reset(input [19:0] address);
        integer cycles, tries;
        reg     answered, got_data;
        begin
            next_sequence;
            host.request_words[0] = 32'h2;
            host.send_request(8'd2, 20'h00002, 1, host.session, host.sequence_number);
            @(negedge domain_reset[1]);
            got_data = 1'b0;
            first_data_cycle = 0;
            for (tries = 0; tries < 200 && !got_data; tries = tries + 1) begin
                #0.1;
                force `TB_CORE.reg_stb = 1'b1;
                force `TB_CORE.reg_we = 1'b0;
                force `TB_CORE.reg_addr = address;
                force `TB_CORE.reg_wdata = 32'd0;
                @(posedge `TB_TOP.mem_clk);
                #0.1;
                force `TB_CORE.reg_stb = 1'b0;
                answered = `TB_CORE.reg_ack;
                for (cycles = 0; cycles < 100 && !answered; cycles = cycles + 1) begin
                    @(posedge `TB_TOP.mem_clk);
                    answered = `TB_CORE.reg_ack;
                end
                first_data_cycle = first_data_cycle + cycles + 1;
                if (!answered)
                    tries = 200;
                else if (!`TB_CORE.reg_err) begin
                    got_data = 1'b1;
                    if (`TB_CORE.reg_rdata != 0) begin
                        $display("ERROR tb_top: register %h reads %h %0d cycles after a processing reset",
                                 address, `TB_CORE.reg_rdata, first_data_cycle);
                        fail("a SAT register is not zero right after a processing reset");
                    end
                end
            end
            #0.1;
            release `TB_CORE.reg_stb;
            release `TB_CORE.reg_we;
            release `TB_CORE.reg_addr;
            release `TB_CORE.reg_wdata;
            if (!got_data)
                fail("no read of a SAT register was answered with data after a processing reset");
            else
                $display("tb_top: register %h read zero %0d mem_clk cycles after the processing reset",
                         address, first_data_cycle);
            // let the reset write's response out before the next request
            #5000;
        end
    endtask

    task scenario_saturation_rotations;
        begin
            load_first_counts;
            clamp_expected[0] = `CASE_SAT_CORRECTION;
            clamp_expected[1] = `CASE_SAT_FORWARD;
            clamp_expected[2] = `CASE_SAT_KERNEL;
            clamp_expected[3] = `CASE_SAT_INVERSE;
            clamp_expected[4] = `CASE_SAT_STORED;
            clamp_expected[5] = `CASE_SAT_SCALER;
            poll_count = 0;
            sat_errors = 0;
            if (ROTATIONS != 2 || DET_ROWS < 2) begin
                fail("the scenario needs a case of two rotations and two detector rows");
                finish;
            end
            bring_up;

            // pass 0: registers follow the rotations as they are sent
            sat_poll(0);
            run_polled(0, host.first_rotation + 1);

            // every register reads zero right after a processing reset
            for (n = 0; n < 7; n = n + 1)
                read_after_reset(20'h02020 + n);
            for (n = 0; n < 7; n = n + 1) begin
                reg_read(20'h02020 + n, value, status);
                if (status != 0 || value != 0)
                    fail("a SAT register is not zero after a processing reset");
            end
            load_case_registers(1'b0);
            expect_write(20'h02000, 32'h1);

            // pass 1: the last rotation is dropped by a CRC error, so the
            // registers keep the one before it
            crc_error_frame = FRAMES / ROTATIONS + 8;
            host.dropped_rotation = host.first_rotation + ROTATIONS + 1;
            run_polled(1, host.first_rotation + ROTATIONS);
            reg_read(20'h02016, value, status);
            if (value != 1)
                fail("the CRC error did not drop exactly one rotation");
            if (slice_ends[(host.first_rotation + ROTATIONS + 1) % 256] != 0)
                fail("the dropped rotation reached the image stream");

            // pass 2: events of the dropped rotation are counted nowhere
            crc_error_frame = NONE;
            run_polled(2, host.first_rotation + 2 * ROTATIONS + 1);
            if (poll_count < 10)
                fail("too few consistent reads of the SAT registers");
            check_clean;
        end
    endtask

    // Smoke test of the shipping netlist at full geometry: the table loads
    // and the first views of a rotation, whose rows are compared in the
    // SDRAM model with the case's stored rows. The rotation never completes,
    // so nothing is backprojected. Row r of the first rotation after reset
    // goes to slice area r, so view v of it is on page VIEWS r + v.
    localparam STORED = CHANNELS + 2 * PAD;
    reg [15:0] stored_rows [0:FRAMES*STORED-1];
    reg [32:0] stored;
    reg [31:0] expected_word;
    integer    corrupt_sample, row_mismatches, word_mismatches, frame, word;
    integer    rows_received, rows_kept, rows_written, rows_lost, crc_errors, length_errors, dropped;
    real       rows_started;

    task smoke_bring_up;
        begin
            // power-up with the waits of the shipping image
            rst_n = 1'b0;
            #1000;
            rst_n = 1'b1;
            wait_for(0, 200.0, "PLL lock");
            #1000;
            fourstate_armed = 1'b1;
            wait_for(2, 400.0, "SDRAM initialisation");
            wait_for(1, 2000.0, "link word lock");

            // The host model sends nothing while phy_rst_n is low, which is
            // 10 ms in the shipping image. That much netlist time costs too
            // long, so the pin is forced high once the board is up.
            $display("tb_top: phy_rst_n %b at %0.1f us%0s", phy_rst_n, $realtime / 1000.0,
                     phy_rst_n === 1'b1 ? "" : ", forced high");
            if (phy_rst_n !== 1'b1)
                force phy_rst_n = 1'b1;

            host_setup;
            $display("tb_top: host set-up done at %0.1f us", $realtime / 1000.0);
            reg_read(20'h02001, value, status);
            if (status != 0 || value[1] !== 1'b1)
                fail("STATUS does not show the processing block stopped before the table loads");
            load_case_registers(1'b1);
            $display("tb_top: %0d table and scaler writes done at %0.1f us", REGS, $realtime / 1000.0);
            for (n = REGS - 3; n < REGS; n = n + 1) begin
                reg_read(case_regs[2*n], value, status);
                if (status != 0 || value != case_regs[2*n + 1])
                    fail("a scaler register read back wrong");
            end
        end
    endtask

    task scenario_stored_rows;
        begin
            $readmemh("rows.hex", stored_rows);
            if ($value$plusargs("corrupt_row_sample=%d", corrupt_sample))
                stored_rows[corrupt_sample] = stored_rows[corrupt_sample] ^ 16'h0001;
            smoke_bring_up;
            expect_write(20'h02000, 32'h1);
            reg_write(20'h10000, 32'h0, status);
            if (status[31:16] != 16'h0002)
                fail("a table write while RUN is set was not refused");

            // rows of the first views
            start_frames(0, FRAMES, 0);
            wait_frames_sent;
            $display("tb_top: %0d frames sent at %0.1f us", FRAMES, $realtime / 1000.0);
            rows_started = $realtime;
            rows_written = 0;
            while (rows_written < FRAMES && $realtime - rows_started < 2000000.0) begin
                #20000;
                reg_read(20'h02012, value, status);
                rows_written = value;
            end
            $display("tb_top: %0d rows written at %0.1f us", rows_written, $realtime / 1000.0);
            reg_read(20'h02010, value, status);
            rows_received = value;
            reg_read(20'h02011, value, status);
            rows_kept = value;
            reg_read(20'h02013, value, status);
            rows_lost = value;
            reg_read(20'h02014, value, status);
            crc_errors = value;
            reg_read(20'h02015, value, status);
            length_errors = value;
            reg_read(20'h02016, value, status);
            dropped = value;
            $display("tb_top: rows received %0d, kept %0d, written %0d, lost %0d, CRC errors %0d, length errors %0d, dropped rotations %0d",
                     rows_received, rows_kept, rows_written, rows_lost, crc_errors, length_errors, dropped);
            if (rows_received != FRAMES || rows_kept != FRAMES || rows_written != FRAMES)
                fail("not every row was received, kept and written");
            if (rows_lost != 0 || crc_errors != 0 || length_errors != 0 || dropped != 0)
                fail("a row was lost or in error");

            // stored rows against the model, two samples a word, even one low
            row_mismatches = 0;
            for (frame = 0; frame < FRAMES; frame = frame + 1) begin
                word_mismatches = 0;
                for (word = 0; word < STORED / 2; word = word + 1) begin
                    stored = memory.stored_word(VIEWS * (frame % DET_ROWS) + frame / DET_ROWS, word);
                    expected_word = {stored_rows[frame * STORED + 2 * word + 1], stored_rows[frame * STORED + 2 * word]};
                    if (stored[32] !== 1'b1 || stored[31:0] !== expected_word) begin
                        if (word_mismatches < 4)
                            $display("ERROR tb_top: view %0d row %0d word %0d: stored %h (valid %b), expected %h",
                                     frame / DET_ROWS, frame % DET_ROWS, word, stored[31:0], stored[32], expected_word);
                        word_mismatches = word_mismatches + 1;
                    end
                end
                if (word_mismatches != 0)
                    row_mismatches = row_mismatches + 1;
            end
            $display("tb_top: %0d of %0d stored rows differ from the model", row_mismatches, FRAMES);
            if (row_mismatches != 0)
                fail("stored rows differ from the model");
            check_clean;
        end
    endtask

    // The same on the fan-beam netlist: the fan rows of the first schedule
    // entry go through the ring and the rebinning unit, and that parallel
    // view's rows are compared on page VIEWS r + m of area r.
    reg [15:0] fan_view_rows [0:DET_ROWS*STORED-1];
    reg [31:0] fan_parallel_views, fan_gather_words, fan_ring_overwrites, fan_written;
    reg [9:0]  schedule_first_view;

    task scenario_fan_stored_rows;
        begin
            if (!FAN_CASE || !FANBEAM) begin
                fail("the scenario needs a fan-beam case and the fan-beam image");
                finish;
            end
            $readmemh("rows.hex", fan_view_rows);
            if ($value$plusargs("corrupt_row_sample=%d", corrupt_sample))
                fan_view_rows[corrupt_sample] = fan_view_rows[corrupt_sample] ^ 16'h0001;
            smoke_bring_up;
            fan_table_checks;
            expect_write(20'h02030, 32'h1);
            expect_write(20'h02000, 32'h1);

            link_row_period = FAN_PERIOD;
            start_frames(0, FRAMES, 0);
            wait_frames_sent;
            $display("tb_top: %0d fan frames sent at %0.1f us", FRAMES, $realtime / 1000.0);
            rows_started = $realtime;
            rows_written = 0;
            while (rows_written < DET_ROWS && $realtime - rows_started < 2000000.0) begin
                #20000;
                reg_read(20'h02012, value, status);
                rows_written = value;
            end
            $display("tb_top: %0d parallel rows written at %0.1f us", rows_written, $realtime / 1000.0);
            reg_read(20'h02010, value, status);
            rows_received = value;
            reg_read(20'h02011, value, status);
            rows_kept = value;
            reg_read(20'h02013, value, status);
            rows_lost = value;
            reg_read(20'h02014, value, status);
            crc_errors = value;
            reg_read(20'h02016, value, status);
            dropped = value;
            reg_read(20'h02036, fan_written, status);
            reg_read(20'h02037, fan_parallel_views, status);
            reg_read(20'h02038, fan_gather_words, status);
            reg_read(20'h02039, fan_ring_overwrites, status);
            $display("tb_top: fan rows received %0d, kept %0d, lost %0d, CRC errors %0d, dropped rotations %0d",
                     rows_received, rows_kept, rows_lost, crc_errors, dropped);
            $display("tb_top: FAN_VIEWS_WRITTEN %0d, PARALLEL_VIEWS %0d, GATHER_WORDS %0d, RING_OVERWRITES %0d, parallel rows written %0d",
                     fan_written, fan_parallel_views, fan_gather_words, fan_ring_overwrites, rows_written);
            if (rows_received != FRAMES || rows_kept != FRAMES || fan_written != FRAMES / DET_ROWS)
                fail("not every fan row was received, kept and written");
            if (rows_written != DET_ROWS || fan_parallel_views != 1)
                fail("the first parallel view did not leave the rebinning unit whole");
            if (rows_lost != 0 || crc_errors != 0 || dropped != 0 || fan_ring_overwrites != 0)
                fail("a row was lost or in error");

            row_mismatches = 0;
            for (frame = 0; frame < DET_ROWS; frame = frame + 1) begin
                word_mismatches = 0;
                for (word = 0; word < STORED / 2; word = word + 1) begin
                    stored = memory.stored_word(VIEWS * frame + schedule_first_view, word);
                    expected_word = {fan_view_rows[frame * STORED + 2 * word + 1], fan_view_rows[frame * STORED + 2 * word]};
                    if (stored[32] !== 1'b1 || stored[31:0] !== expected_word) begin
                        if (word_mismatches < 4)
                            $display("ERROR tb_top: parallel view %0d row %0d word %0d: stored %h (valid %b), expected %h",
                                     schedule_first_view, frame, word, stored[31:0], stored[32], expected_word);
                        word_mismatches = word_mismatches + 1;
                    end
                end
                if (word_mismatches != 0)
                    row_mismatches = row_mismatches + 1;
            end
            $display("tb_top: %0d of %0d stored rows of parallel view %0d differ from the model", row_mismatches,
                     DET_ROWS, schedule_first_view);
            if (row_mismatches != 0)
                fail("stored rows differ from the model");
            check_clean;
        end
    endtask


    // ------------------------------------------------------------------
    // configuration flash over the register bus, beside image traffic

    localparam [19:0] FLASH_COMMAND = 20'h05000, FLASH_ADDRESS = 20'h05001, FLASH_STATUS = 20'h05002,
                      FLASH_ID = 20'h05003, FLASH_PAGE = 20'h05040;
    integer flash_word;

    task flash_wait_idle(input real limit_us);
        real started;
        begin
            started = $realtime;
            reg_read(FLASH_STATUS, value, status);
            while (value[0] && $realtime - started < limit_us * 1000.0) begin
                #2000;
                reg_read(FLASH_STATUS, value, status);
            end
            if (status != 0 || value[0])
                fail("flash command did not finish");
            if (value[1])
                fail("flash command timed out");
        end
    endtask

    task flash_command(input [2:0] command, input [23:0] address);
        begin
            expect_write(FLASH_ADDRESS, {8'd0, address});
            expect_write(FLASH_COMMAND, {29'd0, command});
            flash_wait_idle(2000.0);
        end
    endtask

    // page read back into the buffer and compared with the pattern, or
    // with the erased value
    task flash_check_page(input [23:0] address, input erased, input [31:0] seed);
        begin
            for (flash_word = 0; flash_word < 64; flash_word = flash_word + 1)
                expect_write(FLASH_PAGE + flash_word, 32'h0);
            flash_command(3'd5, address);
            for (flash_word = 0; flash_word < 64; flash_word = flash_word + 1) begin
                reg_read(FLASH_PAGE + flash_word, value, status);
                if (status != 0 || value != (erased ? 32'hFFFF_FFFF : seed * (flash_word + 1) ^ 32'h5A5A_0000)) begin
                    $display("ERROR tb_top: flash page %h word %0d reads %h", address, flash_word, value);
                    fail("flash page read back wrong");
                end
            end
        end
    endtask

    task flash_program_page(input [23:0] address, input [31:0] seed);
        begin
            for (flash_word = 0; flash_word < 64; flash_word = flash_word + 1)
                expect_write(FLASH_PAGE + flash_word, seed * (flash_word + 1) ^ 32'h5A5A_0000);
            flash_command(3'd4, address);
        end
    endtask

    task scenario_flash;
        begin
            bring_up;
            start_frames(0, FRAMES, 0);

            // identification, erase, program and read back
            flash_command(3'd1, 24'd0);
            reg_read(FLASH_ID, value, status);
            if (status != 0 || value != {8'd0, FLASH_IDENTIFICATION})
                fail("flash identification read wrong");
            flash_command(3'd3, 24'h01_2000);
            flash_check_page(24'h01_2100, 1'b1, 0);
            flash_program_page(24'h01_2100, 32'h0001_0203);
            flash_check_page(24'h01_2100, 1'b0, 32'h0001_0203);

            // the golden region and the jump sector are refused
            expect_write(FLASH_ADDRESS, 32'h0040_0000);
            reg_write(FLASH_COMMAND, 32'd3, status);
            if (status != 32'h0002_0000)
                fail("erase of the golden image not refused");
            expect_write(FLASH_ADDRESS, 32'h00FF_FF00);
            reg_write(FLASH_COMMAND, 32'd4, status);
            if (status != 32'h0002_0000)
                fail("program of the jump sector not refused");
            reg_read(FLASH_STATUS, value, status);
            if (!value[2])
                fail("REFUSED not set after a refused command");

            // a flash reset while a program runs, with a probe right behind
            // it and an access in the first cycle after the reset ends
            expect_write(FLASH_ADDRESS, 32'h0001_2000);
            expect_write(FLASH_COMMAND, 32'd3);
            flash_wait_idle(2000.0);
            for (flash_word = 0; flash_word < 64; flash_word = flash_word + 1)
                expect_write(FLASH_PAGE + flash_word, 32'h1234_0000 + flash_word);
            expect_write(FLASH_ADDRESS, 32'h0001_2000);
            expect_write(FLASH_COMMAND, 32'd4);
            host.strict_sequence = 1'b0;
            reset_and_probe(4, 12, 8'd1, FLASH_STATUS, 32'd0);
            if (!probe_ok || (probe_status != 0 && probe_status != 32'h0001_0000))
                fail("probe after the flash reset answered wrong");
            next_sequence;
            host.request_words[0] = 32'h1 << 4;
            host.send_request(8'd2, 20'h00002, 1, host.session, host.sequence_number);
            inject_first_cycle_access(4, FLASH_STATUS, 1'b0, 32'd0);
            if (!injected_err && injected_rdata[0])
                fail("flash busy in the first cycle after its reset");
            #20000;
            flash_command(3'd3, 24'h01_2000);
            flash_program_page(24'h01_2000, 32'h0B0C_0D0E);
            flash_check_page(24'h01_2000, 1'b0, 32'h0B0C_0D0E);

            // the images of the traffic beside it are still exact
            wait_frames_sent;
            wait_pass(0, 2000.0);
            #(settle_us * 1000.0);
            check_clean;
        end
    endtask

    // ------------------------------------------------------------------
    // fan-beam cases

    // Each array is checked after the whole case is loaded, the run lists
    // and pair tables before the schedule, whose window rule needs both run
    // lists, and the cross check last.
    reg [2:0]  fan_checks [0:5];
    integer    check_index, polls;
    reg [31:0] rebin_status;

    task fan_table_checks;
        begin
            fan_checks[0] = 3'd2;
            fan_checks[1] = 3'd3;
            fan_checks[2] = 3'd4;
            fan_checks[3] = 3'd5;
            fan_checks[4] = 3'd1;
            fan_checks[5] = 3'd7;
            for (check_index = 0; check_index < 6; check_index = check_index + 1) begin
                expect_write(20'h02034, {29'd0, fan_checks[check_index]});
                rebin_status = 32'd1;
                for (polls = 0; polls < 200 && rebin_status[0]; polls = polls + 1)
                    reg_read(20'h02035, rebin_status, status);
                if (rebin_status[0])
                    fail("a table check did not finish");
            end
            $display("tb_top: REBIN_STATUS %h after the table checks", rebin_status);
            if (`TB_CROSS_CODE == 0 && rebin_status[6:1] != 6'h3F)
                fail("the case's fan-beam tables did not pass their checks");
            if (`TB_CROSS_CODE != 0 && (rebin_status[6:1] != 6'h1F || rebin_status[15:8] != `TB_CROSS_CODE
                                        || rebin_status[31:16] != `TB_CROSS_ENTRY))
                fail("the cross check did not refuse the case's tables with the model's code and entry");
        end
    endtask

    task fan_bring_up;
        begin
            if (!FAN_CASE || !FANBEAM) begin
                fail("the scenario needs a fan-beam case and the fan-beam image");
                finish;
            end
            power_up;
            host_setup;
            load_case_registers(1'b1);
            fan_table_checks;
            expect_write(20'h02030, 32'h1);
            expect_write(20'h02000, 32'h1);
        end
    endtask

    // fan-beam counters after the case: nothing dropped, late or clamped
    // beyond the model's count, and every parallel view produced
    task check_fan_counters(input integer passes);
        begin
            reg_read(20'h02037, value, status);
            if (value != passes * ROTATIONS * VIEWS) begin
                $display("ERROR tb_top: PARALLEL_VIEWS reads %0d, expected %0d", value, passes * ROTATIONS * VIEWS);
                fail("PARALLEL_VIEWS differs from the views sent");
            end
            reg_read(20'h02039, value, status);
            if (value != 0)
                fail("RING_OVERWRITES counted a rotation");
            reg_read(20'h0203A, value, status);
            if (value != 0)
                fail("FAN_LATE_ERRORS counted an error");
            reg_read(20'h0203B, value, status);
            if (value != `TB_SAT_REBIN) begin
                $display("ERROR tb_top: SAT_REBIN reads %0d, the model gives %0d", value, `TB_SAT_REBIN);
                fail("SAT_REBIN differs from the model");
            end
            reg_read(20'h02016, value, status);
            if (value != 0)
                fail("a rotation was dropped");
            reg_read(20'h0203C, value, status);
            $display("tb_top: LAST_VIEW_DELAY %0d cycles", value);
        end
    endtask

    // tables that the cross check refuses: MODE stays parallel
    task scenario_fan_refused;
        begin
            if (!FAN_CASE || !FANBEAM || `TB_CROSS_CODE == 0) begin
                fail("the scenario needs a refused fan-beam case and the fan-beam image");
                finish;
            end
            power_up;
            host_setup;
            load_case_registers(1'b1);
            fan_table_checks;
            reg_write(20'h02030, 32'h1, status);
            if (status[31:16] != 16'h0002)
                fail("MODE was set to fan-beam with refused tables");
            reg_read(20'h02030, value, status);
            if (value != 0)
                fail("MODE reads fan-beam after a refused write");
        end
    endtask

    task scenario_fan_normal;
        begin
            fan_bring_up;
            link_row_period = FAN_PERIOD;
            run_case(0, 4000.0);
            #(settle_us * 1000.0);
            check_clean;
            check_clamp_registers;
            check_fan_counters(1);
        end
    endtask


    // ------------------------------------------------------------------
    // fan-beam events: link faults, resets, modes and table reloads

`ifndef TB_NETLIST
    // rotation ends of the rebinning unit and gather accesses open on the
    // memory side, counted from the START of a request to the LAST of its
    // response
    real    rot_done_time [0:255];
    integer gathers_open, gather_bursts;
    real    gather_start_time, gather_burst_time;
    reg     gather_open_at_reset;
    integer gathers_at_reset;
    initial begin
        gathers_open = 0;
        gather_bursts = 0;
        gather_start_time = 0.0;
        gather_burst_time = 0.0;
        gather_open_at_reset = 1'b0;
        for (slice_index = 0; slice_index < 256; slice_index = slice_index + 1)
            rot_done_time[slice_index] = 0.0;
    end

    always @(posedge `TB_TOP.proc_clk)
        if (!`TB_TOP.proc_rst && `TB_CORE.rot_done === 1'b1)
            rot_done_time[`TB_CORE.rot_done_number % 256] = $realtime;

    always @(posedge `TB_TOP.mem_clk) begin
        if (`TB_TOP.mem_rst)
            gathers_open = 0;
        else begin
            if (`TB_CORE.gq_mem_valid === 1'b1 && `TB_CORE.gq_mem_ready === 1'b1 && `TB_CORE.gq_mem_data[35:32] == 4'd1) begin
                if ($realtime - gather_start_time > 3000.0) begin
                    gather_burst_time = $realtime;
                    gather_bursts = gather_bursts + 1;
                end
                gather_start_time = $realtime;
                gathers_open = gathers_open + 1;
            end
            if (`TB_CORE.gr_mem_valid === 1'b1 && `TB_CORE.gr_mem_ready === 1'b1 && `TB_CORE.gr_mem_data[35:32] == 4'd3)
                gathers_open = gathers_open - 1;
        end
    end

    always @(posedge `TB_TOP.mem_rst) begin
        gathers_at_reset = gathers_open;
        gather_open_at_reset = gathers_open > 0;
    end
`endif

    // Rotations held by the rebinning unit, as the sequencer's slots mark
    // them and as the unit's own records show, at every memory reset and
    // at the sequencer's late view of the close (mem_fall). The fall must
    // release every slot that the unit held, except one admitted in the
    // fall's own cycle, and the unit must then abandon both records.
    integer held_at_reset, records_at_reset, held_at_fall, records_at_fall, memory_falls;
    integer two_held_count, release_errors;
    real    two_held_time;
    reg     two_held_q;
    initial begin
        two_held_q = 1'b0;
        held_at_reset = 0;
        records_at_reset = 0;
        held_at_fall = 0;
        records_at_fall = 0;
        memory_falls = 0;
        two_held_count = 0;
        release_errors = 0;
    end

`ifndef TB_NETLIST
`ifdef CASE_FANBEAM
    wire [3:0] seq_in_rebin = `TB_CORE.sequencer.in_rebin;
    wire [1:0] unit_records = `TB_CORE.fanbeam.rebin.gather.rec_valid;
    wire [2:0] seq_held = seq_in_rebin[0] + seq_in_rebin[1] + seq_in_rebin[2] + seq_in_rebin[3];
    wire [1:0] unit_held = unit_records[0] + unit_records[1];
    reg        after_fall, after_abandon, fall_admit_seen;

    initial begin
        after_fall = 1'b0;
        after_abandon = 1'b0;
        fall_admit_seen = 1'b0;
    end

    // A rotation's fan view 0 is not written yet when the unit takes the
    // rotation, so the writer's positions cannot be ahead of its base. A run
    // after a mode switch would otherwise gather with the last run's.
    reg [31:0] written_ahead;
    always @(posedge `TB_TOP.proc_clk)
        if (!`TB_TOP.proc_rst && `TB_CORE.fanbeam.rebin.gather.rot_start) begin
            written_ahead = `TB_CORE.fanbeam.fan_written - `TB_CORE.fanbeam.rebin.gather.rot_base;
            if (!written_ahead[31] && written_ahead != 0) begin
                $display("tb_top: fan_written %0d, rotation base %0d", `TB_CORE.fanbeam.fan_written,
                         `TB_CORE.fanbeam.rebin.gather.rot_base);
                fail("the fan-row writer's position is ahead of a new rotation's base");
            end
        end

    always @(posedge `TB_TOP.mem_rst) begin
        held_at_reset = seq_held;
        records_at_reset = unit_held;
    end

    always @(posedge `TB_TOP.proc_clk)
        if (`TB_TOP.proc_rst) begin
            two_held_q = 1'b0;
            after_fall = 1'b0;
            after_abandon = 1'b0;
        end else begin
            if (seq_held == 2 && !two_held_q) begin
                two_held_count = two_held_count + 1;
                two_held_time = $realtime;
            end
            if (seq_held != 2 && two_held_q)
                $display("tb_top: the rebinning unit held two rotations from %0.1f to %0.1f us",
                         two_held_time / 1000.0, $realtime / 1000.0);
            two_held_q = seq_held == 2;

            // the unit's records clear in the cycle after the fall, when the
            // generation it sees has stepped
            if (after_abandon && unit_held > (fall_admit_seen ? 1 : 0)) begin
                release_errors = release_errors + 1;
                $display("ERROR tb_top at %0.1f us: the rebinning unit still holds %0d rotations after a memory fall",
                         $realtime / 1000.0, unit_held);
            end
            after_abandon = after_fall;
            if (after_fall && seq_held > (fall_admit_seen ? 1 : 0)) begin
                release_errors = release_errors + 1;
                $display("ERROR tb_top at %0.1f us: the sequencer still marks %0d slots as held by the rebinning unit after a memory fall",
                         $realtime / 1000.0, seq_held);
            end
            after_fall = `TB_CORE.sequencer.mem_fall === 1'b1;
            if (after_fall) begin
                memory_falls = memory_falls + 1;
                held_at_fall = seq_held;
                records_at_fall = unit_held;
                fall_admit_seen = `TB_CORE.sequencer.admit === 1'b1;
            end
        end
`endif
`endif


    task read_fan_counters;
        begin
            reg_read(20'h02016, fan_dropped, status);
            reg_read(20'h0203A, fan_late, status);
            reg_read(20'h02037, fan_views, status);
            reg_read(20'h02039, fan_overwrites, status);
            reg_read(20'h02014, fan_crc, status);
            $display("tb_top: dropped rotations %0d, FAN_LATE_ERRORS %0d, PARALLEL_VIEWS %0d, RING_OVERWRITES %0d, CRC_ERRORS %0d",
                     fan_dropped, fan_late, fan_views, fan_overwrites, fan_crc);
        end
    endtask

    // A link fault in a fan view that the first rotation still needs drops
    // it, and the second rotation, from the next index pulse, must be
    // exact. With +late the CRC error goes into the rotation's last frame,
    // after its last entry has left the rebinning unit, and is only counted.
    integer fault_frame;
    reg     fault_late;

    task scenario_fan_link_fault(input [8*16-1:0] fault);
        integer resets_before;
        begin
            fault_late = $test$plusargs("late");
            if (!$value$plusargs("fault_frame=%d", fault_frame))
                fault_frame = fault_late ? FRAMES / ROTATIONS - 1 : 40;
            if (ROTATIONS < 2 && !fault_late) begin
                fail("the scenario needs a case of two rotations");
                finish;
            end
            fan_bring_up;
            link_row_period = FAN_PERIOD;
            resets_before = reset_rises[0] + reset_rises[1] + reset_rises[2];
            if (fault == "crc") crc_error_frame = fault_frame;
            if (fault == "missing") missing_frame = fault_frame;
            if (fault == "repeat") repeat_frame = fault_frame;
            if (!fault_late)
                host.dropped_rotation = host.first_rotation;
            start_frames(0, FRAMES, 0);
            while (frames_sent < fault_frame + 1)
                #100;
            $display("tb_top: %0s fault in frame %0d (fan view %0d, detector row %0d), which ended at %0.1f us",
                     fault, fault_frame, fault_frame / DET_ROWS, fault_frame % DET_ROWS, board.frame_end_time / 1000.0);
            wait_frames_sent;
            wait_pass(0, 4000.0);
            #(settle_us * 1000.0);
            check_clean;
            read_fan_counters;
`ifndef TB_NETLIST
            $display("tb_top: rotation %0d left the rebinning unit at %0.1f us", host.first_rotation,
                     rot_done_time[host.first_rotation % 256] / 1000.0);
`endif
            if (reset_rises[0] + reset_rises[1] + reset_rises[2] != resets_before)
                fail("a domain reset came with the link fault");
            if (fan_overwrites != 0)
                fail("RING_OVERWRITES counted a rotation");
            if (fault_late) begin
                if (fan_late != 1)
                    fail("the CRC error after the last entry was not counted once in FAN_LATE_ERRORS");
                if (fan_dropped != 0)
                    fail("a rotation was dropped by an error after its last entry");
                if (fan_views != ROTATIONS * VIEWS)
                    fail("PARALLEL_VIEWS differs from the views of every rotation");
                check_clamp_registers;
            end else begin
                if (fan_late != 0)
                    fail("FAN_LATE_ERRORS counted an error of a rotation that still had entries");
                if (fan_dropped != 1)
                    fail("the link fault did not drop exactly one rotation");
                if (fan_views < (ROTATIONS - 1) * VIEWS || fan_views >= ROTATIONS * VIEWS)
                    fail("PARALLEL_VIEWS shows the dropped rotation whole, or a later one short");
                if (slice_ends[host.first_rotation % 256] != 0)
                    fail("the dropped rotation reached the image stream");
            end
        end
    endtask

    // Memory reset aimed into a gather burst. The rebinning unit becomes
    // ready for an entry when a fan view is written, and at the start of a
    // rotation entries come every other fan view, so the reset is aimed two
    // fan-view periods after a burst start. The first attempt takes the
    // request latency from a plain register read, later ones from the
    // reset before.
    reg fan_mem_landed;

    task fan_mem_reset_in_gather;
        real    latency, aim, view_period, sent, seen;
        integer tries;
        begin
            view_period = DET_ROWS * FAN_PERIOD * 10.0;
            sent = $realtime;
            reg_read(20'h00000, value, status);
            latency = last_strobe_time - sent;
            fan_mem_landed = 1'b0;
            for (tries = 0; tries < 6 && !fan_mem_landed; tries = tries + 1) begin
`ifndef TB_NETLIST
                seen = gather_burst_time;
                sent = $realtime;
                while (gather_burst_time == seen && $realtime - sent < 4000000.0) begin
                    if (!link_busy) begin
                        wait_for(1, 1000.0, "link word lock");
                        start_frames(0, FRAMES, 2 * ROTATIONS);
                    end
                    #10;
                end
                if (gather_burst_time == seen) begin
                    fail("no gather burst within the time limit");
                    finish;
                end
                aim = gather_burst_time + 2.0 * view_period + 300.0 - latency;
                while (aim < $realtime)
                    aim = aim + 2.0 * view_period;
                #(aim - $realtime);
                sent = $realtime;
                reset_and_probe(2, 12, 8'd1, 20'h03000, 32'h0);
                if (!probe_ok && delta >= 0.0)
                    fail("probe access got no response");
                latency = reset_rise_time[2] - sent;
                fan_mem_landed = gather_open_at_reset;
                $display("tb_top: memory reset attempt %0d at %0.1f us, %0.1f ns after a gather burst start, %0d accesses open: %0s",
                         tries, reset_rise_time[2] / 1000.0, reset_rise_time[2] - gather_burst_time,
                         gathers_at_reset, fan_mem_landed ? "in a gather" : "missed");
`endif
                #5000;
            end
            if (!fan_mem_landed)
                fail("no memory reset landed inside a gather");
        end
    endtask


    // Memory reset while the rebinning unit holds two rotations. The case's
    // schedule keeps rotation 7 in the unit for a few fan-view periods after
    // rotation 8's index pulse, and the reset write goes out as soon as the
    // unit holds both. Every rotation is dropped and counted, the unit's
    // slots are released, and the case sent again must be exact, holding
    // two rotations in the unit again on the way.
    reg [31:0] held_status, held_views, held_lost;

    task scenario_fan_reset_mem_held;
        real started, held_time;
        begin
            fan_bring_up;
            link_row_period = FAN_PERIOD;
            reg_read(20'h02001, held_status, status);
            start_frames(0, FRAMES, 0);
            while (two_held_count == 0 && link_busy)
                #100;
            if (two_held_count == 0) begin
                fail("the rebinning unit never held two rotations");
                finish;
            end
            held_time = $realtime;

            // The reset write reaches the bus within a microsecond, so it is
            // sent when the older rotation's last gather opens on the memory
            // side, to cut that gather as well.
`ifndef TB_NETLIST
            while (gathers_open == 0 && two_held_q && $realtime - held_time < 200000.0)
                #10;
`endif
            reset_and_probe(2, 12, 8'd1, 20'h03000, 32'h0);
            if (!probe_ok && delta >= 0.0)
                fail("probe access got no response");
            if (probe_ok && probe_status != 0 && probe_status != 32'h0001_0000)
                fail("probe access answered a status other than done or domain in reset");
`ifndef TB_NETLIST
            $display("tb_top: memory reset %0.1f us after the unit took its second rotation, %0d gather accesses open",
                     (reset_rise_time[2] - held_time) / 1000.0, gathers_at_reset);
            if (gathers_at_reset == 0)
                fail("the memory reset met no gather access open");
`endif
            $display("tb_top: rotations held by the rebinning unit at the reset %0d (sequencer) and %0d (unit), at the fall %0d and %0d",
                     held_at_reset, records_at_reset, held_at_fall, records_at_fall);
            if (held_at_reset != 2 || records_at_reset != 2 || held_at_fall != 2 || records_at_fall != 2)
                fail("the memory reset did not meet two rotations held by the rebinning unit");
            if (memory_falls != 1)
                fail("the memory side did not close exactly once");

            // the dropped rotations' slots retire once their rows have drained
            wait_frames_sent;
            started = $realtime;
            value = 32'hFFFF_FFFF;
            while (value[17:15] != 0 && $realtime - started < 1000000.0) begin
                reg_read(20'h02001, value, status);
                #5000;
            end
            $display("tb_top: STATUS %h after the dropped rotations' frames", value);
            if (value[17:15] != 0)
                fail("a rotation slot stayed in use after the memory reset dropped every rotation");
            if (value[23:20] != held_status[23:20] + 4'd1)
                fail("the segment generation did not step once at the memory reset");
            reg_read(20'h02016, value, status);
            if (value != 2)
                fail("DROPPED_ROTATIONS does not count the two rotations held at the memory reset");
            reg_read(20'h02017, value, status);
            if (value != 0)
                fail("OVERRUNS counted a rotation");
            reg_read(20'h02037, held_views, status);
            reg_read(20'h02013, held_lost, status);
            $display("tb_top: PARALLEL_VIEWS %0d and ROWS_LOST %0d after the memory reset", held_views, held_lost);
            if (held_views >= VIEWS)
                fail("PARALLEL_VIEWS shows the older rotation produced whole before the reset");

            // the case again, as rotations 9 and 10
            run_case(1, 4000.0);
            #(settle_us * 1000.0);
            check_clean;
            if (release_errors != 0)
                fail("a memory fall left rotations held by the rebinning unit");
            for (n = 0; n < IMAGES; n = n + 1)
                if (host.rows_in_image[n] != 0)
                    fail("an image of a rotation dropped at the memory reset was sent");
            if (slice_ends[host.first_rotation % 256] != 0 || slice_ends[(host.first_rotation + 1) % 256] != 0)
                fail("a rotation dropped at the memory reset reached the image stream");
            if (two_held_count < 2)
                fail("the rotations after the memory reset were never held two at once");
            $display("tb_top: the rebinning unit held two rotations %0d times", two_held_count);
            read_fan_counters;
            if (fan_dropped != 2)
                fail("DROPPED_ROTATIONS changed after the memory reset");
            if (fan_overwrites != 0)
                fail("RING_OVERWRITES counted a rotation");
            if (fan_late != 0)
                fail("FAN_LATE_ERRORS counted an error");
            if (fan_views != held_views + ROTATIONS * VIEWS)
                fail("PARALLEL_VIEWS differs from the views of the rotations after the reset");
            reg_read(20'h02017, value, status);
            if (value != 0)
                fail("OVERRUNS counted a rotation after the memory reset");
            reg_read(20'h02018, value, status);
            if (value != ROTATIONS)
                fail("READY_ROTATIONS does not count exactly the rotations after the reset");
            reg_read(20'h02019, value, status);
            if (value != ROTATIONS * DET_ROWS)
                fail("SLICES_DONE does not count exactly the slices after the reset");
            reg_read(20'h02013, value, status);
            if (value != held_lost)
                fail("ROWS_LOST counted a row after the memory reset");
            reg_read(20'h0203B, value, status);
            if (value != `TB_SAT_REBIN)
                fail("SAT_REBIN differs from the model");
            reg_read(20'h02026, value, status);
            if (value != host.first_rotation + 2 * ROTATIONS - 1)
                fail("SAT_ROTATION does not name the last rotation sent");

            // every slot, area and image ring slot comes back
            expect_write(20'h02000, 32'h0);
            wait_stopped;
            reg_read(20'h02001, value, status);
            $display("tb_top: STATUS %h after RUN was cleared", value);
            if (value[17:15] != 0 || value[9:4] != 33 || value[14:10] != 16)
                fail("a rotation slot, slice area or image ring slot was not given back");
        end
    endtask


    // ------------------------------------------------------------------
    // processing reset on a gather write

    // Gather bursts at the gather RAM's write port. A burst starts with a
    // write after more than 64 idle proc_clk cycles.
`ifdef TB_NETLIST
    wire gather_writing = 1'b0;
`elsif CASE_FANBEAM
    wire gather_writing = `TB_CORE.fanbeam.rebin.gather_write;
`else
    wire gather_writing = 1'b0;
`endif
    integer write_idle, write_bursts;
    real    write_burst_start, write_burst_end, previous_burst_start;
    reg     write_at_reset;
    initial begin
        write_idle = 1000;
        write_bursts = 0;
        write_burst_start = 0.0;
        write_burst_end = 0.0;
        previous_burst_start = 0.0;
        write_at_reset = 1'b0;
    end

    always @(posedge `TB_TOP.proc_clk)
        if (!`TB_TOP.proc_rst && gather_writing === 1'b1) begin
            if (write_idle > 64) begin
                write_bursts = write_bursts + 1;
                previous_burst_start = write_burst_start;
                write_burst_start = $realtime;
            end
            write_burst_end = $realtime;
            write_idle = 0;
        end else if (write_idle < 1000)
            write_idle = write_idle + 1;

    // gather_write as the reset meets it, since the unit clears it with a
    // nonblocking assignment in the same time step
    always @(posedge `TB_TOP.proc_rst)
        write_at_reset = gather_writing === 1'b1;

    // response words of one rotation, from the case's run lists and schedule
    integer direct_runs, mirrored_runs, direct_words, mirrored_words, rotation_words;

    task count_rotation_words;
        begin
            direct_runs = 0;
            mirrored_runs = 0;
            for (n = 0; n < REGS; n = n + 1) begin
                if (case_regs[2*n] == 32'h02032) direct_runs = case_regs[2*n + 1][9:0];
                if (case_regs[2*n] == 32'h02033) mirrored_runs = case_regs[2*n + 1][9:0];
            end
            direct_words = 0;
            mirrored_words = 0;
            for (n = 0; n < REGS; n = n + 1) begin
                if (case_regs[2*n] >= 32'h41000 && case_regs[2*n] < 32'h41000 + direct_runs)
                    direct_words = direct_words + case_regs[2*n + 1][14:9] + 1;
                if (case_regs[2*n] >= 32'h41800 && case_regs[2*n] < 32'h41800 + mirrored_runs)
                    mirrored_words = mirrored_words + case_regs[2*n + 1][14:9] + 1;
            end
            rotation_words = 0;
            for (n = 0; n < REGS; n = n + 1)
                if (case_regs[2*n] >= 32'h40000 && case_regs[2*n] < 32'h40000 + VIEWS)
                    rotation_words = rotation_words
                                     + DET_ROWS * (case_regs[2*n + 1][15] ? mirrored_words : direct_words);
        end
    endtask

    // Processing reset written while the rebinning unit fills a half of its
    // gather RAM, then GATHER_WORDS read over Ethernet. Early in a rotation
    // the unit gathers two rows every other fan view, so the reset is aimed
    // into the next burst from the spacing and length of the last two. The
    // request latency comes from a register read at first and from the
    // reset before after a miss. A miss costs the pass's first rotation, and
    // the next attempt sends the case again. The second rotation of the pass
    // that landed must then be exact, with its counters.
    reg [31:0] reset_result;
    reg        reset_answered, reset_landed;
    integer    landed_pass, run_frames;

    task scenario_fan_reset_gather;
        integer seen, pass_start;
        real    burst_spacing, burst_length, latency, aim, reset_sent;
        begin
            if (ROTATIONS < 2) begin
                fail("the scenario needs a case of two rotations");
                finish;
            end
            count_rotation_words;
            $display("tb_top: %0d direct and %0d mirrored words a row, %0d words a rotation",
                     direct_words, mirrored_words, rotation_words);
            fan_bring_up;
            link_row_period = FAN_PERIOD;
            host.strict_sequence = 1'b0;
            reset_landed = 1'b0;
            landed_pass = -1;
            for (attempt = 0; attempt < 3 && !reset_landed; attempt = attempt + 1) begin
                pass_start = frames_sent;
                host.dropped_rotation = host.first_rotation + attempt * ROTATIONS;
                wait_for(1, 1000.0, "link word lock");
                start_frames(0, FRAMES, attempt * ROTATIONS);

                // two bursts of the first rotation, the second one over
                while (frames_sent == pass_start)
                    #100;
                seen = write_bursts;
                while (write_bursts < seen + 2 && frames_sent - pass_start < FRAMES / ROTATIONS)
                    #100;
                while (write_bursts == seen + 2 && $realtime - write_burst_end < 1000.0)
                    #100;
                if (write_bursts != seen + 2) begin
                    fail("the rebinning unit did not gather two separate bursts early in the first rotation");
                    finish;
                end
                burst_spacing = write_burst_start - previous_burst_start;
                burst_length = write_burst_end - write_burst_start;

                reg_read(20'h02038, value, status);
                if (status != 0 || value == 0)
                    fail("GATHER_WORDS does not count while the unit gathers");
                if (attempt == 0)
                    latency = last_strobe_time - host.frame_start_time;

                // the middle of the burst, then a third and two thirds in
                aim = write_burst_start + burst_spacing
                      + burst_length * (attempt == 0 ? 0.5 : attempt == 1 ? 0.33 : 0.67);
                while (aim - latency < $realtime + 100.0)
                    aim = aim + burst_spacing;
                // the host starts a frame at its next byte slot, up to 8 ns on
                #(aim - latency - 4.0 - $realtime);

                before_rises = reset_rises[1];
                next_sequence;
                host.request_words[0] = 32'h2;
                host.send_request(8'd2, 20'h00002, 1, host.session, host.sequence_number);
                reset_sent = host.frame_start_time;
                host.wait_response(host.session, host.sequence_number, reset_sent, reset_result, reset_answered);
                if (!reset_answered || reset_result != 0)
                    fail("no good response to the processing reset write");
                while (reset_rises[1] == before_rises && $realtime - reset_sent < 20000.0)
                    #10;
                if (reset_rises[1] != before_rises + 1) begin
                    fail("the reset write did not give exactly one processing reset pulse");
                    finish;
                end
                latency = reset_rise_time[1] - reset_sent;
                reset_landed = write_at_reset;
                $display("tb_top: attempt %0d: processing reset at %0.3f us, %0.1f ns from the aim, in a burst of %0.1f ns every %0.1f ns, latency %0.1f ns: %0s",
                         attempt, reset_rise_time[1] / 1000.0, reset_rise_time[1] - aim, burst_length,
                         burst_spacing, latency, reset_landed ? "met a gather write" : "missed");

                // MODE and the counter right after the pulse
                while (domain_reset[1] === 1'b1)
                    #10;
                reg_read(20'h02030, value, status);
                if (status != 0 || value != 0)
                    fail("MODE was not cleared by the processing reset");
                reg_read(20'h02038, value, status);
                $display("tb_top: GATHER_WORDS %0d after the processing reset, status %h", value, status);
                if (status != 0)
                    fail("GATHER_WORDS could not be read after the processing reset");
                else if (value != 0)
                    fail("GATHER_WORDS is not zero after a processing reset");

                // fan-beam mode again
                load_case_registers(1'b0);
                fan_table_checks;
                expect_write(20'h02030, 32'h1);
                expect_write(20'h02000, 32'h1);
                run_frames = frames_sent - pass_start;
                if (reset_landed)
                    landed_pass = attempt;
                else
                    wait_frames_sent;
            end
            if (!reset_landed) begin
                fail("no processing reset met a gather write in three attempts");
                finish;
            end

            // the second rotation of the pass, taken at its index pulse
            $display("tb_top: RUN set again %0d frames into the pass", run_frames);
            if (run_frames >= FRAMES / ROTATIONS)
                fail("RUN was set again after the second rotation had begun");
            images_of_rotation(landed_pass, host.first_rotation + 1, 4000.0);
            wait_frames_sent;
            #(settle_us * 1000.0);
            check_clean;
            read_fan_counters;
            reg_read(20'h02038, value, status);
            $display("tb_top: GATHER_WORDS %0d after the rotation, %0d expected", value, rotation_words);
            if (fan_views != VIEWS)
                fail("PARALLEL_VIEWS differs from the views of the rotation after the reset");
            if (value != rotation_words)
                fail("GATHER_WORDS differs from the words of the rotation after the reset");
            if (fan_overwrites != 0)
                fail("RING_OVERWRITES counted a rotation");
            if (fan_late != 0)
                fail("FAN_LATE_ERRORS counted an error");
        end
    endtask


    // ------------------------------------------------------------------
    // table reloads and mode switches of a case with a parallel rotation

`ifdef CASE_FAN_FRAMES
    localparam FAN_FRAMES = `CASE_FAN_FRAMES;
`else
    localparam FAN_FRAMES = FRAMES;
`endif
`ifdef CASE_RELOAD_GROUPS
    localparam RELOAD_GROUPS = `CASE_RELOAD_GROUPS;
    localparam RELOAD_WRITES = `CASE_RELOAD_WRITES;
`else
    localparam RELOAD_GROUPS = 1;
    localparam RELOAD_WRITES = 1;
`endif
    reg [31:0] reload_writes [0:2*RELOAD_WRITES-1];
    reg [31:0] reload_groups [0:5*RELOAD_GROUPS-1];
    integer    group, reload_index;

    task wait_stopped;
        real started;
        begin
            started = $realtime;
            value = 32'd0;
            while (!value[1] && $realtime - started < 200000.0) begin
                reg_read(20'h02001, value, status);
                #2000;
            end
            if (!value[1])
                fail("the pipeline did not stop after RUN was cleared");
        end
    endtask

    // every check in the order that lets each pass, REBIN_STATUS after it
    task run_table_checks;
        begin
            for (check_index = 0; check_index < 6; check_index = check_index + 1) begin
                expect_write(20'h02034, {29'd0, fan_checks[check_index]});
                rebin_status = 32'd1;
                for (polls = 0; polls < 200 && rebin_status[0]; polls = polls + 1)
                    reg_read(20'h02035, rebin_status, status);
                if (rebin_status[0])
                    fail("a table check did not finish");
            end
        end
    endtask

    task expect_run_refused;
        begin
            reg_write(20'h02000, 32'h1, status);
            if (status[31:16] != 16'h0002) begin
                $display("ERROR tb_top: RUN in fan-beam mode with tables not ready answered status %h", status);
                fail("RUN was not refused with tables that are not ready");
            end
            reg_read(20'h02001, value, status);
            if (value[0])
                fail("RUN reads set after a refused write");
        end
    endtask

    // Each selected reload group (kind 1 narrow run list, 2 one view wider,
    // 3 late schedule) is written while stopped in fan-beam mode: RUN must
    // be refused before and after the checks, and REBIN_STATUS must equal
    // the model's after the writes and after the checks. The group behind
    // it restores the case's tables, after which RUN is accepted.
    task reload_sequence(input [3:0] kinds);
        integer kind, selected;
        begin
            selected = 0;
            for (group = 0; group < RELOAD_GROUPS; group = group + 1) begin
                kind = reload_groups[5 * group];
                if (kind != 0)
                    selected = kinds[kind];
                if (selected) begin
                    for (reload_index = reload_groups[5 * group + 1];
                         reload_index < reload_groups[5 * group + 1] + reload_groups[5 * group + 2];
                         reload_index = reload_index + 1)
                        expect_write(reload_writes[2 * reload_index][19:0], reload_writes[2 * reload_index + 1]);
                    // the failure fields are those of the group before, which
                    // a scenario may have left out, so only the flags are compared
                    reg_read(20'h02035, rebin_status, status);
                    if (rebin_status[6:0] != reload_groups[5 * group + 3][6:0]) begin
                        $display("ERROR tb_top: reload group %0d: REBIN_STATUS %h after its writes, model %h",
                                 group, rebin_status, reload_groups[5 * group + 3]);
                        fail("the flags cleared by a reload differ from the model");
                    end
                    if (kind != 0)
                        expect_run_refused;
                    run_table_checks;
                    $display("tb_top: reload group %0d (kind %0d): REBIN_STATUS %h after its writes, %h after the checks",
                             group, kind, reload_groups[5 * group + 3], rebin_status);
                    if (kind == 0 ? rebin_status[6:0] != reload_groups[5 * group + 4][6:0]
                                  : rebin_status != reload_groups[5 * group + 4]) begin
                        $display("ERROR tb_top: reload group %0d: REBIN_STATUS %h after the checks, model %h",
                                 group, rebin_status, reload_groups[5 * group + 4]);
                        fail("the checks of a reload differ from the model");
                    end
                    if (kind != 0)
                        expect_run_refused;
                    else begin
                        expect_write(20'h02000, 32'h1);
                        expect_write(20'h02000, 32'h0);
                        wait_stopped;
                    end
                end
            end
        end
    endtask

    task images_of_rotation(input integer pass, input integer rotation, input real limit_us);
        real    started;
        integer image, missing;
        begin
            started = $realtime;
            missing = 1;
            while (missing != 0 && $realtime - started < limit_us * 1000.0) begin
                missing = 0;
                for (image = 0; image < IMAGES; image = image + 1)
                    if (host.expected_rotation[image] == rotation && host.rows_in_image[pass * IMAGES + image] != IMAGE)
                        missing = missing + 1;
                #1000;
            end
            if (missing != 0) begin
                $display("ERROR tb_top: %0d images of rotation %0d (pass %0d) incomplete", missing, rotation, pass);
                fail("images missing after the last frame");
            end
        end
    endtask

    // U2 and U4: the reloads refused, then the restored tables used for the
    // fan-beam rotation, which must be exact
    task scenario_fan_reload(input [3:0] kinds, input send);
        begin
            if (!FAN_CASE || RELOAD_GROUPS < 2) begin
                fail("the scenario needs a fan-beam case with table reloads");
                finish;
            end
            fan_bring_up;
            expect_write(20'h02000, 32'h0);
            wait_stopped;
            reload_sequence(kinds);
            if (send) begin
                expect_write(20'h02000, 32'h1);
                link_row_period = FAN_PERIOD;
                host.dropped_rotation = host.first_rotation + 1;
                start_frames(0, FAN_FRAMES, 0);
                wait_frames_sent;
                images_of_rotation(0, host.first_rotation, 4000.0);
                #(settle_us * 1000.0);
                check_clean;
                read_fan_counters;
                if (fan_views != VIEWS || fan_overwrites != 0 || fan_dropped != 0)
                    fail("the rotation after the reloads was not produced whole");
            end
        end
    endtask

    // Writes that the rebinning unit must refuse while the fan-beam
    // rotation runs. Each would break the rotation or clear a flag if it
    // were taken.
    reg [19:0] refused_address [0:7];
    reg [31:0] refused_data [0:7];

    task scenario_fan_load_refused;
        integer write;
        reg [31:0] status_before;
        begin
            if (!FAN_CASE) begin
                fail("the scenario needs a fan-beam case");
                finish;
            end
            refused_address[0] = 20'h40000; refused_data[0] = 32'h0;
            refused_address[1] = 20'h41000; refused_data[1] = 32'h0;
            refused_address[2] = 20'h42000; refused_data[2] = 32'h0;
            refused_address[3] = 20'h43001; refused_data[3] = 32'h0;
            refused_address[4] = 20'h02031; refused_data[4] = 32'h0;
            refused_address[5] = 20'h02032; refused_data[5] = 32'h1;
            refused_address[6] = 20'h02034; refused_data[6] = 32'h7;
            refused_address[7] = 20'h02030; refused_data[7] = 32'h0;
            fan_bring_up;
            link_row_period = FAN_PERIOD;
            if (FAN_FRAMES != FRAMES)
                host.dropped_rotation = host.first_rotation + 1;
            reg_read(20'h02035, status_before, status);
            start_frames(0, FAN_FRAMES, 0);
            while (frames_sent < FAN_FRAMES / 2)
                #100;
            for (write = 0; write < 8; write = write + 1) begin
                reg_write(refused_address[write], refused_data[write], status);
                $display("tb_top: write of %h to %h while running: status %h", refused_data[write],
                         refused_address[write], status);
                if (status[31:16] != 16'h0002)
                    fail("a fan-beam table or register write while running was not refused");
            end
            reg_read(20'h02035, rebin_status, status);
            if (rebin_status != status_before)
                fail("a refused write changed REBIN_STATUS");
            reg_read(20'h02030, value, status);
            if (value != 1)
                fail("MODE changed on a refused write");
            wait_frames_sent;
            images_of_rotation(0, host.first_rotation, 4000.0);
            #(settle_us * 1000.0);
            check_clean;
            read_fan_counters;
            if (fan_views != (FAN_FRAMES / DET_ROWS / 2) || fan_overwrites != 0 || fan_dropped != 0)
                fail("the rotation beside the refused writes was not produced whole");
        end
    endtask

    // fan-beam rotation, parallel rotation, fan-beam rotation again, each
    // switch made while stopped and the second without new checks
    task poison_fan_ring;
        integer ring_page, ring_word, frame;
        begin
            for (ring_page = FAN_RING_BASE; ring_page < FAN_RING_BASE + FAN_RING_PAGES; ring_page = ring_page + 1) begin
                frame = memory.frame_of_page[ring_page];
                if (frame != 16'hFFFF)
                    for (ring_word = 0; ring_word < 512; ring_word = ring_word + 1)
                        memory.data[frame * 512 + ring_word] = 32'h7FFF_8001;
            end
        end
    endtask

    task scenario_fan_mode_switch;
        begin
            if (!FAN_CASE || FAN_FRAMES == FRAMES) begin
                fail("the scenario needs a fan-beam case with a parallel rotation");
                finish;
            end
            fan_bring_up;
            host.dropped_rotation = host.first_rotation + ROTATIONS + 1;

            // fan-beam
            link_row_period = FAN_PERIOD;
            start_frames(0, FAN_FRAMES, 0);
            wait_frames_sent;
            images_of_rotation(0, host.first_rotation, 4000.0);

            // parallel
            expect_write(20'h02000, 32'h0);
            wait_stopped;
            expect_write(20'h02030, 32'h0);
            memory.first_view = 0;
            expect_write(20'h02000, 32'h1);
            link_row_period = NOMINAL_PERIOD;
            start_frames(FAN_FRAMES, FRAMES - FAN_FRAMES, 0);
            wait_frames_sent;
            wait_pass(0, 4000.0);
            #(settle_us * 1000.0);
            check_clamp_registers;

            // fan-beam again, with the flags kept
            expect_write(20'h02000, 32'h0);
            wait_stopped;
            reg_read(20'h02035, rebin_status, status);
            if (rebin_status[6:1] != 6'h3F)
                fail("the good flags were not kept in parallel mode");

            // The second run sends the same fan rows as the first, so the
            // ring is overwritten with a pattern that no gather may return.
            poison_fan_ring;
            expect_write(20'h02030, 32'h1);
            memory.first_view = schedule_first_view;
            expect_write(20'h02000, 32'h1);
            link_row_period = FAN_PERIOD;
            start_frames(0, FAN_FRAMES, ROTATIONS);
            wait_frames_sent;
            wait_pass(1, 4000.0);
            #(settle_us * 1000.0);
            check_clean;
            read_fan_counters;
            if (fan_views != 2 * VIEWS || fan_overwrites != 0 || fan_dropped != 0)
                fail("a fan-beam rotation was not produced whole");
        end
    endtask

    // ------------------------------------------------------------------
    // error causes of the register blocks

    reg [7:0]  cause_operation [0:63];
    reg [19:0] cause_address [0:63];
    reg [31:0] cause_status [0:63];
    integer    cause_count, cause_index;
    initial cause_count = 0;

    task add_cause(input [7:0] operation, input [19:0] address, input [31:0] want);
        begin
            cause_operation[cause_count] = operation;
            cause_address[cause_count] = address;
            cause_status[cause_count] = want;
            cause_count = cause_count + 1;
        end
    endtask

    // one-word requests, each with its own expected status; writes carry zero
    task check_causes;
        begin
            for (cause_index = 0; cause_index < cause_count; cause_index = cause_index + 1) begin
                if (cause_operation[cause_index] == 8'd2)
                    reg_write(cause_address[cause_index], 32'd0, status);
                else
                    reg_read(cause_address[cause_index], value, status);
                if (ok && status != cause_status[cause_index]) begin
                    $display("ERROR tb_top: %0s of %h answered status %h, expected %h",
                             cause_operation[cause_index] == 8'd2 ? "write" : "read", cause_address[cause_index],
                             status, cause_status[cause_index]);
                    fail("a register access answered the wrong status");
                end
            end
            cause_count = 0;
        end
    endtask

    task scenario_error_status;
        integer address, last_word;
        begin
            power_up;
            host_setup;
            reg_read(20'h03000, value, status);
            if (status != 0 || value != 32'h1)
                fail("memory STATUS does not read 1 after initialisation");
            reg_read(20'h01000, value, status);
            if (status != 0 || !value[0])
                fail("link STATUS does not show word lock");

            // memory block: every write, the holes, and the upgrade's registers
            for (address = 20'h03000; address <= 20'h0300F; address = address + 1)
                add_cause(8'd2, address, 32'h0003_0000);
            for (address = 20'h0300B; address <= 20'h0300F; address = address + 1)
                add_cause(8'd1, address, FANBEAM ? 32'h0 : 32'h0003_0000);
            add_cause(8'd1, 20'h03010, 32'h0003_0000);
            add_cause(8'd1, 20'h030FF, 32'h0003_0000);
            check_causes;

            // a block read stops at the first hole, with the words after it zero
            last_word = FANBEAM ? 16 : 11;
            next_sequence;
            host.request(8'd1, 20'h03000, last_word + 2, host.session, host.sequence_number, 3, status, ok);
            if (!ok || status != 32'h0003_0000 + last_word || host.response_words[0] != 32'h1
                || host.response_words[last_word] != 0 || host.response_words[last_word + 1] != 0) begin
                $display("ERROR tb_top: read of %0d words at 03000 answered status %h, words %h %h %h",
                         last_word + 2, status, host.response_words[0], host.response_words[last_word],
                         host.response_words[last_word + 1]);
                fail("a memory block read did not stop at the first unmapped word");
            end

            // link block: writes to the read-only registers, any access to a hole
            add_cause(8'd2, 20'h01008, 32'h0003_0000);
            add_cause(8'd2, 20'h01000, 32'h0003_0000);
            for (address = 20'h01002; address <= 20'h01007; address = address + 1)
                add_cause(8'd2, address, 32'h0003_0000);
            for (address = 20'h01010; address <= 20'h01014; address = address + 1)
                add_cause(8'd2, address, 32'h0003_0000);
            check_causes;
            for (cause_index = 0; cause_index < 8; cause_index = cause_index + 1) begin
                case (cause_index)
                    0: address = 20'h01009;
                    1: address = 20'h0100F;
                    2: address = 20'h01015;
                    3: address = 20'h01017;
                    4: address = 20'h0101D;
                    5: address = 20'h0101F;
                    6: address = 20'h01020;
                    default: address = 20'h010FF;
                endcase
                add_cause(8'd1, address, 32'h0003_0000);
                add_cause(8'd2, address, 32'h0003_0000);
            end
            check_causes;
            reg_read(20'h01008, value, status);
            if (status != 0 || value != 32'h36C9)
                fail("TRAINING_WORD changed after refused writes");
            reg_read(20'h01000, value, status);
            if (status != 0 || !value[0])
                fail("the link lost lock after refused writes");

            // processing, receive, flash and network holes, and no block at all
            add_cause(8'd2, 20'h02001, 32'h0003_0000);
            add_cause(8'd1, 20'h02008, 32'h0003_0000);
            add_cause(8'd2, 20'h04000, 32'h0);
            add_cause(8'd1, 20'h04003, 32'h0003_0000);
            add_cause(8'd2, 20'h05003, 32'h0003_0000);
            add_cause(8'd1, 20'h05007, 32'h0003_0000);
            add_cause(8'd1, 20'h00001, 32'h0003_0000);
            add_cause(8'd1, 20'h06000, 32'h0003_0000);
            add_cause(8'd2, 20'h0F000, 32'h0003_0000);
            check_causes;

            // a hole of a domain in reset is refused as in reset
            host.strict_sequence = 1'b0;
            reset_and_probe(2, 12, 8'd1, 20'h03010, 32'd0);
            if (!probe_ok || probe_status != 32'h0001_0000)
                fail("a memory access during its reset did not answer domain in reset");
            wait_for(2, 200.0, "SDRAM initialisation");
            add_cause(8'd1, 20'h03010, 32'h0003_0000);
            check_causes;
            reset_and_probe(0, 12, 8'd2, 20'h01008, 32'd0);
            if (!probe_ok || probe_status != 32'h0001_0000)
                fail("a link access during its reset did not answer domain in reset");
            check_clean;
        end
    endtask

    // ------------------------------------------------------------------
    // Image destination moved while an image is sent: +destination=zero
    // clears HOST_PORT, =port moves it and =address moves HOST_IP and then
    // HOST_MAC_LO. The image in flight must go whole to the old destination,
    // and the next one to the new destination or nowhere.

    reg [8*8-1:0] destination_variant;
    reg [31:0]    images_sent_before, images_skipped_before;
    integer       moved_after_rows, rotation_image;

    // the host's image index of a rotation (its first detector row)
    function integer image_of_rotation(input integer rotation);
        integer image;
        begin
            image_of_rotation = -1;
            for (image = IMAGES - 1; image >= 0; image = image - 1)
                if (host.expected_rotation[image] == rotation)
                    image_of_rotation = image;
        end
    endfunction

    task scenario_image_destination;
        real started;
        begin
            if (!$value$plusargs("destination=%s", destination_variant))
                destination_variant = "port";
            if (destination_variant != "zero" && destination_variant != "port" && destination_variant != "address") begin
                fail("+destination= must be zero, port or address");
                finish;
            end
            bring_up;
            reg_read(20'h00015, images_sent_before, status);
            reg_read(20'h00016, images_skipped_before, status);

            // first rotation; the destination moves once its first packet is in
            start_frames(0, FRAMES / ROTATIONS, 0);
            started = $realtime;
            while (host.image_rows == 0 && $realtime - started < 2000000.0)
                #10;
            if (host.image_rows == 0) begin
                fail("no image packet of the first rotation");
                finish;
            end
            if (destination_variant == "zero")
                expect_write(20'h0000A, 32'd0);
            else if (destination_variant == "port") begin
                host.second_port = 16'd40002;
                expect_write(20'h0000A, 32'd40002);
            end else begin
                host.second_ip = 32'hC0A8_010B;
                host.second_mac = 48'h02_00_00_00_00_BB;
                expect_write(20'h00007, 32'hC0A8_010B);
                expect_write(20'h00009, 32'h0000_00BB);
            end
            moved_after_rows = host.image_rows;
            $display("tb_top: destination moved (%0s) with %0d of %0d packets of the image in",
                     destination_variant, moved_after_rows, IMAGE);
            if (moved_after_rows >= IMAGE)
                fail("the image was sent whole before the destination moved");
            images_of_rotation(0, host.first_rotation, 2000.0);
            rotation_image = image_of_rotation(host.first_rotation);
            if (host.rows_to_second[rotation_image] != 0) begin
                $display("ERROR tb_top: %0d packets of rotation %0d went to the new destination",
                         host.rows_to_second[rotation_image], host.first_rotation);
                fail("packets of the image in flight went to the new destination");
            end

            // second rotation, to the new destination or skipped
            wait_frames_sent;
            start_frames(FRAMES / ROTATIONS, FRAMES / ROTATIONS, 0);
            wait_frames_sent;
            rotation_image = image_of_rotation(host.first_rotation + 1);
            if (destination_variant == "zero") begin
                started = $realtime;
                value = images_skipped_before;
                while (value == images_skipped_before && $realtime - started < 2000000.0) begin
                    #10000;
                    reg_read(20'h00016, value, status);
                end
                #(settle_us * 1000.0);
                if (value != images_skipped_before + 1)
                    fail("IMAGES_SKIPPED did not count the image sent while HOST_PORT was zero");
                if (host.rows_in_image[rotation_image] != 0)
                    fail("an image was sent while HOST_PORT was zero");
                reg_read(20'h00015, value, status);
                if (value != images_sent_before + 1)
                    fail("IMAGES_SENT does not count exactly the first image");
            end else begin
                images_of_rotation(0, host.first_rotation + 1, 2000.0);
                #(settle_us * 1000.0);
                if (host.rows_to_second[rotation_image] != IMAGE) begin
                    $display("ERROR tb_top: %0d of %0d packets of rotation %0d went to the new destination",
                             host.rows_to_second[rotation_image], IMAGE, host.first_rotation + 1);
                    fail("the image after the move did not go to the new destination");
                end
                reg_read(20'h00015, value, status);
                if (value != images_sent_before + 2)
                    fail("IMAGES_SENT does not count both images");
                reg_read(20'h00016, value, status);
                if (value != images_skipped_before)
                    fail("IMAGES_SKIPPED counted an image");
            end
            check_clean;
        end
    endtask

    // ------------------------------------------------------------------
    // RESET of one domain while another domain's pulse runs. The second
    // request goes out gap_us after the first response has arrived. Each
    // pulse must start when its own response frame is granted, which is
    // before the frame's first byte reaches the host, and RESET_STATUS
    // must show the second domain from the first poll until it is back.

    integer pair_first [0:7];
    integer pair_second [0:7];
    real    pair_gap [0:7];
    integer pair_index, pair_polls;
    integer first_rises_before, second_rises_before;
    real    request_sent, response_first_byte, pulse_lag;
    reg [31:0] first_poll;

    // the pulse of a domain and the response that must start it
    task check_pulse_start(input integer domain, input integer rises_before);
        begin
            response_first_byte = host.response_start_time[host.sequence_number % 16];
            pulse_lag = reset_rise_time[domain] - response_first_byte;
            if (reset_rises[domain] != rises_before + 1 || reset_rise_time[domain] < request_sent) begin
                $display("tb_top: domain %0d not in reset when its response arrived", domain);
                fail("a RESET write did not start its pulse by the time its response arrived");
            end else begin
                $display("tb_top: domain %0d reset %0.1f ns after its response's first byte", domain, pulse_lag);
                if (pulse_lag > 0.0)
                    fail("a reset pulse started after its response frame left");
            end
        end
    endtask

    task reset_pair(input integer first, input integer second, input real gap_us);
        begin
            $display("tb_top: RESET of domain %0d, then of domain %0d %0.1f us after the response", first, second, gap_us);
            first_rises_before = reset_rises[first];
            second_rises_before = reset_rises[second];
            request_sent = $realtime;
            expect_write(20'h00002, 32'h1 << first);
            check_pulse_start(first, first_rises_before);
            #(gap_us * 1000.0);
            request_sent = $realtime;
            expect_write(20'h00002, 32'h1 << second);
            check_pulse_start(second, second_rises_before);

            // RESET_STATUS from the first poll until the domain is back
            reg_read(20'h00003, first_poll, status);
            value = first_poll;
            pair_polls = 1;
            while (status == 0 && value[second] && pair_polls < 50) begin
                reg_read(20'h00003, value, status);
                pair_polls = pair_polls + 1;
            end
            $display("tb_top: RESET_STATUS %h at the first poll, domain %0d clear after %0d polls",
                     first_poll, second, pair_polls);
            if (status != 0 || !first_poll[second])
                fail("RESET_STATUS did not show the domain at the first poll after its RESET");
            if (value[second])
                fail("RESET_STATUS did not clear");
            if (domain_reset[second] === 1'b1)
                fail("RESET_STATUS cleared while the domain was still in reset");

            // the first operation after the poll must run whole
            case (second)
                4: begin
                    reg_write(FLASH_COMMAND, 32'd5, status);
                    if (status == 0) begin
                        flash_wait_idle(2000.0);
                        reg_read(20'h05005, value, status);
                        if (status != 0 || value != 1) begin
                            $display("ERROR tb_top: FLASH_DONE reads %0d (status %h) after a page read", value, status);
                            fail("a page read taken after RESET_STATUS cleared was cut");
                        end
                    end else if (status != 32'h0001_0000)
                        fail("a page read after the flash reset answered a status other than done or domain in reset");
                end
                1: begin
                    expect_write(20'h02003, 32'h0000_5A00 + pair_index);
                    #12000;
                    reg_read(20'h02003, value, status);
                    if (status != 0 || value != 32'h0000_5A00 + pair_index)
                        fail("a processing write taken after RESET_STATUS cleared was lost");
                end
                2: begin
                    reg_read(20'h03000, value, status);
                    if (status != 0)
                        fail("a memory read after RESET_STATUS cleared failed");
                end
                default: begin
                    reg_read(20'h01001, value, status);
                    if (status != 0)
                        fail("a link read after RESET_STATUS cleared failed");
                end
            endcase
            #12000;
            if (reset_rises[first] != first_rises_before + 1 || reset_rises[second] != second_rises_before + 1)
                fail("a RESET write gave a second pulse or a late one");
            if (domain_reset !== 5'd0)
                fail("a domain was still in reset after both pulses");
        end
    endtask

    task scenario_reset_pairs;
        begin
            power_up;
            host_setup;
            host.strict_sequence = 1'b0;
            pair_first[0] = 1; pair_second[0] = 4; pair_gap[0] = 0.0;
            pair_first[1] = 0; pair_second[1] = 2; pair_gap[1] = 1.5;
            pair_first[2] = 2; pair_second[2] = 1; pair_gap[2] = 3.0;
            pair_first[3] = 2; pair_second[3] = 0; pair_gap[3] = 0.5;
            pair_first[4] = 1; pair_second[4] = 0; pair_gap[4] = 2.0;
            pair_first[5] = 0; pair_second[5] = 1; pair_gap[5] = 1.0;
            for (pair_index = 0; pair_index < 6; pair_index = pair_index + 1)
                reset_pair(pair_first[pair_index], pair_second[pair_index], pair_gap[pair_index]);
            check_clean;
        end
    endtask

    // ------------------------------------------------------------------

    initial begin
        failed = 1'b0;
        dumping = 1'b0;
        expect_clamps = 1'b0;
        reason = "";
        family = 0;
        rst_n = 1'b0;
        link_start = 1'b0;
        link_first = 0;
        link_count = 0;
        link_rotation_offset = 0;
        crc_error_frame = NONE;
        missing_frame = NONE;
        repeat_frame = NONE;
        unlock_frame = NONE;
        unlock_words = 0;
        clock_stop = 1'b0;
        link_hold = 1'b0;
        $readmemh("regs.hex", case_regs);
        #1;
        host.first_rotation = board.words[1][15:0];
        // a fan-beam rotation writes its parallel views in schedule order
        schedule_first_view = 10'd0;
        for (n = 0; n < REGS; n = n + 1)
            if (FAN_CASE && case_regs[2*n] == 32'h40000)
                schedule_first_view = case_regs[2*n + 1][9:0];
        memory.first_view = schedule_first_view;
        if (RELOAD_GROUPS > 1) begin
            $readmemh("reload.hex", reload_writes);
            $readmemh("reload_groups.hex", reload_groups);
        end
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "normal";
        if (!$value$plusargs("name=%s", name)) name = scenario;
        if (!$value$plusargs("row_period=%d", link_row_period)) link_row_period = NOMINAL_PERIOD;
        if ($test$plusargs("minimum_spacing")) link_row_period = MINIMUM_PERIOD;
        if (!$value$plusargs("settle_us=%f", settle_us)) settle_us = 20.0;

        if (scenario == "normal" || scenario == "drift" || scenario == "r6_sweep" || scenario == "fourstate")
            family = 1;
        else if (scenario == "stalls") begin
            link_row_period = MINIMUM_PERIOD;
            family = 1;
        end
        else if (scenario == "link_crc") family = 2;
        else if (scenario == "link_missing") family = 3;
        else if (scenario == "link_repeat") family = 4;
        else if (scenario == "link_unlock") family = 5;
        else if (scenario == "link_clock_stop") family = 6;
        else if (scenario == "reset_link") family = 7;
        else if (scenario == "reset_proc") family = 8;
        else if (scenario == "reset_mem") family = 9;
        else if (scenario == "reset_rx") family = 10;
        else if (scenario == "r4") family = 11;
        else if (scenario == "r5_proc_segment") family = 12;
        else if (scenario == "r5_proc_row") family = 13;
        else if (scenario == "r5_mem_segment") family = 14;
        else if (scenario == "session") family = 15;
        else if (scenario == "s4_late_error") family = 16;
        else if (scenario == "link_pacing") family = 17;
        else if (scenario == "flash") family = 19;
        else if (scenario == "error_status") family = 20;
        else if (scenario == "image_destination") family = 21;
        else if (scenario == "reset_pairs") family = 22;
        else if (scenario == "saturation") begin
            expect_clamps = 1'b1;
            family = 1;
        end
        else if (scenario == "saturation_rotations") begin
            expect_clamps = 1'b1;
            family = 18;
        end
        else if (scenario == "stored_rows") family = 30;
        else if (scenario == "fan_stored_rows") family = 31;
        else if (scenario == "fan_normal") family = 40;
        else if (scenario == "fan_refused") family = 41;
        else if (scenario == "fan_link_crc") family = 42;
        else if (scenario == "fan_link_missing") family = 43;
        else if (scenario == "fan_link_repeat") family = 44;
        else if (scenario == "fan_reload") family = 45;
        else if (scenario == "fan_late_schedule") family = 46;
        else if (scenario == "fan_load_refused") family = 47;
        else if (scenario == "fan_mode_switch") family = 48;
        else if (scenario == "fan_reset_link") family = 50;
        else if (scenario == "fan_reset_proc") family = 51;
        else if (scenario == "fan_reset_mem") family = 52;
        else if (scenario == "fan_reset_rx") family = 53;
        else if (scenario == "fan_reset_flash") family = 54;
        else if (scenario == "fan_reset_mem_held") family = 55;
        else if (scenario == "fan_reset_gather") family = 56;
        else begin
            fail("unknown scenario");
            finish;
        end
    end

    initial begin wait (family == 1); scenario_normal; finish; end
    initial begin wait (family >= 2 && family <= 6);
        case (family)
            2: scenario_link_fault("crc");
            3: scenario_link_fault("missing");
            4: scenario_link_fault("repeat");
            5: scenario_link_fault("unlock");
            default: scenario_link_fault("clock_stop");
        endcase
        finish;
    end
    initial begin wait ((family >= 7 && family <= 10) || (family >= 50 && family <= 54));
        scenario_domain_reset(family >= 50 ? family - 50 : family - 7);
        finish;
    end
    initial begin wait (family == 11); scenario_r4; finish; end
    initial begin wait (family >= 12 && family <= 14);
        case (family)
            12: scenario_r5(1, 1'b0);
            13: scenario_r5(1, 1'b1);
            default: scenario_r5(2, 1'b0);
        endcase
        finish;
    end
    initial begin wait (family == 15); scenario_host_restart; finish; end
    initial begin wait (family == 16); scenario_late_error; finish; end
    initial begin wait (family == 17); scenario_pacing; finish; end
    initial begin wait (family == 18); scenario_saturation_rotations; finish; end
    initial begin wait (family == 19); scenario_flash; finish; end
    initial begin wait (family == 20); scenario_error_status; finish; end
    initial begin wait (family == 21); scenario_image_destination; finish; end
    initial begin wait (family == 22); scenario_reset_pairs; finish; end
    initial begin wait (family == 30); scenario_stored_rows; finish; end
    initial begin wait (family == 31); scenario_fan_stored_rows; finish; end
    initial begin wait (family == 40); scenario_fan_normal; finish; end
    initial begin wait (family == 41); scenario_fan_refused; finish; end
    initial begin wait (family >= 42 && family <= 44);
        scenario_fan_link_fault(family == 42 ? "crc" : family == 43 ? "missing" : "repeat");
        finish;
    end
    initial begin wait (family == 45 || family == 46);
        scenario_fan_reload(family == 45 ? 4'b0110 : 4'b1000, family == 45);
        finish;
    end
    initial begin wait (family == 47); scenario_fan_load_refused; finish; end
    initial begin wait (family == 48); scenario_fan_mode_switch; finish; end
    initial begin wait (family == 55); scenario_fan_reset_mem_held; finish; end
    initial begin wait (family == 56); scenario_fan_reset_gather; finish; end
endmodule

`ifdef TB_NETLIST
module tb_netlist_probes;
    reg eth_rx_rst = 1'b0, link_rst = 1'b0, mem_rst = 1'b0, proc_rst = 1'b0, flash_rst = 1'b0;
    reg mem_clk = 1'b0, proc_clk = 1'b0;
    reg bp_busy = 1'b0, bp_stat_update = 1'b0, bp_stat_load_wait = 1'b0, bp_stat_drain_wait = 1'b0;
    reg bp_stat_flush = 1'b0;
    reg im_rd_ready = 1'b0, im_rd_valid = 1'b0, im_wr_open = 1'b0, im_wr_ready = 1'b0, im_wr_valid = 1'b0;
    reg row_rd_ready = 1'b0, row_rd_valid = 1'b0, row_wr_ready = 1'b0, row_wr_valid = 1'b0;
    reg sr_rd_ready = 1'b0, sr_rd_valid = 1'b0, sr_wr_valid = 1'b0;
    reg [35:0] im_rd_data = 36'd0, row_rd_data = 36'd0, row_wr_data = 36'd0, sr_rd_data = 36'd0;
    reg [35:0] im_wr_data = 36'd0;
    reg reg_ack = 1'b0, reg_err = 1'b0, reg_stb = 1'b0, reg_we = 1'b0;
    reg [19:0] reg_addr = 20'd0;
    reg [31:0] reg_rdata = 32'd0, reg_wdata = 32'd0;
endmodule
`endif
