// ============================================================================
// psrt_pop_slice.sv : pop count of one partition beside its pins
// ============================================================================

module psrt_pop_slice (
  input  logic [19:0] head_tag,
  input  logic [1:0]  head_valid,
  input  logic [1:0]  head_end,
  input  logic [1:0]  next_valid,
  input  logic [1:0]  next_end,
  input  logic [2:0]  count,
  input  logic [2:0]  head_len,
  input  logic [1:0]  next_len,

  input  logic [19:0] token,
  input  logic [1:0]  core_open,
  input  logic        token_done,
  input  logic        follow_valid,
  input  logic        done,
  input  logic        active,
  input  logic        select_a,
  input  logic [1:0]  select_a_slot,
  input  logic        select_b,
  input  logic        select_same,

  output logic [3:0]  give_room,
  input  logic [3:0]  follow_room,

  output logic [2:0]  pop_count
);

  // --------------------------------------------------------------------------
  // Thermometer code to count
  // --------------------------------------------------------------------------

  function automatic logic [2:0] thermometer_to_count(input logic [3:0] code);
    thermometer_to_count[2] = code[3];
    thermometer_to_count[1] = code[1] & ~code[3];
    thermometer_to_count[0] = (code[0] & ~code[1]) | (code[2] & ~code[3]);
  endfunction

  // --------------------------------------------------------------------------
  // Head run on the token
  // --------------------------------------------------------------------------

  logic [1:0] tag_equal;
  logic       on_token;
  logic       a_head_valid;
  logic       a_head_end;
  logic       a_closed;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_compare
    assign tag_equal[slot] = (head_tag[10*slot +: 10] == token[10*slot +: 10]);
  end

  assign on_token = |(tag_equal & head_valid & core_open & select_a_slot) & ~token_done;

  // Status of the exported slot when this partition owns the token
  assign a_head_valid = |(head_valid & select_a_slot);
  assign a_head_end   = |(head_end & select_a_slot);
  assign a_closed     = |((next_valid | next_end) & select_a_slot);

  // --------------------------------------------------------------------------
  // Sizes as thermometer codes, bit k set for a size above k
  // --------------------------------------------------------------------------

  logic [3:0] count_code;
  logic [3:0] count_least;
  logic [3:0] head_code;
  logic [2:0] next_code;
  logic [3:0] limit_code;
  logic [3:0] reach_code;
  logic       head_within;

  assign count_code[0] = |count;
  assign count_code[1] = count[2] | count[1];
  assign count_code[2] = count[2] | (&count[1:0]);
  assign count_code[3] = count[2];

  assign head_code[0] = |head_len;
  assign head_code[1] = head_len[2] | head_len[1];
  assign head_code[2] = head_len[2] | (&head_len[1:0]);
  assign head_code[3] = head_len[2];

  assign count_least = {count_code[2:0], 1'b1};

  assign next_code[0] = |next_len;
  assign next_code[1] = next_len[1];
  assign next_code[2] = &next_len;

  assign limit_code = head_code & count_code;

  assign reach_code[0] = head_code[0] | next_code[0];
  assign reach_code[1] = head_code[1] | next_code[1] | (head_code[0] & next_code[0]);
  assign reach_code[2] = head_code[2] | next_code[2] | (head_code[1] & next_code[0])
                       | (head_code[0] & next_code[1]);
  assign reach_code[3] = head_code[3] | (head_code[2] & next_code[0]) | (head_code[1] & next_code[1])
                       | (head_code[0] & next_code[2]);

  assign head_within = (head_len <= count);

  // --------------------------------------------------------------------------
  // Room left to the following batch when this partition owns the token
  // --------------------------------------------------------------------------

  // Only the token owner drives this, so the top merges all slices with an OR
  // and sends the one-hot room back along the spine. Room k + 1 means a head
  // run of 3 - k records that ends in the window, room 4 an owner off the token.
  logic [3:0] on_room;
  logic       off_take;

  for (genvar room = 1; room <= 4; room++) begin : gen_room
    assign on_room[room-1] = follow_valid & ~select_same
                           & (head_len == 3'(4 - room))
                           & (a_head_end | (a_closed & count_least[4 - room]));
  end

  assign off_take = follow_valid & select_a & (token_done | done | a_head_end | a_head_valid);

  assign give_room[2:0] = {3{on_token}} & on_room[2:0];
  assign give_room[3]   = (on_token & on_room[3]) | (~on_token & off_take);

  // --------------------------------------------------------------------------
  // Pop count
  // --------------------------------------------------------------------------

  logic       on_take;
  logic [3:0] owner_code;
  logic [2:0] owner_pop;
  logic [3:0] follow_limit;
  logic [2:0] follow_pop;

  assign on_take = follow_valid & (a_head_end | (a_closed & head_within));

  assign owner_code = {4{active}} & ((on_take & select_same) ? (reach_code & count_code) : limit_code);
  assign owner_pop  = thermometer_to_count(owner_code);

  assign follow_limit = {4{active & select_b}} & limit_code;

  always_comb begin
    follow_pop = 3'd0;
    for (int room = 1; room <= 4; room++) begin
      follow_pop = follow_pop
                 | ({3{follow_room[room-1]}} & thermometer_to_count(follow_limit & 4'((1 << room) - 1)));
    end
  end

  assign pop_count = ({3{on_token}} & owner_pop) | follow_pop;

endmodule
