// Acquisition board: forwarded 200 MHz clock, four data lanes and a frame lane
`timescale 1ns / 1ps

// The board streams frames.hex one word per 10 ns link word, with idle
// training between frames. Frame k starts at word slot k * row_period after
// the start pulse, or 16 training words after the previous frame if that
// is later.
// The clock frequency is 200 MHz offset by +link_ppm, plus a triangular
// drift of +link_drift_ppm peak over +link_drift_us. A nonzero
// rotation_offset is added to every rotation number and the CRC is
// recomputed, so a case can be sent again as new rotations. Data lanes change a
// quarter period after each clock edge, plus i * +link_skew_ps on lane i.
module link_tx #(
    parameter CHANNELS = 48,
    parameter MAX_WORDS = 1 << 20,
    parameter FRAMES_FILE = "frames.hex"
) (
    output reg        link_clk_p,
    output reg        link_frame_p,
    output reg  [3:0] link_data_p,

    // frames first_frame .. first_frame + frame_count - 1, on a start pulse
    input             start,
    input      [31:0] first_frame,
    input      [31:0] frame_count,
    input      [31:0] row_period,
    input      [15:0] rotation_offset,
    output reg        busy,
    output reg [31:0] frames_sent,

    // faults, each keyed to a frame index (all ones for none)
    input      [31:0] crc_error_frame,
    input      [31:0] missing_frame,
    input      [31:0] repeat_frame,
    input      [31:0] unlock_frame,
    input      [31:0] unlock_words,
    input             clock_stop,

    // no new frame starts while hold is high
    input             hold
);
    localparam FRAME_WORDS = CHANNELS + 6;
    localparam [15:0] TRAINING = 16'h36C9;
    localparam MIN_IDLE = 16;

    reg [16:0] words [0:MAX_WORDS-1];
    integer    total_words;

    real ppm, drift_ppm, drift_us, skew_ps;
    real half_period;
    real now_ppm;

    initial begin
        if (!$value$plusargs("link_ppm=%f", ppm)) ppm = 0.0;
        if (!$value$plusargs("link_drift_ppm=%f", drift_ppm)) drift_ppm = 0.0;
        if (!$value$plusargs("link_drift_us=%f", drift_us)) drift_us = 200.0;
        if (!$value$plusargs("link_skew_ps=%f", skew_ps)) skew_ps = 0.0;
        $readmemh(FRAMES_FILE, words);
        total_words = 0;
    end

    // current clock offset, drifting as a triangle
    function real offset_ppm(input real t);
        real phase;
        begin
            if (drift_ppm == 0.0) begin
                offset_ppm = ppm;
            end else begin
                phase = t / (drift_us * 1000.0);
                phase = phase - $floor(phase);
                if (phase < 0.5)
                    offset_ppm = ppm - drift_ppm + 4.0 * drift_ppm * phase;
                else
                    offset_ppm = ppm + 3.0 * drift_ppm - 4.0 * drift_ppm * phase;
            end
        end
    endfunction

    // word source
    reg        in_frame;
    reg [31:0] frame_index;
    reg [31:0] word_in_frame;
    reg [31:0] slot;
    reg [31:0] next_start_slot;
    reg [31:0] frames_left;
    reg        repeating;
    reg [31:0] unlock_left;
    reg [15:0] tx_word;
    reg [3:0]  tx_frame_nibble;
    reg [16:0] source;
    reg [31:0] crc;
    real       frame_end_time;

    initial begin
        busy = 1'b0;
        frames_sent = 0;
        frame_end_time = 0.0;
        in_frame = 1'b0;
        frame_index = 0;
        word_in_frame = 0;
        slot = 0;
        next_start_slot = 0;
        frames_left = 0;
        repeating = 1'b0;
        unlock_left = 0;
    end

    always @(posedge start) begin
        busy = 1'b1;
        frame_index = first_frame;
        frames_left = frame_count;
        next_start_slot = slot + 2;
        repeating = 1'b0;
    end

    function [31:0] crc_word(input [31:0] value, input [15:0] word);
        integer b;
        reg [31:0] c;
        begin
            c = value;
            for (b = 15; b >= 0; b = b - 1)
                c = (c[31] ^ word[b]) ? (c << 1) ^ 32'h04C11DB7 : c << 1;
            crc_word = c;
        end
    endfunction

    // pick the next word; called once per link word
    task next_word;
        begin
            slot = slot + 1;
            if (!in_frame && busy && frames_left != 0 && slot >= next_start_slot) begin
                if (frame_index == missing_frame) begin
                    frame_index = frame_index + 1;
                    frames_left = frames_left - 1;
                    next_start_slot = next_start_slot + row_period;
                end
            end
            if (!in_frame && busy && frames_left == 0)
                busy = 1'b0;
            if (!in_frame && busy && hold && slot >= next_start_slot)
                next_start_slot = slot + 1;
            if (!in_frame && busy && slot >= next_start_slot) begin
                in_frame = 1'b1;
                word_in_frame = 0;
                if (frame_index == unlock_frame)
                    unlock_left = unlock_words;
            end
            if (in_frame) begin
                source = words[frame_index * FRAME_WORDS + word_in_frame];
                if (word_in_frame == 0 && !source[16]) begin
                    $display("FATAL link_tx: frame %0d does not start with a first-word mark", frame_index);
                    $finish;
                end
                tx_word = source[15:0];
                if (word_in_frame == 1)
                    tx_word = tx_word + rotation_offset;
                if (word_in_frame == 0)
                    crc = 32'hFFFFFFFF;
                else if (word_in_frame < FRAME_WORDS - 2)
                    crc = crc_word(crc, tx_word);
                else if (word_in_frame == FRAME_WORDS - 2)
                    tx_word = ~crc[31:16];
                else
                    tx_word = ~crc[15:0];
                if (frame_index == crc_error_frame && word_in_frame == 4)
                    tx_word = tx_word ^ 16'h0001;
                tx_frame_nibble = word_in_frame == 0 ? 4'b1110 : 4'b1100;
                word_in_frame = word_in_frame + 1;
                if (word_in_frame == FRAME_WORDS) begin
                    in_frame = 1'b0;
                    frame_end_time = $realtime;
                    frames_sent = frames_sent + 1;
                    if (frame_index == repeat_frame && !repeating) begin
                        repeating = 1'b1;
                    end else begin
                        repeating = 1'b0;
                        frame_index = frame_index + 1;
                        frames_left = frames_left - 1;
                    end
                    next_start_slot = next_start_slot + row_period;
                    if (next_start_slot < slot + 1 + MIN_IDLE)
                        next_start_slot = slot + 1 + MIN_IDLE;
                end
            end else begin
                tx_word = TRAINING;
                tx_frame_nibble = 4'b1100;
            end
            if (unlock_left != 0) begin
                tx_frame_nibble = slot[0] ? 4'b1010 : 4'b0101;
                unlock_left = unlock_left - 1;
            end
        end
    endtask

    // bit serializer: two bits per clock period, most significant first
    integer bit_index;
    integer lane;

    initial begin
        link_clk_p = 1'b0;
        link_frame_p = 1'b0;
        link_data_p = 4'd0;
        #1;
        forever begin
            // a stopped clock holds the word source, so the frame in flight
            // resumes after the restart and arrives broken
            while (clock_stop) begin
                link_clk_p = 1'b0;
                link_frame_p = 1'b0;
                link_data_p = 4'd0;
                #10;
            end

            next_word;
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
                now_ppm = offset_ppm($realtime);
                half_period = 2.5 / (1.0 + now_ppm * 1.0e-6);
                link_clk_p = ~link_clk_p;
                #(half_period / 2.0);

                link_frame_p = tx_frame_nibble[bit_index];
                link_data_p[0] = tx_word[bit_index];
                for (lane = 1; lane < 4; lane = lane + 1) begin
                    if (skew_ps != 0.0)
                        #(skew_ps / 1000.0);
                    link_data_p[lane] = tx_word[4 * lane + bit_index];
                end
                #(half_period / 2.0 - 3.0 * skew_ps / 1000.0);
            end
        end
    end
endmodule
