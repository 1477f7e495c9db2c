// Fan-row writer of the fan-beam upgrade
//
// Each corrected fan row is packed two samples a word and sent to the memory
// side as one burst per channel tile, addressed by the ring layout, and an
// END with a tag. A row is taken only when the crossing has room for all of
// it, so the correction pipeline never waits. The rows in flight are kept in
// order, and their write reports move fan_written (every view below it has
// all its rows in SDRAM) and fan_writing (the newest view with a row taken).
// The report of a rotation's last row gives last_view_written. Setting
// fan-beam mode restarts the positions at zero, as a reset does.

`default_nettype none

module fan_writer #(
    parameter DET_ROWS       = 16,
    parameter CHANNELS       = 768,
    parameter RING_VIEWS     = 384,
    parameter RING_BASE_PAGE = 27856
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        fan_mode,

    input  wire        row_valid,
    output reg         row_ready,
    input  wire [31:0] row_position,
    input  wire [3:0]  row_det,
    input  wire        row_last,

    input  wire        sample_valid,
    input  wire [15:0] sample,

    output reg         fan_valid,
    input  wire        fan_ready,
    output reg  [35:0] fan_data,
    input  wire [9:0]  fan_free,
    input  wire        fan_open,

    input  wire        rep_valid,
    input  wire [7:0]  rep_tag,
    input  wire        rep_open,

    output reg  [31:0] fan_written,
    output reg  [31:0] fan_writing,
    output reg         last_view_written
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

    localparam WORDS       = CHANNELS / 2;
    localparam TILES       = (CHANNELS + 127) / 128;
    localparam TILE_PAGES  = RING_VIEWS / 8;
    localparam ROW_ENTRIES = TILES + WORDS + 1;
    localparam SLOT_W      = clog2(RING_VIEWS);
    localparam WORD_W      = clog2(WORDS);
    localparam integer LAST_DET_N = DET_ROWS - 1;
    localparam [3:0]   LAST_DET   = LAST_DET_N[3:0];
    localparam [SLOT_W+1:0] RING_WIDE = RING_VIEWS;
    localparam [14:0]  BASE_PAGE  = RING_BASE_PAGE;
    localparam [14:0]  STEP_PAGES = TILE_PAGES;
    localparam [14:0]  DET_PAGES  = TILES * TILE_PAGES;

    localparam [3:0] T_START = 4'd1, T_DATA = 4'd2, T_LAST = 4'd3, T_END = 4'd4;
    localparam [2:0] W_IDLE = 3'd0, W_DIV = 3'd1, W_PAGE = 3'd2, W_ACK = 3'd3, W_ROW = 3'd4, W_END = 3'd5;

    // pages from the ring base to a detector row, from constants so that no
    // multiplier is used
    function [14:0] det_offset;
        input [3:0] row;
        integer bit_index;
        begin
            det_offset = 15'd0;
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
                if (row[bit_index])
                    det_offset = det_offset + (DET_PAGES << bit_index);
        end
    endfunction

    // ------------------------------------------------------------------
    // room for a whole row, and the memory side's open flags

    // The compare is one cycle old and a word passes the start gate's
    // register before the free count sees it, so three entries more than a
    // row are asked for, as for filtered rows.
    reg room_q, open_q, open_fall;
    wire open_now = fan_open & rep_open;

    always @(posedge clk or posedge rst)
        if (rst) begin
            room_q <= 1'b0;
            open_q <= 1'b0;
            open_fall <= 1'b0;
        end else begin
            room_q <= fan_free >= ROW_ENTRIES + 3;
            open_q <= open_now;
            open_fall <= open_q & ~open_now;
        end

    // mode set
    reg mode_q;
    always @(posedge clk or posedge rst)
        if (rst)
            mode_q <= 1'b0;
        else
            mode_q <= fan_mode;
    wire mode_rise = fan_mode & ~mode_q;

    // ------------------------------------------------------------------
    // rows in flight, oldest first

    reg [31:0] list_position [0:7];
    reg        list_last [0:7];
    reg [4:0]  list_write, list_read;
    reg [2:0]  epoch;
    wire [4:0] list_count = list_write - list_read;
    wire       list_full  = list_count[3];
    wire       list_empty = list_count == 5'd0;

    reg        rep_q;
    reg [7:0]  rep_tag_q;
    always @(posedge clk or posedge rst)
        if (rst)
            rep_q <= 1'b0;
        else
            rep_q <= rep_valid;
    always @(posedge clk)
        rep_tag_q <= rep_tag;

    // a report of an older epoch was in flight when the memory side closed
    wire rep_pop = rep_q & ~list_empty & rep_tag_q == {epoch, list_read};

    // ------------------------------------------------------------------
    // row state

    reg [2:0]        wstate;
    reg [31:0]       position;
    reg [3:0]        det;
    reg              last;
    reg [31:0]       slot_position;
    reg [SLOT_W:0]   slot;
    reg              slot_known;
    reg [31:0]       shift;
    reg [4:0]        bit_count;
    reg [14:0]       page;
    reg [WORD_W:0]   word;
    reg              odd;
    reg [15:0]       even_sample;
    reg              lost;
    reg [31:0]       open_position;
    reg              open_full;

    wire [SLOT_W+1:0] remainder_shift = {slot, shift[31]};
    wire              tile_first = word[5:0] == 6'd0;
    wire              word_last  = word == WORDS - 1;
    wire              tile_last  = word[5:0] == 6'd63 | word_last;
    wire              take       = wstate == W_IDLE & row_valid & room_q & ~list_full;
    wire              push       = wstate == W_END & ~lost & ~open_fall;
    wire [2:0]        head_index = list_read[2:0] + {2'd0, rep_pop};
    wire              list_left  = list_count != {4'd0, rep_pop};

    always @(posedge clk or posedge rst)
        if (rst) begin
            wstate <= W_IDLE;
            row_ready <= 1'b0;
            fan_valid <= 1'b0;
            slot_known <= 1'b0;
            list_write <= 5'd0;
            list_read <= 5'd0;
            epoch <= 3'd0;
            open_position <= 32'd0;
            open_full <= 1'b0;
            fan_written <= 32'd0;
            fan_writing <= 32'd0;
            last_view_written <= 1'b0;
        end else begin
            last_view_written <= rep_pop & list_last[list_read[2:0]];

            row_ready <= 1'b0;
            fan_valid <= 1'b0;

            case (wstate)
                W_IDLE:
                    if (take) begin
                        position <= row_position;
                        det <= row_det;
                        last <= row_last;
                        open_position <= row_position;
                        open_full <= row_det == LAST_DET;
                        fan_writing <= row_position;
                        lost <= ~open_now;
                        shift <= row_position;
                        bit_count <= 5'd31;
                        if (slot_known & slot_position == row_position)
                            wstate <= W_PAGE;
                        else begin
                            slot <= 0;
                            wstate <= W_DIV;
                        end
                    end

                // ring slot of the view, one quotient bit a cycle
                W_DIV: begin
                    if (remainder_shift >= RING_WIDE)
                        slot <= remainder_shift[SLOT_W:0] - RING_WIDE[SLOT_W:0];
                    else
                        slot <= remainder_shift[SLOT_W:0];
                    shift <= {shift[30:0], 1'b0};
                    bit_count <= bit_count - 1'b1;
                    if (bit_count == 0) begin
                        slot_known <= 1'b1;
                        slot_position <= position;
                        wstate <= W_PAGE;
                    end
                end

                W_PAGE: begin
                    page <= BASE_PAGE + det_offset(det) + {{(18 - SLOT_W){1'b0}}, slot[SLOT_W-1:3]};
                    word <= 0;
                    odd <= 1'b0;
                    wstate <= W_ACK;
                end

                W_ACK: begin
                    row_ready <= 1'b1;
                    wstate <= W_ROW;
                end

                W_ROW:
                    if (sample_valid) begin
                        odd <= ~odd;
                        if (~odd) begin
                            even_sample <= sample;
                            if (tile_first) begin
                                fan_valid <= ~lost;
                                fan_data <= {T_START, 7'd0, word == 0, slot[2:0], 6'd0, page};
                            end
                        end else begin
                            fan_valid <= ~lost;
                            fan_data <= {tile_last ? T_LAST : T_DATA, sample, even_sample};
                            word <= word + 1'b1;
                            if (word[5:0] == 6'd63)
                                page <= page + STEP_PAGES;
                            if (word_last)
                                wstate <= W_END;
                        end
                    end

                W_END: begin
                    fan_valid <= ~lost;
                    fan_data <= {T_END, 24'd0, epoch, list_write};
                    wstate <= W_IDLE;
                end

                default:
                    wstate <= W_IDLE;
            endcase

            if (~open_now)
                lost <= 1'b1;

            // a closing memory side loses every row in flight
            if (open_fall | mode_rise) begin
                epoch <= epoch + 1'b1;
                list_read <= list_write;
            end else begin
                if (push)
                    list_write <= list_write + 1'b1;
                if (rep_pop)
                    list_read <= list_read + 1'b1;
            end

            // A view is whole once its last row is reported, or once a row
            // of a later view is taken, because rows arrive in view order and
            // a missing row drops its rotation anyway.
            if (list_left)
                fan_written <= list_position[head_index];
            else if (wstate != W_IDLE)
                fan_written <= open_position;
            else
                fan_written <= open_full ? open_position + 1'b1 : open_position;

            // The rebinning unit compares its bases, which restart at zero,
            // with these positions, so the last run's must not survive.
            if (mode_rise) begin
                open_position <= 32'd0;
                open_full <= 1'b0;
                fan_writing <= 32'd0;
                fan_written <= 32'd0;
                slot_known <= 1'b0;
            end
        end

    always @(posedge clk)
        if (push) begin
            list_position[list_write[2:0]] <= position;
            list_last[list_write[2:0]] <= last;
        end

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    always @(posedge clk)
        if (!rst && fan_valid && !fan_ready && fan_open) begin
            $display("FAN ERROR: fan row entry refused while the crossing is open");
            $finish;
        end
    // verilator lint_on SYNCASYNCNET
`endif

    wire unused_bits = &{1'b0, list_write[4:3], list_read[4:3]};

endmodule

`default_nettype wire
