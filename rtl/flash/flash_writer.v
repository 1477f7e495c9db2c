// Configuration flash writer on the register bus
//
// The host sets an address, fills the page buffer for a program, and writes
// one command. The sequencer reads the flash's status until write-in-progress
// is clear, sends a write enable ahead of an erase or a program, runs the
// command through an SPI mode 0 shifter and, after an erase or a program,
// polls again. Erases and programs that reach PROTECT are refused here, so the
// golden image and the jump sector cannot be changed from the network.

`default_nettype none

module flash_writer #(
    parameter [23:0] PROTECT   = 24'h400000, // first protected byte address
    parameter        SCK_DIV   = 8,          // mem_clk cycles per SPI clock, even, >= 4
    parameter        POLL_LOG2 = 28          // polling gives up after 2^POLL_LOG2 clk cycles
) (
    input  wire        clk,        // mem_clk
    input  wire        rst,        // flash domain reset, active high, asynchronous assert
    input  wire        reg_stb,
    input  wire        reg_we,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         reg_err,
    output wire        spi_sck,    // to USRMCLK at the top level
    output wire        spi_cs_n,
    output wire        spi_mosi,
    input  wire        spi_miso
);

    // commands of FLASH_COMMAND
    localparam [2:0] CMD_ID      = 3'd1;
    localparam [2:0] CMD_STATUS  = 3'd2;
    localparam [2:0] CMD_ERASE   = 3'd3;
    localparam [2:0] CMD_PROGRAM = 3'd4;
    localparam [2:0] CMD_READ    = 3'd5;

    // flash opcodes
    localparam [7:0] OP_READ_ID      = 8'h9F;
    localparam [7:0] OP_READ_STATUS  = 8'h05;
    localparam [7:0] OP_WRITE_ENABLE = 8'h06;
    localparam [7:0] OP_ERASE        = 8'h20;
    localparam [7:0] OP_PROGRAM      = 8'h02;
    localparam [7:0] OP_READ         = 8'h03;

    // Chip select stays high for 16 cycles (128 ns) between transfers, and
    // also ahead of the first transfer of a command, because a flash reset
    // may have raised it only a few cycles earlier.
    localparam [3:0] GAP_LAST = 4'd15;

    localparam PHASE_BITS = $clog2(SCK_DIV);
    localparam [31:0] RISE_AFTER   = SCK_DIV / 2 - 1;
    localparam [31:0] SAMPLE_AFTER = SCK_DIV - 2;
    localparam [31:0] LAST_PHASE   = SCK_DIV - 1;
    localparam [PHASE_BITS-1:0] PHASE_RISE   = RISE_AFTER[PHASE_BITS-1:0];
    localparam [PHASE_BITS-1:0] PHASE_SAMPLE = SAMPLE_AFTER[PHASE_BITS-1:0];
    localparam [PHASE_BITS-1:0] PHASE_LAST   = LAST_PHASE[PHASE_BITS-1:0];

    // sequencer states
    localparam [3:0] S_IDLE         = 4'd0;
    localparam [3:0] S_GAP          = 4'd1;
    localparam [3:0] S_POLL         = 4'd2;
    localparam [3:0] S_POLL_WAIT    = 4'd3;
    localparam [3:0] S_ENABLE       = 4'd4;
    localparam [3:0] S_ENABLE_WAIT  = 4'd5;
    localparam [3:0] S_COMMAND      = 4'd6;
    localparam [3:0] S_COMMAND_WAIT = 4'd7;
    localparam [3:0] S_FETCH        = 4'd8;
    localparam [3:0] S_LOAD         = 4'd9;
    localparam [3:0] S_SEND_WAIT    = 4'd10;
    localparam [3:0] S_RECEIVE      = 4'd11;
    localparam [3:0] S_RECEIVE_WAIT = 4'd12;
    localparam [3:0] S_FINISH       = 4'd13;

`ifndef SYNTHESIS
    initial
        if (SCK_DIV < 4 || SCK_DIV % 2 != 0) begin
            $display("flash_writer: SCK_DIV must be even and at least 4, not %0d", SCK_DIV);
            $finish;
        end
