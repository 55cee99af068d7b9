// ============================================================================
// psrt_part_export.sv : pop capture and window export
// ============================================================================

module psrt_part_export (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [2:0]           pop_count,
  input  logic                 pop_slot,
  input  logic [1:0]           pop_bin_end,

  output logic [1:0][4:0]      pop_select,

  input  logic [1:0][4:0]      head_valid,
  input  logic [1:0][4:0]      head_end,
  input  logic [1:0][4:0]      next_valid,
  input  logic [1:0][4:0]      next_end,
  input  logic [1:0][4:0][9:0] head_tag,
  input  logic [1:0][4:0][9:0] next_tag,
  input  logic [1:0][4:0][2:0] head_length,
  input  logic [1:0][4:0][1:0] next_length,
  input  logic [1:0][4:0][2:0] window_records,
  input  logic [1:0][7:0][21:0] head_id,

  output logic [19:0]          win_head_tag,
  output logic [19:0]          win_next_tag,
  output logic [1:0]           win_head_valid,
  output logic [1:0]           win_next_valid,
  output logic [1:0]           win_head_end,
  output logic [1:0]           win_next_end,
  output logic [87:0]          win_id,
  output logic [2:0]           win_count,
  output logic [2:0]           win_head_len,
  output logic [1:0]           win_next_len
);

  // ==========================================================================
  // Pop capture
  // ==========================================================================

  // Window and run state stay one pop behind, with the status for each pop count
  // registered. The late pop only feeds a one-hot decode ahead of these flops.
  logic            export_q;
  logic [1:0][4:0] pop_select_d;
  logic [1:0][4:0] export_select_d;
  logic [1:0][4:0] export_select_q;
  logic [1:0][4:0] id_select_d;
  logic [1:0][4:0] id_select_q;
  logic [1:0][4:0] id_upper_select_q;
  logic [1:0][4:0] head_select_q;
  logic [1:0][4:0] next_select_q;
  logic [4:0]      count_onehot;

  always_comb
    for (int k = 0; k < 5; k++)
      count_onehot[k] = pop_count == 3'(k);

  for (genvar s = 0; s < 2; s++) begin : g_select
    logic popped;
    logic exported;
    logic same;

    assign popped   = export_q == 1'(s);
    assign exported = pop_slot == 1'(s);
    assign same     = pop_slot == export_q;

    assign pop_select_d[s][0] = !pop_bin_end[s] && (!popped || count_onehot[0]);
    assign pop_select_d[s][1] = pop_bin_end[s] || (popped && count_onehot[1]);
    assign id_select_d[s][0]  = exported && (!same || count_onehot[0]);

    for (genvar k = 2; k < 5; k++) begin : g_count
      assign pop_select_d[s][k] = popped && count_onehot[k];
    end

    for (genvar k = 1; k < 5; k++) begin : g_shift
      assign id_select_d[s][k] = exported && same && count_onehot[k];
    end

    assign export_select_d[s] = exported ? pop_select_d[s] : 5'd0;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      export_q        <= 1'b0;
      export_select_q <= {5'd0, 5'd1};
    end else begin
      export_q        <= pop_slot;
      export_select_q <= export_select_d;
    end

  // The identifier terms select with two copies of id_select, one for the
  // lower and one for the upper 44 bits of win_id, which halves the fanout
  // of each select flop (88 AND terms each before). keep stops synthesis
  // from merging the two equal registers.
  (* keep *)
  always_ff @(posedge clk)
    if (!rst_n) begin
      id_select_q       <= {5'd0, 5'd1};
      id_upper_select_q <= {5'd0, 5'd1};
    end else begin
      id_select_q       <= id_select_d;
      id_upper_select_q <= id_select_d;
    end

  // The window outputs select with their own copies of pop_select, one for
  // the head terms and one for the next terms, so that pop_select drives
  // only the run logic. keep stops synthesis from merging the three equal
  // registers. It must cover pop_select too, because synthesis merges a
  // register without keep into a kept copy.
  (* keep *)
  always_ff @(posedge clk)
    if (!rst_n) begin
      pop_select    <= {5'd1, 5'd1};
      head_select_q <= {5'd1, 5'd1};
      next_select_q <= {5'd1, 5'd1};
    end else begin
      pop_select    <= pop_select_d;
      head_select_q <= pop_select_d;
      next_select_q <= pop_select_d;
    end

  // ==========================================================================
  // Output terms
  // ==========================================================================

  // One AND term per slot and pop count
  localparam int TERMS = 10;

  logic [9:0]  head_tag_term  [TERMS];
  logic [9:0]  next_tag_term  [TERMS];
  logic [1:0]  head_flag_term [TERMS];
  logic [1:0]  next_flag_term [TERMS];
  logic [7:0]  length_term    [TERMS];
  logic [87:0] id_term        [TERMS];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar k = 0; k < 5; k++) begin : g_term
      assign head_tag_term[5*s+k]  = head_select_q[s][k] ? head_tag[s][k] : 10'd0;
      assign next_tag_term[5*s+k]  = next_select_q[s][k] ? next_tag[s][k] : 10'd0;
      assign head_flag_term[5*s+k] = head_select_q[s][k] ? {head_end[s][k], head_valid[s][k]} : 2'd0;
      assign next_flag_term[5*s+k] = next_select_q[s][k] ? {next_end[s][k], next_valid[s][k]} : 2'd0;
      assign length_term[5*s+k]    = export_select_q[s][k] ? {window_records[s][k], head_length[s][k], next_length[s][k]} : 8'd0;
      assign id_term[5*s+k][43:0]  = id_select_q[s][k] ? {head_id[s][k+1], head_id[s][k]} : 44'd0;
      assign id_term[5*s+k][87:44] = id_upper_select_q[s][k] ? {head_id[s][k+3], head_id[s][k+2]} : 44'd0;
    end
  end

  // ==========================================================================
  // Run status of both slots
  // ==========================================================================

  always_comb begin
    win_head_tag   = '0;
    win_next_tag   = '0;
    win_head_valid = '0;
    win_next_valid = '0;
    win_head_end   = '0;
    win_next_end   = '0;
    for (int t = 0; t < 5; t++) begin
      win_head_tag[9:0]   |= head_tag_term[t];
      win_next_tag[9:0]   |= next_tag_term[t];
      win_head_tag[19:10] |= head_tag_term[t+5];
      win_next_tag[19:10] |= next_tag_term[t+5];
      win_head_valid      |= {head_flag_term[t+5][0], head_flag_term[t][0]};
      win_next_valid      |= {next_flag_term[t+5][0], next_flag_term[t][0]};
      win_head_end        |= {head_flag_term[t+5][1], head_flag_term[t][1]};
      win_next_end        |= {next_flag_term[t+5][1], next_flag_term[t][1]};
    end
  end

  // ==========================================================================
  // Exported slot
  // ==========================================================================

  always_comb begin
    win_count    = '0;
    win_head_len = '0;
    win_next_len = '0;
    win_id       = '0;
    for (int t = 0; t < TERMS; t++) begin
      win_count    |= length_term[t][7:5];
      win_head_len |= length_term[t][4:2];
      win_next_len |= length_term[t][1:0];
      win_id       |= id_term[t];
    end
  end

endmodule
