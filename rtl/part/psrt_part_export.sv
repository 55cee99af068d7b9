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

  // The pop arrives late, so only a one-hot decode sits ahead of these flops.
  // Every win_ output is then an AND-OR of state flops and these selects.
  logic            export_q;
  logic [1:0][4:0] pop_select_d;
  logic [1:0][4:0] export_select_d;
  logic [1:0][4:0] export_select_q;
  logic [1:0][4:0] id_select_d;
  logic [1:0][4:0] id_select_q;
  logic [4:0]      count_onehot;

  always_comb begin
    for (int k = 0; k < 5; k++)
      count_onehot[k] = pop_count == 3'(k);

    for (int s = 0; s < 2; s++) begin
      logic popped;
      logic exported;
      logic same;

      popped   = export_q == 1'(s);
      exported = pop_slot == 1'(s);
      same     = pop_slot == export_q;

      pop_select_d[s][0] = !pop_bin_end[s] && (!popped || count_onehot[0]);
      pop_select_d[s][1] = pop_bin_end[s] || (popped && count_onehot[1]);
      for (int k = 2; k < 5; k++)
        pop_select_d[s][k] = popped && count_onehot[k];

      export_select_d[s] = exported ? pop_select_d[s] : 5'd0;

      id_select_d[s][0] = exported && (!same || count_onehot[0]);
      for (int k = 1; k < 5; k++)
        id_select_d[s][k] = exported && same && count_onehot[k];
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      export_q        <= 1'b0;
      pop_select      <= {5'd1, 5'd1};
      export_select_q <= {5'd0, 5'd1};
      id_select_q     <= {5'd0, 5'd1};
    end else begin
      export_q        <= pop_slot;
      pop_select      <= pop_select_d;
      export_select_q <= export_select_d;
      id_select_q     <= id_select_d;
    end

  // ==========================================================================
  // Run status of both slots
  // ==========================================================================

  always_comb
    for (int s = 0; s < 2; s++) begin
      win_head_tag[10*s +: 10] = '0;
      win_next_tag[10*s +: 10] = '0;
      win_head_valid[s]        = 1'b0;
      win_next_valid[s]        = 1'b0;
      win_head_end[s]          = 1'b0;
      win_next_end[s]          = 1'b0;
      for (int k = 0; k < 5; k++) begin
        win_head_tag[10*s +: 10] |= pop_select[s][k] ? head_tag[s][k] : 10'd0;
        win_next_tag[10*s +: 10] |= pop_select[s][k] ? next_tag[s][k] : 10'd0;
        win_head_valid[s]        |= pop_select[s][k] && head_valid[s][k];
        win_next_valid[s]        |= pop_select[s][k] && next_valid[s][k];
        win_head_end[s]          |= pop_select[s][k] && head_end[s][k];
        win_next_end[s]          |= pop_select[s][k] && next_end[s][k];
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
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < 5; k++) begin
        win_count    |= export_select_q[s][k] ? window_records[s][k] : 3'd0;
        win_head_len |= export_select_q[s][k] ? head_length[s][k] : 3'd0;
        win_next_len |= export_select_q[s][k] ? next_length[s][k] : 2'd0;
        for (int i = 0; i < 4; i++)
          win_id[22*i +: 22] |= id_select_q[s][k] ? head_id[s][i+k] : 22'd0;
      end
  end

endmodule
