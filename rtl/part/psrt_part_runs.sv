// ============================================================================
// psrt_part_runs.sv : run list and run status of one slot queue
// ============================================================================

module psrt_part_runs (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [4:0]      pop_select,
  output logic [2:0]      taken,

  input  logic            beat_valid,
  input  logic [1:0]      beat_keep,
  input  logic            beat_last,
  input  logic [9:0]      beat_tag0,
  input  logic [9:0]      beat_tag1,
  input  logic [9:0]      write_pointer,
  input  logic [9:0]      write_pointer_next,
  input  logic [9:0]      pop_pointer,
  input  logic [9:0]      pop_pointer_next,
  input  logic [4:0]      window_end,

  output logic [31:0]     entry_valid_next,

  output logic [4:0]      head_valid,
  output logic [4:0]      head_end,
  output logic [4:0]      next_valid,
  output logic [4:0]      next_end,
  output logic [4:0][9:0] head_tag,
  output logic [4:0][9:0] next_tag,
  output logic [4:0][2:0] head_length,
  output logic [4:0][1:0] next_length,
  output logic [4:0][2:0] window_records
);

  localparam int ENTRIES = 32;
  localparam int VIEW    = 6;
  localparam int SOURCES = VIEW + 2;

  // ==========================================================================
  // State
  // ==========================================================================

  // Entry j is in use when valid_q[j] is set; the bits form a thermometer code
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] marker_q;
  logic [9:0]         tag_q      [ENTRIES];
  logic [9:0]         end_q      [ENTRIES];
  logic [1:0]         length_q   [ENTRIES];

  logic [9:0]         last_tag_q;
  logic               last_run_q;
  logic [1:0]         last_length_q;

  logic [4:0][1:0]    removed_q;
  logic               head_marker_q;

  // ==========================================================================
  // Removal of the previous pop
  // ==========================================================================

  logic [1:0]         removed;
  logic [2:0]         pop_index;
  logic [ENTRIES-1:0] kept;

  always_comb begin
    removed   = '0;
    pop_index = '0;
    for (int k = 0; k < 5; k++)
      if (pop_select[k]) begin
        removed   = removed | removed_q[k];
        pop_index = pop_index | 3'(k);
      end
  end

  // A pop at a bin-end marker takes no record
  logic [4:0] taken_onehot;

  assign taken = head_marker_q ? 3'd0 : pop_index;

  always_comb begin
    taken_onehot[0] = pop_select[0] || head_marker_q;
    for (int t = 1; t < 5; t++)
      taken_onehot[t] = pop_select[t] && !head_marker_q;
  end

  always_comb
    for (int j = 0; j < ENTRIES; j++) begin
      kept[j] = valid_q[j];
      if (removed[0])
        kept[j] = (j + 1 < ENTRIES) ? valid_q[(j+1) % ENTRIES] : 1'b0;
      if (removed[1])
        kept[j] = (j + 2 < ENTRIES) ? valid_q[(j+2) % ENTRIES] : 1'b0;
    end

  // First free entry and tail entry after the removal
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] tail;

  always_comb
    for (int j = 0; j < ENTRIES; j++) begin
      first_free[j] = !kept[j] && (j == 0 || kept[(j+ENTRIES-1) % ENTRIES]);
      tail[j]       = kept[j] && (j == ENTRIES - 1 || !kept[(j+1) % ENTRIES]);
    end

  // ==========================================================================
  // Append and extend
  // ==========================================================================

  logic       tail_open;
  logic       extend;
  logic       join_second;
  logic       new_first;
  logic       new_second;
  logic       new_marker;
  logic [2:0] new_present;
  logic [1:0] records;
  logic [9:0] first_end;
  logic [9:0] second_end;
  logic [9:0] bin_end;
  logic [1:0] first_length;
  logic [2:0] tail_sum;
  logic [1:0] tail_length;

  assign tail_open   = kept[0] && last_run_q;
  assign extend      = beat_valid && beat_keep[0] && tail_open && (last_tag_q == beat_tag0);
  assign join_second = beat_keep[1] && (beat_tag1 == beat_tag0);
  assign new_first   = beat_valid && beat_keep[0] && !extend;
  assign new_second  = beat_valid && beat_keep[1] && !join_second;
  assign new_marker  = beat_valid && beat_last;
  assign records     = {1'b0, beat_keep[0]} + {1'b0, beat_keep[1]};

  assign new_present[0] = new_first || new_second || new_marker;
  assign new_present[1] = (new_first && new_second) || ((new_first || new_second) && new_marker);
  assign new_present[2] = new_first && new_second && new_marker;

  assign first_end    = write_pointer + (join_second ? 10'd2 : 10'd1);
  assign second_end   = write_pointer + 10'd2;
  assign bin_end      = write_pointer + {8'd0, records};
  assign first_length = join_second ? 2'd2 : 2'd1;
  assign tail_sum     = {1'b0, last_length_q} + {1'b0, first_length};
  assign tail_length  = (tail_sum > 3'd3) ? 2'd3 : tail_sum[1:0];

  // New entries, packed in arrival order
  logic [2:0]       new_marker_bit;
  logic [2:0][9:0]  new_tag;
  logic [2:0][9:0]  new_end;
  logic [2:0][1:0]  new_length;

  always_comb begin
    new_marker_bit = 3'b111;
    new_tag        = '0;
    new_end        = {3{bin_end}};
    new_length     = '0;

    if (new_first) begin
      new_marker_bit[0] = 1'b0;
      new_tag[0]        = beat_tag0;
      new_end[0]        = first_end;
      new_length[0]     = first_length;
    end else if (new_second) begin
      new_marker_bit[0] = 1'b0;
      new_tag[0]        = beat_tag1;
      new_end[0]        = second_end;
      new_length[0]     = 2'd1;
    end

    if (new_first && new_second) begin
      new_marker_bit[1] = 1'b0;
      new_tag[1]        = beat_tag1;
      new_end[1]        = second_end;
      new_length[1]     = 2'd1;
    end
  end

  // ==========================================================================
  // Run list next state
  // ==========================================================================

  logic [ENTRIES-1:0] valid_d;
  logic [ENTRIES-1:0] marker_d;
  logic [9:0]         tag_d      [ENTRIES];
  logic [9:0]         end_d      [ENTRIES];
  logic [1:0]         length_d   [ENTRIES];

  always_comb
    for (int j = 0; j < ENTRIES; j++) begin
      valid_d[j]  = kept[j];
      marker_d[j] = marker_q[j];
      tag_d[j]    = tag_q[j];
      end_d[j]    = end_q[j];
      length_d[j] = length_q[j];

      if (removed[0] && j + 1 < ENTRIES) begin
        marker_d[j] = marker_q[(j+1) % ENTRIES];
        tag_d[j]    = tag_q[(j+1) % ENTRIES];
        end_d[j]    = end_q[(j+1) % ENTRIES];
        length_d[j] = length_q[(j+1) % ENTRIES];
      end
      if (removed[1] && j + 2 < ENTRIES) begin
        marker_d[j] = marker_q[(j+2) % ENTRIES];
        tag_d[j]    = tag_q[(j+2) % ENTRIES];
        end_d[j]    = end_q[(j+2) % ENTRIES];
        length_d[j] = length_q[(j+2) % ENTRIES];
      end

      if (tail[j] && extend) begin
        end_d[j]    = first_end;
        length_d[j] = tail_length;
      end

      for (int a = 0; a < 3; a++)
        if (j >= a && first_free[(j+ENTRIES-a) % ENTRIES] && new_present[a]) begin
          valid_d[j]  = 1'b1;
          marker_d[j] = new_marker_bit[a];
          tag_d[j]    = new_tag[a];
          end_d[j]    = new_end[a];
          length_d[j] = new_length[a];
        end
    end

  assign entry_valid_next = valid_d;

  always_ff @(posedge clk) begin
    marker_q <= marker_d;
    for (int j = 0; j < ENTRIES; j++) begin
      tag_q[j]    <= tag_d[j];
      end_q[j]    <= end_d[j];
      length_q[j] <= length_d[j];
    end
  end

  // Copy of the tail entry
  always_ff @(posedge clk)
    if (!rst_n) begin
      valid_q       <= '0;
      last_tag_q    <= '0;
      last_run_q    <= 1'b0;
      last_length_q <= '0;
    end else begin
      valid_q <= valid_d;
      if (new_marker) begin
        last_run_q <= 1'b0;
      end else if (new_second) begin
        last_run_q    <= 1'b1;
        last_tag_q    <= beat_tag1;
        last_length_q <= 2'd1;
      end else if (new_first) begin
        last_run_q    <= 1'b1;
        last_tag_q    <= beat_tag0;
        last_length_q <= first_length;
      end else if (extend) begin
        last_length_q <= tail_length;
      end
    end

  // ==========================================================================
  // Head entries, offsets from the current pop pointer
  // ==========================================================================

  // Offsets from the pop pointer are thermometer codes (bit z set when the
  // offset exceeds z), so the pending pop and each count become shifts.
  localparam int LEVELS = 15;
  localparam int REACH  = 11;
  localparam int WIDE   = LEVELS + 4;

  function automatic logic [WIDE-1:0] thermometer(input logic [9:0] value);
    logic [WIDE-1:0] code;
    for (int z = 0; z < WIDE; z++)
      code[z] = value > 10'(z);
    return code;
  endfunction

  // Offsets of the first entries and of the write pointer are registered, so
  // no subtraction lies between the pending pop and the run status.
  logic [LEVELS-1:0] offset_q      [SOURCES];
  logic [LEVELS-1:0] offset_d      [SOURCES];
  logic [WIDE-1:0]   used_offset_q;
  logic [WIDE-1:0]   source_offset [SOURCES+2];
  logic [WIDE-1:0]   entry_offset  [SOURCES];
  logic [WIDE-1:0]   new_offset    [3];
  logic [WIDE-1:0]   first_offset;

  function automatic logic [WIDE-1:0] advance(input logic [WIDE-1:0] code, input logic [1:0] step);
    logic [WIDE-1:0] moved;
    moved = code;
    if (step == 2'd1)
      moved = {code[WIDE-2:0], 1'b1};
    if (step == 2'd2)
      moved = {code[WIDE-3:0], 2'b11};
    return moved;
  endfunction

  always_comb begin
    for (int i = 0; i < SOURCES + 2; i++)
      source_offset[i] = thermometer(end_q[i] - pop_pointer);
    first_offset  = advance(used_offset_q, first_length);
    new_offset[0] = new_first ? first_offset : new_second ? advance(used_offset_q, 2'd2) : advance(used_offset_q, records);
    new_offset[1] = (new_first && new_second) ? advance(used_offset_q, 2'd2) : advance(used_offset_q, records);
    new_offset[2] = advance(used_offset_q, records);
  end

  // Next offsets, shifted by the pending pop
  always_comb
    for (int j = 0; j < SOURCES; j++) begin
      entry_offset[j] = source_offset[j];
      if (removed[0])
        entry_offset[j] = source_offset[j+1];
      if (removed[1])
        entry_offset[j] = source_offset[j+2];
      if (tail[j] && extend)
        entry_offset[j] = first_offset;
      for (int a = 0; a < 3; a++)
        if (j >= a && first_free[(j+ENTRIES-a) % ENTRIES])
          entry_offset[j] = new_offset[a];

      for (int z = 0; z < LEVELS; z++) begin
        offset_d[j][z] = 1'b0;
        for (int t = 0; t < 5; t++)
          offset_d[j][z] = offset_d[j][z] || (taken_onehot[t] && entry_offset[j][z+t]);
      end
    end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++)
      offset_q[i] <= offset_d[i];
    if (!rst_n)
      used_offset_q <= '0;
    else
      used_offset_q <= thermometer(write_pointer_next - pop_pointer_next);
  end

  logic [VIEW-1:0]   view_valid;
  logic [VIEW-1:0]   view_marker;
  logic [9:0]        view_tag    [VIEW];
  logic [1:0]        view_length [VIEW];
  logic [LEVELS-1:0] view_offset [VIEW];

  always_comb
    for (int j = 0; j < VIEW; j++) begin
      // Exclusive sources, so the select is a flat AND-OR
      view_offset[j] = '0;
      if (!removed[0] && !removed[1] && kept[j] && !(tail[j] && extend))
        view_offset[j] = view_offset[j] | offset_q[j];
      if (removed[0] && kept[j] && !(tail[j] && extend))
        view_offset[j] = view_offset[j] | offset_q[j+1];
      if (removed[1] && kept[j] && !(tail[j] && extend))
        view_offset[j] = view_offset[j] | offset_q[j+2];
      if (tail[j] && extend)
        view_offset[j] = view_offset[j] | first_offset[LEVELS-1:0];
      for (int a = 0; a < 3; a++)
        if (j >= a && first_free[(j+ENTRIES-a) % ENTRIES])
          view_offset[j] = view_offset[j] | new_offset[a][LEVELS-1:0];

      view_valid[j]  = valid_d[j];
      view_marker[j] = marker_d[j];
      view_tag[j]    = tag_d[j];
      view_length[j] = length_d[j];
    end

  // Offsets and window end after the pending pop
  logic [REACH-1:0]  beyond     [VIEW];
  logic [7:0]        in_window;

  always_comb begin
    for (int j = 0; j < VIEW; j++)
      for (int x = 0; x < REACH; x++) begin
        beyond[j][x] = 1'b0;
        for (int t = 0; t < 5; t++)
          beyond[j][x] = beyond[j][x] || (taken_onehot[t] && view_offset[j][t+x]);
      end

    for (int x = 0; x < 8; x++) begin
      in_window[x] = 1'b0;
      for (int t = 0; t < 5; t++)
        in_window[x] = in_window[x] || (taken_onehot[t] && (window_end > 5'(t + x)));
    end
  end

  // ==========================================================================
  // Run status for each pop count
  // ==========================================================================

  logic [4:0]      head_valid_d;
  logic [4:0]      head_end_d;
  logic [4:0]      next_valid_d;
  logic [4:0]      next_end_d;
  logic [4:0][9:0] head_tag_d;
  logic [4:0][9:0] next_tag_d;
  logic [4:0][2:0] head_length_d;
  logic [4:0][1:0] next_length_d;
  logic [4:0][2:0] window_records_d;
  logic [4:0][1:0] removed_d;
  logic            head_marker_d;

  assign head_marker_d = view_valid[0] && view_marker[0];

  // Lengths and lanes for every head position and both bases are formed in
  // parallel; the head position then only drives the final select.
  function automatic logic [2:0] ones7(input logic [6:0] code);
    return code[6] ? 3'd7 : code[5] ? 3'd6 : code[4] ? 3'd5 : code[3] ? 3'd4 :
           code[2] ? 3'd3 : code[1] ? 3'd2 : code[0] ? 3'd1 : 3'd0;
  endfunction

  function automatic logic [2:0] ones4(input logic [3:0] code);
    return code[3] ? 3'd4 : code[2] ? 3'd3 : code[1] ? 3'd2 : code[0] ? 3'd1 : 3'd0;
  endfunction

  always_comb
    for (int k = 0; k < 5; k++) begin
      logic [2:0]      head;
      logic [2:0][2:0] length_at;
      logic [2:0][2:0] records_at;
      logic            run_at  [4];
      logic            end_at  [4];

      for (int h = 0; h < 4; h++) begin
        run_at[h] = view_valid[h] && !view_marker[h];
        end_at[h] = view_valid[h] && view_marker[h];
      end

      for (int h = 0; h < 3; h++) begin
        logic [6:0] remaining;
        logic [3:0] lanes;
        int         base;

        base = (head_marker_d || k == 0) ? 0 : k;
        for (int y = 0; y < 7; y++)
          remaining[y] = beyond[h][base+y];
        for (int i = 0; i < 4; i++) begin
          lanes[i] = in_window[base+i];
          for (int q = 1; q <= 3; q++)
            if (view_valid[h+q] && view_marker[h+q] && !beyond[h+q][base+i])
              lanes[i] = 1'b0;
        end
        length_at[h]  = ones7(remaining);
        records_at[h] = ones4(lanes);
      end

      // Head entry after the pop; at a marker, any nonzero count retires the bin
      head = 3'b001;
      if (head_marker_d) begin
        if (k >= 1)
          head = 3'b010;
      end else if (view_valid[0] && !beyond[0][k]) begin
        head = 3'b010;
        if (run_at[1] && !beyond[1][k])
          head = 3'b100;
      end

      head_valid_d[k]     = 1'b0;
      head_end_d[k]       = 1'b0;
      next_valid_d[k]     = 1'b0;
      next_end_d[k]       = 1'b0;
      head_tag_d[k]       = '0;
      next_tag_d[k]       = '0;
      head_length_d[k]    = '0;
      next_length_d[k]    = '0;
      window_records_d[k] = '0;
      for (int h = 0; h < 3; h++)
        if (head[h]) begin
          head_valid_d[k]     = run_at[h];
          head_end_d[k]       = end_at[h];
          next_valid_d[k]     = run_at[h] && run_at[h+1];
          next_end_d[k]       = run_at[h] && end_at[h+1];
          head_tag_d[k]       = run_at[h] ? view_tag[h] : 10'd0;
          next_tag_d[k]       = (run_at[h] && run_at[h+1]) ? view_tag[h+1] : 10'd0;
          head_length_d[k]    = run_at[h] ? length_at[h] : 3'd0;
          next_length_d[k]    = (run_at[h] && run_at[h+1]) ? view_length[h+1] : 2'd0;
          window_records_d[k] = run_at[h] ? records_at[h] : 3'd0;
        end
      removed_d[k] = head[2:1];
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      head_valid     <= '0;
      head_end       <= '0;
      next_valid     <= '0;
      next_end       <= '0;
      head_tag       <= '0;
      next_tag       <= '0;
      head_length    <= '0;
      next_length    <= '0;
      window_records <= '0;
      removed_q      <= '0;
      head_marker_q  <= 1'b0;
    end else begin
      head_valid     <= head_valid_d;
      head_end       <= head_end_d;
      next_valid     <= next_valid_d;
      next_end       <= next_end_d;
      head_tag       <= head_tag_d;
      next_tag       <= next_tag_d;
      head_length    <= head_length_d;
      next_length    <= next_length_d;
      window_records <= window_records_d;
      removed_q      <= removed_d;
      head_marker_q  <= head_marker_d;
    end

endmodule
