// Frame parser: link words in, crossing entries out.
//
// A frame starts at the frame lane's start nibble and is taken only if its
// START, its C samples and its END, plus a waiting event, fit in lw_free at
// that moment, so a frame is never written in part. The CRC runs over words
// 1 to C + 3 and is compared with the last two words. Events (word lock lost,
// regained, frame dropped) wait until no frame is being written and the
// crossing has room, and go out as one EVENT entry.
module link_frame #(
    parameter CHANNELS      = 768,
    parameter LW_DEPTH_LOG2 = 10
) (
    input                        clk,
    input                        rst,

    input                        locked,
    input                        lock_lost,
    input                        lock_gained,
    input      [15:0]            word,
    input      [3:0]             frame_nibble,

    output reg                   lw_valid,
    input                        lw_ready,
    output reg [35:0]            lw_data,
    input      [LW_DEPTH_LOG2:0] lw_free,

    output reg                   count_frame,
    output reg                   count_crc_error,
    output reg                   count_length_error,
    output reg                   count_dropped,
    output reg                   in_frame
);

    localparam [3:0]  FRAME_START = 4'b1110;
    localparam [15:0] SYNC        = 16'hFB5A;
    localparam        LAST_WORD   = CHANNELS + 5;
    localparam [LW_DEPTH_LOG2:0] FRAME_ENTRIES = CHANNELS + 2;

    localparam [3:0] TYPE_START = 4'd1;
    localparam [3:0] TYPE_DATA  = 4'd2;
    localparam [3:0] TYPE_END   = 4'd4;
    localparam [3:0] TYPE_EVENT = 4'd5;

    // CRC-32, 0x04C11DB7, sixteen bits at a time, most significant first
    function [31:0] crc_step;
        input [31:0] crc;
        input [15:0] data;
        integer b;
        reg [31:0] c;
        begin
            c = crc;
            for (b = 15; b >= 0; b = b - 1)
                c = (c[31] ^ data[b]) ? ((c << 1) ^ 32'h04C11DB7) : (c << 1);
            crc_step = c;
        end
    endfunction

    reg [10:0] index;          // word of the frame now on the port
    reg        writing;        // the frame is being written to the crossing
    reg        length_good;
    reg [15:0] rotation;
    reg [15:0] word_two;
    reg [31:0] crc;
    reg [15:0] crc_high;
    reg [2:0]  event_pending;  // [0] lost, [1] regained, [2] dropped

    wire start_now = locked && frame_nibble == FRAME_START;
    wire cut_short = in_frame && writing && (start_now || !locked);
    wire [LW_DEPTH_LOG2:0] needed = FRAME_ENTRIES
                                  + {{LW_DEPTH_LOG2{1'b0}}, event_pending != 3'd0}
                                  + {{LW_DEPTH_LOG2{1'b0}}, cut_short};
    wire fits = lw_free >= needed;
    wire crc_good = ~crc == {crc_high, word};

    // One write per cycle: the frame's own entry first, then an event. A
    // frame cut short by a new start or by lost lock still gets its END.
    reg        frame_write;
    reg [35:0] frame_entry;

    always @(*) begin
        frame_write = 1'b0;
        frame_entry = {TYPE_END, 32'd0};
        if (cut_short) begin
            frame_write = 1'b1;
        end else if (in_frame && writing) begin
            if (index == 11'd3) begin
                frame_write = 1'b1;
                frame_entry = {TYPE_START, rotation, word_two};
            end else if (index >= 11'd4 && index <= LAST_WORD - 2) begin
                frame_write = 1'b1;
                frame_entry = {TYPE_DATA, 16'd0, word};
            end else if (index == LAST_WORD) begin
                frame_write = 1'b1;
                frame_entry = {TYPE_END, 30'd0, length_good, crc_good};
            end
        end
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            index              <= 11'd0;
            in_frame           <= 1'b0;
            writing            <= 1'b0;
            length_good        <= 1'b0;
            rotation           <= 16'd0;
            word_two           <= 16'd0;
            crc                <= 32'hFFFFFFFF;
            crc_high           <= 16'd0;
            event_pending      <= 3'b001;
            lw_valid           <= 1'b0;
            lw_data            <= 36'd0;
            count_frame        <= 1'b0;
            count_crc_error    <= 1'b0;
            count_length_error <= 1'b0;
            count_dropped      <= 1'b0;
        end else begin
            count_frame        <= 1'b0;
            count_crc_error    <= 1'b0;
            count_length_error <= 1'b0;
            count_dropped      <= start_now && !fits;

            // receive
            if (start_now) begin
                in_frame    <= 1'b1;
                index       <= 11'd1;
                length_good <= word == SYNC;
                crc         <= 32'hFFFFFFFF;
                writing     <= fits;
            end else if (in_frame) begin
                index <= index + 11'd1;
                if (index <= LAST_WORD - 2)
                    crc <= crc_step(crc, word);
                if (index == 11'd1) rotation <= word;
                if (index == 11'd2) word_two <= word;
                if (index == LAST_WORD - 1) crc_high <= word;
                if (index == LAST_WORD || !locked) begin
                    in_frame <= 1'b0;
                    writing  <= 1'b0;
                end
            end

            // counters
            if (cut_short) begin
                count_frame        <= 1'b1;
                count_length_error <= 1'b1;
            end else if (in_frame && writing && index == LAST_WORD) begin
                count_frame        <= 1'b1;
                count_crc_error    <= !crc_good;
                count_length_error <= !length_good;
            end

            // crossing write
            lw_valid <= 1'b0;
            if (frame_write) begin
                lw_valid <= 1'b1;
                lw_data  <= frame_entry;
            end else if (event_pending != 3'd0 && lw_ready) begin
                lw_valid      <= 1'b1;
                lw_data       <= {TYPE_EVENT, 29'd0, event_pending};
                event_pending <= 3'd0;
            end

            // A refused frame write means that the crossing closed, so the
            // frame stops there and no tail of it follows the reopen. A
            // refused event is kept.
            if (lw_valid && !lw_ready) begin
                if (lw_data[35:32] == TYPE_EVENT)
                    event_pending <= event_pending | lw_data[2:0];
                else if (!start_now)
                    writing <= 1'b0;
            end

            if (lock_lost)          event_pending[0] <= 1'b1;
            if (lock_gained)        event_pending[1] <= 1'b1;
            if (start_now && !fits) event_pending[2] <= 1'b1;
        end

endmodule
