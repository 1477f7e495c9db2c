// Backprojector: segment loader, issue stage, four tile engines of 16 lanes,
// scaler and image packer. The loader keeps one group of views ahead of the
// lanes, and the accumulators hold a block until the first group of the next
// block (or a flush pass) sends it out through the scaler.
module bp_top #(
    parameter IMAGE = 512,
    parameter BLOCK = 128,
    parameter VIEWS = 720,
    parameter STORED = 800,
    parameter MULT_REGS = 0
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [14:0]  cmd_page,
    input  wire [3:0]   cmd_slot,
    input  wire [3:0]   cmd_row,
    input  wire [15:0]  cmd_rotation,
    output wire         area_done_valid,
    output wire [14:0]  area_done_page,

    // clamp flag of the commanded slice before the scaler, and the scaler's
    // clamps of each slice sent
    input  wire         cmd_filter_clamp,
    output wire         slice_valid,
    output wire [15:0]  slice_rotation,
    output wire [3:0]   slice_row,
    output wire [19:0]  slice_clamps,

    output wire         seg_req_valid,
    input  wire         seg_req_ready,
    output wire [35:0]  seg_req_data,
    input  wire         seg_rsp_valid,
    output wire         seg_rsp_ready,
    input  wire [35:0]  seg_rsp_data,
    input  wire [3:0]   generation,

    output wire         img_valid,
    input  wire         img_ready,
    output wire [35:0]  img_data,
    input  wire [9:0]   img_free,

    input  wire [4:0]   scale_shift,
    input  wire [15:0]  scale_gain,
    input  wire [15:0]  scale_offset,

    input  wire         tbl_we,
    input  wire [11:0]  tbl_addr,
    input  wire [31:0]  tbl_data,

    output wire         busy,
    output wire         stat_update,
    output wire         stat_load_wait,
    output wire         stat_drain_wait,
