// Output packer. Scaled pixels arrive one quadrant row of all four engines
// at a time, which is one block row in each of two image rows. A row is
// collected in one of two buffers and then sent as two bursts of BLOCK
// pixels, each started only when the crossing can take all of it.
module bp_packer #(
    parameter IMAGE = 512,
    parameter BLOCK = 128,
    parameter QUAD_BITS = 6,
    parameter BLOCK_BITS = 2
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  in_valid,
    input  wire                  in_half,
    input  wire [QUAD_BITS-1:0]  in_column,
    input  wire [QUAD_BITS-1:0]  in_line,
    input  wire                  in_select,
    input  wire [31:0]           in_pixels,
    input  wire [2:0]            in_clamps,

    // per detector row, whether its current slice clamped before the scaler
    input  wire [15:0]           filter_flags,
    output reg                   slice_valid,
    output reg  [15:0]           slice_rotation,
    output reg  [3:0]            slice_row,
    output reg  [19:0]           slice_clamps,

    input  wire [2*(2*BLOCK_BITS+25)-1:0] drain_tags,
    output reg                   release_row,
    output wire                  busy,

    output wire                  img_valid,
    input  wire                  img_ready,
    output wire [35:0]           img_data,
    input  wire [9:0]            img_free
);

    localparam QUAD = BLOCK / 2;
    localparam TAG_BITS = 2 * BLOCK_BITS + 25;
    localparam RING_BASE = 23760;
    localparam QUEUE_DEPTH = 16;

    // row buffers: {buffer, half, word}, two engines side by side
    reg  [15:0] even_pixels [0:3];
    reg         write_buffer;
    reg  [1:0]  row_ready;
    reg  [QUAD_BITS-1:0] row_line [0:1];
    reg  [1:0]  row_select;
    wire        word_done = in_valid && in_column[0];
    wire [63:0] word_pair = {in_pixels[31:16], even_pixels[2*in_half+1],
                             in_pixels[15:0], even_pixels[2*in_half]};
    wire        row_done = in_valid && in_half && in_column == QUAD - 1;

    wire [QUAD_BITS:0] read_addr;
    wire [63:0]        read_data;

    bp_ram #(.WIDTH(64), .DEPTH(2*QUAD), .ADDR_BITS(QUAD_BITS+1)) rows (
        .clk     (clk),
        .wr_en   (word_done),
        .wr_addr ({write_buffer, in_half, in_column[QUAD_BITS-1:1]}),
        .wr_data (word_pair),
        .rd_addr (read_addr),
        .rd_data (read_data)
    );

    always @(posedge clk)
        if (in_valid && !in_column[0]) begin
            even_pixels[2*in_half]   <= in_pixels[15:0];
            even_pixels[2*in_half+1] <= in_pixels[31:16];
        end

    // output entries pass a small queue, so a burst is never held up inside
    reg  [35:0] queue [0:QUEUE_DEPTH-1];
    reg  [4:0]  queue_count;
    reg  [3:0]  queue_head, queue_tail;
    reg         push;
    reg  [35:0] push_data;
    wire        pop = img_valid && img_ready;

    assign img_valid = queue_count != 0;
    assign img_data  = queue[queue_head];

    always @(posedge clk)
        if (push)
            queue[queue_tail] <= push_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            queue_count <= 5'd0;
            queue_head  <= 4'd0;
            queue_tail  <= 4'd0;
        end else begin
            queue_count <= queue_count + push - pop;
            if (push)
                queue_tail <= queue_tail + 1'b1;
            if (pop)
                queue_head <= queue_head + 1'b1;
        end

    // burst sequencer
    localparam O_IDLE = 3'd0, O_ADDR = 3'd1, O_START = 3'd2, O_DATA = 3'd3, O_END = 3'd4;

    reg  [2:0]           state;
    reg                  read_buffer;
    reg                  half;
    reg  [QUAD_BITS-1:0] word;
    reg                  gen_valid;
    reg  [3:0]           gen_type;
    reg                  gen_high;
    reg  [31:0]          gen_payload;
    reg  [31:0]          end_payload;

    wire [TAG_BITS-1:0]   tag = drain_tags[TAG_BITS*row_select[read_buffer] +: TAG_BITS];
    wire [BLOCK_BITS-1:0] tag_bx = tag[BLOCK_BITS-1:0];
    wire [BLOCK_BITS-1:0] tag_by = tag[2*BLOCK_BITS-1:BLOCK_BITS];
    wire [3:0]            tag_slot = tag[2*BLOCK_BITS +: 4];
    wire [3:0]            tag_row = tag[2*BLOCK_BITS+4 +: 4];
    wire [15:0]           tag_rotation = tag[2*BLOCK_BITS+8 +: 16];
    wire                  tag_last = tag[TAG_BITS-1];

    // burst address, over two cycles
    reg  [19:0] image_y, image_x;
    reg  [23:0] slot_base, burst_addr;

    // Room is judged from last cycle's fill. The fill grows by at most one
    // entry a cycle, so a limit of 12 leaves the 16-entry queue never full.
    reg  room;

    always @(posedge clk or posedge rst)
        if (rst)
            room <= 1'b0;
        else
            room <= queue_count + gen_valid + push < 5'd12;

    wire burst_room = img_free >= QUAD + 1 + QUEUE_DEPTH;
    wire last_word = word == QUAD - 1;

    assign read_addr = {read_buffer, half, word[QUAD_BITS-2:0]};
    assign busy = row_ready != 2'b00 || state != O_IDLE || gen_valid || push || queue_count != 0;

    // Scaler clamps per row buffer and per slice. A buffer's count restarts
    // when its row is sent, and pixels of the next row that reach the same
    // buffer in that cycle count for the next row.
    reg  [19:0] buffer_clamps [0:1];
    reg  [19:0] slice_count;
    wire        row_sent   = state == O_DATA && room && last_word && half;
    wire        slice_end  = tag_last && row_line[read_buffer] == QUAD - 1;
    wire [19:0] slice_sum  = slice_count + buffer_clamps[read_buffer];
    integer     b;

    // The flags are registered every cycle. The tag and the read buffer's
    // count hold still while a row is sent, so they are current at its end.
    reg         scaler_hit, filter_hit;

    always @(posedge clk) begin
        scaler_hit <= |slice_count || |buffer_clamps[read_buffer];
        filter_hit <= filter_flags[tag_row];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            buffer_clamps[0] <= 20'd0;
            buffer_clamps[1] <= 20'd0;
            slice_count      <= 20'd0;
            slice_valid      <= 1'b0;
        end else begin
            for (b = 0; b < 2; b = b + 1)
                buffer_clamps[b] <= (row_sent && read_buffer == b ? 20'd0 : buffer_clamps[b])
                                  + (in_valid && write_buffer == b ? {17'd0, in_clamps} : 20'd0);
            slice_valid <= row_sent && slice_end;
            if (row_sent)
                slice_count <= slice_end ? 20'd0 : slice_sum;
        end

    always @(posedge clk)
        if (row_sent) begin
            slice_rotation <= tag_rotation;
            slice_row      <= tag_row;
            slice_clamps   <= slice_sum;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= O_IDLE;
            read_buffer  <= 1'b0;
            write_buffer <= 1'b0;
            row_ready    <= 2'b00;
            gen_valid    <= 1'b0;
            release_row  <= 1'b0;
        end else begin
            gen_valid   <= 1'b0;
            release_row <= 1'b0;

            if (row_done) begin
                row_line[write_buffer]   <= in_line;
                row_select[write_buffer] <= in_select;
                write_buffer             <= !write_buffer;
            end

            case (state)
                O_IDLE:
                    if (row_ready[read_buffer]) begin
                        state     <= O_ADDR;
                        half      <= 1'b0;
                        image_y   <= tag_by * BLOCK + row_line[read_buffer];
                        image_x   <= tag_bx * BLOCK;
                        slot_base <= (RING_BASE + 256 * tag_slot) * 512;
                    end
                O_ADDR: begin
                    state      <= O_START;
                    burst_addr <= slot_base + ((image_y * IMAGE + image_x) >> 1);
                end
                O_START:
                    if (room && burst_room) begin
                        state       <= O_DATA;
                        word        <= 0;
                        gen_valid   <= 1'b1;
                        gen_type    <= 4'd1;
                        gen_payload <= {4'd0, tag_slot, burst_addr};
                    end
                O_DATA:
                    if (room) begin
                        gen_valid <= 1'b1;
                        gen_type  <= last_word ? 4'd3 : 4'd2;
                        gen_high  <= word >= QUAD / 2;
                        word      <= word + 1'b1;
                        if (last_word) begin
                            if (!half) begin
                                state      <= O_START;
                                half       <= 1'b1;
                                burst_addr <= burst_addr + QUAD * IMAGE / 2;
                            end else begin
                                release_row <= 1'b1;
                                read_buffer <= !read_buffer;
                                end_payload <= {filter_hit, scaler_hit, 6'd0,
                                                tag_rotation, tag_row, tag_slot};
                                state <= tag_last && row_line[read_buffer] == QUAD - 1 ? O_END : O_IDLE;
                            end
                        end
                    end
                O_END:
                    if (room && img_free >= 1 + QUEUE_DEPTH) begin
                        state       <= O_IDLE;
                        gen_valid   <= 1'b1;
                        gen_type    <= 4'd4;
                        gen_payload <= end_payload;
                    end
                default:
                    state <= O_IDLE;
            endcase

            // set after the clear so that a row finished in the same cycle
            // as its buffer is released stays marked
            if (state == O_DATA && room && last_word && half)
                row_ready[read_buffer] <= 1'b0;
            if (row_done)
                row_ready[write_buffer] <= 1'b1;
        end

    always @(posedge clk) begin
        push      <= gen_valid && !rst;
        push_data <= gen_type == 4'd2 || gen_type == 4'd3
                     ? {gen_type, gen_high ? read_data[63:32] : read_data[31:0]}
                     : {gen_type, gen_payload};
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && row_done && row_ready[write_buffer]) begin
            $display("BP ERROR: packer row buffer overrun");
            $finish;
        end
`endif

endmodule
