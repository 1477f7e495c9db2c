`include "fbp_fixed.vh"

// Ramp filter: uniformly partitioned overlap-save over an N-point transform,
// two rows per transform as real and imaginary parts. A pair is taken whole
// into the input buffer, streamed through the forward transform as three
// windows, multiplied by the four kernel partitions into two output spectra,
// inverse transformed and sent as two stored rows. Each step starts only
// when the step behind it has released the buffers it writes, so nothing
// inside ever stalls and the output needs no backpressure.
module filter_top #(
    parameter CHANNELS    = 768,
    parameter PAD         = 16,
    parameter FFT_LOG2    = 10,
    parameter TWIDDLE_DIR = "rtl/filter",
    parameter FLOP_DEPTH  = 15,
    parameter BLOCK_DEPTH = 63
) (
    input  wire        clk,
    input  wire        rst,

    // pair input from the front end
    input  wire        flt_start,
    input  wire [31:0] flt_tag_a,
    input  wire [31:0] flt_tag_b,
    input  wire        flt_b_valid,
    input  wire        flt_valid,
    input  wire [15:0] flt_a,
    input  wire [15:0] flt_b,
    output wire        flt_ready,
    input  wire [3:0]  flt_row_a,
    input  wire [3:0]  flt_row_b,
    input  wire        flt_clip_a,
    input  wire        flt_clip_b,

    // stored rows, valid only
    output reg         out_start,
    output reg  [31:0] out_tag,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg         out_last,

    // Clamp report of a stored row, with its out_last and out_tag. The
    // counts are {stored, inverse, kernel, forward, correction}, 20 bits
    // each. A pair's transforms and products count on row a only, and the
    // flag of either row is set by any count of its own or of the pair's.
    output reg         sat_valid,
    output reg  [3:0]  sat_row,
    output reg         sat_flag,
    output reg  [99:0] sat_counts,

    // kernel spectra
    input  wire        tbl_we,
    input  wire [11:0] tbl_addr,
    input  wire [31:0] tbl_data
);

    `include "filter_fft.vh"

    localparam LOG2N   = FFT_LOG2;
    localparam N       = 1 << LOG2N;
    localparam L       = N / 2;
    localparam [31:0] C = CHANNELS;
    localparam S       = CHANNELS + 2 * PAD;
    localparam WORDS   = S / 2;
    localparam [31:0] LATENCY = fft_latency(LOG2N);
    localparam [31:0] C_LAST  = C - 1;
    localparam [31:0] W_LAST  = WORDS - 1;

    // A feed runs 3N or 2N cycles, and its writer trails it by the read
    // register and the transform, then takes one more cycle to write.
    localparam [LOG2N+2:0] FWD_FEED_END  = 3 * N;
    localparam [LOG2N+2:0] FWD_FEED_LAST = 3 * N - 1;
    localparam [LOG2N+2:0] FWD_OUT_FIRST = LATENCY[LOG2N+2:0] + 1'b1;
    localparam [LOG2N+2:0] FWD_LAST      = FWD_FEED_END + FWD_OUT_FIRST;
    localparam [LOG2N+1:0] INV_FEED_END  = 2 * N;
    localparam [LOG2N+1:0] INV_OUT_FIRST = LATENCY[LOG2N+1:0] + 1'b1;
    localparam [LOG2N+1:0] INV_LAST      = INV_FEED_END + INV_OUT_FIRST;

    function [LOG2N-1:0] bit_reverse;
        input [LOG2N-1:0] value;
        integer i;
        for (i = 0; i < LOG2N; i = i + 1)
            bit_reverse[i] = value[LOG2N-1-i];
    endfunction

    function signed [17:0] widen;
        input [16:0] sample;
        widen = $signed({sample[16], sample}) <<< `FBP_FFT_IN_SHIFT;
    endfunction

    function stored_clip;
        input signed [17:0] value;
        reg signed [18:0]   rounded;
        begin
            rounded = (`FBP_OUT_SHIFT == 0) ? {value[17], value}
                    : ({value[17], value} + (19'sd1 <<< (`FBP_OUT_SHIFT - 1))) >>> `FBP_OUT_SHIFT;
            stored_clip = rounded > 19'sd32767 || rounded < -19'sd32768;
        end
    endfunction

    function [15:0] stored;
        input signed [17:0] value;
        reg signed [18:0]   rounded;
        begin
            rounded = (`FBP_OUT_SHIFT == 0) ? {value[17], value}
                    : ({value[17], value} + (19'sd1 <<< (`FBP_OUT_SHIFT - 1))) >>> `FBP_OUT_SHIFT;
            stored = (rounded > 19'sd32767) ? 16'h7fff :
                     (rounded < -19'sd32768) ? 16'h8000 : rounded[15:0];
        end
    endfunction

    // ------------------------------------------------------------------
    // pair input

    reg              enabled;
    reg              in_busy;
    reg              in_full;
    reg [LOG2N-1:0]  in_count;
    reg [31:0]       in_tag_a, in_tag_b;
    reg              in_b_valid;
    reg [3:0]        in_row_a, in_row_b;
    reg [19:0]       in_clip_a, in_clip_b;
    wire             fwd_feed_done;

    assign flt_ready = enabled & ~in_full;

    wire in_take = flt_valid & flt_ready & in_busy;

    reg in_tail;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            enabled <= 1'b0;
            in_busy <= 1'b0;
            in_full <= 1'b0;
            in_tail <= 1'b0;
        end else begin
            enabled <= 1'b1;
            in_tail <= 1'b0;
            if (flt_start & flt_ready & ~in_busy) begin
                in_busy <= 1'b1;
                in_count <= 0;
            end else if (in_take) begin
                in_count <= in_count + 1'b1;
                if (in_count == C_LAST[LOG2N-1:0]) begin
                    in_busy <= 1'b0;
                    in_full <= 1'b1;
                    in_tail <= 1'b1;
                end
            end
            if (fwd_feed_done)
                in_full <= 1'b0;
        end
    end

    always @(posedge clk)
        if (flt_start & flt_ready & ~in_busy) begin
            in_tag_a   <= flt_tag_a;
            in_tag_b   <= flt_tag_b;
            in_b_valid <= flt_b_valid;
            in_row_a   <= flt_row_a;
            in_row_b   <= flt_row_b;
            in_clip_a  <= 20'd0;
            in_clip_b  <= 20'd0;
        end else if (in_take) begin
            in_clip_a <= in_clip_a + {19'd0, flt_clip_a};
            in_clip_b <= in_clip_b + {19'd0, flt_clip_b & in_b_valid};
        end

    // The buffer holds the differenced pair d[n] = x[n] - x[n-1] for
    // n = 0 .. C, 17 bits per part. The cycle after the last sample writes
    // d[C] = -x[C-1].
    reg  signed [15:0] last_a, last_b;
    wire signed [15:0] now_a = in_tail ? 16'sd0 : flt_a;
    wire signed [15:0] now_b = (in_tail | ~in_b_valid) ? 16'sd0 : flt_b;
    wire signed [16:0] step_a = now_a - last_a;
    wire signed [16:0] step_b = now_b - last_b;

    always @(posedge clk)
        if (flt_start & flt_ready & ~in_busy) begin
            last_a <= 16'sd0;
            last_b <= 16'sd0;
        end else if (in_take) begin
            last_a <= now_a;
            last_b <= now_b;
        end

    reg [33:0]       in_mem [0:N-1];
    reg [33:0]       in_read;
    wire [LOG2N-1:0] in_read_addr;

    wire fwd_zero;

    // the zero padding uses the read register's reset
    always @(posedge clk) begin
        if (in_take | in_tail)
            in_mem[in_count] <= {step_a, step_b};
        if (fwd_zero)
            in_read <= 34'd0;
        else
            in_read <= in_mem[in_read_addr];
    end

    // ------------------------------------------------------------------
    // kernel partitions

    reg  [31:0]      kernel0 [0:N-1];
    reg  [31:0]      kernel1 [0:N-1];
    reg  [31:0]      kernel2 [0:N-1];
    reg  [31:0]      kernel3 [0:N-1];
    reg  [31:0]      h0, h1, h2, h3;
    wire [LOG2N-1:0] kernel_bin = tbl_addr[LOG2N-1:0];
    wire [LOG2N-1:0] kernel_read_addr;

    always @(posedge clk) begin
        if (tbl_we && tbl_addr[11:10] == 2'd0) kernel0[kernel_bin] <= tbl_data;
        if (tbl_we && tbl_addr[11:10] == 2'd1) kernel1[kernel_bin] <= tbl_data;
        if (tbl_we && tbl_addr[11:10] == 2'd2) kernel2[kernel_bin] <= tbl_data;
        if (tbl_we && tbl_addr[11:10] == 2'd3) kernel3[kernel_bin] <= tbl_data;
        h0 <= kernel0[kernel_read_addr];
        h1 <= kernel1[kernel_read_addr];
        h2 <= kernel2[kernel_read_addr];
        h3 <= kernel3[kernel_read_addr];
    end

    // ------------------------------------------------------------------
    // step control

    reg              fwd_run, cmac_run, inv_run, send_run;
    reg              spectra_full, products_full, out_full;
    reg [LOG2N+2:0]  fwd_step;
    reg [LOG2N+1:0]  inv_step;
    reg [LOG2N-1:0]  bin;
    reg [1:0]        part;
    reg              cmac_issue;
    wire             cmac_write_last;
    reg              send_row;
    reg [LOG2N-1:0]  send_word;
    reg              send_head;

    reg [31:0] fwd_tag_a, fwd_tag_b, cmac_tag_a, cmac_tag_b, inv_tag_a, inv_tag_b, send_tag_a, send_tag_b;
    reg        fwd_b_valid, cmac_b_valid, inv_b_valid, send_b_valid;
    reg [3:0]  fwd_row_a, fwd_row_b, cmac_row_a, cmac_row_b, inv_row_a, inv_row_b, send_row_a, send_row_b;
    reg [19:0] fwd_clip_a, fwd_clip_b, cmac_clip_a, cmac_clip_b, inv_clip_a, inv_clip_b;
    reg [19:0] send_clip_a, send_clip_b;

    // The forward transform writes spectrum 0 into a buffer that the previous
    // pair frees when its multiply ends, and spectra 1 and 2 into buffers
    // that its inverse feed frees N and 2N cycles after it starts. Starting
    // only once that feed has begun keeps every write behind the last read.
    wire fwd_go  = in_full & ~fwd_run & ~spectra_full & ~cmac_run & ~products_full;
    wire cmac_go = spectra_full & ~cmac_run & ~products_full;
    wire inv_go  = products_full & ~inv_run & ~out_full & ~send_run;
    wire send_go = out_full & ~send_run;

    assign fwd_feed_done = fwd_run & (fwd_step == FWD_FEED_LAST);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fwd_run       <= 1'b0;
            cmac_run      <= 1'b0;
            inv_run       <= 1'b0;
            send_run      <= 1'b0;
            spectra_full  <= 1'b0;
            products_full <= 1'b0;
            out_full      <= 1'b0;
            cmac_issue    <= 1'b0;
        end else begin
            // forward
            if (fwd_go) begin
                fwd_run  <= 1'b1;
                fwd_step <= 0;
            end else if (fwd_run) begin
                fwd_step <= fwd_step + 1'b1;
                if (fwd_step == FWD_LAST) begin
                    fwd_run      <= 1'b0;
                    spectra_full <= 1'b1;
                end
            end

            // multiply
            if (cmac_go) begin
                cmac_run     <= 1'b1;
                cmac_issue   <= 1'b1;
                spectra_full <= 1'b0;
                bin          <= 0;
                part         <= 2'd0;
            end else begin
                if (cmac_issue) begin
                    part <= (part == 2'd2) ? 2'd0 : part + 1'b1;
                    if (part == 2'd2) begin
                        bin <= bin + 1'b1;
                        if (bin == N - 1)
                            cmac_issue <= 1'b0;
                    end
                end
                if (cmac_write_last) begin
                    cmac_run      <= 1'b0;
                    products_full <= 1'b1;
                end
            end

            // inverse
            if (inv_go) begin
                inv_run       <= 1'b1;
                inv_step      <= 0;
                products_full <= 1'b0;
            end else if (inv_run) begin
                inv_step <= inv_step + 1'b1;
                if (inv_step == INV_LAST) begin
                    inv_run  <= 1'b0;
                    out_full <= 1'b1;
                end
            end

            // send
            if (send_go) begin
                send_run  <= 1'b1;
                out_full  <= 1'b0;
                send_row  <= 1'b0;
                send_head <= 1'b1;
                send_word <= 0;
            end else if (send_run) begin
                if (send_head)
                    send_head <= 1'b0;
                else if (send_word == W_LAST[LOG2N-1:0]) begin
                    send_word <= 0;
                    if (send_row | ~send_b_valid)
                        send_run <= 1'b0;
                    else begin
                        send_row  <= 1'b1;
                        send_head <= 1'b1;
                    end
                end else
                    send_word <= send_word + 1'b1;
            end
        end
    end

    // tags follow the pair from step to step
    always @(posedge clk) begin
        if (fwd_go) begin
            fwd_tag_a   <= in_tag_a;
            fwd_tag_b   <= in_tag_b;
            fwd_b_valid <= in_b_valid;
            fwd_row_a   <= in_row_a;
            fwd_row_b   <= in_row_b;
            fwd_clip_a  <= in_clip_a;
            fwd_clip_b  <= in_clip_b;
        end
        if (cmac_go) begin
            cmac_tag_a   <= fwd_tag_a;
            cmac_tag_b   <= fwd_tag_b;
            cmac_b_valid <= fwd_b_valid;
            cmac_row_a   <= fwd_row_a;
            cmac_row_b   <= fwd_row_b;
            cmac_clip_a  <= fwd_clip_a;
            cmac_clip_b  <= fwd_clip_b;
        end
        if (inv_go) begin
            inv_tag_a   <= cmac_tag_a;
            inv_tag_b   <= cmac_tag_b;
            inv_b_valid <= cmac_b_valid;
            inv_row_a   <= cmac_row_a;
            inv_row_b   <= cmac_row_b;
            inv_clip_a  <= cmac_clip_a;
            inv_clip_b  <= cmac_clip_b;
        end
        if (send_go) begin
            send_tag_a   <= inv_tag_a;
            send_tag_b   <= inv_tag_b;
            send_b_valid <= inv_b_valid;
            send_row_a   <= inv_row_a;
            send_row_b   <= inv_row_b;
            send_clip_a  <= inv_clip_a;
            send_clip_b  <= inv_clip_b;
        end
    end

    // ------------------------------------------------------------------
    // twiddle table of the first stage pair, one EBR pair for both transforms

    wire [LOG2N-1:0] fwd_table_address, inv_table_address;
    reg  [35:0]      fwd_table_entry, inv_table_entry;

    generate
        if (3 * N / 4 > 512) begin : g_twiddle
            localparam [31:0] DIGITS = {fft_digit(N / 1000), fft_digit(N / 100), fft_digit(N / 10), fft_digit(N)};

            reg [35:0] twiddle [0:3*N/4-1];
            initial $readmemh({TWIDDLE_DIR, "/twiddle_", DIGITS, ".hex"}, twiddle);

            always @(posedge clk) begin
                fwd_table_entry <= twiddle[fwd_table_address];
                inv_table_entry <= twiddle[inv_table_address];
            end
        end else begin : g_local
            always @(posedge clk) begin
                fwd_table_entry <= 36'd0;
                inv_table_entry <= 36'd0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // forward feed: windows [0, B0], [B0, B1], [B1, 0]

    wire [1:0]       fwd_window = fwd_step[LOG2N+1:LOG2N];
    wire             fwd_half   = fwd_step[LOG2N-1];
    wire [2:0]       fwd_block  = fwd_window + fwd_half;
    wire [LOG2N-1:0] fwd_sample = {fwd_block[0] ^ 1'b1, fwd_step[LOG2N-2:0]};
    assign fwd_zero = ~fwd_run | fwd_step >= FWD_FEED_END | fwd_block == 3'd0 | fwd_block == 3'd3
                      | fwd_sample > C[LOG2N-1:0];

    assign in_read_addr = fwd_sample;

    reg [LOG2N-1:0]  fwd_index_q;
    reg [LOG2N+2:0]  fwd_step_q;
    reg              fwd_run_q;

    always @(posedge clk)
        fwd_index_q <= fwd_step[LOG2N-1:0];

    always @(posedge clk or posedge rst)
        if (rst) begin
            fwd_run_q  <= 1'b0;
            fwd_step_q <= 0;
        end else begin
            fwd_run_q  <= fwd_run;
            fwd_step_q <= fwd_step;
        end

    wire signed [17:0] fwd_out_re, fwd_out_im;
    wire [5:0]         fwd_events;

    filter_fft #(.LOG2N(LOG2N), .UNSCALED(`FBP_FWD_UNSCALED), .TWIDDLE_DIR(TWIDDLE_DIR), .FRAMES(3),
                 .FLOP_DEPTH(FLOP_DEPTH), .BLOCK_DEPTH(BLOCK_DEPTH)) forward (
        .clk(clk),
        .in_index(fwd_index_q),
        .in_run(fwd_run_q),
        .in_step(fwd_step_q),
        .events(fwd_events),
        .in_re(widen(in_read[33:17])),
        .in_im(widen(in_read[16:0])),
        .out_re(fwd_out_re),
        .out_im(fwd_out_im),
        .table_address(fwd_table_address),
        .table_entry(fwd_table_entry)
    );

    // forward writer, bins in natural order
    wire [LOG2N+2:0] fwd_out_step = fwd_step - FWD_OUT_FIRST;
    reg              fwd_write;
    reg [1:0]        fwd_frame;
    reg [LOG2N-1:0]  fwd_bin;
    reg [35:0]       fwd_data;

    always @(posedge clk or posedge rst)
        if (rst)
            fwd_write <= 1'b0;
        else
            fwd_write <= fwd_run & fwd_step >= FWD_OUT_FIRST & fwd_step < FWD_LAST;

    always @(posedge clk) begin
        fwd_frame <= fwd_out_step[LOG2N+1:LOG2N];
        fwd_bin   <= bit_reverse(fwd_out_step[LOG2N-1:0]);
        fwd_data  <= {fwd_out_re, fwd_out_im};
    end

    // ------------------------------------------------------------------
    // spectrum buffers: 0 holds X0, 1 holds X1 then Y2, 2 holds X2 then Y3

    wire             cmac_out_valid;
    wire [LOG2N-1:0] cmac_out_bin;
    wire signed [17:0] y2_re, y2_im, y3_re, y3_im;
    wire [1:0]         y2_clamp, y3_clamp;

    wire             inv_feed = inv_run & inv_step < INV_FEED_END;
    wire [LOG2N-1:0] spectrum_read_addr = inv_feed ? inv_step[LOG2N-1:0] : bin;

    assign kernel_read_addr = bin;

    reg [35:0] spectrum0 [0:N-1];
    reg [35:0] spectrum1 [0:N-1];
    reg [35:0] spectrum2 [0:N-1];
    reg [35:0] s0, s1, s2;

    wire       cmac_write = cmac_run & cmac_out_valid;

    // Each read register is cleared by the EBR's output reset unless its
    // spectrum is the one wanted next cycle, so the readers take the OR of
    // the three instead of a multiplexer.
    wire keep0 = cmac_issue & part == 2'd2;
    wire keep1 = (cmac_issue & part == 2'd1) | (inv_feed & ~inv_step[LOG2N]);
    wire keep2 = (cmac_issue & part == 2'd0) | (inv_feed & inv_step[LOG2N]);

    // one write port each, the multiply taking 1 and 2 while it runs
    wire             write0 = fwd_write & fwd_frame == 2'd0;
    wire             write1 = cmac_write | (fwd_write & fwd_frame == 2'd1);
    wire             write2 = cmac_write | (fwd_write & fwd_frame == 2'd2);
    wire [LOG2N-1:0] write_addr12 = cmac_write ? cmac_out_bin : fwd_bin;
    wire [35:0]      write_data1  = cmac_write ? {y2_re, y2_im} : fwd_data;
    wire [35:0]      write_data2  = cmac_write ? {y3_re, y3_im} : fwd_data;

    always @(posedge clk) begin
        if (write0)
            spectrum0[fwd_bin] <= fwd_data;
        if (write1)
            spectrum1[write_addr12] <= write_data1;
        if (write2)
            spectrum2[write_addr12] <= write_data2;
        s0 <= keep0 ? spectrum0[spectrum_read_addr] : 36'd0;
        s1 <= keep1 ? spectrum1[spectrum_read_addr] : 36'd0;
        s2 <= keep2 ? spectrum2[spectrum_read_addr] : 36'd0;
    end

    assign cmac_write_last = cmac_write & (cmac_out_bin == N - 1);

    // ------------------------------------------------------------------
    // kernel products: Y2 = X2 H0 + X1 H1 + X0 H2, Y3 = X2 H1 + X1 H2 + X0 H3

    reg              cmac_valid_q;
    reg [1:0]        part_q;
    reg [LOG2N-1:0]  bin_q;

    always @(posedge clk) begin
        cmac_valid_q <= cmac_issue;
        part_q       <= part;
        bin_q        <= bin;
    end

    wire [35:0] x_sel  = s0 | s1 | s2;
    wire [31:0] h2_sel = (part_q == 2'd0) ? h0 : (part_q == 2'd1) ? h1 : h2;
    wire [31:0] h3_sel = (part_q == 2'd0) ? h1 : (part_q == 2'd1) ? h2 : h3;

    filter_cmac #(.SHIFT(`FBP_CMAC_SHIFT), .TAG_WIDTH(LOG2N)) product2 (
        .clk(clk),
        .in_valid(cmac_valid_q), .in_first(part_q == 2'd0), .in_last(part_q == 2'd2), .in_tag(bin_q),
        .x_re(x_sel[35:18]), .x_im(x_sel[17:0]), .h_re(h2_sel[31:16]), .h_im(h2_sel[15:0]),
        .out_valid(cmac_out_valid), .out_tag(cmac_out_bin), .y_re(y2_re), .y_im(y2_im), .y_clamp(y2_clamp)
    );

    filter_cmac #(.SHIFT(`FBP_CMAC_SHIFT), .TAG_WIDTH(LOG2N)) product3 (
        .clk(clk),
        .in_valid(cmac_valid_q), .in_first(part_q == 2'd0), .in_last(part_q == 2'd2), .in_tag(bin_q),
        .x_re(x_sel[35:18]), .x_im(x_sel[17:0]), .h_re(h3_sel[31:16]), .h_im(h3_sel[15:0]),
        .out_valid(), .out_tag(), .y_re(y3_re), .y_im(y3_im), .y_clamp(y3_clamp)
    );

    // ------------------------------------------------------------------
    // inverse feed: Y2 then Y3, real and imaginary swapped

    reg [LOG2N-1:0]  inv_index_q;
    reg [LOG2N+1:0]  inv_step_q;
    reg              inv_run_q;

    always @(posedge clk) begin
        inv_index_q <= inv_step[LOG2N-1:0];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            inv_run_q  <= 1'b0;
            inv_step_q <= 0;
        end else begin
            inv_run_q  <= inv_run;
            inv_step_q <= inv_step;
        end

    wire [35:0] inv_in = s1 | s2;
    wire signed [17:0] inv_out_re, inv_out_im;
    wire [5:0]         inv_events;

    filter_fft #(.LOG2N(LOG2N), .UNSCALED(`FBP_INV_UNSCALED), .TWIDDLE_DIR(TWIDDLE_DIR), .FRAMES(2),
                 .FLOP_DEPTH(FLOP_DEPTH), .BLOCK_DEPTH(BLOCK_DEPTH)) inverse (
        .clk(clk),
        .in_index(inv_index_q),
        .in_run(inv_run_q),
        .in_step({1'b0, inv_step_q}),
        .events(inv_events),
        .in_re(inv_in[17:0]),
        .in_im(inv_in[35:18]),
        .out_re(inv_out_re),
        .out_im(inv_out_im),
        .table_address(inv_table_address),
        .table_entry(inv_table_entry)
    );

    // inverse writer: odd positions carry the last L samples of each block
    wire [LOG2N+1:0] inv_out_step = inv_step - INV_OUT_FIRST;
    wire [LOG2N-1:0] inv_time     = bit_reverse(inv_out_step[LOG2N-1:0]);
    reg              inv_write;
    reg [LOG2N-1:0]  out_sample;
    reg [31:0]       out_pair;

    always @(posedge clk or posedge rst)
        if (rst)
            inv_write <= 1'b0;
        else
            inv_write <= inv_run & inv_step >= INV_OUT_FIRST & inv_step < INV_LAST & inv_time[LOG2N-1];

    reg [1:0]        out_clip;

    always @(posedge clk) begin
        out_sample <= {inv_out_step[LOG2N], inv_time[LOG2N-2:0]};
        out_pair   <= {stored(inv_out_im), stored(inv_out_re)};
        out_clip   <= {stored_clip(inv_out_im), stored_clip(inv_out_re)};
    end

    reg [31:0]       out_even [0:L-1];
    reg [31:0]       out_odd  [0:L-1];
    reg [31:0]       even_q, odd_q;

    always @(posedge clk) begin
        if (inv_write & ~out_sample[0])
            out_even[out_sample[LOG2N-1:1]] <= out_pair;
        if (inv_write & out_sample[0])
            out_odd[out_sample[LOG2N-1:1]] <= out_pair;
        even_q <= out_even[send_word[LOG2N-2:0]];
        odd_q  <= out_odd[send_word[LOG2N-2:0]];
    end

    // ------------------------------------------------------------------
    // send: row a then row b, two samples per word

    reg        send_start_q, send_valid_q, send_last_q, send_row_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            send_start_q <= 1'b0;
            send_valid_q <= 1'b0;
            send_last_q  <= 1'b0;
            out_start    <= 1'b0;
            out_valid    <= 1'b0;
            out_last     <= 1'b0;
        end else begin
            send_start_q <= send_run & send_head;
            send_valid_q <= send_run & ~send_head;
            send_last_q  <= send_run & ~send_head & (send_word == W_LAST[LOG2N-1:0]);
            send_row_q   <= send_row;
            out_start    <= send_start_q;
            out_valid    <= send_valid_q;
            out_last     <= send_last_q;
        end
    end

    always @(posedge clk) begin
        out_tag  <= send_row_q ? send_tag_b : send_tag_a;
        out_data <= send_row_q ? {odd_q[15:0], even_q[15:0]} : {odd_q[31:16], even_q[31:16]};
    end

    // ------------------------------------------------------------------
    // clamp counts of a pair, from the input to the stored samples

    localparam [LOG2N:0] S_END = S;

    reg [5:0]  fwd_events_q, inv_events_q;
    reg [2:0]  kernel_events_q;
    reg [1:0]  stored_events_q;
    reg [19:0] fwd_count, kernel_count, inv_count, stored_count_a, stored_count_b;
    reg [19:0] inv_fwd, send_fwd, send_kernel, send_inv, send_stored_a, send_stored_b;
    reg [7:0]  settle;

    // Row a is the imaginary part of the inverse output.
    always @(posedge clk) begin
        fwd_events_q    <= fwd_events;
        inv_events_q    <= inv_events;
        kernel_events_q <= cmac_write ? {2'b00, y2_clamp[1]} + {2'b00, y2_clamp[0]}
                                      + {2'b00, y3_clamp[1]} + {2'b00, y3_clamp[0]} : 3'd0;
        stored_events_q <= (inv_write & {1'b0, out_sample} < S_END) ? out_clip & {1'b1, inv_b_valid} : 2'b00;
    end

    // Each count is taken once its last event is in. The forward count is
    // final long before the inverse starts, and the kernel count before the
    // send. The inverse and stored counts are taken eight cycles into the
    // send, since the last events trail the end of the inverse by a few cycles.
    always @(posedge clk) begin
        fwd_count      <= fwd_go ? 20'd0 : fwd_count + {14'd0, fwd_events_q};
        kernel_count   <= cmac_go ? 20'd0 : kernel_count + {17'd0, kernel_events_q};
        inv_count      <= inv_go ? 20'd0 : inv_count + {14'd0, inv_events_q};
        stored_count_a <= inv_go ? 20'd0 : stored_count_a + {19'd0, stored_events_q[1]};
        stored_count_b <= inv_go ? 20'd0 : stored_count_b + {19'd0, stored_events_q[0]};
        settle         <= {settle[6:0], send_go};
        if (inv_go)
            inv_fwd <= fwd_count;
        if (send_go) begin
            send_fwd    <= inv_fwd;
            send_kernel <= kernel_count;
        end
        if (settle[7]) begin
            send_inv      <= inv_count;
            send_stored_a <= stored_count_a;
            send_stored_b <= stored_count_b;
        end
    end

    wire [99:0] report_a = {send_stored_a, send_inv, send_kernel, send_fwd, send_clip_a};
    wire [99:0] report_b = {send_stored_b, 60'd0, send_clip_b};
    wire        shared   = |{send_inv, send_kernel, send_fwd};

    always @(posedge clk or posedge rst)
        if (rst)
            sat_valid <= 1'b0;
        else
            sat_valid <= send_last_q;

    always @(posedge clk) begin
        sat_row    <= send_row_q ? send_row_b : send_row_a;
        sat_counts <= send_row_q ? report_b : report_a;
        sat_flag   <= send_row_q ? shared | (|report_b) : |report_a;
    end

endmodule
