// Complex multiply-accumulate over the three partitions of one output bin
module filter_cmac #(
    parameter SHIFT     = 15,
    parameter TAG_WIDTH = 10
) (
    input  wire                 clk,
    input  wire                 in_valid,
    input  wire                 in_first,
    input  wire                 in_last,
    input  wire [TAG_WIDTH-1:0] in_tag,
    input  wire signed [17:0]   x_re,
    input  wire signed [17:0]   x_im,
    input  wire signed [15:0]   h_re,
    input  wire signed [15:0]   h_im,
    output reg                  out_valid,
    output reg  [TAG_WIDTH-1:0] out_tag,
    output reg  signed [17:0]   y_re,
    output reg  signed [17:0]   y_im,
    output reg  [1:0]           y_clamp
);

    // operand register
    reg signed [17:0]     xr, xi;
    reg signed [15:0]     hr, hi;
    reg [2:0]             valid_pipe, first_pipe, last_pipe;
    reg [TAG_WIDTH-1:0]   tag_pipe [0:3];

    always @(posedge clk) begin
        xr <= x_re;
        xi <= x_im;
        hr <= h_re;
        hi <= h_im;
        valid_pipe <= {valid_pipe[1:0], in_valid};
        first_pipe <= {first_pipe[1:0], in_first};
        last_pipe  <= {last_pipe[1:0], in_last};
        tag_pipe[0] <= in_tag;
        tag_pipe[1] <= tag_pipe[0];
        tag_pipe[2] <= tag_pipe[1];
        tag_pipe[3] <= tag_pipe[2];
    end

    // products
    reg signed [33:0] p_rr, p_ii, p_ri, p_ir;

    always @(posedge clk) begin
        p_rr <= xr * hr;
        p_ii <= xi * hi;
        p_ri <= xr * hi;
        p_ir <= xi * hr;
    end

    // complex product
    reg signed [34:0] prod_re, prod_im;

    always @(posedge clk) begin
        prod_re <= p_rr - p_ii;
        prod_im <= p_ri + p_ir;
    end

    // accumulate; three products of at most 2^33 fit 36 bits
    reg signed [35:0] acc_re, acc_im;
    reg               acc_done;

    always @(posedge clk) begin
        acc_re   <= (first_pipe[2] ? 36'sd0 : acc_re) + {prod_re[34], prod_re};
        acc_im   <= (first_pipe[2] ? 36'sd0 : acc_im) + {prod_im[34], prod_im};
        acc_done <= valid_pipe[2] & last_pipe[2];
    end

    // round as ((acc >> (SHIFT - 1)) + 1) >> 1, then saturate
    localparam TOP = 36 - SHIFT;

    wire signed [TOP:0]   top_re = acc_re[35:SHIFT-1];
    wire signed [TOP:0]   top_im = acc_im[35:SHIFT-1];
    wire signed [TOP+1:0] up_re  = top_re + 1;
    wire signed [TOP+1:0] up_im  = top_im + 1;
    wire signed [TOP:0]   rounded_re = up_re[TOP+1:1];
    wire signed [TOP:0]   rounded_im = up_im[TOP+1:1];

    always @(posedge clk) begin
        out_valid <= acc_done;
        out_tag   <= tag_pipe[3];
        y_re <= (&rounded_re[TOP:17] || ~|rounded_re[TOP:17]) ? rounded_re[17:0]
                                                               : {rounded_re[TOP], {17{~rounded_re[TOP]}}};
        y_im <= (&rounded_im[TOP:17] || ~|rounded_im[TOP:17]) ? rounded_im[17:0]
                                                               : {rounded_im[TOP], {17{~rounded_im[TOP]}}};
        y_clamp <= {~(&rounded_re[TOP:17] || ~|rounded_re[TOP:17]), ~(&rounded_im[TOP:17] || ~|rounded_im[TOP:17])};
    end

endmodule
