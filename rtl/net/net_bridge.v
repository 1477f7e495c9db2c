// Register bridge
//
// Executes a register request word by word in address order, stopping at
// the first word that fails, and keeps the response of the last executed
// request. A request with the session and sequence numbers of that last
// request is a repeat, and gets the saved response without being executed
// again. The network block is answered on the local port, every other
// address goes out on the register master port.

`default_nettype none

module net_bridge #(
    parameter FANBEAM = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        req_valid,
    input  wire        req_malformed,
    input  wire [47:0] req_mac,
    input  wire [31:0] req_ip,
    input  wire [15:0] req_port,
    input  wire [7:0]  req_op,
    input  wire [7:0]  req_count,
    input  wire [31:0] req_session,
    input  wire [31:0] req_sequence,
    input  wire [31:0] req_addr,
    input  wire [47:0] board_mac,
    input  wire [31:0] board_ip,

    input  wire        data_we,
    input  wire [7:0]  data_addr,
    input  wire [31:0] data_word,

    output wire        busy,

    output reg         reg_stb,
    output reg         reg_we,
    output reg  [19:0] reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    input  wire        reg_err,

    output reg         local_stb,
    input  wire        local_ack,
    input  wire [31:0] local_rdata,
    input  wire        local_err,

    output reg         resp_valid,
    input  wire        resp_start,
    input  wire        resp_done,
    output reg  [47:0] resp_mac,
    output reg  [31:0] resp_ip,
    output reg  [15:0] resp_port,
    output reg  [47:0] resp_src_mac,
    output reg  [31:0] resp_src_ip,
    output wire [15:0] resp_length,
    input  wire [8:0]  pay_index,
    output reg  [31:0] pay_data,

    output reg         count_request,
    output reg         count_repeat
);

    localparam IDLE = 3'd0, FETCH = 3'd1, ISSUE = 3'd2, WAIT = 3'd3, SEND = 3'd4;

    localparam STATUS_MALFORMED = 32'h0004_0000;

    reg [2:0] state;
    reg [8:0] word;

    // request and response buffers
    reg [31:0] request_ram [0:255];
    reg [31:0] response_ram [0:255];
    reg [31:0] request_q;
    reg [31:0] response_q;

    always @(posedge clk) begin
        if (data_we)
            request_ram[data_addr] <= data_word;
        request_q <= request_ram[word[7:0]];
    end

    // saved response
    reg        saved_valid;
    reg [7:0]  saved_op, saved_count;
    reg [31:0] saved_session, saved_sequence, saved_addr, saved_status;
    reg [8:0]  saved_good;
    reg        saved_malformed;

    // Address of the current word and its decode, one cycle behind. A hole
    // in the map is refused here and never reaches a crossing.
    reg  [19:0] word_addr;
    reg         is_local, is_mapped;
    wire [7:0]  block = word_addr[19:12];

    always @(posedge clk) begin
        is_local  <= word_addr[19:8] == 12'd0;
        is_mapped <= word_addr[19:8] == 12'd0
                  || ((block == 8'h01 || block == 8'h02 || block == 8'h03 || block == 8'h04
                       || block == 8'h05)
                      && word_addr[11:8] == 4'd0)
                  || block == 8'h10 || block == 8'h20 || block == 8'h21 || block == 8'h22
                  || block == 8'h30
                  || FANBEAM != 0 && block[7:2] == 6'b010000;
    end

    // The parser's fields settle three cycles before req_valid, so the
    // repeat test is registered ahead of it.
    reg is_repeat;

    always @(posedge clk)
        is_repeat <= saved_valid && req_session == saved_session && req_sequence == saved_sequence;

    wire        answered  = reg_ack | local_ack;
    wire        failed    = reg_ack ? reg_err : local_err;
    wire [31:0] answer    = reg_ack ? reg_rdata : local_rdata;

    // an error answer carries its cause in bits 1..0, and a crossing that is
    // closed or whose far side is in reset answers zero there
    wire [1:0]  cause     = (!reg_ack || answer[1:0] == 2'd3) ? 2'd3
                          : (answer[1:0] == 2'd2) ? 2'd2 : 2'd1;

    assign busy = state != IDLE;

    assign resp_length = (saved_op == 8'd1 && !saved_malformed)
                       ? 16'd24 + {6'd0, saved_count, 2'b00} : 16'd20;

    always @(posedge clk) begin
        if (state == WAIT && answered && !failed && saved_op == 8'd1)
            response_ram[word[7:0]] <= answer;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= IDLE;
            word            <= 9'd0;
            word_addr       <= 20'd0;
            saved_valid     <= 1'b0;
            saved_op        <= 8'd0;
            saved_count     <= 8'd0;
            saved_session   <= 32'd0;
            saved_sequence  <= 32'd0;
            saved_addr      <= 32'd0;
            saved_status    <= 32'd0;
            saved_good      <= 9'd0;
            saved_malformed <= 1'b0;
            reg_stb         <= 1'b0;
            reg_we          <= 1'b0;
            reg_addr        <= 20'd0;
            reg_wdata       <= 32'd0;
            local_stb       <= 1'b0;
            resp_valid      <= 1'b0;
            resp_mac        <= 48'd0;
            resp_ip         <= 32'd0;
            resp_port       <= 16'd0;
            resp_src_mac    <= 48'd0;
            resp_src_ip     <= 32'd0;
            count_request   <= 1'b0;
            count_repeat    <= 1'b0;
        end else begin
            reg_stb       <= 1'b0;
            local_stb     <= 1'b0;
            count_request <= 1'b0;
            count_repeat  <= 1'b0;

            case (state)
                IDLE:
                    if (req_valid) begin
                        resp_mac     <= req_mac;
                        resp_ip      <= req_ip;
                        resp_port    <= req_port;
                        resp_src_mac <= board_mac;
                        resp_src_ip  <= board_ip;
                        word         <= 9'd0;
                        word_addr    <= req_addr[19:0];

                        if (is_repeat) begin
                            count_repeat <= 1'b1;
                            resp_valid   <= 1'b1;
                            state        <= SEND;
                        end else begin
                            count_request   <= 1'b1;
                            saved_valid     <= 1'b1;
                            saved_op        <= req_op;
                            saved_count     <= req_count;
                            saved_session   <= req_session;
                            saved_sequence  <= req_sequence;
                            saved_addr      <= req_addr;
                            saved_malformed <= req_malformed;
                            saved_good      <= 9'd0;
                            if (req_malformed) begin
                                saved_status <= STATUS_MALFORMED;
                                resp_valid   <= 1'b1;
                                state        <= SEND;
                            end else begin
                                saved_status <= 32'd0;
                                state        <= FETCH;
                            end
                        end
                    end

                FETCH:
                    state <= ISSUE;

                ISSUE:
                    if (!is_mapped) begin
                        saved_status <= {16'h0003, 7'd0, word};
                        saved_good   <= word;
                        resp_valid   <= 1'b1;
                        state        <= SEND;
                    end else begin
                        reg_stb   <= !is_local;
                        local_stb <= is_local;
                        reg_we    <= saved_op == 8'd2;
                        reg_addr  <= word_addr;
                        reg_wdata <= request_q;
                        state     <= WAIT;
                    end

                WAIT:
                    if (answered) begin
                        if (failed) begin
                            saved_status <= {14'd0, cause, 7'd0, word};
                            saved_good   <= word;
                            resp_valid   <= 1'b1;
                            state        <= SEND;
                        end else if (word[7:0] == saved_count) begin
                            saved_good <= word + 1'b1;
                            resp_valid <= 1'b1;
                            state      <= SEND;
                        end else begin
                            word      <= word + 1'b1;
                            word_addr <= word_addr + 1'b1;
                            state     <= FETCH;
                        end
                    end

                SEND: begin
                    if (resp_start)
                        resp_valid <= 1'b0;
                    if (resp_done)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Response payload, three cycles behind pay_index, with the RAM output
    // registered once more before any logic. The RAM address is registered
    // too, so it is formed one word ahead (index minus 4, not minus 5). The
    // index only steps by one and holds for four cycles, so the word read
    // for the old index is the one the new index asks for.
    reg [8:0]  pay_index_q;
    reg [31:0] response_word, header_word;
    reg        response_good, header_select;
    reg [7:0]  data_index;

    always @(posedge clk) begin
        data_index    <= pay_index[7:0] - 8'd4;
        response_q    <= response_ram[data_index];
        response_word <= response_q;
        pay_index_q   <= pay_index;
        response_good <= pay_index_q - 9'd5 < saved_good;
        header_select <= pay_index_q < 9'd5;
        case (pay_index_q[2:0])
            3'd0: header_word <= {16'h4252, saved_op | 8'h80, saved_count};
            3'd1: header_word <= saved_session;
            3'd2: header_word <= saved_sequence;
            3'd3: header_word <= saved_addr;
            default: header_word <= saved_status;
        endcase
        pay_data <= header_select ? header_word : response_good ? response_word : 32'd0;
    end

endmodule

`default_nettype wire
