// ============================================================================
// psrt_part.sv : one core's partition of the primitive sorter
// ============================================================================

module psrt_part #(
  parameter int HEAD_WINDOW = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cl_valid,
  output logic [1:0]  cl_ready,
  input  logic        cl_slot,
  input  logic [1:0]  cl_keep,
  input  logic        cl_last,
  input  logic [63:0] cl_data,

  output logic [19:0] win_head_tag,
  output logic [19:0] win_next_tag,
  output logic [1:0]  win_head_valid,
  output logic [1:0]  win_next_valid,
  output logic [1:0]  win_head_end,
  output logic [1:0]  win_next_end,
  output logic [87:0] win_id,
  output logic [2:0]  win_count,
  output logic [2:0]  win_head_len,
  output logic [1:0]  win_next_len,

  input  logic [2:0]  pop_count,
  input  logic        pop_slot,
  input  logic [1:0]  pop_bin_end,

  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  assign scan_out = 2'd0;

  // ==========================================================================
  // Core link
  // ==========================================================================

  logic [1:0]       beat_valid;
  logic [1:0]       beat_keep;
  logic             beat_last;
  logic [63:0]      beat_data;
  logic [1:0][9:0]  record_count_next;
  logic [1:0][31:0] entry_valid_next;

  psrt_part_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .cl_valid          (cl_valid),
    .cl_ready          (cl_ready),
    .cl_slot           (cl_slot),
    .cl_keep           (cl_keep),
    .cl_last           (cl_last),
    .cl_data           (cl_data),
    .record_count_next (record_count_next),
    .entry_valid_next  (entry_valid_next),
    .beat_valid        (beat_valid),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .beat_data         (beat_data)
  );

  // ==========================================================================
  // Slot queues
  // ==========================================================================

  logic [1:0][4:0]       pop_select;
  logic [1:0][4:0]       head_valid;
  logic [1:0][4:0]       head_end;
  logic [1:0][4:0]       next_valid;
  logic [1:0][4:0]       next_end;
  logic [1:0][4:0][9:0]  head_tag;
  logic [1:0][4:0][9:0]  next_tag;
  logic [1:0][4:0][2:0]  head_length;
  logic [1:0][4:0][1:0]  next_length;
  logic [1:0][4:0][2:0]  window_records;
  logic [1:0][7:0][21:0] head_id;

  for (genvar s = 0; s < 2; s++) begin : g_queue
    psrt_part_queue #(
      .HEAD_WINDOW (HEAD_WINDOW)
    ) u_queue (
      .clk               (clk),
      .rst_n             (rst_n),
      .beat_valid        (beat_valid[s]),
      .beat_keep         (beat_keep),
      .beat_last         (beat_last),
      .beat_data         (beat_data),
      .pop_select        (pop_select[s]),
      .record_count_next (record_count_next[s]),
      .entry_valid_next  (entry_valid_next[s]),
      .head_valid        (head_valid[s]),
      .head_end          (head_end[s]),
      .next_valid        (next_valid[s]),
      .next_end          (next_end[s]),
      .head_tag          (head_tag[s]),
      .next_tag          (next_tag[s]),
      .head_length       (head_length[s]),
      .next_length       (next_length[s]),
      .window_records    (window_records[s]),
      .head_id           (head_id[s])
    );
  end

  // ==========================================================================
  // Window export
  // ==========================================================================

  psrt_part_export u_export (
    .clk            (clk),
    .rst_n          (rst_n),
    .pop_count      (pop_count),
    .pop_slot       (pop_slot),
    .pop_bin_end    (pop_bin_end),
    .pop_select     (pop_select),
    .head_valid     (head_valid),
    .head_end       (head_end),
    .next_valid     (next_valid),
    .next_end       (next_end),
    .head_tag       (head_tag),
    .next_tag       (next_tag),
    .head_length    (head_length),
    .next_length    (next_length),
    .window_records (window_records),
    .head_id        (head_id),
    .win_head_tag   (win_head_tag),
    .win_next_tag   (win_next_tag),
    .win_head_valid (win_head_valid),
    .win_next_valid (win_next_valid),
    .win_head_end   (win_head_end),
    .win_next_end   (win_next_end),
    .win_id         (win_id),
    .win_count      (win_count),
    .win_head_len   (win_head_len),
    .win_next_len   (win_next_len)
  );

endmodule
