// ============================================================================
// psrt_splice.sv : batch splice of two windows into one beat
// ============================================================================

module psrt_splice (
  input  logic         active,
  input  logic         token_done,
  input  logic         token_first,
  input  logic         follow_valid,
  input  logic [7:0]   done,
  input  logic         lag_any,
  input  logic [7:0]   select_a,
  input  logic [7:0]   select_b,
  input  logic [7:0]   head_end,

  input  logic [703:0] gated_a_id,
  input  logic [23:0]  gated_a_count,
  input  logic [23:0]  gated_a_head_len,
  input  logic [15:0]  gated_a_next_len,
  input  logic [7:0]   gated_a_head_valid,
  input  logic [7:0]   gated_a_next_valid,
  input  logic [7:0]   gated_a_head_end,
  input  logic [7:0]   gated_a_next_end,
  input  logic [7:0]   gated_a_head_is_token,
  input  logic [703:0] gated_b_id,
  input  logic [23:0]  gated_b_count,
  input  logic [23:0]  gated_b_head_len,
  input  logic [7:0]   gated_b_next_end,

  output logic         beat_valid,
  output logic         beat_last,
  output logic [3:0]   beat_keep,
  output logic [3:0]   beat_first,
  output logic [87:0]  beat_id,

  output logic         token_end,
  output logic         lanes_a_some,
  output logic         lanes_b_some,
  output logic         bin_last
);

  // --------------------------------------------------------------------------
  // OR stage of the window select
  // --------------------------------------------------------------------------

  logic [87:0] a_id;
  logic [2:0]  a_count;
  logic [2:0]  a_head_len;
  logic [1:0]  a_next_len;
  logic        a_head_valid;
  logic        a_next_valid;
  logic        a_head_end;
  logic        a_next_end;
  logic        a_head_is_token;
  logic [87:0] b_id;
  logic [2:0]  b_count;
  logic [2:0]  b_head_len;
  logic        b_next_end;

  always_comb begin
    a_id       = 88'd0;
    a_count    = 3'd0;
    a_head_len = 3'd0;
    a_next_len = 2'd0;
    b_id       = 88'd0;
    b_count    = 3'd0;
    b_head_len = 3'd0;
    for (int part = 0; part < 8; part++) begin
      a_id       = a_id | gated_a_id[88*part +: 88];
      a_count    = a_count | gated_a_count[3*part +: 3];
      a_head_len = a_head_len | gated_a_head_len[3*part +: 3];
      a_next_len = a_next_len | gated_a_next_len[2*part +: 2];
      b_id       = b_id | gated_b_id[88*part +: 88];
      b_count    = b_count | gated_b_count[3*part +: 3];
      b_head_len = b_head_len | gated_b_head_len[3*part +: 3];
    end
  end

  assign a_head_valid    = |gated_a_head_valid;
  assign a_next_valid    = |gated_a_next_valid;
  assign a_head_end      = |gated_a_head_end;
  assign a_next_end      = |gated_a_next_end;
  assign a_head_is_token = |gated_a_head_is_token;
  assign b_next_end      = |gated_b_next_end;

  // --------------------------------------------------------------------------
  // Lanes from the token owner
  // --------------------------------------------------------------------------

  logic       a_on_token;
  logic       a_closed;
  logic       a_done;
  logic       same_core;
  logic [2:0] lanes_a;

  assign a_on_token = a_head_is_token & ~token_done;
  assign a_closed   = a_next_valid | a_next_end;
  assign a_done     = |(select_a & done);
  assign same_core  = a_on_token & (|(select_a & select_b));

  assign lanes_a = ~a_on_token ? 3'd0
                 : (a_head_len < a_count) ? a_head_len
                 : a_count;

  // The owner has nothing more of the token batch in this bin
  assign token_end = token_done
                   | a_done
                   | a_head_end
                   | (a_head_valid & ~a_on_token)
                   | (a_on_token & a_closed & (a_head_len <= a_count));

  // --------------------------------------------------------------------------
  // Lanes from the following batch
  // --------------------------------------------------------------------------

  logic       take_b;
  logic [2:0] end_lanes_a;
  logic [2:0] room;
  logic [2:0] same_left;
  logic [2:0] same_lanes;
  logic [2:0] other_lanes;
  logic [2:0] other_limit;
  logic [2:0] lanes_b;

  // Once the token batch ends, its lanes equal the head run length, so the
  // following batch is sized from the run length without waiting for lanes_a.
  assign take_b      = token_end & follow_valid;
  assign end_lanes_a = a_on_token ? a_head_len : 3'd0;
  assign room        = 3'd4 - end_lanes_a;
  assign same_left   = a_count - a_head_len;

  assign same_lanes  = (same_left < {1'b0, a_next_len}) ? same_left : {1'b0, a_next_len};
  assign other_limit = (b_count < b_head_len) ? b_count : b_head_len;
  assign other_lanes = (room < other_limit) ? room : other_limit;

  assign lanes_b = ~take_b ? 3'd0
                 : same_core ? same_lanes
                 : other_lanes;

  assign lanes_a_some = (lanes_a != 3'd0);
  assign lanes_b_some = (lanes_b != 3'd0);

  // --------------------------------------------------------------------------
  // Beat
  // --------------------------------------------------------------------------

  logic [2:0] lanes_total;

  assign lanes_total = lanes_a + lanes_b;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic [1:0] b_lane;

    assign b_lane = 2'(lane) - lanes_a[1:0];
    assign beat_id[22*lane +: 22] = ((3'(lane) < lanes_a) || same_core)
                                  ? a_id[22*lane +: 22]
                                  : b_id[22*b_lane +: 22];
    assign beat_keep[lane]  = (3'(lane) < lanes_total);
    assign beat_first[lane] = ((lane == 0) && lanes_a_some && !token_first)
                            | ((3'(lane) == lanes_a) && lanes_b_some);
  end

  // --------------------------------------------------------------------------
  // Bin end on the final lanes
  // --------------------------------------------------------------------------

  logic       a_finished;
  logic       b_finished;
  logic [7:0] core_finished;

  assign a_finished = a_done | a_head_end | (a_on_token & token_end & a_next_end);
  assign b_finished = (lanes_b == b_head_len) & b_next_end;

  // A same-core change cannot see the run after the next one, so it never ends the bin here.
  for (genvar core = 0; core < 8; core++) begin : gen_finished
    logic role_a;
    logic role_b;

    assign role_a = select_a[core];
    assign role_b = select_b[core] & take_b;

    assign core_finished[core] = (role_a && role_b) ? (~same_core & b_finished)
                               : role_a ? a_finished
                               : role_b ? b_finished
                               : (done[core] | head_end[core]);
  end

  assign bin_last   = active & ~lag_any & (&core_finished);
  assign beat_last  = bin_last;
  assign beat_valid = active & ((lanes_total != 3'd0) | bin_last);

endmodule
