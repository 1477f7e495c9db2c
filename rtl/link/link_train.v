// Link training: DELAYF tap search, bit and word alignment, word lock.
//
// The frame lane is swept first, because its pattern never stops. At each
// tap the raw nibble from the gearing must stay the same for a measuring
// window, and the lane is set to the middle of the widest run of good taps
// that show the same nibble. The frame lane then gives the word boundary and
// tells frames from idle time, so the data lanes are swept next on idle words
// only, and each is aligned to the frame lane from the training word. Lock is
// declared after a run of clean idle words and lost on bad frame nibbles or
// bad idle words.
module link_train #(
    parameter        CHANNELS = 768,
    parameter [15:0] TRAINING = 16'h36C9
) (
    input             clk,
    input             rst,

    input      [19:0] raw,            // lane i nibble in bits 4i+3..4i, oldest bit highest; lane 4 is the frame lane
    input             retrain,
    input      [4:0]  override_enable,
    input      [34:0] override_tap,   // lane i in bits 7i+6..7i

    output reg [4:0]  delay_loadn,
    output reg [4:0]  delay_move,

    output reg        locked,
    output reg        lock_lost,
    output reg        lock_gained,
    output reg        training,
    output reg [15:0] word,
    output reg [3:0]  frame_nibble,

    output     [34:0] lane_tap,
    output     [39:0] lane_eye,
    output     [19:0] lane_offset
);

    localparam [3:0] FRAME_IDLE  = 4'b1100;
    localparam [3:0] FRAME_START = 4'b1110;
    localparam       FRAME_WORDS = CHANNELS + 6;
    localparam       MIN_EYE     = 16;

    integer i, j, h, c, d, t;

    function rotation_of;
        input [3:0] nibble;
        input [3:0] pattern;
        begin
            rotation_of = nibble == pattern ||
                          nibble == {pattern[2:0], pattern[3]} ||
                          nibble == {pattern[1:0], pattern[3:2]} ||
                          nibble == {pattern[0], pattern[3:1]};
        end
    endfunction

    function [3:0] expected;
        input integer lane;
        begin
            case (lane)
                0: expected = TRAINING[3:0];
                1: expected = TRAINING[7:4];
                2: expected = TRAINING[11:8];
                3: expected = TRAINING[15:12];
                default: expected = FRAME_IDLE;
            endcase
        end
    endfunction

    // bit history, four nibbles per lane, oldest bit highest
    reg [15:0] history [0:4];

    always @(posedge clk)
        for (h = 0; h < 5; h = h + 1)
            history[h] <= {history[h][11:0], raw[4 * h +: 4]};

    // A constant part-select per offset, so that no subtractor is built.
    function [3:0] nibble_at;
        input [15:0] bits;
        input [3:0]  offset;
        integer k;
        begin
            nibble_at = 4'd0;
            for (k = 0; k <= 12; k = k + 1)
                if ({28'd0, offset} == k)
                    nibble_at = bits[15 - k -: 4];
        end
    endfunction

    // per-lane state
    reg [6:0]  tap        [0:4];
    reg [6:0]  target     [0:4];
    reg [6:0]  run_start  [0:4];
    reg [7:0]  run_length [0:4];
    reg [3:0]  run_nibble [0:4];
    reg [6:0]  best_start [0:4];
    reg [7:0]  best_length [0:4];
    reg [3:0]  reference  [0:4];
    reg [2:0]  mismatches [0:4];
    reg [3:0]  offset     [0:4];
    reg [7:0]  eye        [0:4];

    // flat copies for the combinational logic below
    wire [79:0] history_flat;
    wire [34:0] target_flat;

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : status
            assign lane_tap[7 * g +: 7]     = tap[g];
            assign lane_eye[8 * g +: 8]     = eye[g];
            assign lane_offset[4 * g +: 4]  = offset[g];
            assign history_flat[16 * g +: 16] = history[g];
            assign target_flat[7 * g +: 7]  = target[g];
        end
    endgenerate

    wire [3:0] frame_offset = lane_offset[19:16];

    // aligned word and frame nibble, and idle tracking
    wire [3:0] frame_now = nibble_at(history[4], offset[4]);
    reg [10:0] since_start;
    reg        after_frame;
    reg [3:0]  idle_run;
    wire       idle_word = after_frame && frame_nibble == FRAME_IDLE;

    always @(posedge clk) begin
        frame_nibble <= frame_now;
        word <= {nibble_at(history[3], offset[3]), nibble_at(history[2], offset[2]),
                 nibble_at(history[1], offset[1]), nibble_at(history[0], offset[0])};
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            since_start <= 11'd0;
            after_frame <= 1'b0;
            idle_run    <= 4'd0;
        end else begin
            // after_frame is since_start >= FRAME_WORDS, kept as a register
            if (frame_nibble == FRAME_START) begin
                since_start <= 11'd0;
                after_frame <= 1'b0;
            end else if (~&since_start) begin
                since_start <= since_start + 11'd1;
                after_frame <= since_start + 11'd1 >= FRAME_WORDS;
            end
            if (!idle_word)
                idle_run <= 4'd0;
            else if (~&idle_run)
                idle_run <= idle_run + 4'd1;
        end

    // Data lanes are measured on the nibble from three cycles back, which
    // lies wholly inside the idle words already seen on the frame lane.
    wire data_sample_ok = idle_run >= 4'd6;

    // sequence
    localparam [3:0] T_LOAD     = 4'd0;
    localparam [3:0] T_SETTLE   = 4'd1;
    localparam [3:0] T_MEASURE  = 4'd2;
    localparam [3:0] T_STEP     = 4'd3;
    localparam [3:0] T_CENTER   = 4'd4;
    localparam [3:0] T_GOTO     = 4'd5;
    localparam [3:0] T_ALIGN_F  = 4'd6;
    localparam [3:0] T_ALIGN_D  = 4'd7;
    localparam [3:0] T_VERIFY   = 4'd8;
    localparam [3:0] T_LOCKED   = 4'd9;
    localparam [3:0] T_HOLD     = 4'd10;

    reg [3:0]  state;
    reg        data_phase;           // sweeping the data lanes
    reg [4:0]  sweep_mask;
    reg [3:0]  wait_count;
    reg [6:0]  samples;
    reg [11:0] timeout;
    reg [6:0]  sweep_tap;
    reg [3:0]  agree;
    reg [6:0]  verify_count;
    reg [4:0]  frame_score;
    reg [4:0]  idle_score;
    reg        goto_phase;

    // Alignment candidates are registered, and the idle flag with them, to
    // keep the barrel shifts out of the state logic.

    // frame lane offset candidates 4..7 that show the idle nibble
    reg [3:0] frame_candidates;
    always @(posedge clk)
        for (c = 0; c < 4; c = c + 1)
            frame_candidates[c] <= nibble_at(history_flat[79:64], 4'd4 + c[3:0]) == FRAME_IDLE;

    // data lane offsets relative to the frame lane, -1 to +2 bits
    reg [3:0] data_offset [0:3];
    reg [3:0] data_found;
    reg       idle_checked;

    reg [15:0] candidates;   // frame offset -1, 0, +1, +2

    always @(posedge clk) begin
        for (j = 0; j < 4; j = j + 1)
            candidates[4 * j +: 4] <= frame_offset - 4'd1 + j[3:0];
        idle_checked <= idle_word;
        for (d = 0; d < 4; d = d + 1) begin
            data_found[d] <= 1'b0;
            for (j = 0; j < 4; j = j + 1)
                if (nibble_at(history_flat[16 * d +: 16], candidates[4 * j +: 4]) == expected(d)) begin
                    data_offset[d] <= candidates[4 * j +: 4];
                    data_found[d]  <= 1'b1;
                end
        end
    end

    wire [15:0] training_word = TRAINING;

    reg at_target;
    always @(*) begin
        at_target = 1'b1;
        for (t = 0; t < 5; t = t + 1)
            if (sweep_mask[t] && lane_tap[7 * t +: 7] != target_flat[7 * t +: 7])
                at_target = 1'b0;
    end
    wire        frame_valid = frame_nibble == FRAME_IDLE || frame_nibble == FRAME_START;

    task restart;
        begin
            state       <= T_LOAD;
            data_phase  <= 1'b0;
            sweep_mask  <= 5'b11111;
            wait_count  <= 4'd0;
            training    <= 1'b1;
        end
    endtask

    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= T_LOAD;
            data_phase   <= 1'b0;
            sweep_mask   <= 5'b11111;
            wait_count   <= 4'd0;
            samples      <= 7'd0;
            timeout      <= 12'd0;
            sweep_tap    <= 7'd0;
            agree        <= 4'd0;
            verify_count <= 7'd0;
            frame_score  <= 5'd0;
            idle_score   <= 5'd0;
            goto_phase   <= 1'b0;
            delay_loadn  <= 5'b00000;
            delay_move   <= 5'b00000;
            locked       <= 1'b0;
            lock_lost    <= 1'b0;
            lock_gained  <= 1'b0;
            training     <= 1'b1;
            for (i = 0; i < 5; i = i + 1) begin
                tap[i]         <= 7'd0;
                target[i]      <= 7'd0;
                run_start[i]   <= 7'd0;
                run_length[i]  <= 8'd0;
                run_nibble[i]  <= 4'd0;
                best_start[i]  <= 7'd0;
                best_length[i] <= 8'd0;
                reference[i]   <= 4'd0;
                mismatches[i]  <= 3'd0;
                offset[i]      <= 4'd4;
                eye[i]         <= 8'd0;
            end
        end else begin
            lock_lost   <= 1'b0;
            lock_gained <= 1'b0;
            delay_move  <= 5'b00000;
            delay_loadn <= 5'b11111;

            case (state)
                // every swept lane back to tap 0
                T_LOAD: begin
                    delay_loadn <= ~sweep_mask;
                    wait_count  <= wait_count + 4'd1;
                    if (wait_count == 4'd1) begin
                        for (i = 0; i < 5; i = i + 1)
                            if (sweep_mask[i]) begin
                                tap[i]         <= 7'd0;
                                run_length[i]  <= 8'd0;
                                best_length[i] <= 8'd0;
                                best_start[i]  <= 7'd0;
                            end
                        sweep_tap  <= 7'd0;
                        wait_count <= 4'd0;
                        state      <= T_SETTLE;
                    end
                end

                T_SETTLE: begin
                    wait_count <= wait_count + 4'd1;
                    if (&wait_count) begin
                        samples <= 7'd0;
                        timeout <= 12'd0;
                        state   <= T_MEASURE;
                    end
                end

                // Count how often each lane's raw nibble differs from the
                // first one of the window.
                T_MEASURE: begin
                    timeout <= timeout + 12'd1;
                    if (samples[6] || &timeout)
                        state <= T_STEP;
                    else if (!data_phase || data_sample_ok) begin
                        samples <= samples + 7'd1;
                        for (i = 0; i < 5; i = i + 1) begin
                            if (samples == 7'd0) begin
                                reference[i]  <= data_phase ? history[i][15:12] : history[i][3:0];
                                mismatches[i] <= 3'd0;
                            end else if ((data_phase ? history[i][15:12] : history[i][3:0]) != reference[i]
                                         && ~&mismatches[i])
                                mismatches[i] <= mismatches[i] + 3'd1;
                        end
                    end
                end

                // Extend or restart each lane's run of good taps. The frame
                // lane may differ twice in a window, for a frame start.
                T_STEP: begin
                    for (i = 0; i < 5; i = i + 1)
                        if (sweep_mask[i]) begin
                            if (samples[6] && rotation_of(reference[i], expected(i)) &&
                                mismatches[i] <= (i == 4 ? 3'd2 : 3'd0)) begin
                                if (run_length[i] != 8'd0 && reference[i] == run_nibble[i]) begin
                                    run_length[i] <= run_length[i] + 8'd1;
                                    if (run_length[i] + 8'd1 > best_length[i]) begin
                                        best_length[i] <= run_length[i] + 8'd1;
                                        best_start[i]  <= run_start[i];
                                    end
                                end else begin
                                    run_length[i] <= 8'd1;
                                    run_start[i]  <= sweep_tap;
                                    run_nibble[i] <= reference[i];
                                    if (best_length[i] == 8'd0) begin
                                        best_length[i] <= 8'd1;
                                        best_start[i]  <= sweep_tap;
                                    end
                                end
                            end else
                                run_length[i] <= 8'd0;
                        end
                    wait_count <= 4'd0;
                    if (&sweep_tap)
                        state <= T_CENTER;
                    else begin
                        delay_move <= sweep_mask;
                        sweep_tap  <= sweep_tap + 7'd1;
                        for (i = 0; i < 5; i = i + 1)
                            if (sweep_mask[i]) tap[i] <= tap[i] + 7'd1;
                        state <= T_SETTLE;
                    end
                end

                // middle of the widest window, or the override
                T_CENTER: begin
                    state      <= T_GOTO;
                    goto_phase <= 1'b0;
                    wait_count <= 4'd0;
                    for (i = 0; i < 5; i = i + 1)
                        if (sweep_mask[i]) begin
                            eye[i] <= best_length[i];
                            if (override_enable[i])
                                target[i] <= override_tap[7 * i +: 7];
                            else begin
                                target[i] <= best_start[i] + best_length[i][7:1];
                                if (best_length[i] < MIN_EYE)
                                    restart;
                            end
                        end
                end

                // reload tap 0, then step each swept lane up to its target
                T_GOTO: begin
                    timeout <= 12'd0;
                    if (!goto_phase) begin
                        delay_loadn <= ~sweep_mask;
                        wait_count  <= wait_count + 4'd1;
                        if (wait_count == 4'd1) begin
                            for (i = 0; i < 5; i = i + 1)
                                if (sweep_mask[i]) tap[i] <= 7'd0;
                            goto_phase <= 1'b1;
                            wait_count <= 4'd0;
                        end
                    end else begin
                        wait_count[0] <= ~wait_count[0];
                        if (!wait_count[0])
                            for (i = 0; i < 5; i = i + 1)
                                if (sweep_mask[i] && tap[i] != target[i]) begin
                                    delay_move[i] <= 1'b1;
                                    tap[i]        <= tap[i] + 7'd1;
                                end
                        if (at_target && wait_count[0]) begin
                            wait_count <= 4'd0;
                            state      <= T_HOLD;
                        end
                    end
                end

                T_HOLD: begin
                    wait_count <= wait_count + 4'd1;
                    agree      <= 4'd0;
                    if (&wait_count)
                        state <= data_phase ? T_ALIGN_D : T_ALIGN_F;
                end

                // frame lane offset, the same for eight cycles running
                T_ALIGN_F: begin
                    timeout <= timeout + 12'd1;
                    if (frame_candidates == 4'b0001 || frame_candidates == 4'b0010 ||
                        frame_candidates == 4'b0100 || frame_candidates == 4'b1000) begin
                        for (i = 0; i < 4; i = i + 1)
                            if (frame_candidates[i]) begin
                                if (offset[4] == 4'd4 + i[3:0])
                                    agree <= agree + 4'd1;
                                else
                                    agree <= 4'd0;
                                offset[4] <= 4'd4 + i[3:0];
                            end
                    end else
                        agree <= 4'd0;
                    if (agree == 4'd8) begin
                        // data lanes next
                        data_phase <= 1'b1;
                        sweep_mask <= 5'b01111;
                        wait_count <= 4'd0;
                        state      <= T_LOAD;
                    end else if (&timeout)
                        restart;
                end

                // data lane offsets on idle words, the same eight times
                T_ALIGN_D: begin
                    timeout <= timeout + 12'd1;
                    if (idle_checked) begin
                        if (&data_found &&
                            data_offset[0] == offset[0] && data_offset[1] == offset[1] &&
                            data_offset[2] == offset[2] && data_offset[3] == offset[3])
                            agree <= agree + 4'd1;
                        else
                            agree <= 4'd0;
                        for (i = 0; i < 4; i = i + 1)
                            offset[i] <= data_offset[i];
                    end
                    if (agree == 4'd8) begin
                        verify_count <= 7'd0;
                        timeout      <= 12'd0;
                        state        <= T_VERIFY;
                    end else if (&timeout)
                        restart;
                end

                T_VERIFY: begin
                    timeout <= timeout + 12'd1;
                    if (!frame_valid || (idle_word && word != training_word))
                        restart;
                    else if (idle_word)
                        verify_count <= verify_count + 7'd1;
                    if (&verify_count) begin
                        state       <= T_LOCKED;
                        locked      <= 1'b1;
                        lock_gained <= 1'b1;
                        training    <= 1'b0;
                        frame_score <= 5'd0;
                        idle_score  <= 5'd0;
                    end else if (&timeout)
                        restart;
                end

                // Lock is lost after about four bad frame nibbles or four bad
                // idle words in a row.
                T_LOCKED: begin
                    if (!frame_valid)
                        frame_score <= frame_score + 5'd4;
                    else if (frame_score != 5'd0)
                        frame_score <= frame_score - 5'd1;
                    if (idle_word && word != training_word)
                        idle_score <= idle_score + 5'd4;
                    else if (idle_word && idle_score != 5'd0)
                        idle_score <= idle_score - 5'd1;
                    if (frame_score >= 5'd16 || idle_score >= 5'd16 || retrain) begin
                        locked    <= 1'b0;
                        lock_lost <= 1'b1;
                        restart;
                    end
                end

                default:
                    restart;
            endcase

            if (retrain && state != T_LOCKED)
                restart;
        end

endmodule
