// Image sender
//
// Each completed image (an END entry passed on by memory) is queued, and its
// rows are read from the ring slot into a two-row buffer and sent as one UDP
// packet per row to the host address taken at the image's start. Reading row
// y + 1 overlaps sending row y, and the slot is freed once its last row is in.

`default_nettype none

module net_image #(
    parameter IMAGE = 512
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        imgdone_valid,
    input  wire [31:0] imgdone_data,
    input  wire [47:0] host_mac,
    input  wire [31:0] host_ip,
    input  wire [15:0] host_port,
    input  wire        mem_ready,

    output reg         rd_req_valid,
    input  wire        rd_req_ready,
    output reg  [23:0] rd_req_addr,
    output wire [8:0]  rd_req_count,
    input  wire        rd_data_valid,
    input  wire [31:0] rd_data,

    output reg         img_release_valid,
    output reg  [3:0]  img_release_slot,

    output reg         image_valid,
    output reg  [47:0] image_mac,
    output reg  [31:0] image_ip,
    output reg  [15:0] image_port,
    output wire [15:0] image_length,
    input  wire        image_start,
    input  wire        image_done,
    input  wire [8:0]  pay_index,
    output reg  [31:0] image_data,

    output reg         count_packet,
    output reg         count_image,
    output reg         count_skipped
);

    // ring slot s starts at page 23,760 + 256 s
    localparam WORDS     = IMAGE / 2;
    localparam RING_BASE = 24'd23760 * 24'd512;
    localparam SLOT_SIZE = 24'd256 * 24'd512;

    localparam [15:0]  SIZE      = IMAGE;
    localparam integer LAST      = WORDS - 1;
    localparam [8:0]   LAST_WORD = LAST[8:0];

    assign rd_req_count = LAST_WORD;
    assign image_length = 16 + 2 * IMAGE;

    wire unused_inputs = &{1'b0, imgdone_data[29:24]};

    // completion queue, with the two clamp flags of the slice on top
    reg [25:0] queue [0:15];
    reg [4:0]  queue_write, queue_read;
    wire       queue_empty = queue_write == queue_read;
    wire [25:0] queue_head = queue[queue_read[3:0]];

    always @(posedge clk) begin
        if (imgdone_valid)
            queue[queue_write[3:0]] <= {imgdone_data[31:30], imgdone_data[23:8], imgdone_data[7:4], imgdone_data[3:0]};
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            queue_write <= 5'd0;
        else if (imgdone_valid)
            queue_write <= queue_write + 1'b1;
    end

    // current image
    localparam IDLE = 2'd0, ACTIVE = 2'd1, DRAIN = 2'd2;

    reg [1:0]  state;
    reg [3:0]  slot, detector_row;
    reg [1:0]  clamp_flags;
    reg [15:0] rotation;
    reg [31:0] image_number;
    reg [15:0] read_row, send_row;
    reg [1:0]  row_full;
    reg        reading, sending, released;
    reg [8:0]  read_word;

    wire       read_half = read_row[0];
    wire       send_half = send_row[0];

    // Row buffer, read three cycles behind pay_index. The RAM address is a
    // register, so it is formed one word ahead (index minus 3, not minus 4).
    // The index only steps by one and holds for four cycles, so the word read
    // for the old index is the one the new index asks for.
    reg [31:0] row_ram [0:511];
    reg [31:0] row_q, row_word, header_word;
    reg        header_select;
    reg [7:0]  pixel_index;

    always @(posedge clk) begin
        pixel_index   <= pay_index[7:0] - 8'd3;
        if (rd_data_valid && reading)
            row_ram[{read_half, read_word[7:0]}] <= rd_data;
        row_q         <= row_ram[{send_half, pixel_index}];
        row_word      <= row_q;
        header_select <= pay_index < 9'd4;
        case (pay_index[1:0])
            2'd0: header_word <= {16'h4249, rotation};
            2'd1: header_word <= {clamp_flags, 2'd0, detector_row, 4'd0, slot, send_row};
            2'd2: header_word <= {SIZE, SIZE};
            default: header_word <= image_number;
        endcase
        image_data <= header_select ? header_word : {row_word[15:0], row_word[31:16]};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state             <= IDLE;
            queue_read        <= 5'd0;
            slot              <= 4'd0;
            detector_row      <= 4'd0;
            clamp_flags       <= 2'd0;
            rotation          <= 16'd0;
            image_number      <= 32'd0;
            read_row          <= 16'd0;
            send_row          <= 16'd0;
            row_full          <= 2'b00;
            reading           <= 1'b0;
            sending           <= 1'b0;
            released          <= 1'b0;
            read_word         <= 9'd0;
            rd_req_valid      <= 1'b0;
            rd_req_addr       <= 24'd0;
            img_release_valid <= 1'b0;
            img_release_slot  <= 4'd0;
            image_valid       <= 1'b0;
            image_mac         <= 48'd0;
            image_ip          <= 32'd0;
            image_port        <= 16'd0;
            count_packet      <= 1'b0;
            count_image       <= 1'b0;
            count_skipped     <= 1'b0;
        end else begin
            img_release_valid <= 1'b0;
            count_packet      <= 1'b0;
            count_image       <= 1'b0;
            count_skipped     <= 1'b0;

            case (state)
                IDLE:
                    if (!queue_empty) begin
                        queue_read   <= queue_read + 1'b1;
                        slot         <= queue_head[3:0];
                        detector_row <= queue_head[7:4];
                        clamp_flags  <= queue_head[25:24];
                        rotation     <= queue_head[23:8];
                        read_row     <= 16'd0;
                        send_row     <= 16'd0;
                        row_full     <= 2'b00;
                        reading      <= 1'b0;
                        sending      <= 1'b0;
                        released     <= 1'b0;
                        image_mac    <= host_mac;
                        image_ip     <= host_ip;
                        image_port   <= host_port;
                        if (host_port != 16'd0 && mem_ready)
                            state <= ACTIVE;
                        else begin
                            img_release_valid <= 1'b1;
                            img_release_slot  <= queue_head[3:0];
                            count_skipped     <= 1'b1;
                        end
                    end

                ACTIVE: begin
                    // read rows
                    if (rd_req_valid) begin
                        if (rd_req_ready) begin
                            rd_req_valid <= 1'b0;
                            reading      <= 1'b1;
                            read_word    <= 9'd0;
                        end
                    end else if (!reading && read_row != IMAGE && !row_full[read_half]) begin
                        rd_req_valid <= 1'b1;
                        rd_req_addr  <= RING_BASE + SLOT_SIZE * slot + WORDS * read_row;
                    end

                    if (reading && rd_data_valid) begin
                        read_word <= read_word + 1'b1;
                        if (read_word == LAST_WORD) begin
                            reading            <= 1'b0;
                            row_full[read_half] <= 1'b1;
                            read_row           <= read_row + 1'b1;
                        end
                    end

                    if (read_row == IMAGE && !released) begin
                        released          <= 1'b1;
                        img_release_valid <= 1'b1;
                        img_release_slot  <= slot;
                    end

                    // send rows
                    if (!sending && !image_valid && send_row != IMAGE && row_full[send_half])
                        image_valid <= 1'b1;
                    if (image_start) begin
                        image_valid <= 1'b0;
                        sending     <= 1'b1;
                    end
                    if (image_done) begin
                        sending             <= 1'b0;
                        row_full[send_half] <= 1'b0;
                        send_row            <= send_row + 1'b1;
                        count_packet        <= 1'b1;
                        if (send_row == IMAGE - 1) begin
                            image_number <= image_number + 1'b1;
                            count_image  <= 1'b1;
                        end
                    end

                    // a memory reset loses the read in flight, so give the slot back
                    if (!mem_ready && read_row != IMAGE) begin
                        rd_req_valid <= 1'b0;
                        reading      <= 1'b0;
                        state        <= DRAIN;
                        if (!released) begin
                            released          <= 1'b1;
                            img_release_valid <= 1'b1;
                            img_release_slot  <= slot;
                        end
                    end else if (send_row == IMAGE)
                        state <= IDLE;
                end

                DRAIN: begin
                    if (image_start) begin
                        image_valid <= 1'b0;
                        sending     <= 1'b1;
                    end
                    if (image_done) begin
                        sending      <= 1'b0;
                        count_packet <= 1'b1;
                    end
                    if (!sending && !image_start && !image_valid) begin
                        state         <= IDLE;
                        count_skipped <= 1'b1;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