`ifndef SYNTHESIS
    output wire         stat_inject,
`endif
    output wire         stat_flush
);

    localparam QUAD = BLOCK / 2;
    localparam PIXELS = QUAD * QUAD;
    localparam PIXEL_BITS = $clog2(PIXELS);
    localparam QUAD_BITS = $clog2(QUAD);
    localparam BLOCK_BITS = IMAGE / BLOCK > 1 ? $clog2(IMAGE / BLOCK) : 1;
    localparam TAG_BITS = 2 * BLOCK_BITS + 25;
    localparam DESC_BITS = TAG_BITS + 2;
    localparam DRAIN_DELAY = 13;

    // loader
    wire [3:0]      bank_we;
    wire [3:0]      bank_lane;
    wire [4*9-1:0]  bank_waddr;
    wire [31:0]     bank_wdata;
    wire            next_we;
    wire [3:0]      next_lane;
    wire [4*24-1:0] next_t;
    wire [17:0]     next_cos, next_sin;
    wire            group_valid, group_take;
    wire [DESC_BITS-1:0] group_desc;
    wire            loader_idle;

    bp_loader #(
        .IMAGE(IMAGE), .BLOCK(BLOCK), .VIEWS(VIEWS), .BLOCK_BITS(BLOCK_BITS)
    ) loader (
        .clk(clk), .rst(rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_page(cmd_page),
        .cmd_slot(cmd_slot), .cmd_row(cmd_row), .cmd_rotation(cmd_rotation),
        .area_done_valid(area_done_valid), .area_done_page(area_done_page),
        .seg_req_valid(seg_req_valid), .seg_req_ready(seg_req_ready), .seg_req_data(seg_req_data),
        .seg_rsp_valid(seg_rsp_valid), .seg_rsp_ready(seg_rsp_ready), .seg_rsp_data(seg_rsp_data),
        .generation(generation),
        .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
        .bank_we(bank_we), .bank_lane(bank_lane), .bank_waddr(bank_waddr), .bank_wdata(bank_wdata),
        .next_we(next_we), .next_lane(next_lane), .next_t(next_t),
        .next_cos(next_cos), .next_sin(next_sin),
        .group_valid(group_valid), .group_take(group_take), .group_desc(group_desc),
        .idle(loader_idle)
    );

    // issue stage
    wire                  load, fire, row_end, slot, contrib, replace, drain;
    wire [PIXEL_BITS-1:0] pixel;
    wire [QUAD_BITS-1:0]  column, line;
    wire                  tag_select;
    wire [2*TAG_BITS-1:0] drain_tags;
    wire                  release_row;
    wire                  issue_busy;

    bp_issue #(
        .QUAD(QUAD), .PIXEL_BITS(PIXEL_BITS), .QUAD_BITS(QUAD_BITS), .DESC_BITS(DESC_BITS)
    ) issue (
        .clk(clk), .rst(rst),
        .group_valid(group_valid), .group_take(group_take), .group_desc(group_desc),
        .loader_idle(loader_idle),
        .load(load), .fire(fire), .row_end(row_end), .slot(slot), .pixel(pixel),
        .contrib(contrib), .replace(replace), .drain(drain),
        .column(column), .line(line), .tag_select(tag_select),
        .drain_tags(drain_tags), .release_row(release_row),
        .busy(issue_busy), .stat_update(stat_update), .stat_load_wait(stat_load_wait),
        .stat_drain_wait(stat_drain_wait),
`ifndef SYNTHESIS
        .stat_inject(stat_inject),
`endif
        .stat_flush(stat_flush)
    );

    // engines
    wire [4*36-1:0] old_sums;
    wire [3:0]      old_valid;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : engines
            bp_engine #(.PIXELS(PIXELS), .PIXEL_BITS(PIXEL_BITS), .MULT_REGS(MULT_REGS)) engine (
                .clk(clk),
                .bank_we(bank_we[e]), .bank_lane(bank_lane),
                .bank_waddr(bank_waddr[9*e +: 9]), .bank_wdata(bank_wdata),
                .next_we(next_we), .next_lane(next_lane), .next_t(next_t[24*e +: 24]),
                .next_cos(next_cos), .next_sin(next_sin),
                .load(load), .fire(fire), .row_end(row_end), .slot(slot), .pixel(pixel),
                .contrib(contrib), .replace(replace), .drain(drain),
                .old_sum(old_sums[36*e +: 36]), .old_valid(old_valid[e])
            );
        end
    endgenerate

    // pixel position alongside the engines
    localparam SIDE_BITS = 2 * QUAD_BITS + 1;

    reg [SIDE_BITS-1:0] side_pipe [1:DRAIN_DELAY];
    integer i;

    always @(posedge clk) begin
        side_pipe[1] <= {tag_select, line, column};
        for (i = 2; i <= DRAIN_DELAY; i = i + 1)
            side_pipe[i] <= side_pipe[i-1];
    end

    // Busy also covers the drained pixels still between the accumulators
    // and the image stream.
    localparam TAIL = DRAIN_DELAY + 12;

    wire packer_busy;
    reg  [4:0] tail;

    always @(posedge clk or posedge rst)
        if (rst)
            tail <= 5'd0;
        else
            tail <= issue_busy ? TAIL : tail - (tail != 0);

    assign busy = issue_busy || tail != 0 || packer_busy;

    // Filter clamp flags by detector row, taken with each command. A row's
    // flag is next written by the command of the following rotation, long
    // after the packer has sent the slice.
    reg [15:0] filter_flags;

    always @(posedge clk)
        if (cmd_valid && cmd_ready)
            filter_flags[cmd_row] <= cmd_filter_clamp;

    // scaler and packer
    wire [2:0]           scaled_clamps;
    wire                 scaled_valid, scaled_half;
    wire [SIDE_BITS-1:0] scaled_side;
    wire [31:0]          scaled_pixels;

    bp_scaler #(.SIDE_BITS(SIDE_BITS)) scaler (
        .clk(clk), .rst(rst),
        .scale_shift(scale_shift), .scale_gain(scale_gain), .scale_offset(scale_offset),
        .in_valid(old_valid[0]), .in_sums(old_sums), .in_side(side_pipe[DRAIN_DELAY]),
        .out_valid(scaled_valid), .out_half(scaled_half), .out_side(scaled_side),
        .out_pixels(scaled_pixels), .out_clamps(scaled_clamps)
    );

    bp_packer #(
        .IMAGE(IMAGE), .BLOCK(BLOCK), .QUAD_BITS(QUAD_BITS), .BLOCK_BITS(BLOCK_BITS)
    ) packer (
        .clk(clk), .rst(rst),
        .in_valid(scaled_valid), .in_half(scaled_half),
        .in_column(scaled_side[QUAD_BITS-1:0]), .in_line(scaled_side[2*QUAD_BITS-1:QUAD_BITS]),
        .in_select(scaled_side[2*QUAD_BITS]), .in_pixels(scaled_pixels), .in_clamps(scaled_clamps),
        .filter_flags(filter_flags), .slice_valid(slice_valid), .slice_rotation(slice_rotation),
        .slice_row(slice_row), .slice_clamps(slice_clamps),
        .drain_tags(drain_tags), .release_row(release_row), .busy(packer_busy),
        .img_valid(img_valid), .img_ready(img_ready), .img_data(img_data), .img_free(img_free)
    );

endmodule
