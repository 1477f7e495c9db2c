// Acquisition board model for the link testbench
`timescale 1ps / 1ps

// Frames are queued by serial number and sent back to back after at least
// MIN_IDLE training words. Frame s carries rotation s, word 2 {s[0], ~s[14:0]}
// and samples sample_value(s, c). The clock runs at 200 MHz with an offset of
// ppm plus a triangular drift of drift_ppm peak, without jitter, and each lane
// is delayed by its own skew.
module link_source #(
    parameter        CHANNELS = 48,
    parameter [15:0] TRAINING = 16'h36C9,
    parameter        MIN_IDLE = 16
) (
    output reg       link_clk_p,
    output reg       link_frame_p,
    output reg [3:0] link_data_p
);

    localparam [15:0] SYNC = 16'hFB5A;

    real    ppm = 0.0;
    real    drift_ppm = 0.0;
    real    drift_period_us = 100.0;
    integer skew_ps [0:4];
    reg     stopped = 1'b0;
    integer unlock_words = 0;

    // queue of serials, with the faults to apply
    integer queue [0:4095];
    integer queue_head = 0;
    integer queue_tail = 0;
    reg     bad_crc [0:65535];
    integer cut_after [0:65535];   // words sent before a frame is cut, 0 for whole
    time    sent_time [0:65535];
    integer frames_sent = 0;
    integer i;

    initial begin
        for (i = 0; i < 5; i = i + 1) skew_ps[i] = 0;
        for (i = 0; i < 65536; i = i + 1) begin
            bad_crc[i] = 1'b0;
            cut_after[i] = 0;
            sent_time[i] = 0;
        end
    end

    function [15:0] sample_value;
        input integer serial;
        input integer channel;
        begin
            sample_value = serial * 40503 + channel * 9973 + 12345;
        end
    endfunction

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

    task queue_frame;
        input integer serial;
        begin
            queue[queue_tail % 4096] = serial;
            queue_tail = queue_tail + 1;
        end
    endtask

    function queue_empty;
        input integer unused;
        begin
            queue_empty = queue_head == queue_tail;
        end
    endfunction

    // word source, one call per link word
    integer    serial = -1;
    integer    word_index = 0;
    integer    idle_count = 0;
    reg [31:0] crc;
    reg [15:0] tx_word;
    reg [3:0]  tx_frame;
    integer    slot = 0;

    task next_word;
        reg [15:0] value;
        begin
            slot = slot + 1;
            if (serial < 0 && queue_head != queue_tail && idle_count >= MIN_IDLE) begin
                serial = queue[queue_head % 4096];
                queue_head = queue_head + 1;
                word_index = 0;
                sent_time[serial % 65536] = $time;
            end
            if (serial >= 0) begin
                if (word_index == 0)
                    value = SYNC;
                else if (word_index == 1)
                    value = serial[15:0];
                else if (word_index == 2)
                    value = {serial[0], ~serial[14:0]};
                else if (word_index == 3)
                    value = 16'd0;
                else if (word_index < CHANNELS + 4)
                    value = sample_value(serial, word_index - 4);
                else if (word_index == CHANNELS + 4)
                    value = ~crc[31:16];
                else
                    value = ~crc[15:0];
                if (word_index == 1)
                    crc = crc_step(32'hFFFFFFFF, value);
                else if (word_index > 1 && word_index < CHANNELS + 4)
                    crc = crc_step(crc, value);
                tx_word = value;
                if (word_index == 4 && bad_crc[serial % 65536])
                    tx_word = value ^ 16'h0001;
                tx_frame = word_index == 0 ? 4'b1110 : 4'b1100;
                word_index = word_index + 1;
                if (word_index == CHANNELS + 6 ||
                    (cut_after[serial % 65536] != 0 && word_index == cut_after[serial % 65536])) begin
                    frames_sent = frames_sent + 1;
                    serial = -1;
                    // a cut frame is followed at once by the next one
                    idle_count = word_index == CHANNELS + 6 ? 0 : MIN_IDLE;
                end
            end else begin
                tx_word = TRAINING;
                tx_frame = 4'b1100;
                idle_count = idle_count + 1;
            end
            if (unlock_words > 0) begin
                tx_frame = slot[0] ? 4'b1010 : 4'b0101;
                unlock_words = unlock_words - 1;
            end
        end
    endtask

    // clock and serializer: bits change half a bit before each clock edge
    real    half_bit;
    real    now_ppm;
    real    phase;
    integer bit_index;
    reg [4:0] lane_bits;

    function real offset_now;
        input real t_ps;
        begin
            if (drift_ppm == 0.0)
                offset_now = ppm;
            else begin
                phase = t_ps / (drift_period_us * 1.0e6);
                phase = phase - $floor(phase);
                offset_now = ppm + (phase < 0.5 ? drift_ppm * (4.0 * phase - 1.0)
                                                : drift_ppm * (3.0 - 4.0 * phase));
            end
        end
    endfunction

    initial begin
        link_clk_p = 1'b0;
        lane_bits = 5'd0;
        tx_word = TRAINING;
        tx_frame = 4'b1100;
        #1000;
        forever begin
            while (stopped) #1000;
            next_word;
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
                now_ppm = offset_now($realtime);
                half_bit = 1250.0 / (1.0 + now_ppm * 1.0e-6);
                lane_bits = {tx_frame[bit_index], tx_word[12 + bit_index], tx_word[8 + bit_index],
                             tx_word[4 + bit_index], tx_word[bit_index]};
                #(half_bit);
                link_clk_p = ~link_clk_p;
                #(half_bit);
            end
        end
    end

    // lane outputs with their skews, as transport delays
    always @(lane_bits[0]) link_data_p[0] <= #(skew_ps[0]) lane_bits[0];
    always @(lane_bits[1]) link_data_p[1] <= #(skew_ps[1]) lane_bits[1];
    always @(lane_bits[2]) link_data_p[2] <= #(skew_ps[2]) lane_bits[2];
    always @(lane_bits[3]) link_data_p[3] <= #(skew_ps[3]) lane_bits[3];
    always @(lane_bits[4]) link_frame_p   <= #(skew_ps[4]) lane_bits[4];

    initial begin
        link_data_p = 4'd0;
        link_frame_p = 1'b0;
    end

endmodule
