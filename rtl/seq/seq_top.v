// Sequencer: rotations, slice areas, row writer, slice commands and registers
//
// A rotation gets a rotation slot and one slice area per detector row at its
// index pulse, and every kept row is tagged with that slot and the low bits
// of the generation. We count each rotation's rows through the row writer and
// again as the memory reports them written, so a rotation is ready only when
// every row is in SDRAM, and a row lost after the link drops its rotation.
// Ready rotations go to the backprojector slice by slice in the order they
// were admitted, and an area is freed when its slice has been read or its
// rotation dropped.

`default_nettype none

module seq_top #(
    parameter DET_ROWS = 16,
    parameter VIEWS    = 720,
    parameter CHANNELS = 768,
    parameter PAD      = 16,
    parameter IMAGE    = 512,
    parameter AREAS    = 33,
    parameter FANBEAM  = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        hdr_valid,
    output reg         hdr_ready,
    input  wire [31:0] hdr_data,
    output reg         hdr_accept,
    output reg  [31:0] hdr_tag,
    input  wire        row_end_valid,
    input  wire [1:0]  row_end_status,
    input  wire        event_valid,
    input  wire [2:0]  event_data,
    input  wire        lw_open,

    input  wire        fo_start,
    input  wire [31:0] fo_tag,
    input  wire        fo_valid,
    input  wire [31:0] fo_data,
    input  wire        fo_last,

    output reg         row_valid,
    input  wire        row_ready,
    output reg  [35:0] row_data,
    input  wire [9:0]  row_free,
    input  wire        row_open,
    input  wire        rep_valid,
    input  wire [7:0]  rep_data,
    input  wire        rep_open,

    input  wire        rel_valid,
    input  wire [3:0]  rel_slot,
    input  wire        seg_open,
    input  wire        img_open,

    output reg         cmd_valid,
    input  wire        cmd_ready,
    output reg  [14:0] cmd_page,
    output reg  [3:0]  cmd_slot,
    output reg  [3:0]  cmd_row,
    output reg  [15:0] cmd_rotation,
    input  wire        area_done_valid,
    input  wire [14:0] area_done_page,
    output reg  [3:0]  generation,

    output reg  [4:0]  scale_shift,
    output reg  [15:0] scale_gain,
    output reg  [15:0] scale_offset,
    input  wire        bp_busy,
    input  wire        bp_stat_update,
    input  wire        bp_stat_load_wait,
    input  wire        bp_stat_drain_wait,
    input  wire        bp_stat_flush,
`ifndef SYNTHESIS
    input  wire        bp_stat_inject,
