// Fan-row staging: a whole fan row in block RAM, two rows deep.
//
// Each half of the RAM holds one row as up to eight slots of 64 words, one
// slot per burst, with the burst's page and column beside it. A row is
// handed to the issue side at its END, so every burst of it is complete
// before the first is granted, and the other half then takes the next row.
// The issue side offers the bursts in order and gives the report once the
// last one is written and the controller is idle again. A row is opened
// only by a START with the row flag, which lets us drop what is left of a
// row that a reset cut off.
module mem_fan_stage (
  input             clk,
  input             rst,

  input             in_valid,
  output            in_ready,
  input      [35:0] in_data,

  // next burst for the arbiter
  output reg        burst_valid,
  output reg [23:0] burst_addr,
  output reg [5:0]  burst_len_m1,
  input             burst_granted,

  input             data_pull,
  output reg [31:0] data_word,

  input             ctrl_idle,
  output reg        report_valid,
  output reg [7:0]  report_tag,

  output reg        dropped
);

  localparam [3:0] ENTRY_START = 4'd1;
  localparam [3:0] ENTRY_DATA  = 4'd2;
  localparam [3:0] ENTRY_LAST  = 4'd3;
  localparam [3:0] ENTRY_END   = 4'd4;

  // The RAM is read from the issue half and written in the filling half.
  // They are the same half only while nothing is offered, so a read during
  // a write needs no bypass.
  (* no_rw_check *) reg [31:0] store [0:1023];
  reg [23:0] slot_addr [0:15];
  reg [5:0]  slot_len_m1 [0:15];

  reg [1:0]  full;
  reg [3:0]  slots_used [0:1];
  reg [7:0]  tag [0:1];

  // filling
  reg        fill_half;
  reg        row_open;
  reg        burst_open;
  reg [2:0]  fill_slot;
  reg [5:0]  fill_word;

  // The ready is a flop, set from the next cycle's halves, and the reset
  // clears it so the port opens one cycle after the reset ends.
  reg        ready;

  assign in_ready = ready;

  wire [3:0] kind = in_data[35:32];
  wire       take = in_valid && in_ready;
  wire       take_start = take && kind == ENTRY_START;
  wire       take_word = take && (kind == ENTRY_DATA || kind == ENTRY_LAST);
  wire       take_end = take && kind == ENTRY_END;
  wire       row_flag = in_data[24];
  wire [3:0] used = slots_used[fill_half];

  wire       open_row = take_start && row_flag;
  wire       open_burst = take_start && (row_flag || (row_open && used != 4'd8));
  wire [2:0] start_slot = row_flag ? 3'd0 : used[2:0];
  wire       store_word = take_word && burst_open;

  always @(posedge clk) begin
    if (open_burst)
      slot_addr[{fill_half, start_slot}] <= {in_data[14:0], in_data[23:15]};
    if (store_word) begin
      store[{fill_half, fill_slot, fill_word}] <= in_data[31:0];
      slot_len_m1[{fill_half, fill_slot}] <= fill_word;
    end
  end

  // issuing
  reg        issue_half;
  reg [3:0]  issue_count;
  reg        granted;
  reg [5:0]  read_word;
  reg [5:0]  read_word_next;
  reg [5:0]  pull_left;

  // The end of the row is registered, so it is offered only after a
  // cycle without a change of the issue state, as that cycle settles it.
  reg        issue_done;
  reg        issue_settled;

  wire       issue_full = full[issue_half];
  wire [2:0] issue_slot = issue_count[2:0];
  wire       issue_ready = issue_full && issue_settled && !granted;
  wire       note_ready = issue_ready && issue_done;
  wire       pass_note = ctrl_idle && note_ready;

  // the head's fields, settled with issue_done
  always @(posedge clk) begin
    burst_addr <= slot_addr[{issue_half, issue_slot}];
    burst_len_m1 <= slot_len_m1[{issue_half, issue_slot}];
  end

  // The words left are counted down from a register, to keep the slot
  // table off the RAM address path.
  wire       last_pull = data_pull && pull_left == 6'd0;

  // halves after this cycle, for the ready
  wire       close_row = take_end && row_open;
  wire [1:0] full_next = (full | (close_row ? 2'b01 << fill_half : 2'b00))
                       & ~(pass_note ? 2'b01 << issue_half : 2'b00);
  wire       fill_half_next = fill_half ^ close_row;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      full <= 2'b00;
      ready <= 1'b0;
      slots_used[0] <= 4'd0;
      slots_used[1] <= 4'd0;
      tag[0] <= 8'd0;
      tag[1] <= 8'd0;
      fill_half <= 1'b0;
      row_open <= 1'b0;
      burst_open <= 1'b0;
      fill_slot <= 3'd0;
      fill_word <= 6'd0;
      dropped <= 1'b0;
      issue_half <= 1'b0;
      issue_count <= 4'd0;
      issue_done <= 1'b0;
      issue_settled <= 1'b0;
      burst_valid <= 1'b0;
      granted <= 1'b0;
      read_word <= 6'd0;
      read_word_next <= 6'd1;
      pull_left <= 6'd0;
      report_valid <= 1'b0;
      report_tag <= 8'd0;
    end else begin
      dropped <= take && !open_burst && !store_word && !(take_end && row_open);

      // A START with the row flag always begins a new row in the filling
      // half, so the slots of a row cut off by a reset are given up.
      if (open_burst) begin
        row_open <= 1'b1;
        burst_open <= 1'b1;
        fill_slot <= start_slot;
        fill_word <= 6'd0;
        if (open_row)
          slots_used[fill_half] <= 4'd0;
      end else if (take_start) begin
        burst_open <= 1'b0;
      end else if (store_word) begin
        if (fill_word == 6'd0)
          slots_used[fill_half] <= {1'b0, fill_slot} + 4'd1;
        fill_word <= fill_word + 1'b1;
        if (kind == ENTRY_LAST || fill_word == 6'd63)
          burst_open <= 1'b0;
      end else if (close_row) begin
        row_open <= 1'b0;
        burst_open <= 1'b0;
        tag[fill_half] <= in_data[7:0];
        full[fill_half] <= 1'b1;
        fill_half <= !fill_half;
      end

      // A burst leaves the queue when its last word has been pulled, so
      // the RAM address and the slot stay put for the whole pull.
      issue_done <= issue_count == slots_used[issue_half];
      issue_settled <= !(last_pull || pass_note || take_end);

      // The offer is a register too. It rises a cycle after the head is
      // ready and falls with the grant or any change of the issue state.
      burst_valid <= issue_ready && !issue_done && !burst_granted && !(last_pull || pass_note || take_end);
      if (burst_granted)
        granted <= 1'b1;
      if (data_pull) begin
        read_word <= last_pull ? 6'd0 : read_word_next;
        read_word_next <= last_pull ? 6'd1 : read_word_next + 1'b1;
        pull_left <= pull_left - 1'b1;
      end else if (!granted) begin
        pull_left <= burst_len_m1;
      end
      if (last_pull) begin
        granted <= 1'b0;
        issue_count <= issue_count + 1'b1;
      end

      ready <= !full_next[fill_half_next];

      // the report, once the controller has closed the row's last burst
      report_valid <= pass_note;
      if (pass_note) begin
        report_tag <= tag[issue_half];
        full[issue_half] <= 1'b0;
        issue_half <= !issue_half;
        issue_count <= 4'd0;
      end
    end
  end

  // The RAM output shows the word for the next pull, as a first-word
  // fall-through queue would. After a burst's last pull the address moves
  // to the next slot one cycle late, which is long before its first pull.
  always @(posedge clk)
    data_word <= store[{issue_half, issue_slot, data_pull ? read_word_next : read_word}];

endmodule
