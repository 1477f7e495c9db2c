// One view lane: row bank, detector position walk and linear interpolation
module bp_lane #(
    // the upgrade keeps the multiplier's input and product stages in the DSP
    parameter MULT_REGS = 0
) (
    input  wire               clk,

    // bank write from the segment loader
    input  wire               bank_we,
    input  wire [8:0]         bank_waddr,
    input  wire [31:0]        bank_wdata,

    // next group parameters
    input  wire               next_we,
    input  wire [23:0]        next_t,
    input  wire [17:0]        next_cos,
    input  wire [17:0]        next_sin,

    // issue control, already registered by the engine
    input  wire               load,
    input  wire               fire,
    input  wire               row_end,
    input  wire               slot,

    output reg  signed [23:0] value
);

    reg [23:0] next_t_q;
    reg [17:0] next_cos_q;
    reg [17:0] next_sin_q;

    always @(posedge clk)
        if (next_we) begin
            next_t_q   <= next_t;
            next_cos_q <= next_cos;
            next_sin_q <= next_sin;
        end

    // lane copies of the issue control, so that each lane drives its own
    // enables
    wire load_q, fire_q, row_end_q, slot_q;

    bp_hold #(.WIDTH(4)) control_hold (
        .clk(clk),
        .d({load, fire, row_end, slot}),
        .q({load_q, fire_q, row_end_q, slot_q}));

    // position walk, relative to the window start
    reg [23:0] t_cur;
    reg [23:0] t_row;
    reg [17:0] cos_q;
    reg [17:0] sin_q;
    wire [23:0] cos_ext = {{6{cos_q[17]}}, cos_q};
    wire [23:0] sin_ext = {{6{sin_q[17]}}, sin_q};

    always @(posedge clk) begin
        if (load_q) begin
            t_cur <= next_t_q;
            t_row <= next_t_q;
            cos_q <= next_cos_q;
            sin_q <= next_sin_q;
        end else if (fire_q) begin
            if (row_end_q) begin
                t_cur <= t_row + sin_ext;
                t_row <= t_row + sin_ext;
            end else begin
                t_cur <= t_cur + cos_ext;
            end
        end
    end

    // row bank, two window slots of 256 pair words
    wire [31:0] bank_rdata;

    bp_ram #(.WIDTH(32), .DEPTH(512), .ADDR_BITS(9)) bank (
        .clk     (clk),
        .wr_en   (bank_we),
        .wr_addr (bank_waddr),
        .wr_data (bank_wdata),
        .rd_addr ({slot_q, t_cur[23:16]}),
        .rd_data (bank_rdata)
    );

    // The bank and its multiplier sit in different tile rows. The bank output
    // is registered next to the bank, the difference is formed from it, and
    // one more register stage carries the difference and the fraction to
    // the multiplier, so the route between the rows has a whole cycle and
    // the multiplier's own inputs and output stay short.
    reg [11:0] frac_1, frac_2, frac_3, frac_4;
    reg [31:0] pair_q;
    reg signed [16:0] diff_q, diff_4;
    reg signed [15:0] base_2, base_3, base_4;

    always @(posedge clk) begin
        frac_1 <= t_cur[15:4];
        frac_2 <= frac_1;
        pair_q <= bank_rdata;

        frac_3 <= frac_2;
        diff_q <= $signed({pair_q[31], pair_q[31:16]}) - $signed({pair_q[15], pair_q[15:0]});
        base_2 <= pair_q[15:0];

        frac_4 <= frac_3;
        diff_4 <= diff_q;
        base_3 <= base_2;

        base_4 <= base_3;
    end

    // interpolation
    wire signed [29:0] product;
    wire signed [29:0] sum = {{2{base_4[15]}}, base_4, 12'd0} + 30'sd8 + product;

    always @(posedge clk)
        value <= sum[27:4];

    generate
        if (MULT_REGS != 0) begin : dsp_regs
            bp_mult mult (.clk(clk), .difference(diff_q), .fraction(frac_3), .product(product));

            wire unused = &{1'b0, diff_4, frac_4};
        end else begin : fabric_regs
            reg signed [29:0] product_q;

            always @(posedge clk)
                product_q <= diff_4 * $signed({1'b0, frac_4});

            assign product = product_q;
        end
    endgenerate

endmodule