`endif

    reg [3:0]  state, gap_next;
    reg [3:0]  gap_count;
    reg [2:0]  command;
    reg [23:8] command_page;
    reg        poll_after;
    reg [POLL_LOG2:0] poll_time;
    reg [5:0]  word;

    reg [23:0] address;
    reg [23:0] flash_id;
    reg [7:0]  flash_status;
    reg        timeout, refused;
    reg [31:0] done_count, refusal_count;

    // SPI shifter
    reg        sck, cs_n, mosi;
    reg        shifting, shift_done;
    reg [5:0]  bits_left;
    reg [31:0] shift_out, shift_in;
    reg [PHASE_BITS-1:0] phase;
    reg        shift_start;
    reg [5:0]  start_bits;
    reg [31:0] start_data;

    wire busy = state != S_IDLE;
    wire poll_expired = poll_time[POLL_LOG2];

    // ------------------------------------------------------------------
    // register decode

    wire       in_block   = reg_addr[19:8] == 12'h050;
    wire       at_command = in_block && reg_addr[7:0] == 8'h00;
    wire       at_address = in_block && reg_addr[7:0] == 8'h01;
    wire       at_page    = in_block && reg_addr[7:6] == 2'b01;
    wire       at_status  = in_block && reg_addr[7:3] == 5'd0 && reg_addr[2:0] >= 3'd2 && reg_addr[2:0] <= 3'd6;

    wire [2:0] code = reg_wdata[2:0];
    wire       code_known = code >= CMD_ID && code <= CMD_READ;

    // The last byte that an erase or a program would change must lie below
    // PROTECT, which for a sector-aligned PROTECT is the address itself.
    wire [23:0] reach = code == CMD_ERASE ? {address[23:12], 12'hFFF} : {address[23:8], 8'hFF};
    wire        reaches_protected = (code == CMD_ERASE || code == CMD_PROGRAM) && reach >= PROTECT;

    wire command_write = reg_stb && reg_we && at_command;
    wire take          = command_write && code_known && !busy && !reaches_protected;
    wire page_write    = reg_stb && reg_we && at_page;
    wire refuse        = (command_write && !take) || (page_write && busy);
    wire page_read     = reg_stb && !reg_we && at_page;

    // ------------------------------------------------------------------
    // page buffer

    reg [31:0] page [0:63];
    reg [31:0] page_q;

    wire       engine_write = state == S_RECEIVE_WAIT && shift_done;
    wire       page_we      = engine_write || (page_write && !busy);
    wire [5:0] write_index  = busy ? word : reg_addr[5:0];
    wire [31:0] write_data  = busy ? shift_in : reg_wdata;

    // A register read takes the read port first, and the program loop waits
    // a cycle in S_FETCH for it.
    wire [5:0] read_index = page_read ? reg_addr[5:0] : word;

    always @(posedge clk) begin
        if (page_we)
            page[write_index] <= write_data;
        page_q <= page[read_index];
    end

    // ------------------------------------------------------------------
    // register port

    reg        answer_page;
    reg [31:0] answer;

    always @(*)
        reg_rdata = answer_page ? page_q : answer;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_ack       <= 1'b0;
            reg_err       <= 1'b0;
            answer        <= 32'd0;
            answer_page   <= 1'b0;
            address       <= 24'd0;
            refused       <= 1'b0;
            refusal_count <= 32'd0;
        end else begin
            reg_ack     <= reg_stb;
            reg_err     <= 1'b0;
            answer      <= 32'd0;
            answer_page <= 1'b0;

            if (reg_stb) begin
                if (reg_we) begin
                    if (refuse) begin
                        reg_err <= 1'b1;
                        answer  <= 32'd2;
                    end else if (at_address) begin
                        address <= reg_wdata[23:0];
                    end else if (!at_command && !at_page) begin
                        reg_err <= 1'b1;
                        answer  <= 32'd3;
                    end
                end else if (at_page) begin
                    answer_page <= 1'b1;
                end else if (at_command) begin
                    answer <= 32'd0;
                end else if (at_address) begin
                    answer <= {8'd0, address};
                end else if (at_status) begin
                    case (reg_addr[2:0])
                        3'd2:    answer <= {16'd0, flash_status, 5'd0, refused, timeout, busy};
                        3'd3:    answer <= {8'd0, flash_id};
                        3'd4:    answer <= {8'd0, PROTECT};
                        3'd5:    answer <= done_count;
                        default: answer <= refusal_count;
                    endcase
                end else begin
                    reg_err <= 1'b1;
                    answer  <= 32'd3;
                end
            end

            if (take)
                refused <= 1'b0;
            else if (refuse)
                refused <= 1'b1;

            if (refuse)
                refusal_count <= refusal_count + 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // SPI shifter, mode 0
    //
    // Phase p of a bit runs from 0 to SCK_DIV - 1 and each action happens at
    // the clock edge that ends it: MOSI changes after phase 0, one cycle
    // after SCK fell, SCK rises after phase SCK_DIV / 2 - 1, MISO is sampled after
    // phase SCK_DIV - 2 and SCK falls after the last phase. MISO therefore
    // has SCK_DIV - 1 cycles from the falling edge that launched it.

    assign spi_sck  = sck;
    assign spi_cs_n = cs_n;
    assign spi_mosi = mosi;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sck        <= 1'b0;
            mosi       <= 1'b0;
            shifting   <= 1'b0;
            shift_done <= 1'b0;
            bits_left  <= 6'd0;
            phase      <= {PHASE_BITS{1'b0}};
        end else begin
            shift_done <= 1'b0;
            if (shift_start) begin
                shifting  <= 1'b1;
                bits_left <= start_bits;
                phase     <= {PHASE_BITS{1'b0}};
            end else if (shifting) begin
                phase <= phase == PHASE_LAST ? {PHASE_BITS{1'b0}} : phase + 1'b1;
                if (phase == {PHASE_BITS{1'b0}})
                    mosi <= shift_out[31];
                if (phase == PHASE_RISE)
                    sck <= 1'b1;
                if (phase == PHASE_LAST) begin
                    sck       <= 1'b0;
                    bits_left <= bits_left - 1'b1;
                    if (bits_left == 6'd1) begin
                        shifting   <= 1'b0;
                        shift_done <= 1'b1;
                    end
                end
            end
        end
    end

    // data registers, no reset
    always @(posedge clk) begin
        if (shift_start)
            shift_out <= start_data;
        else if (shifting && phase == PHASE_LAST)
            shift_out <= {shift_out[30:0], 1'b0};

        if (shifting && phase == PHASE_SAMPLE)
            shift_in <= {shift_in[30:0], spi_miso};
    end

    // transfer that each state starts
    always @(*) begin
        shift_start = 1'b0;
        start_bits  = 6'd32;
        start_data  = 32'd0;
        case (state)
            S_POLL: begin
                shift_start = 1'b1;
                start_bits  = 6'd16;
                start_data  = {OP_READ_STATUS, 24'd0};
            end
            S_ENABLE: begin
                shift_start = 1'b1;
                start_bits  = 6'd8;
                start_data  = {OP_WRITE_ENABLE, 24'd0};
            end
            S_COMMAND: begin
                shift_start = 1'b1;
                case (command)
                    CMD_ID:      start_data = {OP_READ_ID, 24'd0};
                    CMD_STATUS:  begin start_bits = 6'd16; start_data = {OP_READ_STATUS, 24'd0}; end
                    CMD_ERASE:   start_data = {OP_ERASE, command_page[23:12], 12'd0};
                    CMD_PROGRAM: start_data = {OP_PROGRAM, command_page, 8'd0};
                    default:     start_data = {OP_READ, command_page, 8'd0};
                endcase
            end
            S_LOAD: begin
                shift_start = 1'b1;
                start_data  = page_q;
            end
            S_RECEIVE:
                shift_start = 1'b1;
            default: ;
        endcase
    end

    // ------------------------------------------------------------------
    // command sequencer

    wire writes_flash = command == CMD_ERASE || command == CMD_PROGRAM;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= S_IDLE;
            gap_next        <= S_IDLE;
            gap_count       <= 4'd0;
            cs_n            <= 1'b1;
            command         <= 3'd0;
            command_page    <= 16'd0;
            poll_after      <= 1'b0;
            poll_time       <= {(POLL_LOG2 + 1){1'b0}};
            word            <= 6'd0;
            flash_id        <= 24'd0;
            flash_status    <= 8'd0;
            timeout         <= 1'b0;
            done_count      <= 32'd0;
        end else begin
            if (!poll_expired)
                poll_time <= poll_time + 1'b1;

            case (state)
                S_IDLE:
                    if (take) begin
                        command         <= code;
                        command_page    <= address[23:8];
                        poll_after      <= 1'b0;
                        poll_time       <= {(POLL_LOG2 + 1){1'b0}};
                        timeout         <= 1'b0;
                        gap_count       <= GAP_LAST;
                        gap_next        <= S_POLL;
                        state           <= S_GAP;
                    end

                S_GAP:
                    if (gap_count == 4'd0)
                        state <= gap_next;
                    else
                        gap_count <= gap_count - 1'b1;

                // status until write-in-progress clears
                S_POLL: begin
                    cs_n  <= 1'b0;
                    state <= S_POLL_WAIT;
                end

                S_POLL_WAIT:
                    if (shift_done) begin
                        cs_n         <= 1'b1;
                        flash_status <= shift_in[7:0];
                        gap_count    <= GAP_LAST;
                        state        <= S_GAP;
                        if (!shift_in[0])
                            gap_next <= poll_after ? S_FINISH : writes_flash ? S_ENABLE : S_COMMAND;
                        else if (poll_expired) begin
                            timeout  <= 1'b1;
                            gap_next <= S_FINISH;
                        end else
                            gap_next <= S_POLL;
                    end

                // write enable
                S_ENABLE: begin
                    cs_n  <= 1'b0;
                    state <= S_ENABLE_WAIT;
                end

                S_ENABLE_WAIT:
                    if (shift_done) begin
                        cs_n      <= 1'b1;
                        gap_count <= GAP_LAST;
                        gap_next  <= S_COMMAND;
                        state     <= S_GAP;
                    end

                // opcode and address
                S_COMMAND: begin
                    cs_n  <= 1'b0;
                    word  <= 6'd0;
                    state <= S_COMMAND_WAIT;
                end

                S_COMMAND_WAIT:
                    if (shift_done) begin
                        if (command == CMD_ID)
                            flash_id <= shift_in[23:0];
                        if (command == CMD_STATUS)
                            flash_status <= shift_in[7:0];

                        if (command == CMD_PROGRAM)
                            state <= S_FETCH;
                        else if (command == CMD_READ)
                            state <= S_RECEIVE;
                        else begin
                            cs_n       <= 1'b1;
                            poll_after <= writes_flash;
                            poll_time  <= {(POLL_LOG2 + 1){1'b0}};
                            gap_count  <= GAP_LAST;
                            gap_next   <= writes_flash ? S_POLL : S_FINISH;
                            state      <= S_GAP;
                        end
                    end

                // page out, one word per transfer
                S_FETCH:
                    if (!page_read)
                        state <= S_LOAD;

                S_LOAD:
                    state <= S_SEND_WAIT;

                S_SEND_WAIT:
                    if (shift_done) begin
                        word <= word + 1'b1;
                        if (word == 6'd63) begin
                            cs_n       <= 1'b1;
                            poll_after <= 1'b1;
                            poll_time  <= {(POLL_LOG2 + 1){1'b0}};
                            gap_count  <= GAP_LAST;
                            gap_next   <= S_POLL;
                            state      <= S_GAP;
                        end else
                            state <= S_FETCH;
                    end

                // page in
                S_RECEIVE:
                    state <= S_RECEIVE_WAIT;

                S_RECEIVE_WAIT:
                    if (shift_done) begin
                        word <= word + 1'b1;
                        if (word == 6'd63) begin
                            cs_n      <= 1'b1;
                            gap_count <= GAP_LAST;
                            gap_next  <= S_FINISH;
                            state     <= S_GAP;
                        end else
                            state <= S_RECEIVE;
                    end

                S_FINISH: begin
                    done_count <= done_count + 1'b1;
                    state      <= S_IDLE;
                end

                default:
                    state <= S_IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
