// Front end: link words in, offset and gain correction, row pairing
//
// Each frame header goes to the sequencer, and a kept row is corrected and
// either held in a row buffer as row a or streamed to the filter beside the
// held row a as row b. A row a that has no partner of its own rotation
// (a dropped rotation, a link event or a closed link crossing) is sent alone
// from the buffer. Two buffers alternate, so a lone row can be sent while the
// next row a is written.

`default_nettype none

module front_top #(
    parameter DET_ROWS = 16,
    parameter CHANNELS = 768,
    parameter VIEWS    = 720,
    parameter FANBEAM  = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        lw_valid,
    output wire        lw_ready,
    input  wire [35:0] lw_data,
    input  wire        lw_open,

    output reg         hdr_valid,
    input  wire        hdr_ready,
    output reg  [31:0] hdr_data,
    input  wire        hdr_accept,
    input  wire [31:0] hdr_tag,
    output reg         row_end_valid,
    output reg  [1:0]  row_end_status,
    output reg         event_valid,
    output reg  [2:0]  event_data,

    output reg         flt_start,
    output reg  [31:0] flt_tag_a,
    output reg  [31:0] flt_tag_b,
    output reg         flt_b_valid,
    output reg         flt_valid,
    output reg  [15:0] flt_a,
    output reg  [15:0] flt_b,
    input  wire        flt_ready,

    // detector rows of the pair, and samples that the correction clamped
    output reg  [3:0]  flt_row_a,
    output reg  [3:0]  flt_row_b,
    output reg         flt_clip_a,
    output reg         flt_clip_b,

    input  wire        tbl_we,
    input  wire [13:0] tbl_addr,
    input  wire [31:0] tbl_data,

    // fan-beam mode: corrected fan rows out, rebinned rows in
    input  wire        fan_mode,
    output wire        fan_row_valid,
    input  wire        fan_row_ready,
    output wire [31:0] fan_row_position,
    output wire [3:0]  fan_row_det,
    output wire        fan_row_last,
    output wire        fan_sample_valid,
    output wire [15:0] fan_sample,

    input  wire        rb_valid,
    output wire        rb_ready,
    input  wire [15:0] rb_sample,
    input  wire        rb_first,
    input  wire        rb_last,
    input  wire        rb_clip,
    input  wire [9:0]  rb_view,
    input  wire [3:0]  rb_det,
    input  wire [15:0] rb_rotation,
    output reg         par_valid,
    input  wire        par_ready,
    output reg  [31:0] par_data,
    input  wire        par_accept,
    input  wire [31:0] par_tag,
    input  wire [3:0]  slot_bad,

    // clamps of each fan row and each kept rebinned row
    output reg         fan_clamp_valid,
    output reg  [10:0] fan_clamp_count,
    output reg         rebin_clamp_valid,
    output reg  [1:0]  rebin_clamp_slot,
    output reg  [3:0]  rebin_clamp_row,
    output reg  [10:0] rebin_clamp_count
);

    function integer clog2;
        input integer value;
        integer v;
        begin
            clog2 = 0;
            for (v = value - 1; v > 0; v = v >> 1)
                clog2 = clog2 + 1;
        end
    endfunction

    localparam TABLE_SIZE = DET_ROWS * CHANNELS;
    localparam CH_W       = clog2(CHANNELS);

    localparam [3:0] T_START = 4'd1, T_DATA = 4'd2, T_END = 4'd4, T_EVENT = 4'd5;
    localparam [2:0] F_IDLE = 3'd0, F_HDR = 3'd1, F_PLACE = 3'd2, F_ROW = 3'd3, F_PAD = 3'd4;
    localparam [1:0] M_SKIP = 2'd0, M_A = 2'd1, M_B = 2'd2, M_FAN = 2'd3;
    localparam [1:0] P_IDLE = 2'd0, P_HDR = 2'd1, P_PLACE = 2'd2, P_ROW = 2'd3;

    // In fan-beam mode the link rows only go through the correction to the
    // fan-row writer, and the rebinned rows take their place in the pairing.
    wire fan = FANBEAM != 0 && fan_mode;
    localparam integer FAN_LAST_N = 2 * VIEWS - 1;
    localparam integer LAST_DET_N = DET_ROWS - 1;
    localparam [10:0]  FAN_LAST   = FAN_LAST_N[10:0];
    localparam [3:0]   LAST_DET   = LAST_DET_N[3:0];

    wire [3:0] word_type = lw_data[35:32];

    reg [2:0]  fstate;
    reg [1:0]  mode;
    reg [31:0] tag;
    reg [3:0]  tag_row;
    reg [13:0] base;
    reg [10:0] channel;
    reg        too_long;
    reg        row_bank;

    reg        a_valid;
    reg        a_bank;
    reg [31:0] a_tag;
    reg [3:0]  a_row;

    // sender of lone rows
    localparam [1:0] S_IDLE = 2'd0, S_WAIT = 2'd1, S_RUN = 2'd2;
    reg [1:0]  sstate;
    reg        s_bank;
    reg [31:0] s_tag;
    reg [3:0]  s_row;
    reg [10:0] s_channel;
    reg        s_issue;
    reg        s_issue_q, s_issue_tail;

    // The filter takes a start only once the last sample before it is in and
    // its ready has fallen, two cycles after the sender's last issue, so the
    // sender counts as busy until then.
    wire sender_tail = s_issue_q | s_issue_tail;
    wire sender_idle = sstate == S_IDLE & ~sender_tail;

    // pairing of rebinned rows
    reg [1:0]  pstate;
    reg [1:0]  pmode;
    reg        p_accept;
    reg [31:0] p_tag;
    reg [3:0]  p_row;
    reg [10:0] pair_channel;
    reg        pb_valid;
    reg [15:0] pb_sample;
    wire       pair_take = fan & rb_valid & pstate == P_ROW;

    // correction pipeline
    reg        p1_valid, p2_valid, p3_valid, p4_valid, p5_valid;
    reg [1:0]  p1_mode, p2_mode, p3_mode, p4_mode, p5_mode;
    reg        p1_bank, p2_bank, p3_bank, p4_bank, p5_bank;
    reg [CH_W-1:0] p1_channel, p2_channel, p3_channel, p4_channel, p5_channel;
    reg        p1_pad, p2_pad, p3_pad, p4_pad;
    reg [15:0] p1_raw, p2_raw;
    // A row b is in the pipeline. The decisions take the flag one cycle late:
    // the flag only rises when a row b starts in F_PLACE, which needs the
    // sender idle, and in the cycle after that neither lone_pending nor
    // flush_go can be set (fstate is F_ROW), so the sender cannot start on the
    // stale low value. The late fall also covers the filter's input register,
    // because the filter drops its ready only in the cycle after the last
    // sample. The check below stops a simulation if the sender ever issues
    // beside a row b.
    wire       b_busy_now = (fstate == F_ROW | fstate == F_PAD) & mode == M_B
                          | p1_valid & p1_mode == M_B | p2_valid & p2_mode == M_B
                          | p3_valid & p3_mode == M_B | p4_valid & p4_mode == M_B
                          | p5_valid & p5_mode == M_B
                          | fan & (pstate == P_ROW & pmode == M_B | pb_valid);
    reg        b_busy;
    always @(posedge clk or posedge rst)
        if (rst)
            b_busy <= 1'b0;
        else
            b_busy <= b_busy_now;

    // ------------------------------------------------------------------
    // link words

    wire in_row      = fstate == F_ROW;
    wire row_cut     = in_row & (~lw_open | lw_valid & ~(word_type == T_DATA | word_type == T_END));
    assign lw_ready  = fstate == F_IDLE | in_row & lw_open & (word_type == T_DATA | word_type == T_END);
    wire take        = lw_valid & lw_ready;
    wire take_sample = in_row & take & word_type == T_DATA & channel < CHANNELS;
    wire pad_sample  = fstate == F_PAD;

    reg        accept_q;
    reg [31:0] hdr_tag_q;
    reg [3:0]  hdr_row_q;
    reg        hdr_last_q;
    wire a_partner   = a_valid & hdr_tag_q[28:24] == a_tag[28:24];
    wire lone_event  = ~fan & fstate == F_IDLE & a_valid
                     & (~lw_open | take & word_type == T_EVENT & (lw_data[0] | lw_data[2]));

    wire p_partner   = a_valid & p_tag[28:24] == a_tag[28:24];

    reg  flush_go;
    reg  lone_pending;
    always @(*) begin
        flush_go = 1'b0;
        if (~fan & fstate == F_PLACE & ~lone_pending & sender_idle & a_valid & (~accept_q | ~a_partner))
            flush_go = 1'b1;
        if (fan & pstate == P_PLACE & ~lone_pending & sender_idle & a_valid & (~p_accept | ~p_partner))
            flush_go = 1'b1;
    end

    assign fan_row_valid    = fan & fstate == F_PLACE & accept_q;
    assign fan_row_position = hdr_tag_q;
    assign fan_row_det      = hdr_row_q;
    assign fan_row_last     = hdr_last_q;
    assign rb_ready         = fan & (pstate == P_ROW | pstate == P_IDLE & ~rb_first);

    wire s_start = sstate == S_WAIT & flt_ready & ~b_busy;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fstate <= F_IDLE;
            hdr_valid <= 1'b0;
            row_end_valid <= 1'b0;
            event_valid <= 1'b0;
            a_valid <= 1'b0;
            a_bank <= 1'b0;
            lone_pending <= 1'b0;
            flt_start <= 1'b0;
            pstate <= P_IDLE;
            par_valid <= 1'b0;
        end else begin
            row_end_valid <= 1'b0;
            event_valid <= 1'b0;
            flt_start <= 1'b0;

            if (s_start) begin
                flt_start <= 1'b1;
                flt_tag_a <= s_tag;
                flt_tag_b <= 32'd0;
                flt_row_a <= s_row;
                flt_row_b <= 4'd0;
                flt_b_valid <= 1'b0;
            end

            // a lone row a waits here for the sender
            if (lone_pending & sender_idle & ~b_busy) begin
                lone_pending <= 1'b0;
                a_valid <= 1'b0;
            end

            case (fstate)
                F_IDLE:
                    if (lone_event & ~lone_pending) begin
                        lone_pending <= 1'b1;
                        if (take) begin
                            event_valid <= 1'b1;
                            event_data <= lw_data[2:0];
                        end
                    end else if (take) begin
                        if (word_type == T_START) begin
                            hdr_valid <= 1'b1;
                            hdr_data <= lw_data[31:0];
                            base <= lw_data[14:11] * CHANNELS;
                            fstate <= F_HDR;
                        end else if (word_type == T_EVENT) begin
                            event_valid <= 1'b1;
                            event_data <= lw_data[2:0];
                        end
                    end
                F_HDR:
                    if (hdr_ready) begin
                        hdr_valid <= 1'b0;
                        accept_q <= hdr_accept;
                        hdr_tag_q <= hdr_tag;
                        hdr_row_q <= hdr_data[14:11];
                        hdr_last_q <= fan && hdr_data[10:0] == FAN_LAST && hdr_data[14:11] == LAST_DET;
                        fstate <= F_PLACE;
                    end
                F_PLACE: begin
                    channel <= 0;
                    too_long <= 1'b0;
                    tag <= hdr_tag_q;
                    tag_row <= hdr_row_q;
                    if (fan) begin
                        if (~accept_q) begin
                            mode <= M_SKIP;
                            fstate <= F_ROW;
                        end else if (fan_row_ready) begin
                            mode <= M_FAN;
                            fstate <= F_ROW;
                        end
                    end else if (lone_pending) begin
                        // wait for the sender to take the lone row
                    end else if (~accept_q) begin
                        if (~a_valid | flush_go) begin
                            if (flush_go)
                                a_valid <= 1'b0;
                            mode <= M_SKIP;
                            fstate <= F_ROW;
                        end
                    end else if (a_partner) begin
                        if (sender_idle & ~b_busy & flt_ready) begin
                            flt_start <= 1'b1;
                            flt_tag_a <= a_tag;
                            flt_tag_b <= hdr_tag_q;
                            flt_row_a <= a_row;
                            flt_row_b <= hdr_row_q;
                            flt_b_valid <= 1'b1;
                            a_valid <= 1'b0;
                            row_bank <= a_bank;
                            mode <= M_B;
                            fstate <= F_ROW;
                        end
                    end else if (~a_valid | flush_go) begin
                        if (flush_go)
                            a_valid <= 1'b0;
                        row_bank <= ~a_bank;
                        mode <= M_A;
                        fstate <= F_ROW;
                    end
                end
                F_ROW:
                    if (row_cut) begin
                        // a closed crossing or a word that starts something new
                        if (mode != M_SKIP) begin
                            row_end_valid <= 1'b1;
                            row_end_status <= 2'b00;
                        end
                        if (mode == M_A) begin
                            a_valid <= 1'b1;
                            a_bank <= row_bank;
                            a_tag <= tag;
                            a_row <= tag_row;
                        end
                        fstate <= (mode == M_B | fan & mode == M_FAN) & channel != CHANNELS ? F_PAD : F_IDLE;
                    end else if (take) begin
                        if (word_type == T_DATA) begin
                            if (channel == CHANNELS)
                                too_long <= 1'b1;
                            else
                                channel <= channel + 1'b1;
                        end else begin
                            if (mode != M_SKIP) begin
                                row_end_valid <= 1'b1;
                                row_end_status <= {lw_data[1] & ~too_long & channel == CHANNELS, lw_data[0]};
                            end
                            if (mode == M_A) begin
                                a_valid <= 1'b1;
                                a_bank <= row_bank;
                                a_tag <= tag;
                            a_row <= tag_row;
                            end
                            fstate <= (mode == M_B | fan & mode == M_FAN) & channel != CHANNELS ? F_PAD : F_IDLE;
                        end
                    end
                F_PAD: begin
                    channel <= channel + 1'b1;
                    if (channel == CHANNELS - 1)
                        fstate <= F_IDLE;
                end
                default:
                    fstate <= F_IDLE;
            endcase

            // A held row a whose rotation was dropped is sent alone at once,
            // because the rebinning unit may have no more rows of that slot.
            if (fan & a_valid & ~lone_pending & pstate == P_IDLE & slot_bad[a_tag[25:24]])
                lone_pending <= 1'b1;

            if (fan)
                case (pstate)
                    P_IDLE:
                        if (rb_valid & rb_first) begin
                            par_valid <= 1'b1;
                            par_data <= {rb_rotation, 1'b0, rb_det, 1'b0, rb_view};
                            pstate <= P_HDR;
                        end
                    P_HDR:
                        if (par_ready) begin
                            par_valid <= 1'b0;
                            p_accept <= par_accept;
                            p_tag <= par_tag;
                            p_row <= par_data[14:11];
                            pstate <= P_PLACE;
                        end
                    P_PLACE: begin
                        pair_channel <= 0;
                        if (lone_pending) begin
                            // wait for the sender to take the lone row
                        end else if (~p_accept) begin
                            if (~a_valid | flush_go) begin
                                if (flush_go)
                                    a_valid <= 1'b0;
                                pmode <= M_SKIP;
                                pstate <= P_ROW;
                            end
                        end else if (p_partner) begin
                            if (sender_idle & ~b_busy & flt_ready) begin
                                flt_start <= 1'b1;
                                flt_tag_a <= a_tag;
                                flt_tag_b <= p_tag;
                                flt_row_a <= a_row;
                                flt_row_b <= p_row;
                                flt_b_valid <= 1'b1;
                                a_valid <= 1'b0;
                                row_bank <= a_bank;
                                pmode <= M_B;
                                pstate <= P_ROW;
                            end
                        end else if (~a_valid | flush_go) begin
                            if (flush_go)
                                a_valid <= 1'b0;
                            row_bank <= ~a_bank;
                            pmode <= M_A;
                            pstate <= P_ROW;
                        end
                    end
                    P_ROW:
                        if (rb_valid) begin
                            pair_channel <= pair_channel + 1'b1;
                            if (rb_last) begin
                                if (pmode == M_A) begin
                                    a_valid <= 1'b1;
                                    a_bank <= row_bank;
                                    a_tag <= p_tag;
                                    a_row <= p_row;
                                end
                                pstate <= P_IDLE;
                            end
                        end
                    default:
                        pstate <= P_IDLE;
                endcase
        end
    end

    // ------------------------------------------------------------------
    // sender of lone rows

    always @(*)
        s_issue = sstate == S_RUN & flt_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sstate <= S_IDLE;
            s_issue_q <= 1'b0;
            s_issue_tail <= 1'b0;
        end else begin
            s_issue_q <= s_issue;
            s_issue_tail <= s_issue_q;
            case (sstate)
                S_IDLE:
                    if (flush_go | lone_pending & ~b_busy & ~sender_tail) begin
                        s_bank <= a_bank;
                        s_tag <= a_tag;
                        s_row <= a_row;
                        sstate <= S_WAIT;
                    end
                S_WAIT:
                    if (flt_ready & ~b_busy) begin
                        s_channel <= 0;
                        sstate <= S_RUN;
                    end
                S_RUN:
                    if (s_issue) begin
                        s_channel <= s_channel + 1'b1;
                        if (s_channel == CHANNELS - 1)
                            sstate <= S_IDLE;
                    end
                default:
                    sstate <= S_IDLE;
            endcase
        end

    // ------------------------------------------------------------------
    // correction table and row buffers

    reg [31:0] table_mem [0:TABLE_SIZE-1];
    reg [31:0] table_word;
    wire [13:0] table_read = base + (in_row ? {3'd0, channel} : 14'd0);

    always @(posedge clk) begin
        if (tbl_we & tbl_addr < TABLE_SIZE)
            table_mem[tbl_addr] <= tbl_data;
        table_word <= table_mem[table_read];
    end

    // bit 16 marks a clamped sample
    reg [16:0] buffer [0:(2 << CH_W)-1];
    reg [16:0] buffer_word;
    wire [CH_W:0] buffer_read = sstate == S_RUN ? {s_bank, s_channel[CH_W-1:0]}
                              : fan ? {row_bank, pair_channel[CH_W-1:0]}
                                    : {p4_bank, p4_channel};
    wire [CH_W:0] buffer_write = fan ? {row_bank, pair_channel[CH_W-1:0]} : {p5_bank, p5_channel};
    reg  signed [15:0] corrected;
    reg                corrected_clip;
    wire        buffer_we   = fan ? pair_take & pmode == M_A : p5_valid & p5_mode == M_A;
    // Rebinning clamps are counted apart, so they never reach the filter's
    // correction count.
    wire [16:0] buffer_data = fan ? {1'b0, rb_sample} : {corrected_clip, corrected};

    always @(posedge clk) begin
        if (buffer_we)
            buffer[buffer_write] <= buffer_data;
        buffer_word <= buffer[buffer_read];
    end

    // row b of a rebinned pair, one cycle behind its take like the buffer word
    always @(posedge clk or posedge rst)
        if (rst)
            pb_valid <= 1'b0;
        else
            pb_valid <= pair_take & pmode == M_B;

    always @(posedge clk)
        pb_sample <= rb_sample;

    // clamp counts by row
    reg  [10:0] fan_clamps, rebin_clamps;
    wire [10:0] fan_clamps_next   = (p5_channel == 0 ? 11'd0 : fan_clamps) + {10'd0, corrected_clip};
    wire [10:0] rebin_clamps_next = (pair_channel == 0 ? 11'd0 : rebin_clamps) + {10'd0, rb_clip};
    wire        fan_sample_now    = fan & p5_valid & p5_mode == M_FAN;

    always @(posedge clk or posedge rst)
        if (rst) begin
            fan_clamp_valid <= 1'b0;
            rebin_clamp_valid <= 1'b0;
        end else begin
            fan_clamp_valid <= fan_sample_now & p5_channel == CHANNELS - 1;
            rebin_clamp_valid <= pair_take & rb_last & p_accept;
        end

    always @(posedge clk) begin
        if (fan_sample_now)
            fan_clamps <= fan_clamps_next;
        if (pair_take)
            rebin_clamps <= rebin_clamps_next;
        fan_clamp_count <= fan_clamps_next;
        rebin_clamp_count <= rebin_clamps_next;
        rebin_clamp_slot <= p_tag[25:24];
        rebin_clamp_row <= p_row;
    end

    assign fan_sample_valid = FANBEAM != 0 && p5_valid & p5_mode == M_FAN;
    assign fan_sample       = corrected;

    // ------------------------------------------------------------------
    // correction: p = sat16(round((r - o) g, 14))

    reg  signed [16:0] difference;
    reg         [15:0] gain;
    reg         [31:0] table_q;
    reg  signed [33:0] product;

    wire signed [33:0] rounded = (product + 34'sd8192) >>> 14;

    always @(posedge clk or posedge rst)
        if (rst) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
            p5_valid <= 1'b0;
        end else begin
            p1_valid <= (take_sample & mode != M_SKIP) | pad_sample;
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            p4_valid <= p3_valid;
            p5_valid <= p4_valid;
        end

    always @(posedge clk) begin
        p1_mode <= mode;
        p1_bank <= row_bank;
        p1_channel <= channel[CH_W-1:0];
        p1_pad <= pad_sample;
        p1_raw <= lw_data[15:0];

        // the table word is registered once more, the block RAM output being slow
        p2_mode <= p1_mode;
        p2_bank <= p1_bank;
        p2_channel <= p1_channel;
        p2_pad <= p1_pad;
        p2_raw <= p1_raw;
        table_q <= table_word;

        p3_mode <= p2_mode;
        p3_bank <= p2_bank;
        p3_channel <= p2_channel;
        p3_pad <= p2_pad;
        difference <= $signed({1'b0, p2_raw}) - $signed({1'b0, table_q[31:16]});
        gain <= table_q[15:0];

        p4_mode <= p3_mode;
        p4_bank <= p3_bank;
        p4_channel <= p3_channel;
        p4_pad <= p3_pad;
        product <= difference * $signed({1'b0, gain});

        p5_mode <= p4_mode;
        p5_bank <= p4_bank;
        p5_channel <= p4_channel;
        if (p4_pad)
            corrected <= 16'sd0;
        else if (rounded > 34'sd32767)
            corrected <= 16'sd32767;
        else if (rounded < -34'sd32768)
            corrected <= -16'sd32768;
        else
            corrected <= rounded[15:0];
        corrected_clip <= ~p4_pad & (rounded > 34'sd32767 | rounded < -34'sd32768);
    end

    // ------------------------------------------------------------------
    // filter input: row b from the pipeline beside row a from the buffer,
    // or a lone row a from the sender

    always @(posedge clk or posedge rst)
        if (rst) begin
            flt_valid <= 1'b0;
        end else begin
            flt_valid <= s_issue_q | p5_valid & p5_mode == M_B | fan & pb_valid;
            flt_a <= buffer_word[15:0];
            flt_b <= s_issue_q ? 16'd0 : fan ? pb_sample : corrected;
            flt_clip_a <= buffer_word[16];
            flt_clip_b <= ~s_issue_q & ~fan & corrected_clip;
        end

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    always @(posedge clk)
        if (!rst && (s_start | sstate == S_RUN) && b_busy_now) begin
            $display("FRONT ERROR: lone row sent while a row b is in the pipeline");
            $finish;
        end
    // verilator lint_on SYNCASYNCNET
`endif

endmodule

`default_nettype wire
