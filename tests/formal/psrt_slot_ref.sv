// ============================================================================
// psrt_slot_ref.sv : slot of f6bfaf9, reference of the slot proof
// ============================================================================

module psrt_slot_ref (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [9:0]  oldest,
  input  logic        retire_apply,
  input  logic [9:0]  retire_tag,
  input  logic        enable_write,
  input  logic [7:0]  enable_mask,
  input  logic [4:0]  enable_bin,

  input  logic [79:0] head_tag,
  input  logic [79:0] next_tag,
  input  logic [7:0]  head_valid,
  input  logic [7:0]  next_valid,
  input  logic [7:0]  head_end,
  input  logic [7:0]  next_end,

  output logic [9:0]  cursor,
  input  logic [3:0]  lookup_hit,
  input  logic [11:0] lookup_owner,

  input  logic        splice_active,
  input  logic        splice_end,
  input  logic        splice_first,
  input  logic        splice_follow_first,
  input  logic        splice_bin_last,

  output logic [9:0]  token,
  output logic [7:0]  token_owner_d,
  output logic        token_done,
  output logic        token_first,
  output logic        follow_valid,
  output logic [7:0]  follow_owner_d,
  output logic [7:0]  head_is_token,
  output logic [7:0]  core_open,
  output logic [7:0]  done,
  output logic        lag_any,
  output logic [7:0]  bin_end_pop,
  output logic        can_emit
);

  logic [7:0] token_owner;
  logic [9:0] follow_tag;
  logic [7:0] follow_owner;
  logic       ahead_valid;
  logic [9:0] ahead_tag;
  logic [7:0] ahead_owner;
  logic [4:0] bin_number;
  logic [7:0] mask;
  logic [7:0] lag;
  logic       pending_valid;
  logic [7:0] pending_mask;
  logic [4:0] pending_bin;
  logic [7:0] head_valid_q;
  logic [7:0] head_end_q;

  // --------------------------------------------------------------------------
  // First tag that each core still holds after the cursor
  // --------------------------------------------------------------------------

  logic [9:0] first_tag  [8];
  logic [9:0] first_dist [8];
  logic [9:0] first_plus [8];
  logic [7:0] first_known;
  logic [7:0] first_none;

  for (genvar core = 0; core < 8; core++) begin : gen_first
    logic [9:0] core_head;
    logic [9:0] core_next;
    logic [9:0] head_dist;
    logic [9:0] next_dist;
    logic       head_behind;
    logic       first_present;
    logic       core_end;

    assign core_head = head_tag[10*core +: 10];
    assign core_next = next_tag[10*core +: 10];

    // A core that has retired the bin already shows the next bin, which can hold the same tag.
    assign core_open[core]     = ~done[core] & ~lag[core];
    assign head_is_token[core] = head_valid[core] & core_open[core] & (core_head == token);

    // Both distances are formed at once, so no tag compare with the token
    // lies on this path. A head run behind the cursor can only hold the token
    // or the following batch, so its core is judged by its next run.
    assign head_dist   = core_head - cursor;
    assign next_dist   = core_next - cursor;
    assign head_behind = head_valid[core] & (head_dist[9:8] != 2'b00);

    assign first_tag[core]  = head_behind ? core_next : core_head;
    assign first_dist[core] = head_behind ? next_dist : head_dist;
    assign first_plus[core] = head_behind ? core_next + 10'd1 : core_head + 10'd1;
    assign first_present    = head_behind ? next_valid[core] & (next_dist[9:8] == 2'b00) : head_valid[core];
    assign core_end         = head_behind ? next_end[core] : head_end[core];

    // A distance past the in-flight window is stale or broken, so the core counts as unknown.
    assign first_none[core]  = done[core] | (~lag[core] & core_end);
    assign first_known[core] = core_open[core] & first_present;
  end

  // --------------------------------------------------------------------------
  // Step over four tags through the owner table
  // --------------------------------------------------------------------------

  logic [7:0] step_owner [4];
  logic [3:0] step_empty;
  logic [3:0] step_found;

  for (genvar step = 0; step < 4; step++) begin : gen_step
    logic [7:0] above;
    logic [7:0] equal;

    assign step_owner[step] = lookup_hit[step] ? (8'd1 << lookup_owner[3*step +: 3]) : 8'd0;

    for (genvar core = 0; core < 8; core++) begin : gen_core
      assign above[core] = (first_dist[core] > 10'(step));
      assign equal[core] = (first_dist[core] == 10'(step));
    end

    assign step_empty[step] = |(step_owner[step] & (first_none | (first_known & above)));
    assign step_found[step] = |(step_owner[step] & first_known & equal);
  end

  // Tags are taken in order up to the first one that is found or blocked
  logic [3:0] step_clear;
  logic [3:0] step_pick;
  logic [4:0] step_lead;
  logic       step_take;

  assign step_clear[0] = 1'b1;
  for (genvar step = 1; step < 4; step++) begin : gen_clear
    assign step_clear[step] = step_clear[step-1] & step_empty[step-1];
  end

  assign step_pick = step_clear & step_found;
  assign step_take = |step_pick;
  assign step_lead = {step_clear[3] & step_empty[3], step_clear & ~step_empty};

  // --------------------------------------------------------------------------
  // Jump to the earliest first tag when every core is known
  // --------------------------------------------------------------------------

  logic [7:0] earliest;
  logic       jump_take;
  logic [9:0] jump_tag;
  logic [9:0] jump_plus;

  for (genvar core = 0; core < 8; core++) begin : gen_earliest
    logic [7:0] beats;

    for (genvar other = 0; other < 8; other++) begin : gen_other
      if (other == core) begin : gen_self
        assign beats[other] = 1'b1;
      end else if (other < core) begin : gen_lower
        assign beats[other] = ~first_known[other] | (first_dist[core][7:0] < first_dist[other][7:0]);
      end else begin : gen_higher
        assign beats[other] = ~first_known[other] | (first_dist[core][7:0] <= first_dist[other][7:0]);
      end
    end

    assign earliest[core] = first_known[core] & (&beats);
  end

  assign jump_take = (&(first_none | first_known)) & (|first_known);

  always_comb begin
    jump_tag  = 10'd0;
    jump_plus = 10'd0;
    for (int core = 0; core < 8; core++) begin
      jump_tag  = jump_tag | ({10{earliest[core]}} & first_tag[core]);
      jump_plus = jump_plus | ({10{earliest[core]}} & first_plus[core]);
    end
  end

  // Cursor steps are added ahead of the search, so its result only selects
  logic [9:0] cursor_plus [5];

  for (genvar step = 0; step < 5; step++) begin : gen_cursor_plus
    assign cursor_plus[step] = cursor + 10'(step);
  end

  logic [9:0] step_tag;
  logic [9:0] step_plus;
  logic [9:0] step_cursor;
  logic [7:0] step_owner_pick;

  always_comb begin
    step_tag        = 10'd0;
    step_plus       = 10'd0;
    step_cursor     = 10'd0;
    step_owner_pick = 8'd0;
    for (int step = 0; step < 4; step++) begin
      step_tag        = step_tag | ({10{step_pick[step]}} & cursor_plus[step]);
      step_plus       = step_plus | ({10{step_pick[step]}} & cursor_plus[step + 1]);
      step_owner_pick = step_owner_pick | ({8{step_pick[step]}} & step_owner[step]);
    end
    for (int step = 0; step < 5; step++) begin
      step_cursor = step_cursor | ({10{step_lead[step]}} & cursor_plus[step]);
    end
  end

  // Skip result
  logic       skip_run;
  logic       found;
  logic [9:0] found_tag;
  logic [9:0] found_plus;
  logic [7:0] found_owner;
  logic [9:0] cursor_step;

  // The search runs on while the following batch is known, so that the batch
  // after it is ready when the splice takes the following batch as the token.
  assign skip_run    = ~ahead_valid;
  assign found       = skip_run & (jump_take | step_take);
  assign found_tag   = jump_take ? jump_tag : step_tag;
  assign found_plus  = jump_take ? jump_plus : step_plus;
  assign found_owner = jump_take ? earliest : step_owner_pick;
  assign cursor_step = skip_run ? step_cursor : cursor;

  // --------------------------------------------------------------------------
  // Retire compares of the skip result
  // --------------------------------------------------------------------------

  // A RETIRE in the same cycle moves up whatever the skip picks below its
  // tag. The compares are formed on every candidate beside the search and
  // selected with it, to keep them off the end of the skip path.
  logic [9:0] relative_retire;
  logic [7:0] first_old;
  logic [7:0] first_plus_old;
  logic [4:0] cursor_plus_old;
  logic       found_old;
  logic       found_plus_old;
  logic       cursor_step_old;

  logic [9:0] retire_less;
  logic       retire_none;

  assign relative_retire = retire_tag - oldest;
  assign retire_less     = relative_retire - 10'd1;
  assign retire_none     = relative_retire == 10'd0;

  // Head and next runs are compared before the head-behind select
  for (genvar core = 0; core < 8; core++) begin : gen_first_old
    logic [9:0] head_age;
    logic [9:0] next_age;
    logic       head_old;
    logic       next_old;
    logic       head_plus_old;
    logic       next_plus_old;

    assign head_age      = head_tag[10*core +: 10] - oldest;
    assign next_age      = next_tag[10*core +: 10] - oldest;
    assign head_old      = head_age < relative_retire;
    assign next_old      = next_age < relative_retire;
    assign head_plus_old = ~retire_none & ((&head_age) | (head_age < retire_less));
    assign next_plus_old = ~retire_none & ((&next_age) | (next_age < retire_less));

    assign first_old[core]      = gen_first[core].head_behind ? next_old : head_old;
    assign first_plus_old[core] = gen_first[core].head_behind ? next_plus_old : head_plus_old;
  end

  for (genvar step = 0; step < 5; step++) begin : gen_cursor_old
    assign cursor_plus_old[step] = 10'(cursor_plus[step] - oldest) < relative_retire;
  end

  assign found_old       = jump_take ? |(earliest & first_old) : |(step_pick & cursor_plus_old[3:0]);
  assign found_plus_old  = jump_take ? |(earliest & first_plus_old) : |(step_pick & cursor_plus_old[4:1]);
  assign cursor_step_old = skip_run ? |(step_lead & cursor_plus_old) : cursor_plus_old[0];

  // --------------------------------------------------------------------------
  // Bin end retire per core
  // --------------------------------------------------------------------------

  logic [7:0] lag_d;
  logic [7:0] done_d;
  logic [4:0] bin_next;
  logic [7:0] mask_next;
  logic       pending_used;

  // A lagging core still shows the bin that was already emitted, so its end is retired first.
  assign bin_end_pop = head_end & (lag | ~done);
  assign lag_any     = |lag;

  assign bin_next     = bin_number + 5'd1;
  assign pending_used = pending_valid & (pending_bin == bin_next);
  assign mask_next    = pending_used ? pending_mask : mask;

  always_comb begin
    if (splice_active && splice_bin_last) begin
      lag_d  = ~done & ~bin_end_pop;
      done_d = ~mask_next;
    end else begin
      lag_d  = lag & ~bin_end_pop;
      done_d = done | (bin_end_pop & ~lag);
    end
  end

  // --------------------------------------------------------------------------
  // Token and following batch
  // --------------------------------------------------------------------------

  logic [9:0] token_d;
  logic       token_done_d;
  logic       token_first_d;
  logic       follow_valid_d;
  logic [9:0] follow_tag_d;
  logic       ahead_valid_d;
  logic [9:0] ahead_tag_d;
  logic [7:0] ahead_owner_d;
  logic [9:0] cursor_d;
  logic       splice_ends;
  logic       retire_token;
  logic       retire_follow;
  logic       retire_ahead;
  logic       retire_found;
  logic       hold_follow_valid;
  logic       hold_ahead_valid;
  logic [9:0] cursor_step_retired;
  logic [9:0] found_plus_retired;
  logic [9:0] oldest_retired;

  assign splice_ends = splice_active & splice_end;

  // A RETIRE acts on the values that the splice and the skip leave, so each
  // candidate carries its own compare with the new oldest tag
  assign retire_token  = retire_apply & (10'(token - oldest) < relative_retire);
  assign retire_follow = retire_apply & (10'(follow_tag - oldest) < relative_retire);
  assign retire_ahead  = retire_apply & (10'(ahead_tag - oldest) < relative_retire);
  assign retire_found  = retire_apply & found_old;

  assign hold_follow_valid = retire_follow ? ahead_valid & ~retire_ahead : follow_valid;
  assign hold_ahead_valid  = ahead_valid & ~retire_follow & ~retire_ahead;

  assign cursor_step_retired = (retire_apply & cursor_step_old) ? retire_tag : cursor_step;
  assign found_plus_retired  = (retire_apply & found_plus_old) ? retire_tag : found_plus;
  assign oldest_retired      = (retire_apply & ~retire_none) ? retire_tag : oldest;

  always_comb begin
    token_d        = token;
    token_owner_d  = token_owner;
    token_done_d   = token_done | retire_token;
    token_first_d  = token_first;
    follow_valid_d = hold_follow_valid;
    follow_tag_d   = retire_follow ? ahead_tag : follow_tag;
    follow_owner_d = retire_follow ? ahead_owner : follow_owner;
    ahead_valid_d  = hold_ahead_valid;
    ahead_tag_d    = ahead_tag;
    ahead_owner_d  = ahead_owner;
    cursor_d       = cursor_step_retired;

    if (splice_active && splice_bin_last) begin
      // New bin
      token_d        = oldest;
      token_owner_d  = 8'd0;
      token_done_d   = 1'b1;
      token_first_d  = 1'b0;
      follow_valid_d = 1'b0;
      ahead_valid_d  = 1'b0;
      cursor_d       = oldest_retired;
    end else if (splice_ends && follow_valid) begin
      // Batch change in the splice, the batch after moves up
      token_d        = follow_tag;
      token_owner_d  = follow_owner;
      token_done_d   = retire_follow;
      token_first_d  = splice_follow_first;
      follow_valid_d = ahead_valid ? ~retire_ahead : found & ~retire_found;
      follow_tag_d   = (ahead_valid || retire_found) ? ahead_tag : found_tag;
      follow_owner_d = (ahead_valid || retire_found) ? ahead_owner : found_owner;
      ahead_valid_d  = 1'b0;
      if (found) begin
        cursor_d = found_plus_retired;
      end
    end else if ((splice_ends || token_done) && !follow_valid && found) begin
      // Skip result taken straight as the token
      token_d       = found_tag;
      token_owner_d = found_owner;
      token_done_d  = retire_found;
      token_first_d = 1'b0;
      cursor_d      = found_plus_retired;
    end else begin
      if (splice_ends) begin
        token_done_d = 1'b1;
      end
      if (splice_active && splice_first) begin
        token_first_d = 1'b1;
      end
      if (found && !follow_valid) begin
        follow_valid_d = retire_found ? ahead_valid & ~retire_ahead : 1'b1;
        follow_tag_d   = retire_found ? ahead_tag : found_tag;
        follow_owner_d = retire_found ? ahead_owner : found_owner;
        ahead_valid_d  = ahead_valid & ~retire_found & ~retire_ahead;
        cursor_d       = found_plus_retired;
      end
      if (found && follow_valid) begin
        follow_valid_d = ~(retire_follow & retire_found);
        follow_tag_d   = retire_follow ? found_tag : follow_tag;
        follow_owner_d = retire_follow ? found_owner : follow_owner;
        ahead_valid_d  = ~retire_follow & ~retire_found;
        ahead_tag_d    = found_tag;
        ahead_owner_d  = found_owner;
        cursor_d       = found_plus_retired;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token         <= 10'd0;
      token_owner   <= 8'd0;
      token_done    <= 1'b1;
      token_first   <= 1'b0;
      follow_valid  <= 1'b0;
      ahead_valid   <= 1'b0;
      cursor        <= 10'd0;
      bin_number    <= 5'd0;
      mask          <= 8'hFF;
      done          <= 8'd0;
      lag           <= 8'd0;
      pending_valid <= 1'b0;
      head_valid_q  <= 8'd0;
      head_end_q    <= 8'd0;
    end else begin
      token         <= token_d;
      token_owner   <= token_owner_d;
      token_done    <= token_done_d;
      token_first   <= token_first_d;
      follow_valid  <= follow_valid_d;
      ahead_valid   <= ahead_valid_d;
      cursor        <= cursor_d;
      done          <= done_d;
      lag           <= lag_d;
      head_valid_q  <= head_valid;
      head_end_q    <= head_end;
      if (splice_active && splice_bin_last) begin
        bin_number <= bin_next;
        mask       <= mask_next;
      end
      if (enable_write) begin
        pending_valid <= 1'b1;
      end else if (splice_active && splice_bin_last && pending_used) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    follow_tag   <= follow_tag_d;
    follow_owner <= follow_owner_d;
    ahead_tag    <= ahead_tag_d;
    ahead_owner  <= ahead_owner_d;
    if (enable_write) begin
      pending_mask <= enable_mask;
      pending_bin  <= enable_bin;
    end
  end

  // --------------------------------------------------------------------------
  // Emit status for the arbiter
  // --------------------------------------------------------------------------

  logic complete;
  logic owner_records;
  logic owner_over;

  assign complete      = (&done) & ~lag_any;
  assign owner_records = |(token_owner & head_valid_q & ~done);
  assign owner_over    = |(token_owner & (head_end_q | done));
  assign can_emit      = complete
                       | (~token_done & owner_records)
                       | ((token_done | owner_over) & follow_valid);

endmodule
