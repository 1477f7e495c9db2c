// Pin-level wrapper of mem_top for the I/O flop check, clients fed from an LFSR
module mem_pins (
  input         clk_25m,
  input         rst_n,
  output        sdram_cke,
  output        sdram_cs_n,
  output        sdram_ras_n,
  output        sdram_cas_n,
  output        sdram_we_n,
  output [1:0]  sdram_ba,
  output [12:0] sdram_a,
  output [3:0]  sdram_dqm,
  inout  [31:0] sdram_dq,
  output [0:0]  led
);

  wire clk = clk_25m;
  reg  [1:0] rst_sync;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) rst_sync <= 2'b11; else rst_sync <= {rst_sync[0], 1'b0};
  wire rst = rst_sync[1];

  // stimulus
  reg [63:0] lfsr;
  always @(posedge clk or posedge rst)
    if (rst) lfsr <= 64'h1;
    else lfsr <= {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]};

  wire [31:0] dq_o, dq_oe_n, dq_i;
  wire        row_ready, seg_req_ready, seg_rsp_valid, img_ready, rd_req_ready;
  wire        rep_valid, imgdone_valid, rd_data_valid, initialised, reg_ack, reg_err;
  wire [7:0]  rep_data;
  wire [35:0] seg_rsp_data;
  wire [31:0] imgdone_data, rd_data, reg_rdata;

  mem_top #(.FAST_SIM(0)) memory (
    .clk(clk), .rst(rst),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq_o(dq_o), .sdram_dq_oe_n(dq_oe_n), .sdram_dq_i(dq_i),
    .initialised(initialised),
    .row_valid(lfsr[0]), .row_ready(row_ready), .row_data({lfsr[35:32], lfsr[63:32]}),
    .rep_valid(rep_valid), .rep_data(rep_data),
    .seg_req_valid(lfsr[1]), .seg_req_ready(seg_req_ready), .seg_req_data(lfsr[41:6]),
    .seg_rsp_valid(seg_rsp_valid), .seg_rsp_ready(lfsr[2]), .seg_rsp_data(seg_rsp_data),
    .img_valid(lfsr[3]), .img_ready(img_ready), .img_data(lfsr[50:15]),
    .imgdone_valid(imgdone_valid), .imgdone_data(imgdone_data),
    .rd_req_valid(lfsr[4]), .rd_req_ready(rd_req_ready), .rd_req_addr(lfsr[40:17]),
    .rd_req_count(lfsr[58:50]), .rd_data_valid(rd_data_valid), .rd_data(rd_data),
    .reg_stb(lfsr[5]), .reg_we(lfsr[6]), .reg_addr(lfsr[29:10]), .reg_wdata(lfsr[61:30]),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err)
  );

  // the data pins as the top level builds them, tristate straight from the flop
  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : pads
      BB pad (.I(dq_o[i]), .T(dq_oe_n[i]), .O(dq_i[i]), .B(sdram_dq[i]));
    end
  endgenerate

  // keep every output alive, registered first so that the fold is not timed
  // against the unit's outputs
  reg [150:0] outputs;
  reg         fold;
  always @(posedge clk) begin
    outputs <= {row_ready, seg_req_ready, seg_rsp_valid, img_ready, rd_req_ready, rep_valid,
                imgdone_valid, rd_data_valid, initialised, reg_ack, reg_err, rep_data,
                seg_rsp_data, imgdone_data, rd_data, reg_rdata};
    fold <= ^outputs;
  end
  assign led[0] = fold;

endmodule
