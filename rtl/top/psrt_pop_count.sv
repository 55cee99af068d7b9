// ============================================================================
// psrt_pop_count.sv : pop counts returned to the partitions
// ============================================================================

module psrt_pop_count (
  input  logic [159:0] head_tag,
  input  logic [15:0]  head_valid,
  input  logic [15:0]  head_end,
  input  logic [15:0]  next_valid,
  input  logic [15:0]  next_end,
  input  logic [23:0]  count,
  input  logic [23:0]  head_len,
  input  logic [15:0]  next_len,

  input  logic [19:0]  token,
  input  logic [15:0]  core_open,
  input  logic         token_done,
  input  logic         follow_valid,
  input  logic [7:0]   done,
  input  logic         active,
  input  logic [7:0]   select_a,
  input  logic [15:0]  select_a_slot,
  input  logic [7:0]   select_b,
  input  logic         select_same,

  output logic [23:0]  pop_count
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
  // Candidates of each partition
  // --------------------------------------------------------------------------

  // Each partition forms its pop count for every case in parallel, so the
  // tag compares drive only the final select. The cases are the token owner
  // on the token, the following batch after an owner on the token (one case
  // per room of 1 to 4 lanes), and the following batch after an owner off it.
  logic [7:0] on_token;
  logic [7:0] off_take;
  logic [3:0] on_room [8];
  logic [2:0] owner_pop  [8];
  logic [2:0] follow_pop [8][4];

  for (genvar part = 0; part < 8; part++) begin : gen_part
    logic [2:0] part_count;
    logic [2:0] part_head;
    logic [1:0] part_next;
    logic [1:0] tag_equal;
    logic       a_head_valid;
    logic       a_head_end;
    logic       a_closed;
    logic [3:0] count_code;
    logic [3:0] count_least;
    logic [3:0] head_code;
    logic [2:0] next_code;
    logic [3:0] limit_code;
    logic [3:0] reach_code;
    logic       head_within;
    logic       on_take;
    logic [3:0] owner_code;
    logic [3:0] follow_limit;

    assign part_count = count[3*part +: 3];
    assign part_head  = head_len[3*part +: 3];
    assign part_next  = next_len[2*part +: 2];

    // Head run on the token
    for (genvar slot = 0; slot < 2; slot++) begin : gen_compare
      assign tag_equal[slot] = (head_tag[20*part + 10*slot +: 10] == token[10*slot +: 10]);
    end

    assign on_token[part] = |(tag_equal & head_valid[2*part +: 2] & core_open[2*part +: 2]
                              & select_a_slot[2*part +: 2]) & ~token_done;

    // Status of the exported slot when this partition owns the token
    assign a_head_valid = |(head_valid[2*part +: 2] & select_a_slot[2*part +: 2]);
    assign a_head_end   = |(head_end[2*part +: 2] & select_a_slot[2*part +: 2]);
    assign a_closed     = |((next_valid[2*part +: 2] | next_end[2*part +: 2]) & select_a_slot[2*part +: 2]);

    // Sizes as thermometer codes, bit k set for a size above k
    assign count_code[0] = |part_count;
    assign count_code[1] = part_count[2] | part_count[1];
    assign count_code[2] = part_count[2] | (&part_count[1:0]);
    assign count_code[3] = part_count[2];

    assign head_code[0] = |part_head;
    assign head_code[1] = part_head[2] | part_head[1];
    assign head_code[2] = part_head[2] | (&part_head[1:0]);
    assign head_code[3] = part_head[2];

    assign count_least = {count_code[2:0], 1'b1};

    assign next_code[0] = |part_next;
    assign next_code[1] = part_next[1];
    assign next_code[2] = &part_next;

    assign limit_code = head_code & count_code;

    assign reach_code[0] = head_code[0] | next_code[0];
    assign reach_code[1] = head_code[1] | next_code[1] | (head_code[0] & next_code[0]);
    assign reach_code[2] = head_code[2] | next_code[2] | (head_code[1] & next_code[0])
                         | (head_code[0] & next_code[1]);
    assign reach_code[3] = head_code[3] | (head_code[2] & next_code[0]) | (head_code[1] & next_code[1])
                         | (head_code[0] & next_code[2]);

    assign head_within = (part_head <= part_count);

    // Token batch ends in this beat
    assign on_take        = follow_valid & (a_head_end | (a_closed & head_within));
    assign off_take[part] = follow_valid & select_a[part]
                          & (token_done | done[part] | a_head_end | a_head_valid);

    // Room left by a head run of 0 to 3 records. The run length is decoded
    // and checked against the window count without a magnitude compare.
    for (genvar room = 1; room <= 4; room++) begin : gen_room
      assign on_room[part][room-1] = follow_valid & ~select_same
                                   & (part_head == 3'(4 - room))
                                   & (a_head_end | (a_closed & count_least[4 - room]));
    end

    // Owner pop, and the following batch pop for each room
    assign owner_code      = {4{active}} & ((on_take & select_same) ? (reach_code & count_code) : limit_code);
    assign owner_pop[part] = thermometer_to_count(owner_code);

    assign follow_limit = {4{active & select_b[part]}} & limit_code;

    for (genvar room = 1; room <= 4; room++) begin : gen_follow
      assign follow_pop[part][room-1] = thermometer_to_count(follow_limit & 4'((1 << room) - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Token owner state across the partitions
  // --------------------------------------------------------------------------

  logic       owner_on;
  logic [3:0] room_any;
  logic       follow_full;

  assign owner_on = |on_token;

  always_comb begin
    room_any = 4'd0;
    for (int part = 0; part < 8; part++) begin
      room_any = room_any | on_room[part];
    end
  end

  // An owner off the token, or no owner at all, leaves four lanes to the following batch
  assign follow_full = (|off_take) | (~(|select_a) & token_done & follow_valid);

  // --------------------------------------------------------------------------
  // One-hot select of the candidates
  // --------------------------------------------------------------------------

  for (genvar part = 0; part < 8; part++) begin : gen_select
    logic [2:0] on_follow;

    always_comb begin
      on_follow = 3'd0;
      for (int room = 0; room < 4; room++) begin
        on_follow = on_follow | ({3{room_any[room]}} & follow_pop[part][room]);
      end
    end

    assign pop_count[3*part +: 3] = ({3{on_token[part]}} & owner_pop[part])
                                  | ({3{owner_on}} & on_follow)
                                  | ({3{~owner_on & follow_full}} & follow_pop[part][3]);
  end

endmodule
