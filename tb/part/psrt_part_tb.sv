// ============================================================================
// psrt_part_tb.sv : self-checking testbench of one partition
// ============================================================================
module psrt_part_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import psrt_part_ref_pkg::*;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  real         half_period = 0.625;

  logic        cl_valid = 1'b0;
  logic [1:0]  cl_ready;
  logic        cl_slot = 1'b0;
  logic [1:0]  cl_keep = 2'b00;
  logic        cl_last = 1'b0;
  logic [63:0] cl_data = '0;

  logic [19:0] win_head_tag;
  logic [19:0] win_next_tag;
  logic [1:0]  win_head_valid;
  logic [1:0]  win_next_valid;
  logic [1:0]  win_head_end;
  logic [1:0]  win_next_end;
  logic [87:0] win_id;
  logic [2:0]  win_count;
  logic [2:0]  win_head_len;
  logic [1:0]  win_next_len;

  logic [2:0]  pop_count = 3'd0;
  logic        pop_slot = 1'b0;
  logic [1:0]  pop_bin_end = 2'b00;

  logic [1:0]  scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
  psrt_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cl_valid       (cl_valid),
    .cl_ready       (cl_ready),
    .cl_slot        (cl_slot),
    .cl_keep        (cl_keep),
    .cl_last        (cl_last),
    .cl_data        (cl_data),
    .win_head_tag   (win_head_tag),
    .win_next_tag   (win_next_tag),
    .win_head_valid (win_head_valid),
    .win_next_valid (win_next_valid),
    .win_head_end   (win_head_end),
    .win_next_end   (win_next_end),
    .win_id         (win_id),
    .win_count      (win_count),
    .win_head_len   (win_head_len),
    .win_next_len   (win_next_len),
    .pop_count      (pop_count),
    .pop_slot       (pop_slot),
    .pop_bin_end    (pop_bin_end),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  psrt_part_slot slots [2];
  psrt_part_stim stim;
  string         test;
  int            seed;

  int            cycle;
  int            errors;
  int            release_cycle;
  bit            ready_seen;
  bit [1:0]      granted;
  int            exported;
  int            last_progress;
  int            near_full [2];

  // Cases reached
  bit [1:0]      ended_before;
  int            four_run [2];
  int            last_four [2];
  int            last_end [2];
  int            pops_after_end;
  int            four_chains;
  int            fours_across_end;
  int            grant_low [2];
  int            status_lag_min;
  int            pops_total;
  int            beats_total;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    half_period = period_ns / 2.0;
    forever #(half_period) clk = ~clk;
  end

  function void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Checks of one cycle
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

  // Run status: the earliest prefix of the slot's beats that explains every
  // output, never moving back and never lagging STATUS_LAG cycles
  function void check_status(int s);
    psrt_part_slot q;
    int            due;
    int            found;
    q = slots[s];
    due = q.due_beats(cycle);
    found = -1;
    for (int k = q.shown; k <= q.beat_cycle.size(); k++)
      if (agrees(q.status(k), s)) begin
        found = k;
        break;
      end
    if (found > q.shown && cycle - q.beat_cycle[found-1] < status_lag_min)
      status_lag_min = cycle - q.beat_cycle[found-1];

    // A later prefix with the same status also explains the outputs
    if (found >= 0 && found < due) begin
      found = -1;
      for (int k = due; k <= q.beat_cycle.size(); k++)
        if (agrees(q.status(k), s)) begin
          found = k;
          break;
        end
      if (found < 0)
        fail($sformatf("slot %0d run status %s, expected %s with the beat of cycle %0d",
                       s, observed(s), show(q.status(due)), q.beat_cycle[due-1]));
    end else if (found < 0) begin
      fail($sformatf("slot %0d run status %s, expected %s", s, observed(s), show(q.status(q.beat_cycle.size()))));
    end
    if (found >= 0)
      q.shown = found;
  endfunction

  // Exported window: lanes of the current bin, in queue order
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

  function void check_grant();
    for (int s = 0; s < 2; s++) begin
      if (slots[s].records >= GRANT_RECORDS || slots[s].entries >= GRANT_ENTRIES)
        near_full[s] = cycle;
      if (ready_seen && !cl_ready[s]) begin
        grant_low[s]++;
        if (cycle - near_full[s] > GRANT_LAG)
          fail($sformatf("slot %0d grant low with %0d records and %0d runs or bin ends held",
                         s, slots[s].records, slots[s].entries));
      end
    end
  endfunction

  function void observe();
    if (!rst_n) begin
      if (cl_ready !== 2'b00)
        fail($sformatf("cl_ready %02b in reset", cl_ready));
      return;
    end
    if (cl_ready === 2'b11)
      ready_seen = 1;
    else if (!ready_seen && cycle - release_cycle >= READY_RISE)
      fail($sformatf("cl_ready %02b %0d cycles after reset", cl_ready, cycle - release_cycle));
    check_status(0);
    check_status(1);
    check_window();
    check_grant();
  endfunction

  // ==========================================================================
  // Inputs of one cycle
  // ==========================================================================
  function void drive_core();
    int    choice;
    beat_t beat;
    choice = -1;
    for (int s = 0; s < 2; s++)
      if (granted[s] && stim.pending[s].size() != 0 && (choice < 0 || stim.chance(50)))
        choice = s;
    if (choice >= 0 && stim.chance(stim.p_core_idle))
      choice = -1;

    if (choice >= 0) begin
      beat = stim.pending[choice].pop_front();
      cl_valid = 1'b1;
      cl_slot = 1'(choice);
      cl_keep = beat.keep;
      cl_last = beat.last;
      cl_data = beat.data;
      slots[choice].add_beat(cycle, beat);
      beats_total++;
      last_progress = cycle;
    end else begin
      cl_valid = 1'b0;
      cl_slot = 1'(stim.range(0, 1));
      cl_keep = 2'(stim.range(0, 3));
      cl_last = 1'(stim.range(0, 1));
      cl_data = {stim.next(), stim.next()};
    end
    granted = cl_ready;
  endfunction

  // Pops as the top may send them (interface definition, section 8.3)
  function void drive_pop();
    int       limit;
    int       count;
    int       choice;
    bit [1:0] ends;

    limit = win_count;
    if (limit > win_head_len && limit > win_head_len + win_next_len)
      limit = win_head_len + win_next_len;
    count = 0;
    if (!stim.hold && !stim.chance(stim.p_pop_idle))
      count = stim.chance(stim.p_pop_max) ? limit : stim.range(0, limit);

    ends = 2'b00;
    for (int s = 0; s < 2; s++)
      if (win_head_end[s] && !stim.hold && stim.chance(stim.p_end))
        ends[s] = 1'b1;

    // Cases reached
    if (count > 0 && ended_before[exported])
      pops_after_end++;
    if (count == 4) begin
      four_run[exported]++;
      if (four_run[exported] == 3)
        four_chains++;
      if (last_end[exported] == cycle - 1 && last_four[exported] == cycle - 2)
        fours_across_end++;
      last_four[exported] = cycle;
    end else begin
      four_run[exported] = 0;
    end
    four_run[1 - exported] = 0;
    for (int s = 0; s < 2; s++)
      if (ends[s])
        last_end[s] = cycle;

    if (count > 0) begin
      slots[exported].take(count);
      pops_total += count;
      last_progress = cycle;
    end
    for (int s = 0; s < 2; s++)
      if (ends[s]) begin
        slots[s].end_bin();
        last_progress = cycle;
      end

    if (ends != 2'b00 && stim.chance(stim.p_follow))
      choice = ends[1] && (!ends[0] || stim.chance(50)) ? 1 : 0;
    else if (stim.chance(stim.p_stay))
      choice = win_head_valid[exported] || !win_head_valid[1 - exported] ? exported : 1 - exported;
    else
      choice = stim.range(0, 1);

    pop_count = 3'(count);
    pop_bin_end = ends;
    pop_slot = 1'(choice);
    ended_before = ends;
    exported = choice;
  endfunction

  // ==========================================================================
  // Cycle and reset
  // ==========================================================================
  // Inputs change a quarter period after the rising edge, once the window
  // outputs of the cycle have settled.
  task automatic step();
    @(posedge clk);
    #(half_period / 2.0);
    cycle++;
    observe();
    if (rst_n) begin
      drive_core();
      drive_pop();
    end
  endtask

  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    cl_valid = 1'b0;
    pop_count = 3'd0;
    pop_slot = 1'b0;
    pop_bin_end = 2'b00;
    repeat (cycles)
      step();
    for (int s = 0; s < 2; s++) begin
      slots[s].clear();
      stim.pending[s].delete();
      near_full[s] = cycle;
      four_run[s] = 0;
      last_four[s] = -10;
      last_end[s] = -10;
    end
    granted = 2'b00;
    exported = 0;
    ended_before = 2'b00;
    ready_seen = 0;
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    last_progress = cycle;
  endtask

  function bit drained();
    return stim.pending_beats() == 0 && slots[0].items.size() == 0 && slots[1].items.size() == 0;
  endfunction

  function bit loaded(int s);
    return stim.pending[s].size() == 0
           && (slots[s].beat_cycle.size() == 0 || cycle - slots[s].beat_cycle[$] > STATUS_LAG);
  endfunction

  task automatic run_until_drained(int limit);
    int start;
    start = cycle;
    while (!drained() && errors == 0) begin
      step();
      if (cycle - last_progress > 300 || cycle - start > limit) begin
        fail($sformatf("watchdog: no progress since cycle %0d, %0d beats and %0d + %0d items left",
                       last_progress, stim.pending_beats(), slots[0].items.size(), slots[1].items.size()));
        break;
      end
    end
  endtask

  // Pops held until every planned beat shows, then released
  task automatic preload_and_drain(int limit);
    stim.hold = 1;
    last_progress = cycle;
    while (!(loaded(0) && loaded(1)) && errors == 0 && cycle - last_progress < 30)
      step();
    stim.hold = 0;
    run_until_drained(limit);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic greedy(int stay);
    stim.p_pop_idle = 0;
    stim.p_pop_max = 100;
    stim.p_end = 100;
    stim.p_follow = 100;
    stim.p_stay = stay;
  endtask

  // Pops in the cycle after pop_bin_end, into head runs of 1 to 9 records
  task automatic pops_after_bin_end();
    for (int head = 1; head <= 9; head++)
      for (int lead = 1; lead <= 4; lead++) begin
        automatic int s = (head + lead) % 2;
        greedy(100);
        stim.p_pop_max = lead % 2 == 0 ? 100 : 40;
        stim.add_bin(s, '{lead});
        stim.add_bin(s, '{head, stim.range(1, 3), stim.range(1, 5)});
        stim.add_bin(s, '{stim.range(1, 3), 1});
        if (lead == 4)
          run_until_drained(2000);
        else
          preload_and_drain(2000);
      end
  endtask

  // Runs of one bin whose greedy pops are all four. Patterns 9 to 11 leave a
  // head run of two and a next run of one ahead of the bin end after three
  // pops of four, so the count must stop at the bin end while the window
  // refills.
  function automatic void four_pattern(int p, ref int lengths [$]);
    case (p)
      0:       lengths = '{4, 4, 4, 4};
      1:       lengths = '{2, 2, 2, 2, 2, 2, 2, 2};
      2:       lengths = '{1, 3, 3, 1, 2, 2, 1, 3};
      3:       lengths = '{3, 1, 1, 3, 2, 2, 3, 1, 4};
      4:       lengths = '{2, 2, 1, 3, 2, 2, 3, 1, 2, 2};
      5:       lengths = '{8, 4, 2, 2, 4};
      6:       lengths = '{2, 2, 9, 2, 2, 10};
      7:       lengths = '{1, 3, 10, 3, 1, 11};
      8:       lengths = '{3, 1, 11, 1, 3, 9};
      9:       lengths = '{2, 2, 4, 2, 2, 2, 1};
      10:      lengths = '{1, 3, 4, 3, 1, 2, 1};
      default: lengths = '{3, 1, 4, 1, 3, 2, 1};
    endcase
  endfunction

  // Back-to-back pops of four from one slot, within a bin and across its end
  task automatic fours_back_to_back();
    int lengths [$];
    for (int offset = 0; offset < 4; offset++)
      for (int p = 0; p < 12; p++) begin
        automatic int s = (offset + p) % 2;
        greedy(100);
        stim.p_single = p == 3 ? 60 : 10;
        if (offset > 0)
          stim.add_bin(s, '{offset});
        for (int b = 0; b < 3; b++) begin
          four_pattern((p + b) % 12, lengths);
          stim.add_bin(s, lengths);
        end
        preload_and_drain(4000);
      end
    stim.p_single = 15;
  endtask

  // Both slots loaded, with bin ends in the same cycle
  task automatic both_slots();
    for (int round = 0; round < 12; round++) begin
      greedy(round % 3 == 0 ? 100 : 0);
      for (int s = 0; s < 2; s++) begin
        stim.add_bin(s, '{});
        stim.random_bin(s, 4, 5);
        stim.add_bin(s, '{});
        stim.random_bin(s, 6, 3);
      end
      if (round % 2 == 0)
        preload_and_drain(4000);
      else
        run_until_drained(4000);
    end
  endtask

  // Full queue on slot 0 and full run list on slot 1, each while the other
  // slot keeps flowing
  task automatic full_queue();
    int ones [$];
    for (int r = 0; r < 44; r++)
      ones.push_back(1);
    greedy(100);
    for (int b = 0; b < 4; b++)
      stim.add_bin(0, '{60, 40, 30, 20, 9, 7, 5});
    stim.hold = 1;
    repeat (500)
      step();
    stim.hold = 0;
    run_until_drained(6000);

    stim.add_bin(1, ones);
    stim.add_bin(1, '{2, 1, 1, 3});
    stim.hold = 1;
    repeat (200)
      step();
    stim.hold = 0;
    run_until_drained(6000);
  endtask

  task automatic random_traffic(int cycles, bit with_reset);
    int start;
    int reset_at;
    start = cycle;
    reset_at = with_reset ? start + stim.range(cycles / 4, cycles / 2) : -1;
    while (cycle - start < cycles && errors == 0) begin
      // New knobs every few hundred cycles
      if ((cycle - start) % 400 == 0) begin
        stim.p_single = stim.range(0, 50);
        stim.p_separate_last = stim.range(0, 60);
        stim.p_core_idle = stim.range(0, 40);
        stim.p_pop_idle = stim.range(0, 50);
        stim.p_pop_max = stim.range(20, 100);
        stim.p_stay = stim.range(0, 100);
        stim.p_end = stim.range(30, 100);
        stim.p_follow = stim.range(0, 100);
        stim.hold = stim.chance(15);
      end
      if ((cycle - start) % 400 == 150)
        stim.hold = 0;
      for (int s = 0; s < 2; s++)
        if (stim.pending[s].size() < 6)
          stim.random_bin(s, stim.range(1, 8), stim.range(1, 6));
      step();
      if (cycle == reset_at) begin
        $display("reset at cycle %0d", cycle);
        apply_reset(stim.range(3, 20));
      end
      if (cycle - last_progress > 500) begin
        fail($sformatf("watchdog: no progress since cycle %0d", last_progress));
        break;
      end
    end
    stim.hold = 0;
    greedy(50);
    run_until_drained(20000);
  endtask

  function void need(int count, string name);
    $display("%-36s %0d", name, count);
    if (count == 0)
      fail($sformatf("case not reached: %s", name));
  endfunction

  // ==========================================================================
  // Test number
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("psrt_part_tb: test %s seed %0d", test, seed);
    stim = new(seed);
    status_lag_min = STATUS_LAG;
    for (int s = 0; s < 2; s++)
      slots[s] = new();

    apply_reset(16);

    if (test == "directed") begin
      pops_after_bin_end();
      fours_back_to_back();
      both_slots();
      full_queue();
    end else if (test == "random") begin
      random_traffic(20000, 1);
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    // Empty at the end, in both slots
    stim.hold = 1;
    repeat (20)
      step();
    for (int s = 0; s < 2; s++)
      if (win_head_valid[s] || win_head_end[s] || win_next_valid[s] || win_next_end[s])
        fail($sformatf("slot %0d not empty after the drain: %s", s, observed(s)));

    $display("%0d beats, %0d records popped, %0d cycles, beats in the run status from %0d cycles",
             beats_total, pops_total, cycle, status_lag_min);
    need(pops_after_end, "pops in the cycle after pop_bin_end");
    need(four_chains, "three pops of four from one slot");
    need(fours_across_end, "pops of four either side of a bin end");
    if (test == "directed") begin
      need(grant_low[0], "slot 0 grant low cycles");
      need(grant_low[1], "slot 1 grant low cycles");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000.0);
    $display("ERROR watchdog: time limit at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
