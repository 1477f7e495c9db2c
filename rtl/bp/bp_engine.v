// Tile engine: 16 view lanes on one quadrant, a registered adder tree and
// the quadrant's accumulator. Every lane works on the same pixel in the same
// cycle, so the engine sums the 16 lane values and adds them to the pixel's
// partial sum four cycles after reading it. In the first group of a block
// the old sum is passed out to the scaler and replaced instead of added to.
module bp_engine #(
    parameter PIXELS = 4096,
    parameter PIXEL_BITS = 12,
    parameter MULT_REGS = 0
) (
    input  wire                  clk,

    // bank writes and next group parameters from the loader
    input  wire                  bank_we,
    input  wire [3:0]            bank_lane,
    input  wire [8:0]            bank_waddr,
    input  wire [31:0]           bank_wdata,
    input  wire                  next_we,
    input  wire [3:0]            next_lane,
    input  wire [23:0]           next_t,
    input  wire [17:0]           next_cos,
    input  wire [17:0]           next_sin,

    // issue stage
    input  wire                  load,
    input  wire                  fire,
    input  wire                  row_end,
    input  wire                  slot,
    input  wire [PIXEL_BITS-1:0] pixel,
    input  wire                  contrib,
    input  wire                  replace,
    input  wire                  drain,

    // old sums leaving in the first group of a block
    output reg  [35:0]           old_sum,
    output reg                   old_valid
);

    localparam LANE_DELAY = 8;
    localparam TREE_DELAY = 4;
    localparam READ_AT = LANE_DELAY + TREE_DELAY - 3;
    localparam SUM_AT = LANE_DELAY + TREE_DELAY + 1;

    // engine copies of every input, kept apart from the other engines'
    // copies so that each engine's control and buses start next to it
    wire        bank_we_q, next_we_q;
    wire [3:0]  bank_lane_q, next_lane_q;
    wire [8:0]  bank_waddr_q;
    wire [31:0] bank_wdata_q;
    wire [23:0] next_t_q;
    wire [17:0] next_cos_q, next_sin_q;
    wire        load_q, fire_q, row_end_q, slot_q, contrib_q, replace_q, drain_q;
    wire [PIXEL_BITS-1:0] pixel_q;

    bp_hold #(.WIDTH(46)) bank_hold (
        .clk(clk),
        .d({bank_we, bank_lane, bank_waddr, bank_wdata}),
        .q({bank_we_q, bank_lane_q, bank_waddr_q, bank_wdata_q}));

    bp_hold #(.WIDTH(65)) next_hold (
        .clk(clk),
        .d({next_we, next_lane, next_t, next_cos, next_sin}),
        .q({next_we_q, next_lane_q, next_t_q, next_cos_q, next_sin_q}));

    bp_hold #(.WIDTH(PIXEL_BITS + 7)) control_hold (
        .clk(clk),
        .d({load, fire, row_end, slot, contrib, replace, drain, pixel}),
        .q({load_q, fire_q, row_end_q, slot_q, contrib_q, replace_q, drain_q, pixel_q}));

    // lanes
    wire [24*16-1:0] lane_values;

    genvar l;
    generate
        for (l = 0; l < 16; l = l + 1) begin : lanes
            bp_lane #(.MULT_REGS(MULT_REGS)) lane (
                .clk        (clk),
                .bank_we    (bank_we_q && bank_lane_q == l),
                .bank_waddr (bank_waddr_q),
                .bank_wdata (bank_wdata_q),
                .next_we    (next_we_q && next_lane_q == l),
                .next_t     (next_t_q),
                .next_cos   (next_cos_q),
                .next_sin   (next_sin_q),
                .load       (load_q),
                .fire       (fire_q),
                .row_end    (row_end_q),
                .slot       (slot_q),
                .value      (lane_values[24*l +: 24])
            );
        end
    endgenerate

    // adder tree
    reg signed [24:0] level_1 [0:7];
    reg signed [25:0] level_2 [0:3];
    reg signed [26:0] level_3 [0:1];
    reg signed [27:0] tree_sum;
    integer i, j;

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1)
            level_1[i] <= $signed(lane_values[48*i +: 24]) + $signed(lane_values[48*i+24 +: 24]);
        for (i = 0; i < 4; i = i + 1)
            level_2[i] <= level_1[2*i] + level_1[2*i+1];
        for (i = 0; i < 2; i = i + 1)
            level_3[i] <= level_2[2*i] + level_2[2*i+1];
        tree_sum <= level_3[0] + level_3[1];
    end

    // control delay to the accumulator
    reg [SUM_AT:2]   valid_pipe;
    reg [SUM_AT:2]   contrib_pipe;
    reg [SUM_AT:2]   replace_pipe;
    reg [SUM_AT:2]   drain_pipe;
    reg [PIXEL_BITS-1:0] pixel_pipe [2:SUM_AT];

    always @(posedge clk) begin
        valid_pipe   <= {valid_pipe[SUM_AT-1:2], fire_q};
        contrib_pipe <= {contrib_pipe[SUM_AT-1:2], contrib_q};
        replace_pipe <= {replace_pipe[SUM_AT-1:2], replace_q};
        drain_pipe   <= {drain_pipe[SUM_AT-1:2], drain_q};
        pixel_pipe[2] <= pixel_q;
        for (j = 3; j <= SUM_AT; j = j + 1)
            pixel_pipe[j] <= pixel_pipe[j-1];
    end

    // accumulator, in banks of at most 512 words, read three cycles
    // before the tree sum arrives
    localparam BANK_WORDS = PIXELS > 512 ? 512 : PIXELS;
    localparam BANK_BITS = PIXEL_BITS > 9 ? 9 : PIXEL_BITS;
    localparam BANKS = PIXELS / BANK_WORDS;

    wire [PIXEL_BITS-1:0] read_pixel = pixel_pipe[READ_AT];
    reg                   write_en;
    reg [PIXEL_BITS-1:0]  write_pixel;
    reg [35:0]            write_data;
    wire [36*BANKS-1:0]   bank_rdata;
    reg  [36*BANKS-1:0]   bank_rdata_q;
    reg [PIXEL_BITS-1:0]  pixel_read_1, pixel_read_2;
    reg [35:0]            old_q;

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : acc
            wire hit;

            // a quadrant of one bank has no bank bits to compare
            if (BANKS == 1) begin : one_bank
                assign hit = 1'b1;
            end else begin : many_banks
                assign hit = write_pixel[PIXEL_BITS-1:BANK_BITS] == b;
            end

            bp_ram #(.WIDTH(36), .DEPTH(BANK_WORDS), .ADDR_BITS(BANK_BITS)) ram (
                .clk     (clk),
                .wr_en   (write_en && hit),
                .wr_addr (write_pixel[BANK_BITS-1:0]),
                .wr_data (write_data),
                .rd_addr (read_pixel[BANK_BITS-1:0]),
                .rd_data (bank_rdata[36*b +: 36])
            );
        end
    endgenerate

    wire [35:0] bank_select;

    generate
        if (BANKS == 1) begin : one_bank
            assign bank_select = bank_rdata_q;
        end else begin : many_banks
            assign bank_select = bank_rdata_q[36*pixel_read_2[PIXEL_BITS-1:BANK_BITS] +: 36];
        end
    endgenerate

    always @(posedge clk) begin
        pixel_read_1 <= read_pixel;
        pixel_read_2 <= pixel_read_1;
        bank_rdata_q <= bank_rdata;
        old_q        <= bank_select;
    end

    // read-modify-write
    wire [35:0] addend = contrib_pipe[SUM_AT-1] ? {{8{tree_sum[27]}}, tree_sum} : 36'd0;

    always @(posedge clk) begin
        write_en    <= valid_pipe[SUM_AT-1];
        write_pixel <= pixel_pipe[SUM_AT-1];
        write_data  <= replace_pipe[SUM_AT-1] ? addend : old_q + addend;
        old_sum     <= old_q;
        old_valid   <= valid_pipe[SUM_AT-1] && drain_pipe[SUM_AT-1];
    end

endmodule