`endif

    output reg         front_tbl_we,
    output reg  [13:0] front_tbl_addr,
    output reg  [31:0] front_tbl_data,
    output reg         filter_tbl_we,
    output reg  [11:0] filter_tbl_addr,
    output reg  [31:0] filter_tbl_data,
    output reg         bp_tbl_we,
    output reg  [11:0] bp_tbl_addr,
    output reg  [31:0] bp_tbl_data,

    output wire        running,

    // clamp reports of stored rows (with fo_last and fo_tag) and of slices sent
    input  wire        sat_valid,
    input  wire [3:0]  sat_row,
    input  wire        sat_flag,
    input  wire [99:0] sat_counts,
    input  wire        slice_valid,
    input  wire [15:0] slice_rotation,
    input  wire [3:0]  slice_row,
    input  wire [19:0] slice_clamps,
    output reg         cmd_filter_clamp,

    input  wire        reg_stb,
    input  wire        reg_we,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         reg_err,

    // fan-beam mode: rebinned row headers from the front end, and the
    // rotations of the rebinning unit
    input  wire        fan_mode,
    input  wire        tables_ready,
    output wire        pipeline_stopped,
    input  wire        par_valid,
    output reg         par_ready,
    input  wire [31:0] par_data,
    output reg         par_accept,
    output reg  [31:0] par_tag,
    output wire [3:0]  slot_bad,
    output reg         rot_start,
    output reg  [31:0] rot_base,
    output reg  [15:0] rot_start_number,
    output reg         rot_drop,
    input  wire        rot_done,
    input  wire [15:0] rot_done_number,
    input  wire        rot_overwrite,
    input  wire [15:0] rot_overwrite_number,
    output reg         late_error,
    input  wire        fan_clamp_valid,
    input  wire [10:0] fan_clamp_count,
    input  wire        rebin_clamp_valid,
    input  wire [1:0]  rebin_clamp_slot,
    input  wire [3:0]  rebin_clamp_row,
    input  wire [10:0] rebin_clamp_count,
    output reg  [31:0] sat_rebin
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

    localparam SLOTS       = 4;
    localparam RING        = 16;
    localparam ROT_ROWS    = DET_ROWS * VIEWS;
    localparam ROW_WORDS   = (CHANNELS + 2 * PAD) / 2;
    localparam ROW_ENTRIES = ROW_WORDS + 1;
    localparam AREA_W      = clog2(AREAS);
    localparam COUNT_W     = clog2(ROT_ROWS + 1);
    localparam TABLE_SIZE  = DET_ROWS * CHANNELS;
    localparam integer LAST_ROW_N  = DET_ROWS - 1;
    localparam integer LAST_VIEW_N = VIEWS - 1;
    localparam [3:0]   LAST_ROW    = LAST_ROW_N[3:0];
    localparam [10:0]  LAST_VIEW   = LAST_VIEW_N[10:0];
    localparam integer FAN_LAST_N  = 2 * VIEWS - 1;
    localparam [10:0]  FAN_LAST    = FAN_LAST_N[10:0];
    localparam [31:0]  FAN_VIEWS   = 2 * VIEWS;

    // Image slots held at a memory or processing reset are kept until the
    // network has had time to release every image it was told about, which
    // at most is all 16 images at line rate (about 23 IMAGE^2 cycles).
    localparam GUARD       = 32 * IMAGE * IMAGE;
    localparam GUARD_W     = clog2(GUARD + 1);

    localparam [2:0] FREE = 3'd0, FILL = 3'd1, RECV = 3'd2, READY = 3'd3, ISSUED = 3'd4;
    localparam [1:0] RING_FREE = 2'd0, RING_HELD = 2'd1, RING_OLD = 2'd2;

    integer n17, n18, n19, n24, n25;
    integer n0, n1, n2, n3, n4, n5, n6, n7, n8, n9, n10, n11, n12, n13;

    // ------------------------------------------------------------------
    // control registers

    reg run;
    assign running = run;

    // In fan-beam mode the link brings fan rows for the fan-row writer, and
    // the rows that are filtered and counted come from the rebinning unit.
    wire fan = FANBEAM != 0 && fan_mode;

    // ------------------------------------------------------------------
    // memory side and generation

    // The memory side's open flags are registered once before any use,
    // because the crossings sit by the memory unit and the fall reaches every
    // rotation slot. A close is seen one cycle late, and the drop it causes
    // covers every slot that is not free by then, including one admitted in
    // the cycle between (see the check after the slot state).
    reg  mem_open, mem_fall, lw_open_q, fresh;
    wire open_now = row_open & rep_open & seg_open & img_open;
    wire lw_fall  = lw_open_q & ~lw_open;

    always @(posedge clk or posedge rst)
        if (rst) begin
            mem_open  <= 1'b0;
            mem_fall  <= 1'b0;
            lw_open_q <= 1'b0;
            fresh     <= 1'b1;
        end else begin
            mem_open  <= open_now;
            mem_fall  <= mem_open & ~open_now;
            lw_open_q <= lw_open;
            fresh     <= 1'b0;
        end

    // The generation survives our own reset, because a processing reset
    // must change it too. It has no reset and steps once after each release.
    initial generation = 4'd0;
    always @(posedge clk)
        if (fresh | mem_fall)
            generation <= generation + 1'b1;

    wire [2:0] epoch = generation[2:0];

    // ------------------------------------------------------------------
    // rotation slots

    reg [2:0]          rot_state   [0:SLOTS-1];
    reg                rot_bad     [0:SLOTS-1];
    reg [15:0]         rot_number  [0:SLOTS-1];
    reg [COUNT_W-1:0]  rot_pending [0:SLOTS-1];
    reg [COUNT_W-1:0]  rot_posted  [0:SLOTS-1];
    reg [COUNT_W-1:0]  rot_written [0:SLOTS-1];
    reg [SLOTS-1:0]    written_full;
    reg [4:0]          rot_next    [0:SLOTS-1];

    reg       fill_valid;
    reg [1:0] fill;
    reg [10:0] fill_view;
    reg [3:0]  fill_row;

    reg       end_due;
    reg [1:0] end_slot;
    reg       end_last;

    // ------------------------------------------------------------------
    // slice areas

    reg [AREAS-1:0] area_free;
    reg [AREAS-1:0] area_commanded;
    reg [1:0]       area_owner [0:AREAS-1];
    reg [3:0]       area_row   [0:AREAS-1];

    function [AREA_W:0] first_free;
        input [AREAS-1:0] free;
        integer a;
        begin
            first_free = {1'b1, {AREA_W{1'b0}}};
            for (a = AREAS - 1; a >= 0; a = a - 1)
                if (free[a])
                    first_free = a[AREA_W:0];
        end
    endfunction

    // first page of an area, from constants so that no multiplier is used
    /* verilator lint_off UNUSEDSIGNAL */
    function [14:0] area_base;
        input [AREA_W-1:0] area;
        integer a, base;
        begin
            area_base = 0;
            for (a = 0; a < AREAS; a = a + 1) begin
                base = a * VIEWS;
                if (area == a[AREA_W-1:0])
                    area_base = base[14:0];
            end
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg [6:0] free_count;
    always @(posedge clk) begin : count_free
        integer a;
        reg [6:0] n;
        n = 0;
        for (a = 0; a < AREAS; a = a + 1)
            n = n + area_free[a];
        free_count <= n;
    end

    reg [SLOTS-1:0] owns_area;
    always @(*) begin
        owns_area = 0;
        for (n0 = 0; n0 < AREAS; n0 = n0 + 1)
            if (~area_free[n0])
                owns_area[area_owner[n0]] = 1'b1;
    end

    // ------------------------------------------------------------------
    // events of this cycle, gathered from every process below

    reg [SLOTS-1:0] bad_set;
    reg [SLOTS-1:0] pending_inc, pending_dec, posted_inc, posted_dec;
    reg             admit;
    reg [1:0]       admit_slot;
    reg [15:0]      admit_number;
    reg             recv_set;
    reg             alloc;
    reg [AREA_W-1:0] alloc_area;
    reg [3:0]       alloc_row;
    reg             wr_lost;
    reg [1:0]       wr_slot;

    localparam [1:0] C_IDLE = 2'd0, C_LOOK = 2'd1, C_PAGE = 2'd2, C_SEND = 2'd3;
    reg [1:0]       cstate;
    reg [1:0]       queue [0:SLOTS-1];
    reg [2:0]       queue_count;
    wire [1:0]      queue_last = queue_count[1:0] - 2'd1;
    wire [1:0]      head = queue[0];

    // ------------------------------------------------------------------
    // header decisions

    localparam [3:0] H_IDLE = 4'd0, H_ORDER = 4'd1, H_DECIDE = 4'd2, H_SETTLE = 4'd3, H_ADMIT = 4'd4,
                     H_ALLOC = 4'd5, H_LOOK = 4'd6, H_PAGE = 4'd7, H_ANSWER = 4'd8,
                     H_PSLOT = 4'd9, H_PLOOK = 4'd10, H_PPAGE = 4'd11, H_PANSWER = 4'd12;

    reg [3:0]  hstate;
    reg        h_order;
    reg [15:0] h_number;
    reg        h_index;
    reg [3:0]  h_row;
    reg [10:0] h_view;
    reg [1:0]  h_settle;
    reg [1:0]  h_slot;
    reg [3:0]  h_alloc_row;
    reg        h_accept;
    reg [AREA_W:0] h_area;
    reg [14:0] h_page;

    // rebinned row headers, and the rotations held by the rebinning unit
    reg        h_par;
    reg [15:0] p_number;
    reg [3:0]  p_row;
    reg [9:0]  p_view;
    reg [1:0]  h_pslot;
    reg        h_pfound;
    reg [SLOTS-1:0] in_rebin;
    reg [31:0] fan_base;
    wire [1:0] look_slot = FANBEAM != 0 && h_par ? h_pslot : fill;
    wire [3:0] look_row  = FANBEAM != 0 && h_par ? p_row : h_row;

    wire link_drop = (event_valid & (event_data[0] | event_data[2])) | lw_fall;

    reg [1:0] free_slot;
    reg       free_slot_found;
    always @(*) begin
        free_slot = 0;
        free_slot_found = 1'b0;
        for (n1 = SLOTS - 1; n1 >= 0; n1 = n1 - 1)
            if (rot_state[n1] == FREE) begin
                free_slot = n1[1:0];
                free_slot_found = 1'b1;
            end
    end

    wire h_in_order = fill_valid & ~rot_bad[fill] & h_number == rot_number[fill]
                    & h_view == fill_view & h_row == fill_row;
    // the header fields settle in H_IDLE, and the test is first used in H_DECIDE
    reg h_is_index;
    always @(posedge clk)
        h_is_index <= h_index & h_view == 0 & h_row == 0;
    reg [AREA_W:0] h_lookup;
    always @(*) begin
        h_lookup = {1'b1, {AREA_W{1'b0}}};
        for (n2 = 0; n2 < AREAS; n2 = n2 + 1)
            if (~area_free[n2] && area_owner[n2] == look_slot && area_row[n2] == look_row)
                h_lookup = {1'b0, n2[AREA_W-1:0]};
    end
    // In the upgrade H_LOOK and H_PLOOK take two cycles each, because the
    // search in one cycle missed proc_clk on placed designs. The match of
    // every area is registered in the first cycle and encoded in the second.
    reg [AREAS-1:0] look_match;
    always @(posedge clk)
        for (n24 = 0; n24 < AREAS; n24 = n24 + 1)
            look_match[n24] <= ~area_free[n24] && area_owner[n24] == look_slot && area_row[n24] == look_row;
    reg [AREA_W:0] look_found;
    always @(*) begin
        look_found = {1'b1, {AREA_W{1'b0}}};
        for (n24 = 0; n24 < AREAS; n24 = n24 + 1)
            if (look_match[n24])
                look_found = {1'b0, n24[AREA_W-1:0]};
    end
    reg h_second;
    always @(posedge clk or posedge rst)
        if (rst)
            h_second <= 1'b0;
        else
            h_second <= FANBEAM != 0 && (hstate == H_LOOK || hstate == H_PLOOK) && ~h_second;
    reg [AREA_W:0] h_first;
    reg            h_alloc_wait;
    always @(posedge clk)
        h_first <= first_free(area_free);

    reg [31:0] rows_received, rows_kept, overruns;
    wire h_keep = hstate == H_ANSWER & h_accept & fill_valid & ~rot_bad[fill];
    wire p_keep = FANBEAM != 0 && hstate == H_PANSWER & h_accept & ~rot_bad[h_pslot];

    // a rebinned row belongs to the rotation of its number that the unit holds
    reg [1:0] p_match;
    reg       p_match_found;
    always @(*) begin
        p_match = 0;
        p_match_found = 1'b0;
        for (n17 = SLOTS - 1; n17 >= 0; n17 = n17 - 1)
            if (in_rebin[n17] && rot_number[n17] == p_number) begin
                p_match = n17[1:0];
                p_match_found = 1'b1;
            end
    end

    wire rebin_room = ~(in_rebin[0] & in_rebin[1] | in_rebin[0] & in_rebin[2] | in_rebin[0] & in_rebin[3]
                      | in_rebin[1] & in_rebin[2] | in_rebin[1] & in_rebin[3] | in_rebin[2] & in_rebin[3]);
    wire admit_ok = run & free_slot_found & free_count >= DET_ROWS & (~fan | rebin_room);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hstate <= H_IDLE;
            hdr_ready <= 1'b0;
            hdr_accept <= 1'b0;
            rows_received <= 0;
            rows_kept <= 0;
            overruns <= 0;
        end else begin
            hdr_ready <= 1'b0;
            case (hstate)
                H_IDLE:
                    // row ends and link events go first, so they are seen in link order
                    if (hdr_valid & ~hdr_ready & ~row_end_valid & ~event_valid & ~lw_fall) begin
                        h_number <= hdr_data[31:16];
                        h_index  <= hdr_data[15];
                        h_row    <= hdr_data[14:11];
                        h_view   <= hdr_data[10:0];
                        h_par    <= 1'b0;
                        hstate   <= H_ORDER;
                    end else if (fan & par_valid & ~par_ready) begin
                        p_number <= par_data[31:16];
                        p_row    <= par_data[14:11];
                        p_view   <= par_data[9:0];
                        h_par    <= 1'b1;
                        hstate   <= H_PSLOT;
                    end
                H_ORDER: begin
                    h_order <= h_in_order;
                    hstate <= H_DECIDE;
                end
                H_DECIDE: begin
                    rows_received <= rows_received + 1'b1;
                    h_settle <= 2'd3;
                    if (h_is_index)
                        hstate <= H_SETTLE;
                    else if (h_order)
                        hstate <= H_LOOK;
                    else begin
                        h_accept <= 1'b0;
                        hstate <= H_ANSWER;
                    end
                end
                // let a dropped filling rotation free its areas before counting
                H_SETTLE: begin
                    h_settle <= h_settle - 1'b1;
                    if (h_settle == 0)
                        hstate <= H_ADMIT;
                end
                H_ADMIT:
                    if (admit_ok) begin
                        h_slot <= free_slot;
                        h_alloc_row <= 0;
                        h_alloc_wait <= 1'b1;
                        hstate <= H_ALLOC;
                    end else begin
                        if (run)
                            overruns <= overruns + 1'b1;
                        h_accept <= 1'b0;
                        hstate <= H_ANSWER;
                    end
                // one area every other cycle, so the first free area is registered
                H_ALLOC: begin
                    h_alloc_wait <= ~h_alloc_wait;
                    if (~h_alloc_wait) begin
                        h_alloc_row <= h_alloc_row + 1'b1;
                        if (h_alloc_row == LAST_ROW)
                            hstate <= H_LOOK;
                    end
                end
                H_LOOK:
                    if (FANBEAM == 0 || h_second) begin
                        h_area <= FANBEAM != 0 ? look_found : h_lookup;
                        hstate <= H_PAGE;
                    end
                H_PAGE: begin
                    h_page <= area_base(h_area[AREA_W-1:0]) + {4'd0, h_view};
                    h_accept <= (fan | ~h_area[AREA_W]) & (h_is_index | h_order);
                    hstate <= H_ANSWER;
                end
                H_ANSWER: begin
                    // the filling rotation may have been dropped meanwhile
                    hdr_ready  <= 1'b1;
                    hdr_accept <= h_keep;
                    // a fan row is tagged with its running fan-view position
                    hdr_tag    <= fan ? fan_base + {21'd0, h_view} : {epoch, 3'd0, fill, h_page, 9'd0};
                    if (h_keep)
                        rows_kept <= rows_kept + 1'b1;
                    hstate <= H_IDLE;
                end

                // rebinned rows: the slot from the rotation number, then the area
                H_PSLOT:
                    if (FANBEAM != 0) begin
                        h_pslot <= p_match;
                        h_pfound <= p_match_found;
                        hstate <= H_PLOOK;
                    end else
                        hstate <= H_IDLE;
                H_PLOOK:
                    if (FANBEAM != 0) begin
                        if (h_second) begin
                            h_area <= look_found;
                            hstate <= H_PPAGE;
                        end
                    end else
                        hstate <= H_IDLE;
                H_PPAGE:
                    if (FANBEAM != 0) begin
                        h_page <= area_base(h_area[AREA_W-1:0]) + {5'd0, p_view};
                        h_accept <= h_pfound & ~h_area[AREA_W];
                        hstate <= H_PANSWER;
                    end else
                        hstate <= H_IDLE;
                H_PANSWER:
                    hstate <= H_IDLE;
                default:
                    hstate <= H_IDLE;
            endcase
        end
    end


    always @(posedge clk or posedge rst)
        if (rst) begin
            par_ready <= 1'b0;
            par_accept <= 1'b0;
        end else begin
            par_ready <= FANBEAM != 0 && hstate == H_PANSWER;
            par_accept <= p_keep;
            if (FANBEAM != 0 && hstate == H_PANSWER)
                par_tag <= {epoch, 3'd0, h_pslot, h_page, 9'd0};
        end

    // Running fan-view position of view 0 of the rotation being received. It
    // steps at each index pulse before that rotation's rows are tagged, so it
    // starts one rotation below zero and the first rotation's view 0 is 0.
    always @(posedge clk or posedge rst)
        if (rst)
            fan_base <= 32'd0 - FAN_VIEWS;
        else if (~fan)
            fan_base <= 32'd0 - FAN_VIEWS;
        else if (hstate == H_DECIDE & h_is_index)
            fan_base <= fan_base + FAN_VIEWS;

    // ------------------------------------------------------------------
    // filling rotation: order, ends of rows, link events

    reg [31:0] crc_errors, length_errors;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            end_due <= 1'b0;
            crc_errors <= 0;
            length_errors <= 0;
        end else begin
            if (h_keep) begin
                end_due  <= 1'b1;
                end_slot <= fill;
                end_last <= h_view == (fan ? FAN_LAST : LAST_VIEW) && h_row == LAST_ROW;
            end else if (row_end_valid & end_due) begin
                end_due <= 1'b0;
                if (~row_end_status[0])
                    crc_errors <= crc_errors + 1'b1;
                if (~row_end_status[1])
                    length_errors <= length_errors + 1'b1;
            end
        end
    end

    // In fan-beam mode a rotation whose last entry the rebinning unit has
    // produced (no longer FILL) is whole, so a link error in its views is
    // counted only, and it stops filling.
    reg  late_now, fill_stop;
    wire fill_done = fan & rot_state[fill] != FILL;
    wire end_done  = fan & rot_state[end_slot] != FILL;
    reg  [SLOTS-1:0] fan_recv, overwrite_hit, drop_hit;

    always @(*) begin
        bad_set = 0;
        recv_set = 1'b0;
        late_now = 1'b0;
        fill_stop = 1'b0;
        admit = hstate == H_ADMIT & admit_ok;
        admit_slot = free_slot;
        admit_number = h_number;
        alloc = hstate == H_ALLOC & ~h_alloc_wait;
        alloc_area = h_first[AREA_W-1:0];
        alloc_row = h_alloc_row;

        // incomplete rotation at an index pulse, or a row out of order
        if (hstate == H_DECIDE & fill_valid & (h_is_index | ~h_order)) begin
            if (fill_done) begin
                late_now = 1'b1;
                fill_stop = 1'b1;
            end else
                bad_set[fill] = 1'b1;
        end

        // a bad row drops the rotation it belongs to, and nothing else
        if (row_end_valid & end_due) begin
            if (row_end_status != 2'b11) begin
                if (end_done) begin
                    late_now = 1'b1;
                    if (fill_valid & fill == end_slot)
                        fill_stop = 1'b1;
                end else
                    bad_set[end_slot] = 1'b1;
            end else if (end_last & fill_valid & fill == end_slot)
                recv_set = 1'b1;
        end

        // link events hit only the rotation still being received
        if ((link_drop | ~run) & fill_valid & ~recv_set) begin
            if (fill_done) begin
                late_now = late_now | link_drop;
                fill_stop = 1'b1;
            end else
                bad_set[fill] = 1'b1;
        end

        for (n3 = 0; n3 < SLOTS; n3 = n3 + 1)
            if (overwrite_hit[n3])
                bad_set[n3] = 1'b1;

        if (wr_lost)
            bad_set[wr_slot] = 1'b1;

        for (n3 = 0; n3 < SLOTS; n3 = n3 + 1)
            if (mem_fall & rot_state[n3] != FREE)
                bad_set[n3] = 1'b1;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            fill_valid <= 1'b0;
        end else if (admit) begin
            fill_valid <= 1'b1;
            fill <= admit_slot;
        end else if (fill_valid & (bad_set[fill] | recv_set | fill_stop)) begin
            fill_valid <= 1'b0;
        end

    // The position also steps on a row kept in the cycle its rotation stops
    // filling. It is only compared while fill_valid is set, and the next
    // admission clears it, so the drop stays out of this logic.
    always @(posedge clk)
        if (admit) begin
            fill_view <= 0;
            fill_row <= 0;
        end else if (h_keep) begin
            if (fill_row == LAST_ROW) begin
                fill_row <= 0;
                fill_view <= fill_view + 1'b1;
            end else
                fill_row <= fill_row + 1'b1;
        end

    // ------------------------------------------------------------------
    // row writer: a row goes into the crossing only when all of it fits

    reg        wr_active;
    reg [31:0] rows_lost;

    wire [1:0] fo_slot = fo_tag[25:24];
    wire       fo_stale = fo_tag[31:29] != epoch;
    // Room for a whole row is judged from a registered compare, one cycle old.
    // A word reaches the crossing through the start gate's register and shows
    // in the free count two cycles after we present it, so the compare misses
    // at most three words of the row before (the filter sends the next head
    // right after a last word). It asks for three entries more than a row.
    // Only this writer takes room and the reader only adds to it, so the older
    // figure never overstates the room. The open flag is used as it is now.
    // The check after this block stops a simulation if a word is refused
    // while the port is open.
    reg        room_q;
    wire       fo_fits = row_open & room_q;

    always @(posedge clk or posedge rst)
        if (rst)
            room_q <= 1'b0;
        else
            room_q <= row_free >= ROW_ENTRIES + 3;

    // The writer's outcome reaches the slot counts and the drop one cycle
    // later, from registers. Both counts of the slot move in the same cycle,
    // so their sum never shows the row missing. An increment formed in the
    // cycle of a memory fall is dropped, as the fall clears the posted counts.
    wire fo_lost = fo_start & ~fo_stale & ~rot_bad[fo_slot] & ~fo_fits;
    wire fo_posted = fo_start & ~fo_stale & ~rot_bad[fo_slot] & fo_fits;

    always @(posedge clk or posedge rst)
        if (rst) begin
            wr_lost <= 1'b0;
            pending_dec <= 0;
            posted_inc <= 0;
        end else begin
            wr_lost <= fo_lost;
            pending_dec <= 0;
            posted_inc <= 0;
            if (fo_start) begin
                pending_dec[fo_slot] <= 1'b1;
                posted_inc[fo_slot] <= fo_posted & ~mem_fall;
            end
        end

    always @(posedge clk)
        wr_slot <= fo_slot;

    always @(posedge clk or posedge rst)
        if (rst) begin
            wr_active <= 1'b0;
            row_valid <= 1'b0;
            rows_lost <= 0;
        end else begin
            row_valid <= 1'b0;
            // a row cut short by a closing port is lost with the generation step
            if (row_valid & ~row_ready)
                wr_active <= 1'b0;
            if (wr_lost)
                rows_lost <= rows_lost + 1'b1;
            if (fo_start) begin
                wr_active <= fo_posted;
                row_valid <= fo_posted;
                row_data  <= {4'd1, fo_tag};
            end else if (fo_valid & wr_active & ~(row_valid & ~row_ready)) begin
                row_valid <= 1'b1;
                row_data  <= {fo_last ? 4'd3 : 4'd2, fo_data};
                if (fo_last)
                    wr_active <= 1'b0;
            end
        end

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    always @(posedge clk)
        if (!rst && row_valid && !row_ready && row_open) begin
            $display("SEQ ERROR: row word refused while the row port is open");
            $finish;
        end
    // verilator lint_on SYNCASYNCNET
`endif

    // ------------------------------------------------------------------
    // write reports

    // Reports are registered on arrival, as the crossing sits by the memory
    // unit, and the slot is decoded there, so no slot multiplexer is left.
    reg [SLOTS-1:0] rep_hit;
    reg [2:0]       rep_epoch_q;
    integer         n15, n16;

    always @(posedge clk or posedge rst)
        if (rst)
            rep_hit <= 0;
        else
            for (n15 = 0; n15 < SLOTS; n15 = n15 + 1)
                rep_hit[n15] <= rep_valid & rep_data[1:0] == n15[1:0];

    always @(posedge clk)
        rep_epoch_q <= rep_data[7:5];

    wire       rep_fresh = rep_epoch_q == epoch;
    reg [31:0] rows_written;

    always @(*)
        for (n16 = 0; n16 < SLOTS; n16 = n16 + 1)
            posted_dec[n16] = rep_hit[n16] & rep_fresh & rot_state[n16] != FREE & rot_posted[n16] != 0;

    wire rep_current = |posted_dec;

    always @(*) begin
        pending_inc = 0;
        if (h_keep & ~fan)
            pending_inc[fill] = 1'b1;
        if (p_keep)
            pending_inc[h_pslot] = 1'b1;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            rows_written <= 0;
        else if (rep_current)
            rows_written <= rows_written + 1'b1;

    // ------------------------------------------------------------------
    // ready queue, in admission order

    reg       queue_push, queue_pop;
    reg [1:0] push_slot;

    reg [SLOTS-1:0] ready_now, retire;
    always @(*) begin
        for (n4 = 0; n4 < SLOTS; n4 = n4 + 1) begin
            ready_now[n4] = rot_state[n4] == RECV & ~rot_bad[n4] & written_full[n4];
            retire[n4] = rot_state[n4] != FREE & rot_state[n4] != READY
                      & (rot_bad[n4] | rot_state[n4] == ISSUED)
                      & rot_pending[n4] == 0 & rot_posted[n4] == 0 & ~owns_area[n4]
                      & ~(fill_valid & fill == n4[1:0]) & ~(end_due & end_slot == n4[1:0])
                      & ~((hstate == H_ALLOC | hstate == H_LOOK | hstate == H_PAGE | hstate == H_ANSWER)
                          & fill == n4[1:0])
                      & ~in_rebin[n4]
                      & ~(FANBEAM != 0 && (hstate == H_PLOOK | hstate == H_PPAGE | hstate == H_PANSWER)
                          & h_pslot == n4[1:0]);
        end
        queue_push = 1'b0;
        push_slot = 0;
        for (n4 = SLOTS - 1; n4 >= 0; n4 = n4 - 1)
            if (ready_now[n4]) begin
                queue_push = 1'b1;
                push_slot = n4[1:0];
            end
    end

    // ------------------------------------------------------------------
    // Clamp counts. The filter's reports are summed per rotation slot, and a
    // slot is kept clear while it is free. A good rotation's sums move to a
    // hold register one cycle after it retires, which is when the
    // backprojector has read its last slice, and the scaler's count is
    // complete once the packer has sent that slice. The SAT registers take
    // both when the two name the same rotation, in whichever order they come.

    integer     n20, n21, n22, n23;
    reg         sat_q;
    reg [1:0]   sat_slot_q;
    reg [3:0]   sat_row_q;
    reg         sat_flag_q;
    reg [99:0]  sat_counts_q;
    reg [159:0] slot_sums [0:SLOTS-1];
    reg [15:0]  slice_clamp [0:SLOTS-1];
    reg [159:0] slot_next;
    reg [31:0]  rebin_sums [0:SLOTS-1];

    // In fan-beam mode the front end reports the clamps of each fan row and
    // of each rebinned row. They wait here for a cycle without a filter
    // report and then take its path, the fan rows' clamps as correction
    // clamps, which the filter no longer counts, and the rebinning clamps
    // in a sixth sum.
    reg         fan_clamp_held, rebin_clamp_held;
    reg [1:0]   fan_clamp_slot, rebin_held_slot;
    reg [3:0]   fan_clamp_row, rebin_held_row;
    reg [10:0]  fan_held_count, rebin_held_count;
    wire        filter_report = sat_valid & ~fo_stale;
    wire        fan_clamp_go = fan_clamp_held & ~filter_report;
    wire        rebin_clamp_go = rebin_clamp_held & ~filter_report & ~fan_clamp_held;

    always @(posedge clk)
        if (h_keep & fan) begin
            fan_clamp_slot <= fill;
            fan_clamp_row <= h_row;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            fan_clamp_held <= 1'b0;
            rebin_clamp_held <= 1'b0;
        end else begin
            if (fan & fan_clamp_valid & fan_clamp_count != 0) begin
                fan_clamp_held <= 1'b1;
                fan_held_count <= fan_clamp_count;
            end else if (fan_clamp_go)
                fan_clamp_held <= 1'b0;
            if (fan & rebin_clamp_valid & rebin_clamp_count != 0) begin
                rebin_clamp_held <= 1'b1;
                rebin_held_slot <= rebin_clamp_slot;
                rebin_held_row <= rebin_clamp_row;
                rebin_held_count <= rebin_clamp_count;
            end else if (rebin_clamp_go)
                rebin_clamp_held <= 1'b0;
        end

    always @(posedge clk or posedge rst)
        if (rst)
            sat_q <= 1'b0;
        else
            sat_q <= filter_report | (FANBEAM != 0 && (fan_clamp_go | rebin_clamp_go));

    // read only by the upgrade's adder below
    /* verilator lint_off UNUSEDSIGNAL */
    reg [19:0] sat_rebin_q;
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        sat_slot_q   <= fo_slot;
        sat_row_q    <= sat_row;
        sat_flag_q   <= sat_flag;
        sat_counts_q <= sat_counts;
        sat_rebin_q  <= 20'd0;
        if (FANBEAM != 0 && ~filter_report) begin
            sat_flag_q   <= 1'b1;
            sat_counts_q <= 100'd0;
            if (fan_clamp_held) begin
                sat_slot_q <= fan_clamp_slot;
                sat_row_q <= fan_clamp_row;
                sat_counts_q[10:0] <= fan_held_count;
            end else begin
                sat_slot_q <= rebin_held_slot;
                sat_row_q <= rebin_held_row;
                sat_rebin_q <= {9'd0, rebin_held_count};
            end
        end
    end

    always @(*)
        for (n20 = 0; n20 < 5; n20 = n20 + 1)
            slot_next[32*n20 +: 32] = slot_sums[sat_slot_q][32*n20 +: 32] + {12'd0, sat_counts_q[20*n20 +: 20]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (n21 = 0; n21 < SLOTS; n21 = n21 + 1) begin
                slot_sums[n21] <= 0;
                slice_clamp[n21] <= 0;
            end
        end else begin
            for (n21 = 0; n21 < SLOTS; n21 = n21 + 1)
                if (rot_state[n21] == FREE) begin
                    slot_sums[n21] <= 0;
                    slice_clamp[n21] <= 0;
                end else if (sat_q & sat_slot_q == n21[1:0]) begin
                    slot_sums[n21] <= slot_next;
                    if (sat_flag_q)
                        slice_clamp[n21][sat_row_q] <= 1'b1;
                end
        end

    // The sixth sum, rebinning clamps, has one adder for every slot. It sits
    // in a generate branch because the same adder outside one, unused there,
    // changed the shipping image's mapping.
    wire [31:0] rebin_next;

    generate
        if (FANBEAM != 0) begin : rebin_adder
            assign rebin_next = rebin_sums[sat_slot_q] + {12'd0, sat_rebin_q};
        end else begin : no_rebin_adder
            assign rebin_next = 32'd0;
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (n19 = 0; n19 < SLOTS; n19 = n19 + 1)
                rebin_sums[n19] <= 0;
        end else if (FANBEAM != 0)
            for (n19 = 0; n19 < SLOTS; n19 = n19 + 1)
                if (rot_state[n19] == FREE)
                    rebin_sums[n19] <= 0;
                else if (sat_q & sat_slot_q == n19[1:0])
                    rebin_sums[n19] <= rebin_next;

    reg [SLOTS-1:0] rot_bad_bits;
    always @(*)
        for (n23 = 0; n23 < SLOTS; n23 = n23 + 1)
            rot_bad_bits[n23] = rot_bad[n23];

    reg [SLOTS-1:0] retire_q;
    reg             slice_q;
    reg [15:0]      slice_rotation_q;
    reg [3:0]       slice_row_q;
    reg [19:0]      slice_clamps_q;
    reg [31:0]      scaler_sum;
    reg             hold_valid, final_valid;
    reg [159:0]     hold_sums;
    reg [31:0]      hold_rebin;
    reg [15:0]      hold_rotation, final_rotation;
    reg [31:0]      final_scaler;
    reg [159:0]     sat_stages;
    reg [31:0]      sat_scaler;
    reg [15:0]      sat_rotation;

    always @(posedge clk or posedge rst)
        if (rst) begin
            retire_q <= 0;
            slice_q <= 1'b0;
            scaler_sum <= 0;
            hold_valid <= 1'b0;
            final_valid <= 1'b0;
            sat_stages <= 0;
            sat_scaler <= 0;
            sat_rotation <= 0;
            sat_rebin <= 0;
        end else begin
            retire_q <= retire & ~rot_bad_bits;
            slice_q <= slice_valid;
            slice_rotation_q <= slice_rotation;
            slice_row_q <= slice_row;
            slice_clamps_q <= slice_clamps;

            for (n22 = SLOTS - 1; n22 >= 0; n22 = n22 - 1)
                if (retire_q[n22]) begin
                    hold_valid <= 1'b1;
                    hold_sums <= slot_sums[n22];
                    hold_rebin <= rebin_sums[n22];
                    hold_rotation <= rot_number[n22];
                end

            if (slice_q) begin
                scaler_sum <= (slice_row_q == 4'd0 ? 32'd0 : scaler_sum) + {12'd0, slice_clamps_q};
                if (slice_row_q == LAST_ROW) begin
                    final_valid <= 1'b1;
                    final_rotation <= slice_rotation_q;
                    final_scaler <= (slice_row_q == 4'd0 ? 32'd0 : scaler_sum) + {12'd0, slice_clamps_q};
                end
            end

            if (hold_valid & final_valid & hold_rotation == final_rotation) begin
                hold_valid <= 1'b0;
                final_valid <= 1'b0;
                sat_stages <= hold_sums;
                sat_scaler <= final_scaler;
                sat_rotation <= hold_rotation;
                sat_rebin <= hold_rebin;
            end
        end

    // ------------------------------------------------------------------
    // image ring slots

    reg [1:0]  ring [0:RING-1];
    reg [GUARD_W-1:0] guard;
    reg        ring_take;
    reg [3:0]  ring_take_slot;

    reg [3:0] ring_first;
    reg       ring_any;
    reg [4:0] ring_count;
    always @(*) begin
        ring_first = 0;
        ring_any = 1'b0;
        ring_count = 0;
        for (n5 = RING - 1; n5 >= 0; n5 = n5 - 1)
            if (ring[n5] == RING_FREE) begin
                ring_first = n5[3:0];
                ring_any = 1'b1;
            end
        for (n5 = 0; n5 < RING; n5 = n5 + 1)
            ring_count = ring_count + (ring[n5] == RING_FREE);
    end

    reg any_old;
    always @(*) begin
        any_old = 1'b0;
        for (n6 = 0; n6 < RING; n6 = n6 + 1)
            any_old = any_old | ring[n6] == RING_OLD;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (n7 = 0; n7 < RING; n7 = n7 + 1)
                ring[n7] <= RING_OLD;
            guard <= 0;
        end else begin
            if (mem_fall | ~mem_open | ~any_old)
                guard <= 0;
            else if (guard != GUARD)
                guard <= guard + 1'b1;

            for (n7 = 0; n7 < RING; n7 = n7 + 1) begin
                if (mem_fall & ring[n7] == RING_HELD)
                    ring[n7] <= RING_OLD;
                else if (guard == GUARD & ring[n7] == RING_OLD)
                    ring[n7] <= RING_FREE;
                if (rel_valid & rel_slot == n7[3:0])
                    ring[n7] <= RING_FREE;
                if (ring_take & ring_take_slot == n7[3:0] & ~mem_fall)
                    ring[n7] <= RING_HELD;
            end
        end

    // ------------------------------------------------------------------
    // slice commands

    reg [AREA_W:0] c_area;
    reg [3:0]  c_ring;
    reg [AREA_W:0] c_lookup;
    reg [3:0]      c_row;
    reg [1:0]      c_head;
    // In the upgrade the match of every area is registered in C_IDLE from
    // the key that C_IDLE takes, and C_LOOK encodes it. The areas are then
    // sampled a cycle earlier, which is safe because the head rotation's
    // areas change only when it is dropped, and C_PAGE tests that.
    reg [AREAS-1:0] c_area_match;
    always @(posedge clk)
        for (n25 = 0; n25 < AREAS; n25 = n25 + 1)
            c_area_match[n25] <= ~area_free[n25] && area_owner[n25] == head && area_row[n25] == rot_next[head][3:0];
    always @(*) begin
        c_lookup = {1'b1, {AREA_W{1'b0}}};
        for (n8 = 0; n8 < AREAS; n8 = n8 + 1)
            if (FANBEAM != 0 ? c_area_match[n8] : ~area_free[n8] && area_owner[n8] == c_head && area_row[n8] == c_row)
                c_lookup = {1'b0, n8[AREA_W-1:0]};
    end
    reg        c_command;
    reg [AREA_W-1:0] c_command_area;

    always @(*) begin
        queue_pop = 1'b0;
        if (cstate == C_IDLE & queue_count != 0 & rot_bad[head])
            queue_pop = 1'b1;
        if (cstate == C_SEND & cmd_valid & cmd_ready & ~mem_fall & rot_next[head] == DET_ROWS - 1)
            queue_pop = 1'b1;
        ring_take = cstate == C_PAGE & ~rot_bad[head] & ~c_area[AREA_W];
        ring_take_slot = c_ring;
        c_command = ring_take;
        c_command_area = c_area[AREA_W-1:0];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            cstate <= C_IDLE;
            cmd_valid <= 1'b0;
        end else begin
            case (cstate)
                C_IDLE:
                    if (queue_count != 0 & ~rot_bad[head] & mem_open & ring_any & ~mem_fall) begin
                        c_head <= head;
                        c_row <= rot_next[head][3:0];
                        c_ring <= ring_first;
                        cstate <= C_LOOK;
                    end
                C_LOOK: begin
                    c_area <= c_lookup;
                    cstate <= C_PAGE;
                end
                C_PAGE:
                    if (rot_bad[head] | c_area[AREA_W] | mem_fall)
                        cstate <= C_IDLE;
                    else begin
                        cmd_valid    <= 1'b1;
                        cmd_page     <= area_base(c_area[AREA_W-1:0]);
                        cmd_slot     <= c_ring;
                        cmd_row      <= rot_next[head][3:0];
                        cmd_rotation <= rot_number[head];
                        cmd_filter_clamp <= slice_clamp[c_head][c_row];
                        cstate <= C_SEND;
                    end
                C_SEND:
                    // a memory reset withdraws the command, and resets the backprojector
                    if (mem_fall | cmd_ready) begin
                        cmd_valid <= 1'b0;
                        cstate <= C_IDLE;
                    end
            endcase
        end

    wire c_accepted = cstate == C_SEND & cmd_valid & cmd_ready & ~mem_fall;

    // ------------------------------------------------------------------
    // area state

    reg              done_valid;
    reg [14:0]       done_page;
    reg [AREAS-1:0]  done_hit, done_hit_q;
    reg [31:0]       slices_done;

    always @(posedge clk or posedge rst)
        if (rst) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= area_done_valid;
            done_page  <= area_done_page;
        end

    always @(*)
        for (n9 = 0; n9 < AREAS; n9 = n9 + 1)
            done_hit[n9] = done_valid & done_page == area_base(n9[AREA_W-1:0]) & area_commanded[n9] & ~area_free[n9];

    // the page compare is registered before it frees an area, for timing
    always @(posedge clk or posedge rst)
        if (rst)
            done_hit_q <= 0;
        else
            done_hit_q <= done_hit & ~{AREAS{mem_fall}};

    always @(posedge clk or posedge rst)
        if (rst) begin
            area_free <= {AREAS{1'b1}};
            area_commanded <= 0;
            slices_done <= 0;
        end else begin
            if (|done_hit_q)
                slices_done <= slices_done + 1'b1;
            for (n10 = 0; n10 < AREAS; n10 = n10 + 1) begin
                if (done_hit_q[n10] | mem_fall) begin
                    area_free[n10] <= 1'b1;
                    area_commanded[n10] <= 1'b0;
                end else if (~area_free[n10] & rot_bad[area_owner[n10]] & ~area_commanded[n10]) begin
                    area_free[n10] <= 1'b1;
                end else if (c_command & c_command_area == n10[AREA_W-1:0]) begin
                    area_commanded[n10] <= 1'b1;
                end
                if (alloc & alloc_area == n10[AREA_W-1:0] & ~mem_fall) begin
                    area_free[n10] <= 1'b0;
                    area_commanded[n10] <= 1'b0;
                    area_owner[n10] <= h_slot;
                    area_row[n10] <= alloc_row;
                end
            end
        end

    // ------------------------------------------------------------------
    // slot state

    reg [31:0] dropped, ready_count;
    reg [2:0]  newly_bad, newly_bad_q;

    always @(*) begin
        newly_bad = 0;
        for (n11 = 0; n11 < SLOTS; n11 = n11 + 1)
            newly_bad = newly_bad + {2'd0, bad_set[n11] & ~rot_bad[n11] & rot_state[n11] != FREE};
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (n12 = 0; n12 < SLOTS; n12 = n12 + 1) begin
                rot_state[n12] <= FREE;
                rot_bad[n12] <= 1'b0;
                rot_pending[n12] <= 0;
                rot_posted[n12] <= 0;
                rot_written[n12] <= 0;
                rot_next[n12] <= 0;
            end
            written_full <= 0;
            queue_count <= 0;
            dropped <= 0;
            newly_bad_q <= 0;
            ready_count <= 0;
        end else begin
            newly_bad_q <= newly_bad;
            dropped <= dropped + {29'd0, newly_bad_q};
            if (queue_push)
                ready_count <= ready_count + 1'b1;

            for (n12 = 0; n12 < SLOTS; n12 = n12 + 1) begin
                if (bad_set[n12] & rot_state[n12] != FREE)
                    rot_bad[n12] <= 1'b1;
                rot_pending[n12] <= rot_pending[n12] + pending_inc[n12] - pending_dec[n12];
                if (mem_fall)
                    rot_posted[n12] <= 0;
                else
                    rot_posted[n12] <= rot_posted[n12] + posted_inc[n12] - posted_dec[n12];
                // written_full follows rot_written == ROT_ROWS exactly, from a
                // compare made one report ahead, to keep it off the ready path
                if (posted_dec[n12]) begin
                    rot_written[n12] <= rot_written[n12] + 1'b1;
                    written_full[n12] <= rot_written[n12] == ROT_ROWS - 1;
                end

                if (recv_set & ~fan & fill == n12[1:0] | fan_recv[n12])
                    rot_state[n12] <= RECV;
                if (queue_push & push_slot == n12[1:0])
                    rot_state[n12] <= READY;
                if (queue_pop & head == n12[1:0])
                    rot_state[n12] <= ISSUED;
                if (c_accepted & head == n12[1:0])
                    rot_next[n12] <= rot_next[n12] + 1'b1;
                if (retire[n12])
                    rot_state[n12] <= FREE;
                if (admit & admit_slot == n12[1:0]) begin
                    rot_state[n12] <= FILL;
                    rot_bad[n12] <= 1'b0;
                    rot_number[n12] <= admit_number;
                    rot_pending[n12] <= 0;
                    rot_posted[n12] <= 0;
                    rot_written[n12] <= 0;
                    written_full[n12] <= 1'b0;
                    rot_next[n12] <= 0;
                end
            end

            // queue: a push while the only entry pops lands at the head
            if (queue_pop) begin
                for (n12 = 0; n12 < SLOTS - 1; n12 = n12 + 1)
                    queue[n12] <= queue[n12 + 1];
                if (queue_push)
                    queue[queue_last] <= push_slot;
                else
                    queue_count <= queue_count - 1'b1;
            end else if (queue_push) begin
                queue[queue_count[1:0]] <= push_slot;
                queue_count <= queue_count + 1'b1;
            end
        end

`ifndef SYNTHESIS
    // A header admitted or kept while the memory side is already closed but
    // still seen open leaves its slot in use at the late fall, so it is covered
    // if every slot in use then is dropped. Only a slot admitted in the cycle
    // of the fall itself may stay good.
    reg       fall_seen, fall_admit;
    reg [1:0] fall_slot;
    integer   n14;

    // verilator lint_off SYNCASYNCNET
    always @(posedge clk) begin
        fall_seen  <= !rst && mem_fall;
        fall_admit <= admit;
        fall_slot  <= admit_slot;
        if (!rst && fall_seen)
            for (n14 = 0; n14 < SLOTS; n14 = n14 + 1)
                if (rot_state[n14] != FREE && !rot_bad[n14] && !(fall_admit && fall_slot == n14[1:0])) begin
                    $display("SEQ ERROR: slot %0d still good after a memory close", n14);
                    $finish;
                end
        for (n14 = 0; n14 < SLOTS; n14 = n14 + 1)
            if (!rst && written_full[n14] != (rot_written[n14] == ROT_ROWS)) begin
                $display("SEQ ERROR: written_full of slot %0d disagrees with its count", n14);
                $finish;
            end
    end
    // verilator lint_on SYNCASYNCNET
`endif

    // ------------------------------------------------------------------
    // counters from the backprojector's status

    reg [31:0] busy_cycles, lane_cycles, stall_load, stall_drain, stall_flush;

    always @(posedge clk or posedge rst)
        if (rst) begin
            busy_cycles <= 0;
            lane_cycles <= 0;
            stall_load <= 0;
            stall_drain <= 0;
            stall_flush <= 0;
        end else begin
            busy_cycles <= busy_cycles + bp_busy;
            lane_cycles <= lane_cycles + bp_stat_update;
            stall_load  <= stall_load + bp_stat_load_wait;
            stall_drain <= stall_drain + bp_stat_drain_wait;
            stall_flush <= stall_flush + bp_stat_flush;
        end

`ifndef SYNTHESIS
    // held by the stall injector, which exists in simulation builds only
    reg [31:0] stall_inject;

    always @(posedge clk or posedge rst)
        if (rst)
            stall_inject <= 0;
        else
            stall_inject <= stall_inject + bp_stat_inject;
`endif

    // ------------------------------------------------------------------
    // local register port and table fan-out

    reg [2:0] slots_used;
    always @(*) begin
        slots_used = 0;
        for (n13 = 0; n13 < SLOTS; n13 = n13 + 1)
            slots_used = slots_used + (rot_state[n13] != FREE);
    end

    wire [5:0] free_areas = free_count[5:0];
    wire stopped = ~run & slots_used == 0 & ~bp_busy & ~cmd_valid;

    // The rebinning unit sees the idle terms one cycle late, because the
    // backprojector's busy comes combinationally from across the device.
    // RUN is not delayed, so the unit sees a start in its own cycle, and
    // going idle one cycle later only refuses a table write that could not
    // have been sent yet.
    generate
        if (FANBEAM != 0) begin : stopped_late
            reg idle_q;

            always @(posedge clk or posedge rst)
                if (rst)
                    idle_q <= 1'b1;
                else
                    idle_q <= slots_used == 0 & ~bp_busy & ~cmd_valid;

            assign pipeline_stopped = ~run & idle_q;
        end else begin : stopped_now
            assign pipeline_stopped = stopped;
        end
    endgenerate

    // ------------------------------------------------------------------
    // rotations of the rebinning unit

    // The unit holds two rotations and drops only the newer one, so we keep
    // which slots it holds and which it took last.
    reg [1:0]  rb_newest, rb_older;
    wire [1:0] newest_slot = in_rebin[rb_newest] ? rb_newest : rb_older;
    reg        drop_now;

    always @(*)
        for (n18 = 0; n18 < SLOTS; n18 = n18 + 1) begin
            fan_recv[n18] = fan & rot_done & in_rebin[n18] & rot_number[n18] == rot_done_number
                          & rot_state[n18] == FILL;
            overwrite_hit[n18] = fan & rot_overwrite & in_rebin[n18] & rot_number[n18] == rot_overwrite_number;
        end

    always @(*) begin
        drop_now = fan & in_rebin[newest_slot] & bad_set[newest_slot] & ~rot_bad[newest_slot]
                 & ~fan_recv[newest_slot] & ~overwrite_hit[newest_slot];
        drop_hit = 0;
        drop_hit[newest_slot] = drop_now;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            in_rebin <= 0;
            rb_newest <= 2'd0;
            rb_older <= 2'd0;
            rot_start <= 1'b0;
            rot_drop <= 1'b0;
            late_error <= 1'b0;
        end else begin
            rot_start <= admit & fan;
            rot_drop <= drop_now;
            late_error <= late_now;
            if (admit & fan) begin
                rot_base <= fan_base;
                rot_start_number <= admit_number;
            end
            // the unit abandons both of its rotations at a memory reset
            for (n18 = 0; n18 < SLOTS; n18 = n18 + 1)
                if (stopped | ~fan | fan_recv[n18] | overwrite_hit[n18] | drop_hit[n18]
                    | mem_fall & rot_state[n18] != FREE)
                    in_rebin[n18] <= 1'b0;
                else if (admit & fan & admit_slot == n18[1:0])
                    in_rebin[n18] <= 1'b1;
            if (admit & fan) begin
                rb_newest <= admit_slot;
                rb_older <= rb_newest;
            end
        end

    assign slot_bad = rot_bad_bits;

    wire [7:0] block = reg_addr[19:12];
    wire is_control = block == 8'h02;
    wire is_trig    = block == 8'h10;
    wire is_corr    = reg_addr[19:14] == 6'b001000 && reg_addr[13:0] < TABLE_SIZE;
    wire is_kernel  = block == 8'h30;
    wire is_table   = is_trig | is_corr | is_kernel;

    // In the upgrade the status word is read a cycle old from a register,
    // because its ring count reached the read data through an adder across
    // the sequencer and missed proc_clk on placed designs.
    wire [31:0] status_now = {8'd0, generation, 2'd0, slots_used, ring_count, free_areas, lw_open, mem_open, stopped, run};
    reg  [31:0] status_q;
    always @(posedge clk)
        status_q <= status_now;

    reg [31:0] control_rdata;
    reg        control_mapped;
    always @(*) begin
        control_mapped = 1'b1;
        case (reg_addr[7:0])
            8'h00: control_rdata = {31'd0, run};
            8'h01: control_rdata = FANBEAM != 0 ? status_q : status_now;
            8'h02: control_rdata = {27'd0, scale_shift};
            8'h03: control_rdata = {16'd0, scale_gain};
            8'h04: control_rdata = {16'd0, scale_offset};
            8'h10: control_rdata = rows_received;
            8'h11: control_rdata = rows_kept;
            8'h12: control_rdata = rows_written;
            8'h13: control_rdata = rows_lost;
            8'h14: control_rdata = crc_errors;
            8'h15: control_rdata = length_errors;
            8'h16: control_rdata = dropped;
            8'h17: control_rdata = overruns;
            8'h18: control_rdata = ready_count;
            8'h19: control_rdata = slices_done;
            8'h1a: control_rdata = busy_cycles;
            8'h1b: control_rdata = lane_cycles;
            8'h1c: control_rdata = stall_load;
            8'h1d: control_rdata = stall_drain;
            8'h1e: control_rdata = stall_flush;
`ifndef SYNTHESIS
            8'h1f: control_rdata = stall_inject;
`endif
            8'h20: control_rdata = sat_stages[31:0];
            8'h21: control_rdata = sat_stages[63:32];
            8'h22: control_rdata = sat_stages[95:64];
            8'h23: control_rdata = sat_stages[127:96];
            8'h24: control_rdata = sat_stages[159:128];
            8'h25: control_rdata = sat_scaler;
            8'h26: control_rdata = {16'd0, sat_rotation};
            default: begin
                control_rdata = 0;
                control_mapped = 1'b0;
            end
        endcase
    end

    wire control_writable = reg_addr[7:0] == 8'h00 || reg_addr[7:0] == 8'h02
                         || reg_addr[7:0] == 8'h03 || reg_addr[7:0] == 8'h04;

    // fan-beam mode runs only on tables that passed their checks
    wire run_refused = fan & reg_addr[7:0] == 8'h00 & reg_wdata[0] & ~tables_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            reg_rdata <= 0;
            run <= 1'b0;
            scale_shift <= 0;
            scale_gain <= 0;
            scale_offset <= 0;
            front_tbl_we <= 1'b0;
            filter_tbl_we <= 1'b0;
            bp_tbl_we <= 1'b0;
        end else begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            front_tbl_we <= 1'b0;
            filter_tbl_we <= 1'b0;
            bp_tbl_we <= 1'b0;
            front_tbl_addr <= reg_addr[13:0];
            front_tbl_data <= reg_wdata;
            filter_tbl_addr <= reg_addr[11:0];
            filter_tbl_data <= reg_wdata;
            bp_tbl_addr <= reg_addr[11:0];
            bp_tbl_data <= reg_wdata;

            if (reg_stb) begin
                reg_ack <= 1'b1;
                reg_rdata <= 0;
                // with reg_err, reg_rdata[1:0] gives the cause: 2 refused table write, 3 not mapped
                if (is_control) begin
                    if (reg_we) begin
                        reg_err <= ~control_writable | run_refused;
                        reg_rdata <= ~control_writable ? 32'd3 : run_refused ? 32'd2 : 32'd0;
                        case (reg_addr[7:0])
                            8'h00: if (~run_refused) run <= reg_wdata[0];
                            8'h02: scale_shift <= reg_wdata[4:0];
                            8'h03: scale_gain <= reg_wdata[15:0];
                            8'h04: scale_offset <= reg_wdata[15:0];
                            default: ;
                        endcase
                    end else begin
                        reg_err <= ~control_mapped;
                        reg_rdata <= control_mapped ? control_rdata : 32'd3;
                    end
                end else if (is_table) begin
                    if (reg_we) begin
                        // refused while the pipeline runs
                        reg_err <= ~stopped;
                        reg_rdata <= stopped ? 32'd0 : 32'd2;
                        front_tbl_we <= stopped & is_corr;
                        filter_tbl_we <= stopped & is_kernel;
                        bp_tbl_we <= stopped & is_trig;
                    end
                end else begin
                    reg_err <= 1'b1;
                    reg_rdata <= 32'd3;
                end
            end
        end

    // bits the rules do not need: word lock regained, the tag's spare slot
    // bits, and the no-area flag of the first free area
    wire unused_bits = &{1'b0, event_data[1], rep_data[4:2], h_first[AREA_W], free_count[6],
                         par_data[15], par_data[10]};

endmodule

`default_nettype wire
