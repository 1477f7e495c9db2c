// Link clock monitor and gearing start-up, on the board oscillator.
//
// A free-running counter on link_clk is sampled through a Gray-code
// synchronizer once per window of ref_clk cycles. While the count is outside
// 100 MHz +-5 %, link_clk_bad holds the link domain in reset. Once the count
// has been good for the settling time, the edge clock is stopped, the divider
// and the gearing are released while it is stopped, and the edge clock is
// started again, so that every IDDRX2F and the divider start on the same edge.
module link_monitor #(
    parameter FAST_SIM = 0
) (
    input             ref_clk,        // 25 MHz
    input             ref_rst,

    input             link_clk,
    output reg        link_clk_bad,
    output reg        eclk_stop,
    output reg        div_rst,
    output reg        gear_rst,
    output     [15:0] clock_losses_gray
);

    // Windows of 1024 cycles (40.96 us) and 25 of them to settle (1.024 ms),
    // or 64 cycles (2.56 us) and one window with FAST_SIM.
    localparam WINDOW_LOG2 = FAST_SIM ? 6 : 10;
    localparam SETTLE      = FAST_SIM ? 1 : 25;
    localparam WINDOW      = 1 << WINDOW_LOG2;
    localparam [15:0] COUNT_LOW  = (WINDOW * 38 + 9) / 10;
    localparam [15:0] COUNT_HIGH = WINDOW * 42 / 10;

    // probe on link_clk, never reset, so it runs while the link domain is held
    /* verilator lint_off PROCASSINIT */
    reg [15:0] probe = 16'd0;
    reg [15:0] probe_gray = 16'd0;

    always @(posedge link_clk) begin
        probe      <= probe + 16'd1;
        probe_gray <= (probe + 16'd1) ^ ((probe + 16'd1) >> 1);
    end

    // probe synchronizer
    reg [15:0] probe_sync_0 = 16'd0;
    reg [15:0] probe_sync = 16'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge ref_clk) begin
        probe_sync_0 <= probe_gray;
        probe_sync   <= probe_sync_0;
    end

    function [15:0] gray_to_bin;
        input [15:0] gray;
        integer i;
        begin
            gray_to_bin[15] = gray[15];
            for (i = 14; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i + 1] ^ gray[i];
        end
    endfunction

    // start-up state, declared ahead of the window logic that uses it
    reg [2:0]  state;
    reg [4:0]  good_windows;
    reg [2:0]  step_wait;
    reg [15:0] clock_losses;
    reg [15:0] clock_losses_code;
    reg        restart_window;

    // window measurement
    reg [WINDOW_LOG2-1:0] window_count;
    reg [15:0]            last_probe;
    reg                   window_end;
    reg                   window_good;
    reg                   window_valid;
    wire [15:0]           probe_now = gray_to_bin(probe_sync);
    wire [15:0]           counted = probe_now - last_probe;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            window_count <= {WINDOW_LOG2{1'b0}};
            last_probe   <= 16'd0;
            window_end   <= 1'b0;
            window_good  <= 1'b0;
            window_valid <= 1'b0;
        end else begin
            window_count <= window_count + 1'b1;
            window_end   <= 1'b0;
            if (restart_window) begin
                window_count <= {WINDOW_LOG2{1'b0}};
                window_valid <= 1'b0;
            end else if (&window_count) begin
                last_probe   <= probe_now;
                window_valid <= 1'b1;
                window_end   <= window_valid;
                window_good  <= counted >= COUNT_LOW && counted <= COUNT_HIGH;
            end
        end

    // start-up sequence
    localparam [2:0] ST_BAD     = 3'd0;
    localparam [2:0] ST_DIV_RST = 3'd1;
    localparam [2:0] ST_STOP    = 3'd2;
    localparam [2:0] ST_RELEASE = 3'd3;
    localparam [2:0] ST_START   = 3'd4;
    localparam [2:0] ST_RUN     = 3'd5;


    assign clock_losses_gray = clock_losses_code;

    always @(posedge ref_clk or posedge ref_rst)
        if (ref_rst) begin
            state             <= ST_BAD;
            link_clk_bad      <= 1'b1;
            eclk_stop         <= 1'b0;
            div_rst           <= 1'b0;
            gear_rst          <= 1'b1;
            good_windows      <= 5'd0;
            step_wait         <= 3'd0;
            clock_losses      <= 16'd0;
            clock_losses_code <= 16'd0;
            restart_window    <= 1'b1;
        end else begin
            restart_window    <= 1'b0;
            step_wait         <= step_wait + 3'd1;
            clock_losses_code <= clock_losses ^ (clock_losses >> 1);

            case (state)
                // The divider runs so that link_clk can be measured, and the
                // gearing and the link domain stay in reset.
                ST_BAD: begin
                    link_clk_bad <= 1'b1;
                    eclk_stop    <= 1'b0;
                    div_rst      <= 1'b0;
                    gear_rst     <= 1'b1;
                    if (window_end) begin
                        if (!window_good)
                            good_windows <= 5'd0;
                        else if (good_windows == SETTLE - 1) begin
                            good_windows <= 5'd0;
                            state        <= ST_DIV_RST;
                            step_wait    <= 3'd0;
                        end else
                            good_windows <= good_windows + 5'd1;
                    end
                end

                ST_DIV_RST: begin
                    div_rst <= 1'b1;
                    if (&step_wait) state <= ST_STOP;
                end

                ST_STOP: begin
                    eclk_stop <= 1'b1;
                    if (&step_wait) state <= ST_RELEASE;
                end

                ST_RELEASE: begin
                    div_rst  <= 1'b0;
                    gear_rst <= 1'b0;
                    if (&step_wait) state <= ST_START;
                end

                ST_START: begin
                    eclk_stop <= 1'b0;
                    if (&step_wait) begin
                        state          <= ST_RUN;
                        restart_window <= 1'b1;
                    end
                end

                default: begin
                    link_clk_bad <= 1'b0;
                    if (window_end && !window_good) begin
                        state          <= ST_BAD;
                        link_clk_bad   <= 1'b1;
                        gear_rst       <= 1'b1;
                        restart_window <= 1'b1;
                        clock_losses   <= clock_losses + 16'd1;
                    end
                end
            endcase
        end

endmodule
