// ============================================================================
// psrt_part_watch.sv : window checks of each partition in the top testbench
// ============================================================================
module psrt_part_watch (
  input logic        clk,
  input logic        rst_n,
  input logic        cl_valid,
  input logic [1:0]  cl_ready,
  input logic        cl_slot,
  input logic [1:0]  cl_keep,
  input logic        cl_last,
  input logic [63:0] cl_data,
  input logic [19:0] win_head_tag,
  input logic [19:0] win_next_tag,
  input logic [1:0]  win_head_valid,
  input logic [1:0]  win_next_valid,
  input logic [1:0]  win_head_end,
  input logic [1:0]  win_next_end,
  input logic [87:0] win_id,
  input logic [2:0]  win_count,
  input logic [2:0]  win_head_len,
  input logic [1:0]  win_next_len,
  input logic [2:0]  pop_count,
  input logic        pop_slot,
  input logic [1:0]  pop_bin_end
);
  import psrt_part_ref_pkg::psrt_part_slot;
  import psrt_part_ref_pkg::status_t;
  import psrt_part_ref_pkg::show;
  import psrt_part_ref_pkg::WINDOW_LANES;
  import psrt_part_ref_pkg::STATUS_LAG;

  psrt_part_slot slots [2];
  string         name;
  int            cycle;
  int            exported;
  bit [1:0]      granted;
  bit            reset_seen;

  initial begin
    slots[0] = new();
    slots[1] = new();
    name = $sformatf("%m");
    psrt_ref_pkg::watched_partitions++;
  end

  function void fail(string text);
    psrt_ref_pkg::model.fail($sformatf("%s: %s", name, text));
  endfunction

  // ==========================================================================
  // Run status of one slot
  // ==========================================================================
  function bit agrees(status_t st, int s);
    if (win_head_valid[s] !== st.head_valid || win_head_end[s] !== st.head_end
        || win_next_valid[s] !== st.next_valid || win_next_end[s] !== st.next_end)
      return 0;
    if (st.head_valid && win_head_tag[10*s +: 10] !== st.head_tag)
      return 0;
    if (st.next_valid && win_next_tag[10*s +: 10] !== st.next_tag)
      return 0;
    if (s == exported && (win_head_len !== 3'(st.head_len) || win_next_len !== 2'(st.next_len)))
      return 0;
    return 1;
  endfunction

  function string observed(int s);
    string text;
    text = $sformatf("head %0b/%0b tag %0d, next %0b/%0b tag %0d",
                     win_head_valid[s], win_head_end[s], win_head_tag[10*s +: 10],
                     win_next_valid[s], win_next_end[s], win_next_tag[10*s +: 10]);
    if (s == exported)
      text = {text, $sformatf(", lengths %0d and %0d", win_head_len, win_next_len)};
    return text;
  endfunction

  // The status must match a prefix of the slot's beats that never moves
  // back and holds every beat older than STATUS_LAG cycles
  function void check_status(int s);
    psrt_part_slot q;
    int            due;
    int            found;
    q = slots[s];
    due = q.due_beats(cycle);
    found = -1;
    for (int k = due > q.shown ? due : q.shown; k <= q.beat_cycle.size(); k++)
      if (agrees(q.status(k), s)) begin
        found = k;
        break;
      end
    if (found < 0)
      fail($sformatf("slot %0d run status %s, expected %s", s, observed(s), show(q.status(due))));
    else
      q.shown = found;
  endfunction

  // ==========================================================================
  // Exported window
  // ==========================================================================
  function void check_window();
    psrt_part_slot q;
    int            current;
    int            held;
    q = slots[exported];
    current = q.current_records();
    held = q.in_window < WINDOW_LANES ? q.in_window : WINDOW_LANES;
    if (win_count > current)
      fail($sformatf("slot %0d win_count %0d with %0d records of the current bin queued", exported, win_count, current));
    else if (win_count < held)
      fail($sformatf("slot %0d win_count %0d after %0d records had reached the window", exported, win_count, held));
    for (int i = 0; i < WINDOW_LANES; i++)
      if (i < win_count && i < current && win_id[22*i +: 22] !== q.items[i].id)
        fail($sformatf("slot %0d lane %0d ID %06h, expected %06h", exported, i, win_id[22*i +: 22], q.items[i].id));
    if (win_count > q.in_window)
      q.in_window = win_count;
  endfunction

  // ==========================================================================
  // One cycle, sampled at the edge that ends it
  // ==========================================================================
  // Outputs are checked against the model of the previous cycles, then the
  // beat and the pops of the cycle enter the model.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      slots[0].clear();
      slots[1].clear();
      exported = 0;
      reset_seen = 1;
    end else if (reset_seen) begin
      check_status(0);
      check_status(1);
      check_window();

      if (cl_valid && granted[cl_slot]) begin
        psrt_part_ref_pkg::beat_t beat;
        beat.keep = cl_keep;
        beat.last = cl_last;
        beat.data = cl_data;
        slots[cl_slot].add_beat(cycle, beat);
      end
      if (pop_count != 3'd0)
        slots[exported].take(int'(pop_count));
      for (int s = 0; s < 2; s++)
        if (pop_bin_end[s])
          slots[s].end_bin();
      exported = int'(pop_slot);
    end
    granted = rst_n ? cl_ready : 2'b00;
  end

endmodule

bind psrt_part psrt_part_watch u_watch (.*);
