// Segment loader. It walks a slice in block, view order, runs each view
// through the window calculation into a 16-entry queue, requests the view's
// block segment from the slice area and writes the returned pair words into
// the bank of lane (view mod 16) of every engine whose window holds them.
// A new generation restarts the requests from the oldest unfinished view,
// which is safe because bank writes can be repeated.
module bp_loader #(
    parameter IMAGE = 512,
    parameter BLOCK = 128,
    parameter VIEWS = 720,
    parameter BLOCK_BITS = 2
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [14:0]  cmd_page,
    input  wire [3:0]   cmd_slot,
    input  wire [3:0]   cmd_row,
    input  wire [15:0]  cmd_rotation,

    output reg          area_done_valid,
    output reg  [14:0]  area_done_page,

    output reg          seg_req_valid,
    input  wire         seg_req_ready,
    output reg  [35:0]  seg_req_data,
    input  wire         seg_rsp_valid,
    output wire         seg_rsp_ready,
    input  wire [35:0]  seg_rsp_data,
    input  wire [3:0]   generation,

    input  wire         tbl_we,
    input  wire [11:0]  tbl_addr,
    input  wire [31:0]  tbl_data,

    // bank writes, one pair to up to four engines
    output reg  [3:0]   bank_we,
    output reg  [3:0]   bank_lane,
    output reg  [4*9-1:0] bank_waddr,
    output reg  [31:0]  bank_wdata,

    // next group lane parameters
    output reg          next_we,
    output reg  [3:0]   next_lane,
    output reg  [4*24-1:0] next_t,
    output reg  [17:0]  next_cos,
    output reg  [17:0]  next_sin,

    // group hand-over to the issue stage
    output reg          group_valid,
    input  wire         group_take,
    output reg  [2*BLOCK_BITS+26:0] group_desc,

    output wire         idle
);

    localparam BLOCKS_SIDE = IMAGE / BLOCK;
    localparam TAG_BITS = 2 * BLOCK_BITS + 25;

    // slice command
    reg         active;
    reg [14:0]  page;
    reg [3:0]   slot;
    reg [3:0]   row;
    reg [15:0]  rotation;
    reg [9:0]   view;
    reg [BLOCK_BITS-1:0] bx, by;
    reg [4:0]   issue_ptr;
    reg [4:0]   rd_ptr;

    assign cmd_ready = !active && !rst;

    wire last_view  = view == VIEWS - 1;
    wire last_block = bx == BLOCKS_SIDE - 1 && by == BLOCKS_SIDE - 1;
    wire room       = (issue_ptr - rd_ptr) < 5'd16;
    wire issue      = active && room;

    always @(posedge clk or posedge rst)
        if (rst) begin
            active    <= 1'b0;
            issue_ptr <= 5'd0;
            view      <= 10'd0;
            bx        <= 0;
            by        <= 0;
        end else begin
            if (cmd_valid && cmd_ready) begin
                active   <= 1'b1;
                page     <= cmd_page;
                slot     <= cmd_slot;
                row      <= cmd_row;
                rotation <= cmd_rotation;
                view     <= 10'd0;
                bx       <= 0;
                by       <= 0;
            end
            if (issue) begin
                issue_ptr <= issue_ptr + 5'd1;
                view      <= last_view ? 10'd0 : view + 10'd1;
                if (last_view) begin
                    bx <= bx == BLOCKS_SIDE - 1 ? 0 : bx + 1'b1;
                    if (bx == BLOCKS_SIDE - 1)
                        by <= by + 1'b1;
                    if (last_block)
                        active <= 1'b0;
                end
            end
        end

    // side band: page of the view, flags, block and slice tag
    localparam SIDE_BITS = 15 + 4 + 3 + TAG_BITS + 15;

    wire [14:0] view_page = page + view;
    wire first_group = view < 16;
    wire last_group  = view >= VIEWS - 16;
    wire [TAG_BITS-1:0] tag = {last_block, rotation, row, slot, by, bx};
    wire [SIDE_BITS-1:0] side_in = {page, tag, last_view && last_block, last_group, first_group,
                                    view[3:0], view_page};

    wire                 win_valid;
    wire [SIDE_BITS-1:0] win_side;
    wire [17:0]          win_cos, win_sin;
    wire [4*10-1:0]      win_kmin, win_kmax;
    wire [4*24-1:0]      win_trel;
    wire [9:0]           win_seg_min, win_seg_max;
    wire [8:0]           win_column;
    wire [7:0]           win_count;

    bp_window #(
        .IMAGE(IMAGE), .BLOCK(BLOCK), .VIEWS(VIEWS),
        .BLOCK_BITS(BLOCK_BITS), .SIDE_BITS(SIDE_BITS)
    ) window (
        .clk(clk),
        .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
        .in_valid(issue), .in_view(view), .in_bx(bx), .in_by(by), .in_side(side_in),
        .out_valid(win_valid), .out_side(win_side), .out_cos(win_cos), .out_sin(win_sin),
        .out_kmin(win_kmin), .out_kmax(win_kmax), .out_trel(win_trel),
        .out_seg_min(win_seg_min), .out_seg_max(win_seg_max),
        .out_column(win_column), .out_count(win_count)
    );

    // view queue
    localparam ENTRY_BITS = SIDE_BITS + 36 + 80 + 96 + 20 + 17;

    reg [ENTRY_BITS-1:0] queue [0:15];
    reg [4:0]            wr_ptr;
    reg [4:0]            req_ptr;

    always @(posedge clk)
        if (win_valid)
            queue[wr_ptr[3:0]] <= {win_count, win_column, win_seg_max, win_seg_min,
                                   win_trel, win_kmax, win_kmin, win_sin, win_cos, win_side};

    always @(posedge clk or posedge rst)
        if (rst)
            wr_ptr <= 5'd0;
        else if (win_valid)
            wr_ptr <= wr_ptr + 5'd1;

    // requests
    reg  [3:0] gen_q, gen_in;
    wire       gen_changed = gen_in != gen_q;

    always @(posedge clk)
        gen_in <= generation;
    wire [ENTRY_BITS-1:0] req_entry = queue[req_ptr[3:0]];
    wire [14:0] req_page   = req_entry[14:0];
    wire [8:0]  req_column = req_entry[ENTRY_BITS-9 -: 9];
    wire [7:0]  req_count  = req_entry[ENTRY_BITS-1 -: 8];
    wire        req_load   = req_ptr != wr_ptr && !gen_changed && (!seg_req_valid || seg_req_ready);

    always @(posedge clk or posedge rst)
        if (rst) begin
            gen_q         <= 4'd0;
            req_ptr       <= 5'd0;
            seg_req_valid <= 1'b0;
        end else begin
            if (seg_req_valid && seg_req_ready)
                seg_req_valid <= 1'b0;
            if (gen_changed) begin
                gen_q   <= generation;
                req_ptr <= rd_ptr;
            end else if (req_load) begin
                seg_req_valid <= 1'b1;
                seg_req_data  <= {gen_q, req_page, req_column, req_count};
                req_ptr       <= req_ptr + 5'd1;
            end
        end

    // responses
    localparam R_IDLE = 2'd0, R_START = 2'd1, R_DATA = 2'd2;

    wire [ENTRY_BITS-1:0] rd_entry = queue[rd_ptr[3:0]];
    wire [SIDE_BITS-1:0]  rd_side  = rd_entry[SIDE_BITS-1:0];
    wire [3:0]            rd_lane  = rd_side[18:15];

    reg [1:0]  state;
    reg        pending;
    reg        load_slot;
    reg [3:0]  lane;
    reg        flag_first, flag_last, flag_end;
    reg [TAG_BITS-1:0] view_tag;
    reg [14:0] view_area;
    reg [4*10-1:0] kmin, kmax;
    reg [9:0]  column;
    reg        held, phase, held_last;
    reg [31:0] word;
    reg [15:0] prev_high;

    wire start_view = state == R_IDLE && rd_ptr != wr_ptr && !gen_changed
                      && (rd_lane != 4'd0 || !pending);
    wire [3:0] rsp_type = seg_rsp_data[35:32];
    assign seg_rsp_ready = !rst && (state == R_START || (state == R_DATA && (!held || (phase && !held_last))));
    wire take = seg_rsp_valid && seg_rsp_ready;
    wire finish = state == R_DATA && held && phase && held_last && !gen_changed;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state           <= R_IDLE;
            rd_ptr          <= 5'd0;
            pending         <= 1'b0;
            load_slot       <= 1'b0;
            held            <= 1'b0;
            next_we         <= 1'b0;
        end else begin
            next_we         <= 1'b0;
            if (group_take)
                pending <= 1'b0;

            case (state)
                R_IDLE:
                    if (start_view) begin
                        state      <= R_START;
                        lane       <= rd_lane;
                        flag_first <= rd_side[19];
                        flag_last  <= rd_side[20];
                        flag_end   <= rd_side[21];
                        view_tag   <= rd_side[22 +: TAG_BITS];
                        view_area  <= rd_side[22 + TAG_BITS +: 15];
                        kmin       <= rd_entry[SIDE_BITS + 36 +: 40];
                        kmax       <= rd_entry[SIDE_BITS + 76 +: 40];
                        column     <= {rd_entry[SIDE_BITS + 232 +: 9], 1'b0};
                        next_we    <= 1'b1;
                        next_lane  <= rd_lane;
                        next_cos   <= rd_entry[SIDE_BITS +: 18];
                        next_sin   <= rd_entry[SIDE_BITS + 18 +: 18];
                        next_t     <= rd_entry[SIDE_BITS + 116 +: 96];
                    end
                R_START:
                    if (gen_changed)
                        state <= R_IDLE;
                    else if (take && rsp_type == 4'd1 && seg_rsp_data[3:0] == gen_q) begin
                        state <= R_DATA;
                        held  <= 1'b0;
                    end
                R_DATA:
                    if (gen_changed) begin
                        state <= R_IDLE;
                        held  <= 1'b0;
                    end else begin
                        if (held)
                            phase <= !phase;
                        if (held && phase) begin
                            prev_high <= word[31:16];
                            column    <= column + 10'd2;
                            if (!take)
                                held <= 1'b0;
                        end
                        if (take) begin
                            held      <= 1'b1;
                            phase     <= 1'b0;
                            word      <= seg_rsp_data[31:0];
                            held_last <= rsp_type == 4'd3;
                        end
                        if (finish) begin
                            state  <= R_IDLE;
                            held   <= 1'b0;
                            rd_ptr <= rd_ptr + 5'd1;
                            if (lane == 4'd15) begin
                                pending   <= 1'b1;
                                load_slot <= !load_slot;
                            end
                        end
                    end
                default:
                    state <= R_IDLE;
            endcase
        end

    // pair k = column - 1 in the first phase of a word and k = column in
    // the second, where column is the word's even sample index
    wire [9:0]  pair_index = phase ? column : column - 10'd1;
    wire [31:0] pair_word  = phase ? word : {word[15:0], prev_high};
    wire        pair_valid = state == R_DATA && held && !gen_changed && !(column == 10'd0 && !phase);

    reg        pair_valid_q, pair_slot_q;
    reg [9:0]  pair_index_q;
    reg [31:0] pair_word_q;
    reg [3:0]  pair_lane_q;

    always @(posedge clk) begin
        pair_valid_q <= pair_valid && !rst;
        pair_slot_q  <= load_slot;
        pair_index_q <= pair_index;
        pair_word_q  <= pair_word;
        pair_lane_q  <= lane;
    end

    // A pair outside every window is outside the segment too, so the window
    // test alone decides the write. The view registers still hold this view
    // here, because the next view starts at least one cycle after the last.
    integer e;

    always @(posedge clk) begin
        bank_lane  <= pair_lane_q;
        bank_wdata <= pair_word_q;
        for (e = 0; e < 4; e = e + 1) begin
            bank_we[e] <= pair_valid_q && pair_index_q >= kmin[10*e +: 10] && pair_index_q <= kmax[10*e +: 10];
            bank_waddr[9*e +: 9] <= {pair_slot_q, pair_index_q[7:0] - kmin[10*e +: 8]};
        end
        if (rst)
            bank_we <= 4'd0;
    end

    // The issue stage sees a loaded group only after its last bank write has
    // passed the engine registers, so a read can never meet the write.
    reg       group_done, slice_done;
    reg [3:0] done_pipe;

    always @(posedge clk or posedge rst)
        if (rst) begin
            group_done      <= 1'b0;
            slice_done      <= 1'b0;
            done_pipe       <= 4'd0;
            group_valid     <= 1'b0;
            area_done_valid <= 1'b0;
        end else begin
            group_done      <= finish && lane == 4'd15;
            slice_done      <= finish && flag_end;
            area_done_valid <= slice_done;
            done_pipe       <= {done_pipe[2:0], group_done};
            if (group_take)
                group_valid <= 1'b0;
            if (done_pipe[3])
                group_valid <= 1'b1;
        end

    always @(posedge clk) begin
        if (group_done)
            group_desc <= {view_tag, flag_last, flag_first};
        if (slice_done)
            area_done_page <= view_area;
    end

    assign idle = !active && issue_ptr == rd_ptr && state == R_IDLE && !pending && !cmd_valid;

endmodule
