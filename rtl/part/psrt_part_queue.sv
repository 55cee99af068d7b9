// ============================================================================
// psrt_part_queue.sv : one slot queue with its banks and window
// ============================================================================

module psrt_part_queue #(
  parameter int HEAD_WINDOW = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             beat_valid,
  input  logic [1:0]       beat_keep,
  input  logic             beat_last,
  input  logic [63:0]      beat_data,

  input  logic [4:0]       pop_select,

  output logic [9:0]       record_count_next,
  output logic [31:0]      entry_valid_next,

  output logic [4:0]       head_valid,
  output logic [4:0]       head_end,
  output logic [4:0]       next_valid,
  output logic [4:0]       next_end,
  output logic [4:0][9:0]  head_tag,
  output logic [4:0][9:0]  next_tag,
  output logic [4:0][2:0]  head_length,
  output logic [4:0][1:0]  next_length,
  output logic [4:0][2:0]  window_records,
  output logic [7:0][21:0] head_id
);

  localparam int RECORDS = 2 * HEAD_WINDOW;

  logic [9:0] write_pointer_q;
  logic [9:0] pop_pointer_q;
  logic [9:0] fetch_pointer_q;
  logic [2:0] arrive_count_q;
  logic       arrive_odd_q;
  logic       arrive_bank_q;

  logic [2:0] taken;
  logic [4:0] window_end;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [1:0]  records;
  logic [9:0]  write_pointer_next;
  logic [9:0]  pop_pointer_next;
  logic [63:0] write_data;
  logic [63:0] first_mask;
  logic [63:0] second_mask;
  logic        first_write;
  logic        second_write;
  logic [6:0]  row;
  logic [6:0]  row_next;

  assign records            = beat_valid ? {1'b0, beat_keep[0]} + {1'b0, beat_keep[1]} : 2'd0;
  assign write_pointer_next = write_pointer_q + {8'd0, records};
  assign pop_pointer_next   = pop_pointer_q + {7'd0, taken};
  assign record_count_next  = write_pointer_next - pop_pointer_next;

  // An odd pointer puts record 0 in the upper half and record 1 in the next word
  assign write_data   = write_pointer_q[0] ? {beat_data[31:0], beat_data[63:32]} : beat_data;
  assign first_mask   = write_pointer_q[0] ? {{32{1'b1}}, 32'd0} : {{32{beat_keep[1]}}, {32{1'b1}}};
  assign second_mask  = {32'd0, {32{1'b1}}};
  assign first_write  = beat_valid && beat_keep[0];
  assign second_write = beat_valid && beat_keep[1] && write_pointer_q[0];
  assign row          = write_pointer_q[8:2];
  assign row_next     = write_pointer_q[8:2] + 7'd1;

  logic        bank0_write;
  logic        bank1_write;
  logic [6:0]  bank0_write_row;
  logic [63:0] bank0_mask;
  logic [63:0] bank1_mask;

  assign bank0_write     = write_pointer_q[1] ? second_write : first_write;
  assign bank1_write     = write_pointer_q[1] ? first_write : second_write;
  assign bank0_write_row = write_pointer_q[1] ? row_next : row;
  assign bank0_mask      = write_pointer_q[1] ? second_mask : first_mask;
  assign bank1_mask      = write_pointer_q[1] ? first_mask : second_mask;

  // ==========================================================================
  // Fetch into the window
  // ==========================================================================

  logic       collision;
  logic [9:0] unread;
  logic [9:0] available;
  logic [2:0] limit;
  logic [2:0] fetch;
  logic       first_read;
  logic       second_read;
  logic [6:0] fetch_row;
  logic [6:0] fetch_row_next;

  // Stop short of a word that the write port changes in this cycle
  assign collision = beat_valid && beat_keep[0] && write_pointer_q[0];
  assign unread    = write_pointer_q - fetch_pointer_q;
  assign available = unread - {9'd0, collision && (unread != 10'd0)};
  assign limit     = fetch_pointer_q[0] ? 3'd3 : 3'd4;

  // Fetch count for every pending pop, then select by the pop
  logic [2:0] fetch_any;
  logic [5:0] room [5];

  always_comb
    for (int t = 0; t < 5; t++)
      room[t] = 6'(RECORDS + t) - {1'b0, window_end};

  always_comb begin
    fetch_any = limit;
    if (available < {7'd0, fetch_any})
      fetch_any = available[2:0];

    fetch = fetch_any;
    for (int t = 0; t < 5; t++)
      if (taken == 3'(t) && room[t] < {3'd0, fetch_any})
        fetch = room[t][2:0];
  end

  // Carry select, so only three bits of the pointer wait for the fetch count
  logic [3:0] fetch_low;
  logic [6:0] fetch_high_next;
  logic [9:0] fetch_pointer_next;

  assign fetch_low          = {1'b0, fetch_pointer_q[2:0]} + {1'b0, fetch};
  assign fetch_high_next    = fetch_pointer_q[9:3] + 7'd1;
  assign fetch_pointer_next = {fetch_low[3] ? fetch_high_next : fetch_pointer_q[9:3], fetch_low[2:0]};

  assign first_read     = fetch != 3'd0;
  assign second_read    = fetch > (fetch_pointer_q[0] ? 3'd1 : 3'd2);
  assign fetch_row      = fetch_pointer_q[8:2];
  assign fetch_row_next = fetch_pointer_q[8:2] + 7'd1;

  // ==========================================================================
  // Banks, even words in bank 0
  // ==========================================================================

  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  psrt_sram_bank u_bank0 (
    .clk           (clk),
    .write_enable  (bank0_write),
    .write_address (bank0_write_row),
    .write_data    (write_data),
    .write_mask    (bank0_mask),
    .read_enable   (fetch_pointer_q[1] ? second_read : first_read),
    .read_address  (fetch_pointer_q[1] ? fetch_row_next : fetch_row),
    .read_data     (bank0_data)
  );

  psrt_sram_bank u_bank1 (
    .clk           (clk),
    .write_enable  (bank1_write),
    .write_address (row),
    .write_data    (write_data),
    .write_mask    (bank1_mask),
    .read_enable   (fetch_pointer_q[1] ? first_read : second_read),
    .read_address  (fetch_row),
    .read_data     (bank1_data)
  );

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer_q <= '0;
      pop_pointer_q   <= '0;
      fetch_pointer_q <= '0;
      arrive_count_q  <= '0;
      arrive_odd_q    <= 1'b0;
      arrive_bank_q   <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_next;
      pop_pointer_q   <= pop_pointer_next;
      fetch_pointer_q <= fetch_pointer_next;
      arrive_count_q  <= fetch;
      arrive_odd_q    <= fetch_pointer_q[0];
      arrive_bank_q   <= fetch_pointer_q[1];
    end

  // ==========================================================================
  // Window and run list
  // ==========================================================================

  psrt_part_window #(
    .HEAD_WINDOW (HEAD_WINDOW)
  ) u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .taken             (taken),
    .arrive_count      (arrive_count_q),
    .arrive_odd        (arrive_odd_q),
    .arrive_bank       (arrive_bank_q),
    .bank0_data        (bank0_data),
    .bank1_data        (bank1_data),
    .window_end        (window_end),
    .head_id           (head_id)
  );

  psrt_part_runs u_runs (
    .clk               (clk),
    .rst_n             (rst_n),
    .pop_select        (pop_select),
    .taken             (taken),
    .beat_valid        (beat_valid),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .beat_tag0         (beat_data[31:22]),
    .beat_tag1         (beat_data[63:54]),
    .write_pointer     (write_pointer_q),
    .write_pointer_next (write_pointer_next),
    .pop_pointer       (pop_pointer_q),
    .pop_pointer_next  (pop_pointer_next),
    .window_end        (window_end),
    .entry_valid_next  (entry_valid_next),
    .head_valid        (head_valid),
    .head_end          (head_end),
    .next_valid        (next_valid),
    .next_end          (next_end),
    .head_tag          (head_tag),
    .next_tag          (next_tag),
    .head_length       (head_length),
    .next_length       (next_length),
    .window_records    (window_records)
  );

endmodule
