// ============================================================================
// psrt_win_gate.sv : window select gates beside one partition
// ============================================================================

module psrt_win_gate (
  input  logic [87:0] win_id,
  input  logic [2:0]  win_count,
  input  logic [2:0]  win_head_len,
  input  logic [1:0]  win_next_len,
  input  logic [1:0]  win_head_valid,
  input  logic [1:0]  win_next_valid,
  input  logic [1:0]  win_head_end,
  input  logic [1:0]  win_next_end,
  input  logic [1:0]  head_is_token,

  input  logic        select_a,
  input  logic [1:0]  select_a_slot,
  input  logic        select_b,
  input  logic [1:0]  select_b_slot,

  output logic [87:0] a_id,
  output logic [2:0]  a_count,
  output logic [2:0]  a_head_len,
  output logic [1:0]  a_next_len,
  output logic        a_head_valid,
  output logic        a_next_valid,
  output logic        a_head_end,
  output logic        a_next_end,
  output logic        a_head_is_token,

  output logic [87:0] b_id,
  output logic [2:0]  b_count,
  output logic [2:0]  b_head_len,
  output logic        b_next_end
);

  // Token owner window
  assign a_id            = win_id & {88{select_a}};
  assign a_count         = win_count & {3{select_a}};
  assign a_head_len      = win_head_len & {3{select_a}};
  assign a_next_len      = win_next_len & {2{select_a}};
  assign a_head_valid    = |(win_head_valid & select_a_slot);
  assign a_next_valid    = |(win_next_valid & select_a_slot);
  assign a_head_end      = |(win_head_end & select_a_slot);
  assign a_next_end      = |(win_next_end & select_a_slot);
  assign a_head_is_token = |(head_is_token & select_a_slot);

  // Following batch window
  assign b_id       = win_id & {88{select_b}};
  assign b_count    = win_count & {3{select_b}};
  assign b_head_len = win_head_len & {3{select_b}};
  assign b_next_end = |(win_next_end & select_b_slot);

endmodule
