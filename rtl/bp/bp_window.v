// Trigonometric table and window calculation. For every (block, view) the
// pipeline finds the detector position at each quadrant origin, the pair
// window that each engine's quadrant covers, and the segment request that
// covers all four windows.
module bp_window #(
    parameter IMAGE = 512,
    parameter BLOCK = 128,
    parameter VIEWS = 720,
    parameter BLOCK_BITS = 2,
    parameter SIDE_BITS = 8
) (
    input  wire                  clk,

    input  wire                  tbl_we,
    input  wire [11:0]           tbl_addr,
    input  wire [31:0]           tbl_data,

    input  wire                  in_valid,
    input  wire [9:0]            in_view,
    input  wire [BLOCK_BITS-1:0] in_bx,
    input  wire [BLOCK_BITS-1:0] in_by,
    input  wire [SIDE_BITS-1:0]  in_side,

    output wire                  out_valid,
    output wire [SIDE_BITS-1:0]  out_side,
    output wire [17:0]           out_cos,
    output wire [17:0]           out_sin,
    output reg  [4*10-1:0]       out_kmin,
    output reg  [4*10-1:0]       out_kmax,
    output reg  [4*24-1:0]       out_trel,
    output reg  [9:0]            out_seg_min,
    output reg  [9:0]            out_seg_max,
    output reg  [8:0]            out_column,
    output reg  [7:0]            out_count
);

    localparam QUAD = BLOCK / 2;
    localparam QUAD_LOG2 = $clog2(QUAD);
    localparam DEPTH = 9;

    function [31:0] times_block;
        input [31:0] x;
        input [BLOCK_BITS-1:0] b;
        integer i;
        begin
            times_block = 32'd0;
            for (i = 0; i < BLOCK_BITS; i = i + 1)
                if (b[i])
                    times_block = times_block + (x << i);
        end
    endfunction

    function [9:0] min10;
        input [9:0] a, b;
        min10 = a < b ? a : b;
    endfunction

    function [9:0] max10;
        input [9:0] a, b;
        max10 = a > b ? a : b;
    endfunction

    // trigonometric table
    wire        tbl_in_range = tbl_addr[11:2] < VIEWS;
    wire [17:0] cos_rd, sin_rd;
    wire [31:0] t0_rd;

    bp_ram #(.WIDTH(18), .DEPTH(VIEWS), .ADDR_BITS(10)) cos_table (
        .clk(clk), .wr_en(tbl_we && tbl_in_range && tbl_addr[1:0] == 2'd0),
        .wr_addr(tbl_addr[11:2]), .wr_data(tbl_data[17:0]),
        .rd_addr(in_view), .rd_data(cos_rd));

    bp_ram #(.WIDTH(18), .DEPTH(VIEWS), .ADDR_BITS(10)) sin_table (
        .clk(clk), .wr_en(tbl_we && tbl_in_range && tbl_addr[1:0] == 2'd1),
        .wr_addr(tbl_addr[11:2]), .wr_data(tbl_data[17:0]),
        .rd_addr(in_view), .rd_data(sin_rd));

    bp_ram #(.WIDTH(32), .DEPTH(VIEWS), .ADDR_BITS(10)) t0_table (
        .clk(clk), .wr_en(tbl_we && tbl_in_range && tbl_addr[1:0] == 2'd2),
        .wr_addr(tbl_addr[11:2]), .wr_data(tbl_data),
        .rd_addr(in_view), .rd_data(t0_rd));

    // side band and view parameters
    reg [DEPTH:1]         valid_pipe;
    reg [SIDE_BITS-1:0]   side_pipe [1:DEPTH];
    reg [17:0]            cos_pipe [3:DEPTH];
    reg [17:0]            sin_pipe [3:DEPTH];
    reg [BLOCK_BITS-1:0]  bx_1, by_1, bx_2, by_2;
    integer i;

    reg [17:0] cos_2, sin_2;

    always @(posedge clk) begin
        valid_pipe   <= {valid_pipe[DEPTH-1:1], in_valid};
        side_pipe[1] <= in_side;
        for (i = 2; i <= DEPTH; i = i + 1)
            side_pipe[i] <= side_pipe[i-1];
        cos_pipe[3] <= cos_2;
        sin_pipe[3] <= sin_2;
        for (i = 4; i <= DEPTH; i = i + 1) begin
            cos_pipe[i] <= cos_pipe[i-1];
            sin_pipe[i] <= sin_pipe[i-1];
        end
        bx_1 <= in_bx;
        by_1 <= in_by;
        bx_2 <= bx_1;
        by_2 <= by_1;
    end

    assign out_valid = valid_pipe[DEPTH];
    assign out_side  = side_pipe[DEPTH];
    assign out_cos   = cos_pipe[DEPTH];
    assign out_sin   = sin_pipe[DEPTH];

    // The table is read into a register first, because a table deeper than
    // one block RAM has a slow output and a select behind it.
    reg [31:0] t0_2;

    always @(posedge clk) begin
        cos_2 <= cos_rd;
        sin_2 <= sin_rd;
        t0_2  <= t0_rd;
    end

    // block origin and quadrant spans
    wire [31:0] cos_ext = {{14{cos_2[17]}}, cos_2};
    wire [31:0] sin_ext = {{14{sin_2[17]}}, sin_2};
    reg  [31:0] t0_3, x_cos_3, y_sin_3, span_cos_3, span_sin_3;

    always @(posedge clk) begin
        t0_3       <= t0_2;
        x_cos_3    <= times_block(cos_ext << (QUAD_LOG2 + 1), bx_2);
        y_sin_3    <= times_block(sin_ext << (QUAD_LOG2 + 1), by_2);
        span_cos_3 <= (cos_ext << QUAD_LOG2) - cos_ext;
        span_sin_3 <= (sin_ext << QUAD_LOG2) - sin_ext;
    end

    reg [31:0] origin_4, low_4, high_4, step_cos_4, step_sin_4;

    always @(posedge clk) begin
        origin_4   <= t0_3 + x_cos_3 + y_sin_3;
        low_4      <= ($signed(span_cos_3) < 0 ? span_cos_3 : 32'd0)
                    + ($signed(span_sin_3) < 0 ? span_sin_3 : 32'd0);
        high_4     <= ($signed(span_cos_3) > 0 ? span_cos_3 : 32'd0)
                    + ($signed(span_sin_3) > 0 ? span_sin_3 : 32'd0);
        step_cos_4 <= span_cos_3 + {{14{cos_pipe[3][17]}}, cos_pipe[3]};
        step_sin_4 <= span_sin_3 + {{14{sin_pipe[3][17]}}, sin_pipe[3]};
    end

    // quadrant origins of the four engines
    reg [31:0] start_5 [0:3];
    reg [31:0] low_5, high_5;

    always @(posedge clk) begin
        start_5[0] <= origin_4;
        start_5[1] <= origin_4 + step_cos_4;
        start_5[2] <= origin_4 + step_sin_4;
        start_5[3] <= origin_4 + step_cos_4 + step_sin_4;
        low_5      <= low_4;
        high_5     <= high_4;
    end

    // quadrant extremes
    reg [31:0] start_6 [0:3];
    reg [31:0] min_6 [0:3];
    reg [31:0] max_6 [0:3];

    integer m;

    always @(posedge clk)
        for (m = 0; m < 4; m = m + 1) begin
            start_6[m] <= start_5[m];
            min_6[m]   <= start_5[m] + low_5;
            max_6[m]   <= start_5[m] + high_5;
        end

    // pair windows and the lane start relative to each window
    reg [4*10-1:0] kmin_7, kmax_7, kmin_8, kmax_8;
    reg [4*24-1:0] trel_7, trel_8;
    reg [9:0] low_pair_7, low_pair_hi_7, high_pair_7, high_pair_hi_7;
    integer n;

    always @(posedge clk) begin
        for (n = 0; n < 4; n = n + 1) begin
            kmin_7[10*n +: 10] <= min_6[n][25:16];
            kmax_7[10*n +: 10] <= max_6[n][25:16];
            trel_7[24*n +: 24] <= start_6[n][23:0] - {min_6[n][23:16], 16'd0};
        end
        low_pair_7     <= min10(min_6[0][25:16], min_6[1][25:16]);
        low_pair_hi_7  <= min10(min_6[2][25:16], min_6[3][25:16]);
        high_pair_7    <= max10(max_6[0][25:16], max_6[1][25:16]);
        high_pair_hi_7 <= max10(max_6[2][25:16], max_6[3][25:16]);
    end

    // segment over all four windows
    reg [9:0] seg_min_8, seg_max_8;

    always @(posedge clk) begin
        seg_min_8 <= min10(low_pair_7, low_pair_hi_7);
        seg_max_8 <= max10(high_pair_7, high_pair_hi_7);
        kmin_8    <= kmin_7;
        kmax_8    <= kmax_7;
        trel_8    <= trel_7;
        out_kmin  <= kmin_8;
        out_kmax  <= kmax_8;
        out_trel  <= trel_8;
    end

    // request columns: samples seg_min .. seg_max + 1, two per word
    wire [9:0] last_sample = seg_max_8 + 10'd1;

    always @(posedge clk) begin
        out_seg_min <= seg_min_8;
        out_seg_max <= seg_max_8;
        out_column  <= seg_min_8[9:1];
        out_count   <= last_sample[9:1] - seg_min_8[9:1];
    end

endmodule
