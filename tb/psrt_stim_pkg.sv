// ============================================================================
// psrt_stim_pkg.sv : traffic plans for the primitive sorter testbench
// ============================================================================
package psrt_stim_pkg;
  import psrt_ref_pkg::*;

  localparam int PAUSE_CASES = 20;
  localparam int PAUSE_HOLD  = 20;
  localparam int TAIL_CASES  = 4;
  localparam int SKIP_CASES  = 4;
  localparam int SKIP_EMPTY [SKIP_CASES] = '{8, 35, 36, 255};
  localparam int FOLLOW_CASES = 16;

  // test=retire_flow: tag map (tags from 0, all announced at the start),
  // sub-phases of RETIRE traffic and probe records
  localparam int FLOW_RISE = 260;          // epoch cycle in which rp_ready rises
  localparam int FLOW_LONG = 80;           // tags 80..107: long bins of both slots
  localparam int FLOW_LONG_TAGS = 28;
  localparam int FLOW_LONG_RECORDS = 24;
  localparam int FLOW_PROBE_TAG [2] = '{142, 172};   // probe tags of core 6, two batches just before each
  localparam int FLOW_STREAM = 173;        // tags 173..200: streaming bins
  localparam int FLOW_STREAM_RECORDS = 24;
  localparam int FLOW_TAGS = 201;
  localparam int FLOW_PROBE_CORE = 6;
  localparam int FLOW_PHASES = 8;          // four every cycle, four every second cycle
  localparam int FLOW_PHASE_PACKETS = 24;
  localparam int FLOW_ROUND_LEAD = 40;     // cycles from the bin ends to the probe round
  localparam int FLOW_JUMP [2] = '{100, 143};        // oldest tag at the start of each probe round
  localparam int FLOW_ROUND_CYCLES = 96;   // RETIRE traffic of a probe round
  localparam int FLOW_PROBES = 3;          // probe bins of a round
  localparam int FLOW_PROBE_AT [FLOW_PROBES] = '{6, 41, 76};
  localparam int FLOW_DISCARDS = 8;
  localparam int FLOW_AHEAD [FLOW_DISCARDS] = '{256, 300, 1023, 257, 511, 768, 512, 1000};

  class psrt_stim;
    int unsigned state;
    int          next_id;
    int          next_abs;
    int          oldest_abs;
    int          owner_abs [4096];
    int          change_packet [2][int];
    gate_t       hold [int];
    gate_t       hold_later [int];
    int          hold_beat [int];
    bit          urgent_slot [2];

    // Link behaviour
    int          p_single;
    int          p_separate_last;
    int          p_core_idle;
    int          gap_max;
    int          p_dst_idle;
    int          rp_mode;
    int          p_rp_ready;
    int          rp_on_min;
    int          rp_on_max;
    int          rp_off_min;
    int          rp_off_max;
    int          rp_run;
    bit          rp_state;
    int          dst_start;

    // Random plan
    int          passes;
    int          pass_len_min;
    int          pass_len_max;
    int          bins_min;
    int          bins_max;
    int          size_min;
    int          size_max;
    int          p_empty;
    int          max_empty_run;
    int          target_min;
    int          target_max;
    int          same_core_pct;
    int          p_core_absent;
    int          p_empty_bin;
    int          p_mask_change;
    int          p_reserved;
    int          p_hold;
    int          hold_min;
    int          hold_max;
    int          dense_pass;

    // Coverage demanded by a run
    bit          need_grant_low;
    int          flow_check_cycle;
    int          flow_check_bins;

    // Directed cases, by bin index and packet number
    string       run_name;
    int          turn_bin [2];
    int          turn_load;
    int          token_bin [2];
    int          token_retire;
    int          edge_bin;
    int          edge_packet;
    int          ended_bin;
    int          ended_retire;
    int          stale_bin [2];
    int          stale_tag;
    int          stale_packet;
    int          stray_bin [2];
    int          stray_tag;
    int          stray_packet;
    int          splice_bin [2][3];
    int          dense_bin [2];
    int          alone_bin;
    int          wait_bin [2];
    int          solo_first [2];
    int          solo_count;
    int          loose_count;
    int          chain_first [2];
    int          chain_count;
    int          pause_bin [PAUSE_CASES];
    int          tail_bin [TAIL_CASES];
    int          follow_bin [FOLLOW_CASES];
    int          skip_bin [SKIP_CASES];
    int          flow_first [FLOW_PHASES];
    int          flow_last [FLOW_PHASES];
    int          round_first [2];
    int          round_last [2];
    int          round_bin [2][FLOW_PROBES];
    int          discard_count;
    int          rp_rise;

    function new(int seed);
      state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
      if (state == 0)
        state = 1;
      next_id = 1;
      next_abs = 0;
      oldest_abs = 0;
      defaults();
    endfunction

    function void defaults();
      p_single = 10;
      p_separate_last = 20;
      p_core_idle = 0;
      gap_max = 0;
      p_dst_idle = 0;
      rp_mode = 0;
      p_rp_ready = 100;
      rp_on_min = 20;
      rp_on_max = 200;
      rp_off_min = 5;
      rp_off_max = 60;
      rp_run = 0;
      rp_state = 1;
      dst_start = 0;
      passes = 1;
      pass_len_min = 60;
      pass_len_max = 100;
      bins_min = 3;
      bins_max = 5;
      size_min = 1;
      size_max = 40;
      p_empty = 30;
      max_empty_run = 3;
      target_min = 40;
      target_max = 300;
      same_core_pct = 15;
      p_core_absent = 0;
      p_empty_bin = 0;
      p_mask_change = 0;
      p_reserved = 0;
      p_hold = 0;
      hold_min = 100;
      hold_max = 300;
      dense_pass = -1;
      need_grant_low = 0;
      flow_check_cycle = -1;
      flow_check_bins = 0;
      urgent_slot[0] = 0;
      urgent_slot[1] = 0;
      turn_bin = '{-1, -1};
      token_bin = '{-1, -1};
      edge_bin = -1;
      ended_bin = -1;
      stale_bin = '{-1, -1};
      stray_bin = '{-1, -1};
      splice_bin = '{'{-1, -1, -1}, '{-1, -1, -1}};
      dense_bin = '{-1, -1};
      alone_bin = -1;
      wait_bin = '{-1, -1};
      solo_first = '{-1, -1};
      solo_count = 0;
      loose_count = 0;
      chain_first = '{-1, -1};
      chain_count = 0;
      foreach (pause_bin[b])
        pause_bin[b] = -1;
      foreach (tail_bin[b])
        tail_bin[b] = -1;
      foreach (follow_bin[b])
        follow_bin[b] = -1;
      foreach (skip_bin[b])
        skip_bin[b] = -1;
      foreach (flow_first[p])
        flow_first[p] = -1;
      round_bin = '{'{-1, -1, -1}, '{-1, -1, -1}};
      discard_count = 0;
      rp_rise = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers (xorshift, reproducible from +seed)
    // ------------------------------------------------------------------------
    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    // IDs reach every bit of the field and stay unique: an odd multiplier and a
    // shift-XOR are both one-to-one modulo 2^22.
    function bit [21:0] spread_id(int unsigned count);
      bit [21:0] value = 22'(count * 32'h002c_9277);
      return value ^ (value >> 11);
    endfunction

    // ------------------------------------------------------------------------
    // Replay ready pattern
    // ------------------------------------------------------------------------
    function bit rp_ready_next();
      case (rp_mode)
        0: return 1;
        1: return chance(p_rp_ready);
        3: return model.epoch_cycle() >= rp_rise;
        default: begin
          if (rp_run == 0) begin
            rp_state = !rp_state;
            rp_run = rp_state ? range(rp_on_min, rp_on_max) : range(rp_off_min, rp_off_max);
          end
          rp_run--;
          return rp_state ? chance(p_rp_ready) : 0;
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Gates
    // ------------------------------------------------------------------------
    function gate_t after_packet(int id, int delay);
      gate_t gate = open_gate();
      gate.packet = id;
      gate.delay = delay;
      return gate;
    endfunction

    function gate_t after_bins(int slot0_bins, int slot1_bins, int delay);
      gate_t gate = open_gate();
      gate.slot0_bins = slot0_bins;
      gate.slot1_bins = slot1_bins;
      gate.delay = delay;
      return gate;
    endfunction

    function gate_t at_cycle(int cycle);
      gate_t gate = open_gate();
      gate.not_before = cycle;
      return gate;
    endfunction

    function gate_t merge(gate_t first, gate_t second);
      gate_t gate = first;
      if (second.not_before > gate.not_before)
        gate.not_before = second.not_before;
      if (second.slot0_bins > gate.slot0_bins)
        gate.slot0_bins = second.slot0_bins;
      if (second.slot1_bins > gate.slot1_bins)
        gate.slot1_bins = second.slot1_bins;
      if (second.delay > gate.delay)
        gate.delay = second.delay;
      for (int i = 0; i < 2; i++) begin
        int id = i == 0 ? second.packet : second.packet2;
        if (id < 0 || id == gate.packet || id == gate.packet2)
          continue;
        if (gate.packet < 0)
          gate.packet = id;
        else if (gate.packet2 < 0)
          gate.packet2 = id;
        else
          $fatal(1, "bench: more than two packets gate one beat");
      end
      return gate;
    endfunction

    function int hold_key(int slot, int seq, int core);
      return (slot * 4096 + seq) * 8 + core;
    endfunction

    function void hold_core(int slot, int seq, int core, gate_t gate);
      int key = hold_key(slot, seq, core);
      if (hold.exists(key))
        hold[key] = merge(hold[key], gate);
      else
        hold[key] = gate;
    endfunction

    // Holds one core's beat of a bin by its index, so the core stops mid-list
    function void hold_core_beat(int slot, int seq, int core, int beat, gate_t gate);
      int key = hold_key(slot, seq, core);
      hold_later[key] = gate;
      hold_beat[key] = beat;
    endfunction

    // ------------------------------------------------------------------------
    // Distributor packets
    // ------------------------------------------------------------------------
    function int push_packet(int stream_index, bit [15:0] data, gate_t gate);
      packet_t item;
      item.id = model.packet_time.size();
      item.data = data;
      item.gate = gate;
      model.packet_time.push_back(-1);
      model.stream[stream_index].push_back(item);
      return item.id;
    endfunction

    function int new_pass(int length, int same_pct);
      int base = next_abs;
      for (int i = 0; i < length; i++) begin
        int tag = base + i;
        if (i > 0 && chance(same_pct))
          owner_abs[tag % 4096] = owner_abs[(tag - 1) % 4096];
        else
          owner_abs[tag % 4096] = range(0, 7);
      end
      next_abs += length;
      return base;
    endfunction

    function void announce(int base, int length, gate_t gate);
      for (int i = 0; i < length; i++) begin
        int tag = base + i;
        if (tag - oldest_abs >= 256)
          $fatal(1, "bench: BATCH %0d planned outside the window of oldest %0d", tag, oldest_abs);
        void'(push_packet(0, {2'b00, 1'b0, 3'(owner_abs[tag % 4096]), 10'(tag)}, i == 0 ? gate : open_gate()));
        if (chance(p_reserved))
          void'(push_packet(0, {2'b11, 14'(next())}, open_gate()));
      end
    endfunction

    function int announce_one(int tag, gate_t gate);
      return push_packet(0, {2'b00, 1'b0, 3'(owner_abs[tag % 4096]), 10'(tag)}, gate);
    endfunction

    function int retire(int tag, gate_t gate);
      oldest_abs = tag;
      return push_packet(0, {2'b01, 4'd0, 10'(tag)}, gate);
    endfunction

    function int core_enable(int slot, int seq, bit [7:0] mask, gate_t gate);
      int id = push_packet(1 + slot, {2'b10, 5'(seq), 1'(slot), mask}, gate);
      change_packet[slot][seq] = id;
      return id;
    endfunction

    // ------------------------------------------------------------------------
    // Bins and beats
    // ------------------------------------------------------------------------
    function psrt_bin add_bin(int slot, bit [7:0] mask, int base, int counts [$], bit [7:0] absent);
      psrt_bin bin = new(slot, model.bin_list[slot].size(), mask);
      for (int i = 0; i < counts.size(); i++) begin
        int tag = base + i;
        int core = owner_abs[tag % 4096];
        if (!mask[core] || absent[core])
          continue;
        for (int c = 0; c < counts[i]; c++) begin
          bin.plan[core].push_back({10'(tag), spread_id(next_id)});
          next_id++;
        end
      end
      model.bin_list[slot].push_back(bin);
      return bin;
    endfunction

    function void random_counts(int length, ref int counts [$]);
      int total = 0;
      int empty_run = 0;
      int target = range(target_min, target_max);
      bit empty_bin = chance(p_empty_bin);
      counts.delete();
      for (int i = 0; i < length; i++) begin
        if (empty_bin || total >= target) begin
          counts.push_back(0);
        end else if (empty_run < max_empty_run && chance(p_empty)) begin
          counts.push_back(0);
          empty_run++;
        end else begin
          int size = range(size_min, size_max);
          counts.push_back(size);
          total += size;
          empty_run = 0;
        end
      end
    endfunction

    function bit [7:0] random_absent();
      bit [7:0] absent = 0;
      for (int k = 0; k < 8; k++)
        absent[k] = chance(p_core_absent);
      return absent;
    endfunction

    function void core_beats(int core, int slot, int unsigned records [$], gate_t first_gate,
                             gate_t end_gate, bit urgent, int later_beat, gate_t later_gate);
      int i = 0;
      int count = records.size();
      bit separate = count == 0 || chance(p_separate_last) || end_gate.packet >= 0;
      bit first = 1;
      int index = 0;
      beat_t beat;
      while (i < count) begin
        int take = (count - i >= 2 && !chance(p_single)) ? 2 : 1;
        beat.keep = take == 2 ? 2'b11 : 2'b01;
        // A field that keep leaves out carries noise, which the block must ignore
        beat.data = {take == 2 ? records[i + 1] : next(), records[i]};
        i += take;
        beat.last = i == count && !separate;
        beat.urgent = urgent;
        beat.gap = gap_max > 0 ? range(0, gap_max) : 0;
        beat.gate = first ? first_gate : open_gate();
        if (beat.last)
          beat.gate = merge(beat.gate, end_gate);
        if (index == later_beat)
          beat.gate = merge(beat.gate, later_gate);
        model.beats[core][slot].push_back(beat);
        first = 0;
        index++;
      end
      if (separate) begin
        beat.keep = 2'b00;
        beat.last = 1;
        beat.urgent = urgent;
        beat.gap = gap_max > 0 ? range(0, gap_max) : 0;
        beat.data = {next(), next()};
        beat.gate = first ? merge(first_gate, end_gate) : end_gate;
        if (index == later_beat)
          beat.gate = merge(beat.gate, later_gate);
        model.beats[core][slot].push_back(beat);
      end
    endfunction

    function void emit_beats();
      for (int s = 0; s < 2; s++)
        foreach (model.bin_list[s][j]) begin
          psrt_bin bin = model.bin_list[s][j];
          for (int k = 0; k < 8; k++) begin
            gate_t first_gate = open_gate();
            gate_t end_gate = open_gate();
            int key = hold_key(s, j, k);
            if (!bin.mask[k])
              continue;
            if (change_packet[s].exists(j))
              first_gate = after_packet(change_packet[s][j], 3);
            if (change_packet[s].exists(j + 1))
              end_gate = after_packet(change_packet[s][j + 1], 3);
            if (hold.exists(key))
              first_gate = merge(first_gate, hold[key]);
            if (hold_later.exists(key))
              core_beats(k, s, bin.plan[k], first_gate, end_gate, urgent_slot[s], hold_beat[key], hold_later[key]);
            else
              core_beats(k, s, bin.plan[k], first_gate, end_gate, urgent_slot[s], -1, open_gate());
          end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Directed lists
    // ------------------------------------------------------------------------
    function void open_gates(ref gate_t gates [8]);
      for (int k = 0; k < 8; k++)
        gates[k] = open_gate();
    endfunction

    // Whole beats of two records, and the end of the list in a beat of its own
    function void directed_list(int core, int slot, int unsigned records [$], gate_t first_gate,
                                gate_t end_gate, bit urgent);
      int single = p_single;
      int separate = p_separate_last;
      p_single = 0;
      p_separate_last = 100;
      core_beats(core, slot, records, first_gate, end_gate, urgent, -1, open_gate());
      p_single = single;
      p_separate_last = separate;
    endfunction

    // Added after emit_beats, which would otherwise plan the bin a second time
    function int directed_bin(int slot, bit [7:0] mask, int base, int counts [$], gate_t first_gate [8],
                              gate_t end_gate [8], bit [7:0] urgent);
      psrt_bin bin = add_bin(slot, mask, base, counts, 8'h00);
      for (int k = 0; k < 8; k++)
        if (mask[k])
          directed_list(k, slot, bin.plan[k], first_gate[k], end_gate[k], urgent[k]);
      return bin.seq;
    endfunction

    function void fill_counts(ref int counts [$], input int length, input int value);
      counts.delete();
      for (int i = 0; i < length; i++)
        counts.push_back(value);
    endfunction

    // ------------------------------------------------------------------------
    // Random plan over passes, with mask changes
    // ------------------------------------------------------------------------
    function void plan_masks(int slot, int first_seq, int last_seq, ref bit [7:0] mask, ref int last_change);
      for (int j = first_seq; j <= last_seq; j++) begin
        if (j >= 2 && j >= last_change + 2 && chance(p_mask_change)) begin
          bit [7:0] next_mask = mask;
          int flip = range(0, 7);
          next_mask[flip] = !next_mask[flip];
          if (chance(50)) begin
            flip = range(0, 7);
            next_mask[flip] = !next_mask[flip];
          end
          if (next_mask == 0)
            next_mask = 8'h01 << range(0, 7);
          void'(core_enable(slot, j, next_mask,
                            last_change > 0 ? after_bins(slot == 0 ? last_change + 1 : 0,
                                                         slot == 1 ? last_change + 1 : 0, range(2, 12))
                                            : at_cycle(range(0, 40))));
          mask = next_mask;
          last_change = j;
        end
        model.bin_list[slot][j].mask = mask;
      end
    endfunction

    function void build_random();
      bit [7:0] mask [2];
      int last_change [2];
      int counts [$];
      int base = 0;
      int length = 0;
      mask[0] = 8'hff;
      mask[1] = 8'hff;
      last_change[0] = 0;
      last_change[1] = 0;
      for (int p = 0; p < passes; p++) begin
        int new_length;
        int new_base;
        // From the dense pass on, every tag holds one to three records, mostly
        // in chains of one core, so run lists fill and pops cross runs.
        if (p == dense_pass) begin
          size_min = 1;
          size_max = 3;
          p_empty = 0;
          target_min = 1000;
          target_max = 1000;
          same_core_pct = 60;
        end
        new_length = range(pass_len_min, pass_len_max);
        new_base = new_pass(new_length, same_core_pct);
        if (p == 0) begin
          announce(new_base, new_length, at_cycle(dst_start));
        end else if (new_base + new_length - 1 - oldest_abs >= 256 || chance(50)) begin
          void'(retire(new_base, after_bins(model.bin_list[0].size(), model.bin_list[1].size(), range(1, 16))));
          announce(new_base, new_length, open_gate());
        end else begin
          announce(new_base, new_length, open_gate());
          void'(retire(new_base, after_bins(model.bin_list[0].size(), model.bin_list[1].size(), range(1, 16))));
        end
        base = new_base;
        length = new_length;
        for (int s = 0; s < 2; s++) begin
          int count = range(bins_min, bins_max);
          int first_seq = model.bin_list[s].size();
          for (int b = 0; b < count; b++) begin
            random_counts(length, counts);
            void'(add_bin(s, 8'hff, base, counts, random_absent()));
          end
          plan_masks(s, first_seq, model.bin_list[s].size() - 1, mask[s], last_change[s]);
        end
      end
      refill_masks();
      plan_holds();
      emit_beats();
    endfunction

    // One core holds its list of a bin until some time after the previous bin
    // has left, so the other cores fill their queues and run lists meanwhile.
    function void plan_holds();
      for (int s = 0; s < 2; s++)
        foreach (model.bin_list[s][j])
          if (j > 0 && chance(p_hold)) begin
            int core = range(0, 7);
            int delay = range(hold_min, hold_max);
            hold_core(s, j, core, after_bins(s == 0 ? j : 0, s == 1 ? j : 0, delay));
          end
    endfunction

    // Records of cores that a later mask change left out are dropped from the plan.
    function void refill_masks();
      for (int s = 0; s < 2; s++)
        foreach (model.bin_list[s][j])
          for (int k = 0; k < 8; k++)
            if (!model.bin_list[s][j].mask[k])
              model.bin_list[s][j].plan[k].delete();
    endfunction

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    function void build(string test, int epoch);
      run_name = test;
      case (test)
        "workload":    build_workload();
        "latency":     build_latency();
        "skip_latency": build_latency();
        "short":       build_short();
        "consecutive": build_consecutive();
        "backpressure": build_backpressure();
        "full":        build_full();
        "empty":       build_empty();
        "retire":      build_retire();
        "wrap":        build_wrap();
        "reset":       build_reset(epoch);
        "mixed":       build_mixed();
        "beats":       build_beats();
        "retire_flow": build_retire_flow();
        default:       $fatal(1, "bench: unknown test %s", test);
      endcase
    endfunction

    function void build_workload();
      p_single = 0;
      p_separate_last = 20;
      pass_len_min = 96;
      pass_len_max = 96;
      bins_min = 12;
      bins_max = 12;
      size_min = 4;
      size_max = 64;
      p_empty = 35;
      max_empty_run = 3;
      target_min = 512;
      target_max = 640;
      same_core_pct = 20;
      model.check_flow = 1;
      build_random();
    endfunction

    function void build_short();
      p_single = 40;
      p_separate_last = 40;
      pass_len_min = 200;
      pass_len_max = 240;
      bins_min = 8;
      bins_max = 8;
      size_min = 1;
      size_max = 3;
      p_empty = 85;
      max_empty_run = 40;
      target_min = 20;
      target_max = 80;
      same_core_pct = 20;
      p_core_absent = 10;
      p_hold = 30;
      passes = 3;
      need_grant_low = 1;
      build_random();
    endfunction

    function void build_backpressure();
      p_single = 20;
      p_core_idle = 30;
      p_dst_idle = 50;
      rp_mode = 2;
      p_rp_ready = 60;
      rp_on_min = 20;
      rp_on_max = 120;
      rp_off_min = 40;
      rp_off_max = 250;
      passes = 4;
      dense_pass = 2;
      pass_len_min = 80;
      pass_len_max = 120;
      bins_min = 3;
      bins_max = 4;
      size_min = 1;
      size_max = 12;
      target_min = 100;
      target_max = 300;
      need_grant_low = 1;
      build_random();
    endfunction

    function void build_empty();
      p_single = 30;
      p_separate_last = 50;
      pass_len_min = 40;
      pass_len_max = 40;
      bins_min = 40;
      bins_max = 40;
      size_min = 1;
      size_max = 5;
      p_empty = 60;
      max_empty_run = 10;
      target_min = 0;
      target_max = 11;
      p_core_absent = 40;
      p_empty_bin = 25;
      build_random();
      // A pending CORE_EN for a bin number that has already started applies 32 bin_list later.
      void'(core_enable(1, 35, 8'hbf, after_bins(0, 4, 2)));
      for (int j = 35; j < model.bin_list[1].size(); j++)
        model.bin_list[1][j].mask = 8'hbf;
      refill_masks();
      for (int k = 0; k < 8; k++)
        model.beats[k][1].delete();
      for (int k = 0; k < 8; k++)
        model.beats[k][0].delete();
      emit_beats();
      add_ended_case();
    endfunction

    // Model counterexample C6. Core 0 owns the token batch and its own next
    // batch but ends the bin with no record, and sends its next bin while
    // core 1, which owns the batch between, is still sending.
    function void add_ended_case();
      int counts [$];
      int base;
      int done [2];
      int batch_packet;
      gate_t first [8];
      gate_t last [8];
      done[0] = model.bin_list[0].size();
      done[1] = model.bin_list[1].size();
      base = new_pass(3, 0);
      owner_abs[base % 4096] = 0;
      owner_abs[(base + 1) % 4096] = 1;
      owner_abs[(base + 2) % 4096] = 0;
      ended_retire = retire(base, after_bins(done[0], done[1], 2));
      for (int i = 0; i < 3; i++)
        batch_packet = announce_one(base + i, open_gate());

      open_gates(first);
      open_gates(last);
      first[0] = after_packet(batch_packet, 4);
      first[1] = after_packet(batch_packet, 10);
      last[1] = after_packet(batch_packet, 24);
      counts = '{0, 2, 0};
      ended_bin = directed_bin(0, 8'hff, base, counts, first, last, 8'h00);
      open_gates(first);
      open_gates(last);
      first[0] = after_packet(batch_packet, 16);
      counts = '{3, 0, 4};
      void'(directed_bin(0, 8'hff, base, counts, first, last, 8'h00));
    endfunction

    function void build_mixed();
      p_single = 20;
      p_core_idle = 10;
      p_dst_idle = 20;
      rp_mode = 1;
      p_rp_ready = 85;
      passes = 6;
      pass_len_min = 50;
      pass_len_max = 110;
      bins_min = 2;
      bins_max = 3;
      size_min = 1;
      size_max = 40;
      p_core_absent = 15;
      p_empty_bin = 5;
      p_mask_change = 40;
      p_reserved = 5;
      dst_start = range(0, 40);
      build_random();
    endfunction

    function void build_beats();
      p_single = 70;
      p_separate_last = 60;
      p_core_idle = 20;
      rp_mode = 2;
      p_rp_ready = 90;
      passes = 5;
      dense_pass = 2;
      pass_len_min = 60;
      pass_len_max = 90;
      bins_min = 3;
      bins_max = 4;
      size_min = 1;
      size_max = 20;
      p_core_absent = 20;
      p_mask_change = 30;
      same_core_pct = 40;
      build_random();
    endfunction

    function void build_reset(int epoch);
      p_single = 20;
      p_core_idle = 10;
      rp_mode = 1;
      p_rp_ready = 90;
      passes = 2;
      pass_len_min = 40;
      pass_len_max = 80;
      bins_min = 2;
      bins_max = 3;
      size_min = 1;
      size_max = 30;
      target_min = 100;
      target_max = 300;
      p_mask_change = epoch == 2 ? 30 : 0;
      build_random();
    endfunction

    // Slot 0 gets single records at an empty owner queue while slot 1 streams full bin_list.
    function void build_latency();
      int counts [$];
      int base;
      int start = 200;
      int spacing = 24;
      p_single = 0;
      p_separate_last = 0;
      base = new_pass(8, 0);
      for (int i = 0; i < 8; i++)
        owner_abs[i] = i;
      announce(base, 8, open_gate());
      for (int b = 0; b < 12; b++) begin
        counts.delete();
        for (int i = 0; i < 8; i++)
          counts.push_back(range(40, 64));
        void'(add_bin(1, 8'hff, base, counts, 8'h00));
      end
      for (int b = 0; b < 4; b++) begin
        bit [7:0] absent = b >= 2 ? 8'h24 : 8'h00;
        counts.delete();
        for (int i = 0; i < 8; i++)
          counts.push_back(range(1, 3));
        void'(add_bin(0, 8'hff, base, counts, absent));
        for (int i = 0; i < 8; i++)
          hold_core(0, b, i, at_cycle(absent[i] ? start + b * 8 * spacing
                                                : start + (b * 8 + i) * spacing));
      end
      urgent_slot[0] = 1;
      p_separate_last = 50;
      model.measure_latency = 1;
      emit_beats();
      add_trickle_chains();
      add_arrival_cases();
      add_pause_cases();
      add_tail_cases();
      if (run_name == "skip_latency")
        add_skip_cases();
    endfunction

    // Pause cases on slot 0 with slot 1 idle. Each case is a lead-in bin, in
    // which core 2 holds batch S while core 1 queues batch L of five records
    // of the next bin and core 0 the first six (or, in single beats, five)
    // records of batch X. The next bin starts with L, and the beat that ends
    // L has room for three records of X. The rest of X follows in a held beat
    // whose arrival is swept across that beat, so X is taken while some of
    // its records are still on their way to the window.
    function void add_pause_cases();
      int done [2];
      int base;
      int counts [$];
      int single = p_single;
      int separate = p_separate_last;
      done[0] = model.bin_list[0].size();
      done[1] = model.bin_list[1].size();
      base = new_pass(3, 0);
      owner_abs[base % 4096] = 2;
      owner_abs[(base + 1) % 4096] = 1;
      owner_abs[(base + 2) % 4096] = 0;
      void'(retire(base, after_bins(done[0], done[1], 2)));
      announce(base, 3, open_gate());
      p_separate_last = 0;
      for (int b = 0; b < PAUSE_CASES; b++) begin
        psrt_bin lead;
        psrt_bin bin;
        bit split = b % 2 == 1;
        counts = '{4};
        lead = add_bin(0, 8'hff, base, counts, 8'h00);
        counts = '{0, 5, 9};
        bin = add_bin(0, 8'hff, base, counts, 8'h00);
        pause_bin[b] = bin.seq;
        for (int k = 0; k < 8; k++) begin
          p_single = 0;
          core_beats(k, 0, lead.plan[k], k == 2 ? after_bins(lead.seq, done[1], PAUSE_HOLD) : open_gate(),
                     open_gate(), 0, -1, open_gate());
          p_single = k == 0 && split ? 100 : 0;
          core_beats(k, 0, bin.plan[k], after_bins(lead.seq, done[1], 2), open_gate(), 0,
                     k == 0 ? (split ? 5 : 3) : -1, after_bins(lead.seq, done[1], PAUSE_HOLD + 4 + b / 2));
        end
      end
      p_single = single;
      p_separate_last = separate;
    endfunction

    // Open-tail cases on slot 1 with slot 0 idle. A lead-in bin holds the
    // slot while core 0 queues batch A of one record and the first three
    // records of batch B, and core 1 queues batch C. The next bin starts
    // with A, which the slot takes alone before the batch after it is known,
    // so B becomes the head run while it is still open. The last record of
    // B follows later and must leave ahead of C.
    function void add_tail_cases();
      int done [2];
      int base;
      int counts [$];
      int single = p_single;
      int separate = p_separate_last;
      done[0] = model.bin_list[0].size();
      done[1] = model.bin_list[1].size();
      base = new_pass(4, 0);
      owner_abs[base % 4096] = 2;
      owner_abs[(base + 1) % 4096] = 0;
      owner_abs[(base + 2) % 4096] = 0;
      owner_abs[(base + 3) % 4096] = 1;
      void'(retire(base, after_bins(done[0], done[1], 2)));
      announce(base, 4, open_gate());
      p_single = 0;
      p_separate_last = 0;
      foreach (tail_bin[b]) begin
        psrt_bin lead;
        psrt_bin bin;
        counts = '{4};
        lead = add_bin(1, 8'hff, base, counts, 8'h00);
        counts = '{0, 1, 4, 4};
        bin = add_bin(1, 8'hff, base, counts, 8'h00);
        tail_bin[b] = bin.seq;
        for (int k = 0; k < 8; k++) begin
          core_beats(k, 1, lead.plan[k], k == 2 ? after_bins(done[0], lead.seq, PAUSE_HOLD) : open_gate(),
                     open_gate(), 0, -1, open_gate());
          core_beats(k, 1, bin.plan[k], after_bins(done[0], lead.seq, 2), open_gate(), 0,
                     k == 0 ? 2 : -1, after_bins(done[0], bin.seq, 20 + 4 * b));
        end
      end
      p_single = single;
      p_separate_last = separate;
    endfunction

    // Skip cases on slot 0 with slot 1 idle. Each case bin opens with
    // SKIP_EMPTY[c] empty batches of cores 1 to 6, which ended the bin long
    // before, followed by batch T of two records from core 0. An empty
    // lead-in bin holds the slot until core 7 ends it, long enough for every
    // BATCH of the case, and core 0 sends T one cycle after the lead-in bin
    // has left, so T is current on arrival. Core 7 ends the case bin only
    // after T has left, so no jump can pass the empty batches and the skip
    // steps over them from the oldest tag, four a cycle.
    function void add_skip_cases();
      int single = p_single;
      int separate = p_separate_last;
      p_single = 0;
      p_separate_last = 0;
      foreach (skip_bin[c]) begin
        int done [2];
        int base;
        int empty = SKIP_EMPTY[c];
        int counts [$];
        psrt_bin lead;
        psrt_bin bin;
        done[0] = model.bin_list[0].size();
        done[1] = model.bin_list[1].size();
        base = new_pass(empty + 1, 0);
        for (int i = 0; i < empty; i++)
          owner_abs[(base + i) % 4096] = 1 + i % 6;
        owner_abs[(base + empty) % 4096] = 0;
        void'(retire(base, after_bins(done[0], done[1], 2)));
        announce(base, empty + 1, open_gate());

        fill_counts(counts, empty + 1, 0);
        lead = add_bin(0, 8'hff, base, counts, 8'h00);
        counts[empty] = 2;
        bin = add_bin(0, 8'hff, base, counts, 8'h00);
        skip_bin[c] = bin.seq;
        for (int k = 0; k < 8; k++) begin
          core_beats(k, 0, lead.plan[k], k == 7 ? after_bins(lead.seq, done[1], empty + 20) : open_gate(),
                     open_gate(), 0, -1, open_gate());
          core_beats(k, 0, bin.plan[k], k == 0 ? after_bins(bin.seq, done[1], 1)
                                        : k == 7 ? after_bins(bin.seq, done[1], empty / 4 + 20) : open_gate(),
                     open_gate(), 0, -1, open_gate());
        end
      end
      p_single = single;
      p_separate_last = separate;
    endfunction

    // Sets the gap before each of the last beats that core_beats queued
    function void space_beats(int core, int slot, int gaps [$]);
      int first = model.beats[core][slot].size() - gaps.size();
      foreach (gaps[i])
        model.beats[core][slot][first + i].gap = gaps[i];
    endfunction

    // Arrival cases on both slots, each bin started by core 0 after the
    // previous bin has left, with its beat spacing swept over the bins.
    // Case A: core 0 sends batches T1 and T2 of one record in one beat,
    // then batch T3 of three records, so the slot can take T1 and T2 in one
    // pop and reaches T3 at each step of its arrival. Case B: core 3
    // holds batch P while core 0 sends batch T of three records and batch
    // T' of six at one beat every seven cycles. Core 5 owns one record
    // between them. The hold is swept, so the pop that ends T meets each
    // step of the arrival of T'.
    function void add_arrival_cases();
      int done [2];
      int base;
      int counts [$];
      int single = p_single;
      int separate = p_separate_last;
      int owners [6] = '{3, 0, 0, 0, 5, 0};
      done[0] = model.bin_list[0].size();
      done[1] = model.bin_list[1].size();
      base = new_pass(6, 0);
      foreach (owners[i])
        owner_abs[(base + i) % 4096] = owners[i];
      void'(retire(base, after_bins(done[0], done[1], 2)));
      announce(base, 6, open_gate());
      p_single = 0;
      p_separate_last = 100;
      for (int b = 0; b < 25; b++)
        for (int s = 0; s < 2; s++) begin
          psrt_bin bin;
          gate_t start;
          counts = b < 16 ? '{0, 1, 1, 3, 0, 0} : '{4, 3, 0, 0, 1, 6};
          bin = add_bin(s, 8'hff, base, counts, 8'h00);
          start = after_bins(s == 0 ? bin.seq : 0, s == 1 ? bin.seq : 0, 2);
          for (int k = 0; k < 8; k++) begin
            gate_t first = open_gate();
            if (k == 0)
              first = start;
            if (k == 3 && b >= 16)
              first = after_bins(s == 0 ? bin.seq : 0, s == 1 ? bin.seq : 0, 10 + 2 * (b - 16));
            core_beats(k, s, bin.plan[k], first, open_gate(), 0, -1, open_gate());
          end
          if (b < 16)
            space_beats(0, s, '{0, b % 4, 2 + b / 4, 0});
          else
            space_beats(0, s, '{0, 6, 6, 6, 6, 6});
        end
      p_single = single;
      p_separate_last = separate;
    endfunction

    // Trickle chains: one core owns a chain of consecutive batches of one to
    // four records and sends it on both slots into its empty queues, one beat
    // at a time with gaps of up to two cycles, after the previous bin of the
    // slot has left. The slots take the records on arrival, so batch ends
    // meet every pop count and the slots alternate on the link.
    function void add_trickle_chains();
      int tags = 64;
      int done [2];
      int base;
      int single = p_single;
      int separate = p_separate_last;
      done[0] = model.bin_list[0].size();
      done[1] = model.bin_list[1].size();
      base = new_pass(tags, 0);
      for (int i = 0; i < tags; i++)
        owner_abs[(base + i) % 4096] = i / 8;
      void'(retire(base, after_bins(done[0], done[1], 2)));
      announce(base, tags, open_gate());
      p_single = 50;
      p_separate_last = 50;
      for (int b = 0; b < 48; b++) begin
        int core = b % 8;
        int length = range(3, 8);
        int counts [$];
        fill_counts(counts, 8 * core + length, 0);
        for (int s = 0; s < 2; s++) begin
          psrt_bin bin;
          for (int i = 8 * core; i < 8 * core + length; i++)
            counts[i] = range(1, 4);
          bin = add_bin(s, 8'hff, base, counts, 8'h00);
          for (int k = 0; k < 8; k++) begin
            gap_max = k == core ? 2 : 0;
            core_beats(k, s, bin.plan[k],
                       k == core ? after_bins(s == 0 ? bin.seq : 0, s == 1 ? bin.seq : 0, range(1, 6)) : open_gate(),
                       open_gate(), 0, -1, open_gate());
          end
        end
      end
      gap_max = 0;
      p_single = single;
      p_separate_last = separate;
    endfunction

    // Long runs of one core over consecutive batches, and the batch change of two cores.
    function void build_consecutive();
      int counts [$];
      int base;
      int owners [12] = '{0, 0, 1, 0, 2, 3, 2, 2, 4, 5, 5, 6};
      int tag0 [6] = '{1, 5, 9, 13, 3, 7};
      p_single = 10;
      base = new_pass(64, 60);
      for (int i = 0; i < 12; i++)
        owner_abs[i] = owners[i];
      announce(base, 64, open_gate());
      foreach (tag0[b]) begin
        counts.delete();
        counts.push_back(tag0[b]);
        counts.push_back(1);
        counts.push_back(4);
        counts.push_back(2);
        void'(add_bin(0, 8'hff, base, counts, 8'h00));
      end
      counts = '{0, 0, 0, 0, 40, 0, 30, 17, 3, 20, 1, 0};
      void'(add_bin(0, 8'hff, base, counts, 8'h00));
      counts = '{3, 33, 2, 1, 25, 0, 1, 40, 0, 0, 9, 2};
      void'(add_bin(0, 8'hff, base, counts, 8'h00));
      size_min = 17;
      size_max = 90;
      p_empty = 30;
      target_min = 150;
      target_max = 400;
      for (int b = 0; b < 6; b++) begin
        random_counts(64, counts);
        void'(add_bin(1, 8'hff, base, counts, 8'h00));
      end
      for (int b = 0; b < 3; b++) begin
        random_counts(64, counts);
        void'(add_bin(0, 8'hff, base, counts, 8'h00));
      end
      emit_beats();
      add_splice_cases();
      add_dense_case();
      add_alone_case();
      add_solo_cases();
      add_loose_pairs();
      add_chain_cases();
      add_fill_chains();
      add_follow_cases();
    endfunction

    // Follow cases on each slot and core with the other slot idle. A
    // lead-in bin holds the slot while core a queues batch A of seven
    // records and core c batch X of one record and batch Y of three, which
    // end the bin, and then its next bin. The beat that ends A takes X as
    // the start of the following batch, so Y follows from a window that the
    // slot has just popped, with the bin end behind it and the next bin
    // behind that. Y must leave in one beat (check_fill).
    function void add_follow_cases();
      int single = p_single;
      int separate = p_separate_last;
      p_single = 0;
      p_separate_last = 100;
      foreach (follow_bin[b]) begin
        int slot = b / 8;
        int core = b % 8;
        int lead_core = (core + 2) % 8;
        int done [2];
        int base;
        int counts [$];
        gate_t start;
        psrt_bin lead;
        psrt_bin bin;
        psrt_bin next_bin;
        done[0] = model.bin_list[0].size();
        done[1] = model.bin_list[1].size();
        start = after_bins(done[0], done[1], 2);
        base = new_pass(4, 0);
        owner_abs[base % 4096] = lead_core;
        owner_abs[(base + 1) % 4096] = (core + 1) % 8;
        owner_abs[(base + 2) % 4096] = core;
        owner_abs[(base + 3) % 4096] = core;
        void'(retire(base, start));
        announce(base, 4, open_gate());
        counts = '{4};
        lead = add_bin(slot, 8'hff, base, counts, 8'h00);
        counts = '{0, 7, 1, 3};
        bin = add_bin(slot, 8'hff, base, counts, 8'h00);
        counts = '{0, 0, 0, 1};
        next_bin = add_bin(slot, 8'hff, base, counts, 8'h00);
        follow_bin[b] = bin.seq;
        for (int k = 0; k < 8; k++) begin
          core_beats(k, slot, lead.plan[k], k == lead_core ? after_bins(done[0], done[1], 40) : start,
                     open_gate(), 0, -1, open_gate());
          core_beats(k, slot, bin.plan[k], start, open_gate(), 0, -1, open_gate());
          core_beats(k, slot, next_bin.plan[k], start, open_gate(), 0, -1, open_gate());
        end
      end
      p_single = single;
      p_separate_last = separate;
    endfunction

    // Core 0 fills its run list on slot 0 while core 2 holds the first batch
    // of a bin. Its list for that bin holds 26 to 29 batches of one record,
    // and its list for the next bin starts with batches x and y of one
    // record in one beat, so that beat lands at the far end of a full list.
    // The next bin then starts with x as the token batch and y as its next
    // run, followed by four batches of four records of core 0. In the last
    // four phases the next bin opens with three full beats of core 2, so x
    // and y are known as the token and the following batch when x starts a
    // beat, and that beat takes x and y from one window and nothing more.
    function void add_fill_chains();
      for (int phase = 0; phase < 8; phase++) begin
        int counts [$];
        int base;
        int lead = 26 + phase % 4;
        int done [2];
        gate_t first [8];
        gate_t last [8];
        done[0] = model.bin_list[0].size();
        done[1] = model.bin_list[1].size();
        base = new_pass(lead + 7, 0);
        owner_abs[base % 4096] = 2;
        for (int i = 1; i < lead + 7; i++)
          owner_abs[(base + i) % 4096] = 0;
        void'(retire(base, after_bins(done[0], done[1], 2)));
        announce(base, lead + 7, open_gate());
        open_gates(first);
        open_gates(last);
        first[0] = after_bins(done[0], done[1], 2);
        first[2] = after_bins(done[0], done[1], 150);
        fill_counts(counts, lead + 1, 1);
        counts[0] = 4;
        void'(directed_bin(0, 8'hff, base, counts, first, last, 8'h00));
        open_gates(first);
        fill_counts(counts, lead + 7, 0);
        if (phase >= 4)
          counts[0] = 12;
        counts[lead + 1] = 1;
        counts[lead + 2] = 1;
        for (int i = lead + 3; i < lead + 7; i++)
          counts[i] = 4;
        void'(directed_bin(0, 8'hff, base, counts, first, last, 8'h00));
      end
    endfunction

    // Both slots loaded with batches of four to eight records over all cores,
    // so every partition splits beats at batch changes in every way. Core 7
    // owns only the first tag and holds it until every other queue is loaded.
    function void add_dense_case();
      int counts [$];
      int base;
      gate_t first [8];
      gate_t last [8];
      base = new_pass(96, 30);
      for (int i = 1; i < 96; i++)
        if (owner_abs[(base + i) % 4096] == 7)
          owner_abs[(base + i) % 4096] = i % 7;
      owner_abs[base % 4096] = 7;
      announce(base, 96, open_gate());
      open_gates(first);
      open_gates(last);
      first[7] = after_bins(model.bin_list[0].size(), model.bin_list[1].size(), 80);
      for (int s = 0; s < 2; s++) begin
        counts.delete();
        for (int i = 0; i < 96; i++)
          counts.push_back(range(4, 8));
        dense_bin[s] = directed_bin(s, 8'hff, base, counts, first, last, 8'h00);
      end
    endfunction

    // Model counterexamples C7 and C8 on slot 0 with loaded queues, first
    // with slot 1 idle and then with slot 1 loaded by cores 3 to 7. Core 2
    // holds the batch ahead until both queues are loaded.
    function void add_splice_cases();
      int owners [18] = '{2, 0, 0, 1, 0, 1, 1, 0, 0, 1, 0, 0, 1, 3, 4, 5, 6, 7};
      int sizes [18] = '{4, 4, 4, 4, 7, 6, 8, 4, 4, 4, 6, 4, 4, 0, 0, 0, 0, 0};
      int starts [4] = '{0, 1, 7, 10};
      int ends [4] = '{1, 7, 10, 13};
      for (int phase = 0; phase < 2; phase++) begin
        int counts [$];
        int base;
        int done [2];
        gate_t first [8];
        gate_t last [8];
        done[0] = model.bin_list[0].size();
        done[1] = model.bin_list[1].size();
        base = new_pass(18, 0);
        foreach (owners[i])
          owner_abs[(base + i) % 4096] = owners[i];
        announce(base, 18, open_gate());
        open_gates(first);
        open_gates(last);
        first[2] = after_bins(done[0], done[1], 60);
        for (int b = 0; b < 4; b++) begin
          counts.delete();
          for (int i = 0; i < ends[b]; i++)
            counts.push_back(i < starts[b] ? 0 : sizes[i]);
          if (b == 0)
            void'(directed_bin(0, 8'hff, base, counts, first, last, 8'h00));
          else
            splice_bin[phase][b - 1] = directed_bin(0, 8'hff, base, counts, first, last, 8'h00);
        end
        if (phase == 1) begin
          fill_counts(counts, 18, 160);
          for (int i = 1; i < 13; i++)
            counts[i] = 0;
          counts[0] = 4;
          void'(directed_bin(1, 8'hff, base, counts, first, last, 8'h00));
        end
      end
    endfunction

    // Core 0 runs far ahead on slot 0 while slot 0 waits on core 1, and core 2
    // fills its run list on slot 1 with single-record batches. Slot 1 then
    // waits on core 3 in the middle of a batch while slot 0 streams.
    function void build_full();
      int counts [$];
      int base;
      int long_base;
      int release_cycle = 900;
      base = new_pass(120, 0);
      owner_abs[0] = 1;
      for (int i = 1; i < 60; i++)
        owner_abs[i] = i < 9 ? 0 : (i % 2 == 0 ? 0 : 3);
      owner_abs[60] = 3;
      for (int i = 61; i < 120; i++)
        owner_abs[i] = i % 3 == 0 ? 3 : 2;
      announce(base, 120, open_gate());
      p_single = 0;
      for (int b = 0; b < 5; b++) begin
        counts.delete();
        counts.push_back(2);
        for (int i = 1; i < 9; i++)
          counts.push_back(range(20, 30));
        void'(add_bin(0, 8'hff, base, counts, 8'h00));
      end
      hold_core(0, 0, 1, at_cycle(release_cycle));
      for (int b = 0; b < 3; b++) begin
        counts.delete();
        for (int i = 0; i < 9; i++)
          counts.push_back(range(20, 40));
        void'(add_bin(1, 8'hff, base, counts, 8'h00));
      end
      counts.delete();
      for (int i = 0; i < 120; i++)
        counts.push_back(i > 60 ? 1 : (i == 60 ? 6 : 0));
      void'(add_bin(1, 8'hff, base, counts, 8'h00));
      hold_core_beat(1, 3, 3, 1, at_cycle(release_cycle + 200));
      for (int b = 0; b < 3; b++) begin
        counts.delete();
        for (int i = 0; i < 9; i++)
          counts.push_back(range(30, 60));
        void'(add_bin(1, 8'hff, base, counts, 8'h00));
      end

      // Every core then queues a batch of about 300 records on each slot, so
      // run ends lie more than 256 records past the pop pointer.
      long_base = new_pass(8, 0);
      for (int i = 0; i < 8; i++)
        owner_abs[long_base + i] = i;
      announce(long_base, 8, open_gate());
      for (int s = 0; s < 2; s++) begin
        counts.delete();
        for (int i = 0; i < 8; i++)
          counts.push_back(range(260, 320));
        void'(add_bin(s, 8'hff, long_base, counts, 8'h00));
      end
      need_grant_low = 1;
      flow_check_cycle = release_cycle;
      flow_check_bins = 3;
      model.check_flow = 1;
      emit_beats();
      add_turns();
    endfunction

    // Review case S6. Core 0 owns 64 consecutive batches of four records and
    // fills its run list while core 1 holds the batch ahead. The first turn
    // runs with slot 1 idle, the second with slot 1 loaded by cores 2 to 7
    // behind the last batch of core 1.
    function void add_turns();
      for (int phase = 0; phase < 2; phase++) begin
        int counts [$];
        int base;
        int done [2];
        gate_t opening;
        gate_t first [8];
        gate_t last [8];
        done[0] = model.bin_list[0].size();
        done[1] = model.bin_list[1].size();
        opening = after_bins(done[0], done[1], 200);
        base = new_pass(72, 0);
        owner_abs[base % 4096] = 1;
        for (int i = 1; i <= 64; i++)
          owner_abs[(base + i) % 4096] = 0;
        owner_abs[(base + 65) % 4096] = 1;
        for (int i = 66; i < 72; i++)
          owner_abs[(base + i) % 4096] = i - 64;
        void'(retire(base, after_bins(done[0], done[1], 2)));
        announce(base, 72, open_gate());

        open_gates(first);
        open_gates(last);
        first[1] = opening;
        fill_counts(counts, 66, 4);
        turn_bin[phase] = directed_bin(0, 8'hff, base, counts, first, last, 8'h00);
        if (phase == 1) begin
          fill_counts(counts, 72, 150);
          for (int i = 0; i < 65; i++)
            counts[i] = 0;
          counts[65] = 4;
          turn_load = directed_bin(1, 8'hff, base, counts, first, last, 8'h00);
        end
      end
    endfunction

    // RETIRE passes a token that waits at tag 0 of a new bin, and a token that
    // waits at an empty batch. Mask changes in both directions on both slots.
    function void build_retire();
      int counts [$];
      int first_pass;
      int second_pass;
      int third_pass;
      int retire_first;
      int replaced;
      int replacing;
      int owners [6] = '{1, 2, 3, 4, 6, 5};
      p_single = 20;
      p_core_idle = 5;
      p_reserved = 5;
      first_pass = new_pass(100, 15);
      foreach (owners[i])
        owner_abs[first_pass + i] = owners[i];
      second_pass = new_pass(100, 15);
      third_pass = new_pass(90, 15);
      announce(first_pass, 100, at_cycle(60));
      announce(second_pass, 100, open_gate());

      size_min = 1;
      size_max = 30;
      p_empty = 30;
      for (int s = 0; s < 2; s++)
        for (int b = 0; b < 3; b++) begin
          target_min = s == 1 ? 250 : 40;
          target_max = s == 1 ? 400 : 120;
          random_counts(100, counts);
          for (int i = 0; i < 6; i++)
            counts[i] = 0;
          void'(add_bin(s, 8'hff, first_pass, counts, 8'h00));
        end
      target_min = 40;
      target_max = 200;
      for (int s = 0; s < 2; s++)
        for (int b = 0; b < 3; b++) begin
          random_counts(100, counts);
          void'(add_bin(s, 8'hff, second_pass, counts, 8'h00));
        end
      retire_first = retire(second_pass, after_bins(3, 3, 1));
      announce(third_pass, 90, open_gate());
      for (int s = 0; s < 2; s++)
        for (int b = 0; b < 2; b++) begin
          random_counts(90, counts);
          void'(add_bin(s, 8'hff, third_pass, counts, 8'h00));
        end
      void'(retire(third_pass, after_bins(6, 6, 3)));

      // Slot 1 bin 3 waits on core 1 at tag 0, slot 0 bin 3 waits on core 5 at tag 5.
      hold_core(1, 3, 1, after_packet(retire_first, 20));
      hold_core(0, 3, 5, after_packet(retire_first, 20));

      void'(core_enable(0, 2, 8'hb7, open_gate()));
      void'(core_enable(0, 4, 8'hbf, after_bins(3, 0, 2)));
      void'(core_enable(0, 7, 8'hff, after_bins(5, 0, 2)));
      void'(core_enable(1, 2, 8'hfe, open_gate()));
      void'(core_enable(1, 5, 8'hff, after_bins(0, 3, 2)));

      // A CORE_EN for bin 6 of slot 1 is replaced while bin 5 is open, so bin 6
      // keeps the mask of bin 5.
      replaced = core_enable(1, 6, 8'h0f, after_bins(0, 5, 2));
      replacing = core_enable(1, 7, 8'hff, after_packet(replaced, 6));
      change_packet[1][6] = replacing;
      for (int j = 2; j < 8; j++) begin
        model.bin_list[0][j].mask = j < 4 ? 8'hb7 : (j < 7 ? 8'hbf : 8'hff);
        model.bin_list[1][j].mask = j < 5 ? 8'hfe : 8'hff;
      end
      refill_masks();
      emit_beats();
      add_token_cases();
    endfunction

    // Model counterexample C1. Both tokens wait at an announced tag of core 1,
    // which has no record of it, when RETIRE passes that tag. Records of the
    // next tag follow in both slots.
    // Model counterexample C4. CORE_EN enables core 0 in slot 0 from the next
    // bin in the cycle in which core 1 ends the bin before, last of all cores.
    function void add_token_cases();
      int counts [$];
      int base;
      int done [2];
      int disable_packet;
      int batch_packet;
      gate_t first [8];
      gate_t last [8];
      gate_t edge_gate;
      done[0] = model.bin_list[0].size();
      done[1] = model.bin_list[1].size();
      base = new_pass(9, 0);
      for (int i = 0; i < 9; i++)
        owner_abs[(base + i) % 4096] = i < 2 ? 1 : i % 8;

      disable_packet = core_enable(0, done[0] + 1, 8'hfe, after_bins(done[0], done[1], 1));
      void'(retire(base, after_bins(done[0], done[1], 4)));
      batch_packet = announce_one(base, open_gate());
      token_retire = retire(base + 1, after_packet(batch_packet, 30));
      for (int i = 1; i < 9; i++)
        void'(announce_one(base + i, open_gate()));

      counts = '{0, 5};
      for (int s = 0; s < 2; s++) begin
        open_gates(first);
        open_gates(last);
        for (int k = 0; k < 8; k++)
          if (s == 0)
            first[k] = after_packet(disable_packet, 3);
        first[1] = merge(first[1], after_packet(token_retire, 2));
        token_bin[s] = directed_bin(s, 8'hff, base, counts, first, last, 8'h00);
      end

      edge_gate = after_bins(done[0] + 1, 0, 40);
      open_gates(first);
      open_gates(last);
      first[1] = edge_gate;
      counts = '{0, 0, 5, 5};
      edge_bin = directed_bin(0, 8'hfe, base, counts, first, last, 8'h02);
      edge_packet = push_packet(1, {2'b10, 5'(edge_bin + 1), 1'b0, 8'hff}, edge_gate);
      open_gates(first);
      first[0] = after_packet(edge_packet, 1);
      counts = '{0, 0, 0, 0, 0, 0, 0, 0, 6};
      void'(directed_bin(0, 8'hff, base, counts, first, last, 8'h00));
    endfunction

    // ------------------------------------------------------------------------
    // RETIRE traffic on a busy replay link (sections 4.4 and 5.4)
    // ------------------------------------------------------------------------
    // One RETIRE of a kind: 0 moves the oldest tag one tag on, 1 names the
    // oldest tag and moves nothing, 2 lies 256 to 1023 tags ahead and is
    // discarded. Moves only pass tags that no bin holds a record of.
    function int retire_kind(int kind, gate_t gate);
      case (kind)
        0: return retire(oldest_abs + 1, gate);
        1: return retire(oldest_abs, gate);
        default: begin
          int ahead = FLOW_AHEAD[discard_count % FLOW_DISCARDS];
          discard_count++;
          return push_packet(0, {2'b01, 4'd0, 10'(oldest_abs + ahead)}, gate);
        end
      endcase
    endfunction

    // count RETIREs of one kind, or of the three kinds in turn (kind < 0), the
    // first at its gate and each next one spacing cycles after the one before,
    // but for packet shift, which comes one cycle later
    function void retire_stream(int kind, int count, int spacing, int shift, gate_t gate,
                                output int first, output int last);
      int id = -1;
      first = -1;
      for (int i = 0; i < count; i++) begin
        id = retire_kind(kind >= 0 ? kind : i % 3, i == 0 ? gate : after_packet(id, spacing + (i == shift ? 1 : 0)));
        if (i == 0)
          first = id;
      end
      last = id;
    endfunction

    // Both slots hold one long bin (tags 80 to 107, 24 records a batch, no
    // two consecutive batches of one core), loaded while rp_ready is low. From
    // the cycle in which rp_ready rises the distributor sends RETIREs: 24 that
    // move the oldest tag over tags 0 to 79, which no bin holds, 24 that name
    // the oldest tag, 24 discarded ones (256 to 1023 tags ahead) and 24 of the
    // three kinds in turn, in every cycle, then the same four sub-phases in
    // every second cycle, with one gap of three cycles halfway through each
    // sub-phase to change sides. The long bins outlast them, so no bin end
    // falls among the cycles under the four-ID rule (model.rate_cycle).
    // Two probe rounds follow, each once both slots have ended their bins
    // before it. One slot holds three probe bins, each of two batches of
    // eight records and then batch P of one record of core 6, which owns no
    // other tag, and the other slot a streaming bin of 672 records. A RETIRE
    // first takes the oldest tag close to the probe bins (round 1: past the
    // probe tag of round 0), and once the batches ahead of P have left,
    // RETIREs of the three kinds in turn run for 96 cycles, in every cycle
    // (round 0, probe bins in slot 0) or in every second cycle (round 1, slot
    // 1). Core 6 sends the record of P of each probe bin 6, 41 and 76 cycles
    // after the first RETIRE of the round, by when the bin before it and the
    // batches ahead of P have left, so each record is current on arrival and
    // must leave within LATENCY_BOUND cycles.
    function void build_retire_flow();
      int counts [$];
      int base;
      int pool [7] = '{0, 1, 2, 3, 4, 5, 7};
      int previous = -1;
      gate_t first [8];
      gate_t last [8];
      p_single = 0;
      rp_mode = 3;
      rp_rise = FLOW_RISE;
      model.check_rate = 1;
      model.measure_latency = 1;

      // Owners: core 6 owns only the probe tags, and no two consecutive tags
      // share a core. Each other core owns four tags of the long bins and
      // four of the streaming bins, whose first tag is core 7's.
      base = new_pass(FLOW_TAGS, 0);
      for (int i = 0; i < FLOW_TAGS; i++) begin
        int pick;
        if (i == FLOW_PROBE_TAG[0] || i == FLOW_PROBE_TAG[1]) begin
          owner_abs[(base + i) % 4096] = FLOW_PROBE_CORE;
          continue;
        end
        pick = range(0, previous < 0 ? 6 : 5);
        if (previous >= 0 && pick >= previous)
          pick++;
        owner_abs[(base + i) % 4096] = pool[pick];
        previous = pick;
      end
      balanced_owners(base + FLOW_LONG, FLOW_LONG_TAGS, pool, -1);
      balanced_owners(base + FLOW_STREAM, FLOW_LONG_TAGS, pool, 7);
      for (int i = 1; i < FLOW_LONG_TAGS; i++)
        if (owner_abs[(base + FLOW_LONG + i) % 4096] == owner_abs[(base + FLOW_LONG + i - 1) % 4096]
            || owner_abs[(base + FLOW_STREAM + i) % 4096] == owner_abs[(base + FLOW_STREAM + i - 1) % 4096])
          $fatal(1, "bench: two consecutive tags of one core at offset %0d", i);
      if (owner_abs[(base + FLOW_STREAM) % 4096] != 7)
        $fatal(1, "bench: first streaming tag not owned by core 7");
      announce(base, FLOW_TAGS, open_gate());

      // Long bins, sent ahead of every later list
      open_gates(first);
      open_gates(last);
      fill_counts(counts, FLOW_LONG + FLOW_LONG_TAGS, 0);
      for (int i = FLOW_LONG; i < FLOW_LONG + FLOW_LONG_TAGS; i++)
        counts[i] = FLOW_LONG_RECORDS;
      for (int s = 0; s < 2; s++)
        void'(directed_bin(s, 8'hff, base, counts, first, last, 8'hff));

      // RETIRE sub-phases from the rise of rp_ready. In every second cycle,
      // one gap of three cycles halfway through each sub-phase moves the
      // RETIREs to the other cycle of the alternation of the two slots.
      for (int p = 0; p < FLOW_PHASES; p++) begin
        int spacing = p < FLOW_PHASES / 2 ? 1 : 2;
        retire_stream(p % 4 < 3 ? p % 4 : -1, FLOW_PHASE_PACKETS, spacing, spacing == 2 ? FLOW_PHASE_PACKETS / 2 : -1,
                      p == 0 ? at_cycle(FLOW_RISE) : after_packet(flow_last[p - 1], spacing),
                      flow_first[p], flow_last[p]);
      end
      if (oldest_abs >= base + FLOW_LONG)
        $fatal(1, "bench: RETIRE %0d planned over the tags of the long bins", oldest_abs);

      // Probe rounds: round 0 in every cycle, round 1 in every second cycle.
      // Once both slots have ended the bins before the round, a RETIRE takes
      // the oldest tag close to the probe bins, so that the batches ahead of
      // P leave well before the round starts (round 1 passes the probe tag
      // of round 0, which core 6 owns).
      for (int r = 0; r < 2; r++) begin
        int done [2];
        done[0] = r == 0 ? 1 : 1 + FLOW_PROBES;
        done[1] = r == 0 ? 1 : 2;
        void'(retire(base + FLOW_JUMP[r], after_bins(done[0], done[1], 1)));
        retire_stream(-1, FLOW_ROUND_CYCLES / (r + 1), r + 1, -1, after_bins(done[0], done[1], FLOW_ROUND_LEAD),
                      round_first[r], round_last[r]);
        if (oldest_abs >= base + FLOW_PROBE_TAG[r] - 2)
          $fatal(1, "bench: RETIRE %0d planned over the tags of probe round %0d", oldest_abs, r);
      end

      // Slot 0: three probe bins (round 0), then a streaming bin that waits on
      // core 7 until slot 1 has ended its own. Slot 1: a streaming bin
      // (round 0), then three probe bins (round 1).
      for (int b = 0; b < FLOW_PROBES; b++)
        add_probe_bin(0, 0, b, base);
      for (int s = 1; s >= 0; s--) begin
        open_gates(first);
        open_gates(last);
        if (s == 0)
          first[7] = after_bins(0, 2, 1);
        fill_counts(counts, FLOW_STREAM + FLOW_LONG_TAGS, 0);
        for (int i = FLOW_STREAM; i < FLOW_STREAM + FLOW_LONG_TAGS; i++)
          counts[i] = FLOW_STREAM_RECORDS;
        void'(directed_bin(s, 8'hff, base, counts, first, last, 8'h00));
      end
      for (int b = 0; b < FLOW_PROBES; b++)
        add_probe_bin(1, 1, b, base);
    endfunction

    // Owners of count tags from tag on, in shuffled rounds of the pool: each
    // core owns the same number, no two consecutive tags share a core, and
    // the first tag is first_owner's when that is 0 or more
    function void balanced_owners(int tag, int count, int pool [7], int first_owner);
      int previous = -1;
      for (int block = 0; block < count; block += 7) begin
        int order [7] = pool;
        for (int i = 6; i > 0; i--) begin
          int j = range(0, i);
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        for (int i = 1; i < 7; i++)
          if (block == 0 && order[i] == first_owner) begin
            order[i] = order[0];
            order[0] = first_owner;
          end
        if (order[0] == previous) begin
          order[0] = order[1];
          order[1] = previous;
        end
        for (int i = 0; i < 7 && block + i < count; i++)
          owner_abs[(tag + block + i) % 4096] = order[i];
        previous = order[6];
      end
    endfunction

    // Probe bin: two batches of eight records of other cores, sent at once,
    // then batch P of one record, which core 6 sends with the end of its
    // list a fixed time after the first RETIRE of the round
    function void add_probe_bin(int slot, int round, int index, int base);
      int tag = FLOW_PROBE_TAG[round];
      int counts [$];
      psrt_bin bin;
      beat_t beat;
      fill_counts(counts, tag + 1, 0);
      counts[tag - 2] = 8;
      counts[tag - 1] = 8;
      counts[tag] = 1;
      bin = add_bin(slot, 8'hff, base, counts, 8'h00);
      round_bin[round][index] = bin.seq;
      for (int k = 0; k < 8; k++)
        if (k != FLOW_PROBE_CORE)
          directed_list(k, slot, bin.plan[k], open_gate(), open_gate(), 0);
      beat.keep = 2'b01;
      beat.last = 1;
      beat.urgent = 0;
      beat.gap = 0;
      beat.data = {next(), bin.plan[FLOW_PROBE_CORE][0]};
      beat.gate = after_packet(round_first[round], FLOW_PROBE_AT[index]);
      model.beats[FLOW_PROBE_CORE][slot].push_back(beat);
    endfunction

    // Tags past 1023, with BATCH and RETIRE packets 256 or more tags ahead.
    function void build_wrap();
      int counts [$];
      int base;
      int target;
      int stale_owner;
      int idle;
      int retire_id;
      int lengths [3] = '{150, 150, 250};
      p_single = 20;
      size_min = 1;
      size_max = 20;
      p_empty = 40;
      target_min = 60;
      target_max = 160;
      for (int p = 0; p < 4; p++) begin
        base = new_pass(200, 0);
        if (p > 0)
          void'(retire(base, open_gate()));
        announce(base, 200, open_gate());
      end
      for (int p = 0; p < 3; p++) begin
        int length = lengths[p];
        int bins_before [2];
        bins_before[0] = model.bin_list[0].size();
        bins_before[1] = model.bin_list[1].size();
        base = new_pass(length, 25);
        if (p == 0)
          retire_id = retire(base, open_gate());
        else
          retire_id = retire(base, after_bins(bins_before[0], bins_before[1], 2));
        if (p == 2) begin
          // Tag target+256 gets its BATCH late, so a stale owner from the discarded packet would be seen.
          owner_abs[(target + 256) % 4096] = (stale_owner + 1 + range(0, 5)) % 8;
          if (owner_abs[(target + 256) % 4096] == stale_owner)
            owner_abs[(target + 256) % 4096] = (stale_owner + 7) % 8;
          // Core idle owns no tag ahead of target+256 and holds its empty list
          // until the BATCH, so the slot cannot jump past the stale entry.
          idle = 0;
          while (idle == owner_abs[target % 4096] || idle == owner_abs[(target + 256) % 4096])
            idle++;
          for (int tag = base; tag < target + 256; tag++)
            if (owner_abs[tag % 4096] == idle)
              owner_abs[tag % 4096] = (idle + 1) % 8;
          announce(base, target + 256 - base, open_gate());
          stale_tag = (target + 256) % 1024;
          stale_packet = model.packet_time.size();
          stale_bin[0] = bins_before[0];
          stale_bin[1] = bins_before[1];
          announce(target + 256, base + length - target - 256, after_packet(retire_id, 120));
        end else begin
          announce(base, length, open_gate());
        end
        if (p == 1) begin
          // Discarded packets: a wrong owner for tag base+140 and a RETIRE 256 ahead
          target = base + 140;
          stale_owner = (owner_abs[target % 4096] + 1) % 8;
          stray_packet = push_packet(0, {2'b00, 1'b0, 3'(stale_owner), 10'(target + 256)}, open_gate());
          stray_tag = target % 1024;
          stray_bin[0] = model.bin_list[0].size();
          stray_bin[1] = model.bin_list[1].size();
          void'(push_packet(0, {2'b00, 1'b0, 3'(owner_abs[(target + 1) % 4096]), 10'(base + 300)}, open_gate()));
          void'(push_packet(0, {2'b01, 4'd0, 10'(base + 256)}, open_gate()));
          void'(push_packet(0, {2'b01, 4'd0, 10'(base + 400)}, open_gate()));
        end
        for (int s = 0; s < 2; s++)
          for (int b = 0; b < 2; b++) begin
            random_counts(length, counts);
            if (p == 1)
              counts[140] = 5;
            // The owner of tag target sends only once the stray BATCH is in
            if (p == 1 && b == 0)
              hold_core(s, model.bin_list[s].size(), owner_abs[target % 4096], after_packet(stray_packet, 4));
            if (p == 2)
              counts[target + 256 - base] = 5;
            if (p == 2 && b == 0) begin
              for (int i = 0; i < length; i++)
                if (owner_abs[(base + i) % 4096] == idle)
                  counts[i] = 0;
              hold_core(s, model.bin_list[s].size(), idle, after_packet(stale_packet, 10));
            end
            void'(add_bin(s, 8'hff, base, counts, 8'h00));
          end
      end
      emit_beats();
    endfunction

    // ------------------------------------------------------------------------
    // Directed cases: figures, and proof that each case was reached
    // ------------------------------------------------------------------------
    function bit case_left(int slot, int index, string name);
      if (index < 0)
        return 0;
      if (model.replay[slot] <= index) begin
        model.fail($sformatf("%s: slot %0d bin %0d never left", name, slot, index));
        return 0;
      end
      return 1;
    endfunction

    function void core_span(psrt_bin bin, int core, output int first, output int last, output int count);
      first = -1;
      last = -1;
      count = 0;
      foreach (bin.expected_core[i])
        if (bin.expected_core[i] == core && i < bin.leave.size()) begin
          if (first < 0)
            first = bin.leave[i];
          last = bin.leave[i];
          count++;
        end
    endfunction

    function int link_ids(int first, int last);
      int total = 0;
      for (int s = 0; s < 2; s++)
        foreach (model.bin_list[s][b])
          foreach (model.bin_list[s][b].leave[i])
            if (model.bin_list[s][b].leave[i] >= first && model.bin_list[s][b].leave[i] <= last)
              total++;
      return total;
    endfunction

    function void beat_shape(psrt_bin bin, ref int lanes [$], ref int cycles [$]);
      lanes.delete();
      cycles.delete();
      foreach (bin.beat_of[i])
        if (i == 0 || bin.beat_of[i] != bin.beat_of[i - 1]) begin
          lanes.push_back(1);
          cycles.push_back(bin.leave[i]);
        end else begin
          lanes[lanes.size() - 1]++;
        end
    endfunction

    function string shape_text(int lanes [$], int cycles [$]);
      string text = "";
      foreach (lanes[i])
        text = {text, $sformatf(" %0d@%0d", lanes[i], cycles[i])};
      return text;
    endfunction

    function void check_cases();
      case (run_name)
        "full":        check_turns();
        "latency": begin
          check_pause_cases();
          check_tail_cases();
        end
        "skip_latency": begin
          check_pause_cases();
          check_tail_cases();
          check_skip_cases();
        end
        "retire":      check_token_cases();
        "retire_flow": check_retire_flow();
        "empty":       check_ended_case();
        "wrap": begin
          check_stray_case();
          check_stale_case();
        end
        "consecutive": begin
          check_splice_cases();
          check_dense_case();
          check_alone_case();
          check_solo_cases();
          check_chain_cases();
          check_follow_cases();
        end
        default: ;
      endcase
    endfunction

    // S6 with slot 1 idle. The turn takes four IDs a cycle while the core
    // adds two, so Q records queued at its start last Q/2 cycles and a turn
    // of R records needs R/2 - Q/2 cycles. The bound adds the latency bound,
    // three cycles from a freed entry to the next captured beat, and one beat
    // for lanes lost after two consecutive batches of one core. The list must
    // hold 32 entries less the three kept for one granted beat.
    // S6 with slot 1 loaded: four IDs in every cycle of the turn once the
    // batch that held both slots has left.
    function void check_turns();
      psrt_bin bin;
      int first;
      int last;
      int count;
      int queued;
      int bound;
      int start;
      int held_last;
      if (!case_left(0, turn_bin[0], "S6 turn") || !case_left(0, turn_bin[1], "S6 turn"))
        return;

      bin = model.bin_list[0][turn_bin[0]];
      core_span(bin, 0, first, last, count);
      queued = bin.first_held_records[0];
      bound = count / 2 - queued / 2 + LATENCY_BOUND + 3 + 1;
      $display("S6 turn, slot 1 idle: %0d IDs of core 0 in %0d cycles (%0d to %0d), %0d runs and %0d records queued at its start, bound %0d cycles",
               count, last - first + 1, first, last, bin.first_held_entries[0], queued, bound);
      $display("FIGURE turn_ids_per_cycle %0.2f", real'(count) / real'(last - first + 1));
      if (count != 256)
        model.fail($sformatf("S6 turn: %0d records of core 0 left, expected 256", count));
      if (bin.first_held_entries[0] < 29)
        model.fail($sformatf("S6 turn: only %0d runs queued at the start of the turn, expected at least 29",
                             bin.first_held_entries[0]));
      if (last - first + 1 > bound)
        model.fail($sformatf("S6 turn: %0d cycles, over the bound of %0d", last - first + 1, bound));
      if (model.grant_fall[0][0].size() == 0 || model.grant_fall[0][0][0] >= first)
        model.fail("S6 turn: the grant of core 0 slot 0 never fell ahead of the turn");

      bin = model.bin_list[0][turn_bin[1]];
      core_span(bin, 0, first, last, count);
      core_span(model.bin_list[1][turn_load], 1, start, held_last, count);
      start = held_last + 1 > first ? held_last + 1 : first;
      $display("S6 turn, slot 1 loaded: %0d IDs on the link in cycles %0d to %0d", link_ids(start, last), start, last);
      for (int cycle = start; cycle <= last; cycle++)
        if (link_ids(cycle, cycle) != 4) begin
          model.fail($sformatf("S6 turn with slot 1 loaded: %0d IDs at cycle %0d", link_ids(cycle, cycle), cycle));
          break;
        end
    endfunction

    // C1: every core but the owner had ended and both bins had started when
    // RETIRE passed the token tag. C4: CORE_EN in the cycle of the final end.
    function void check_token_cases();
      int retire_cycle;
      int edge_cycle;
      psrt_bin bin;
      if (!case_left(0, token_bin[0], "C1") || !case_left(1, token_bin[1], "C1") || !case_left(0, edge_bin + 1, "C4"))
        return;
      retire_cycle = model.packet_time[token_retire];
      for (int s = 0; s < 2; s++) begin
        bin = model.bin_list[s][token_bin[s]];
        if (model.done_time[s][token_bin[s] - 1] >= retire_cycle)
          model.fail($sformatf("C1: slot %0d bin %0d started after the RETIRE", s, token_bin[s]));
        for (int k = 0; k < 8; k++)
          if (k != 1 && bin.end_cycle[k] >= retire_cycle)
            model.fail($sformatf("C1: core %0d ended slot %0d bin %0d after the RETIRE", k, s, token_bin[s]));
      end
      $display("C1: RETIRE at cycle %0d passed both tokens, bins ended at %0d and %0d", retire_cycle,
               model.done_time[0][token_bin[0]], model.done_time[1][token_bin[1]]);

      bin = model.bin_list[0][edge_bin];
      edge_cycle = model.packet_time[edge_packet];
      if (bin.end_cycle[1] != edge_cycle)
        model.fail($sformatf("C4: CORE_EN at cycle %0d, core 1 ended bin %0d at %0d", edge_cycle, edge_bin, bin.end_cycle[1]));
      for (int k = 2; k < 8; k++)
        if (bin.end_cycle[k] >= edge_cycle)
          model.fail($sformatf("C4: core %0d ended bin %0d at %0d, not before core 1", k, edge_bin, bin.end_cycle[k]));
      $display("C4: CORE_EN and the final end of slot 0 bin %0d both at cycle %0d", edge_bin, edge_cycle);
    endfunction

    // RETIRE flow: IDs per cycle in each RETIRE sub-phase, and the latency of
    // each probe record
    function void check_retire_flow();
      string kinds [4] = '{"moving the oldest tag", "naming the oldest tag", "discarded",
                           "of the three kinds in turn"};
      string every [2] = '{"every", "every second"};
      int checked [2] = '{0, 0};
      int missed [2] = '{0, 0};
      int empty [2] = '{0, 0};
      int ids [2] = '{0, 0};
      int outside = 0;
      for (int s = 0; s < 2; s++) begin
        psrt_bin bin;
        if (!case_left(s, 0, "long bin"))
          return;
        bin = model.bin_list[s][0];
        if (bin.loaded_cycle > model.epoch_start + FLOW_RISE - RATE_LOAD_LAG)
          model.fail($sformatf("bench: slot %0d long bin loaded at cycle %0d, rp_ready rose at %0d",
                               s, bin.loaded_cycle, model.epoch_start + FLOW_RISE));
        if (model.done_time[s][0] <= model.packet_time[flow_last[FLOW_PHASES - 1]] + BIN_END_GAP)
          model.fail($sformatf("bench: slot %0d long bin ended at cycle %0d, inside the RETIRE sub-phases (last RETIRE at %0d)",
                               s, model.done_time[s][0], model.packet_time[flow_last[FLOW_PHASES - 1]]));
      end

      $display("long bins loaded at cycles %0d and %0d, rp_ready rose at %0d, bins ended at %0d and %0d",
               model.bin_list[0][0].loaded_cycle, model.bin_list[1][0].loaded_cycle, model.epoch_start + FLOW_RISE,
               model.done_time[0][0], model.done_time[1][0]);

      // Sub-phases
      foreach (model.rate_cycle_log[i])
        if (model.rate_miss_log[i])
          outside++;
      for (int p = 0; p < FLOW_PHASES; p++) begin
        int speed = p / 4;
        int start = model.packet_time[flow_first[p]];
        int stop = p + 1 < FLOW_PHASES ? model.packet_time[flow_first[p + 1]] - 1
                                       : model.packet_time[flow_last[p]] + BIN_END_GAP;
        int phase_checked = 0;
        int phase_missed = 0;
        int phase_empty = 0;
        int phase_ids = 0;
        foreach (model.rate_cycle_log[i])
          if (model.rate_cycle_log[i] >= start && model.rate_cycle_log[i] <= stop) begin
            phase_checked++;
            phase_ids += model.rate_ids_log[i];
            if (model.rate_miss_log[i]) begin
              phase_missed++;
              outside--;
            end
            if (model.rate_ids_log[i] == 0)
              phase_empty++;
          end
        $display("RETIRE %s, %s cycle, cycles %0d to %0d: %0d cycles checked, %0d without four IDs, %0d without a beat, %0.2f IDs per cycle",
                 kinds[p % 4], every[speed], start, stop, phase_checked, phase_missed, phase_empty,
                 phase_checked == 0 ? 0.0 : real'(phase_ids) / real'(phase_checked));
        if (phase_checked < stop - start + 1 - (p == 0 ? RATE_RUN - 1 : 0))
          model.fail($sformatf("bench: RETIRE %s, %s cycle: only %0d of cycles %0d to %0d under the four-ID rule",
                               kinds[p % 4], every[speed], phase_checked, start, stop));
        checked[speed] += phase_checked;
        missed[speed] += phase_missed;
        empty[speed] += phase_empty;
        ids[speed] += phase_ids;
      end
      for (int speed = 0; speed < 2; speed++)
        if (missed[speed] != 0)
          model.fail($sformatf("RETIRE in %s cycle, both slots loaded: %0d of %0d cycles without four IDs, %0d without a beat, %0.2f IDs per cycle",
                               every[speed], missed[speed], checked[speed], empty[speed],
                               real'(ids[speed]) / real'(checked[speed])));
      if (outside != 0)
        model.fail($sformatf("four-ID rule: %0d cycles outside the RETIRE sub-phases without four IDs", outside));

      // Probe rounds. A probe behind an earlier probe of its round that left
      // late is not current on arrival, and is only shown.
      for (int r = 0; r < 2; r++) begin
        int slot = r;
        int other = 1 - r;
        int stream_seq = other == 1 ? 1 : 1 + FLOW_PROBES;
        int start;
        int stop;
        int worst = -1;
        int late = 0;
        int not_current = 0;
        string text = "";
        psrt_bin stream;
        if (!case_left(slot, round_bin[r][FLOW_PROBES - 1], "probe round") || !case_left(other, stream_seq, "streaming bin"))
          return;
        stream = model.bin_list[other][stream_seq];
        start = model.packet_time[round_first[r]];
        stop = model.packet_time[round_last[r]];
        for (int b = 0; b < FLOW_PROBES; b++) begin
          psrt_bin bin = model.bin_list[slot][round_bin[r][b]];
          int position = bin.expected.size() - 1;
          int arrival = bin.arrival[FLOW_PROBE_CORE][0];
          int latency;
          bit current;
          if (bin.expected_core[position] != FLOW_PROBE_CORE || position >= bin.leave.size()) begin
            model.fail($sformatf("bench: probe round %0d: probe record of slot %0d bin %0d not found", r, slot, bin.seq));
            return;
          end
          latency = bin.leave[position] - arrival;
          // Current on arrival: the conditions known at arrival, every record
          // ahead of it already out, and rp_ready high until it left
          current = bin.pre_ok[FLOW_PROBE_CORE][0] && bin.leave[position - 1] < arrival
                    && bin.low_at_leave[position] < arrival;
          text = {text, $sformatf(" %0d (bin %0d, arrived at %0d = first RETIRE + %0d, ahead out at %0d, left at %0d",
                                  latency, bin.seq, arrival, arrival - start, bin.leave[position - 1], bin.leave[position])};
          if (!current)
            text = {text, ", not current on arrival"};
          text = {text, ")"};
          if (current) begin
            if (latency > worst)
              worst = latency;
          end else if (late == 0) begin
            not_current++;
          end
          if (latency > LATENCY_BOUND)
            late++;
          if (arrival + LATENCY_BOUND > stop)
            model.fail($sformatf("bench: probe round %0d: RETIREs end at cycle %0d, before the probe of bin %0d (arrived at %0d) is due",
                                 r, stop, bin.seq, arrival));
          if (stream.leave.size() == 0 || stream.leave[0] > arrival || model.done_time[other][stream_seq] <= bin.leave[position])
            model.fail($sformatf("bench: probe round %0d: slot %0d was not streaming while the probe of bin %0d was in the block",
                                 r, other, bin.seq));
        end
        $display("probe round %0d, slot %0d, RETIRE of the three kinds in %s cycle from %0d to %0d, slot %0d streaming: probe latencies%s",
                 r, slot, every[r], start, stop, other, text);
        if (worst > LATENCY_BOUND)
          model.fail($sformatf("probe round %0d, RETIRE in %s cycle: a record current on arrival left after %0d cycles, over the bound of %0d",
                               r, every[r], worst, LATENCY_BOUND));
        else if (not_current != 0)
          model.fail($sformatf("bench: probe round %0d: %0d probe records not current on arrival", r, not_current));
      end
    endfunction

    // Pause cases: the beat that ends L carries exactly three records of X,
    // and over the sweep the held beat of X arrives from six or more cycles
    // before that beat up to the cycle before it or later.
    function void check_pause_cases();
      int earliest = 1 << 30;
      int latest = -(1 << 30);
      foreach (pause_bin[b]) begin
        psrt_bin bin;
        int start;
        int offset;
        int lanes [$];
        int cycles [$];
        if (!case_left(0, pause_bin[b], "pause case"))
          return;
        bin = model.bin_list[0][pause_bin[b]];
        start = 0;
        while (tag_of(bin.expected[start]) != tag_of(bin.expected[bin.expected.size() - 1]))
          start++;
        offset = bin.arrival[0][b % 2 == 1 ? 5 : 6] - bin.leave[start - 1];
        if (bin.beat_of[start] != bin.beat_of[start - 1] || bin.beat_of[start + 2] != bin.beat_of[start - 1]
            || bin.beat_of[start + 3] == bin.beat_of[start - 1]) begin
          beat_shape(bin, lanes, cycles);
          model.fail($sformatf("pause case %0d: the beat that ends L does not carry three records of X, beats%s",
                               b, shape_text(lanes, cycles)));
        end
        if (offset < earliest)
          earliest = offset;
        if (offset > latest)
          latest = offset;
      end
      $display("pause cases: rest of X arrived %0d to %0d cycles after the beat that ends L", earliest, latest);
      if (earliest > -6 || latest < -1)
        model.fail($sformatf("pause cases: rest of X arrived only %0d to %0d cycles after the beat that ends L", earliest, latest));
    endfunction

    // Open-tail cases: A left in a beat of its own, and the first record of
    // B left before its last record reached the block.
    function void check_tail_cases();
      foreach (tail_bin[b]) begin
        psrt_bin bin;
        if (!case_left(1, tail_bin[b], "open-tail case"))
          return;
        bin = model.bin_list[1][tail_bin[b]];
        if (bin.beat_of[0] == bin.beat_of[1] || bin.leave[1] >= bin.arrival[0][4])
          model.fail($sformatf("open-tail case %0d: A left at cycle %0d, B from %0d, last record of B arrived at %0d",
                               b, bin.leave[0], bin.leave[1], bin.arrival[0][4]));
      end
    endfunction

    // T must be current on arrival, or its latency is not measured
    function void check_skip_cases();
      foreach (skip_bin[c]) begin
        psrt_bin bin;
        if (!case_left(0, skip_bin[c], "skip case"))
          return;
        bin = model.bin_list[0][skip_bin[c]];
        if (!bin.pre_ok[0][0])
          model.fail($sformatf("skip case %0d: batch T was not current on arrival", c));
        $display("skip case over %0d empty batches: latency %0d cycles", SKIP_EMPTY[c], bin.leave[0] - bin.arrival[0][0]);
      end
    endfunction

    // C6: core 0 ended, then core 1 sent, then core 0 sent its next bin, then
    // core 1 ended.
    function void check_ended_case();
      psrt_bin bin;
      psrt_bin next_bin;
      if (!case_left(0, ended_bin + 1, "C6"))
        return;
      bin = model.bin_list[0][ended_bin];
      next_bin = model.bin_list[0][ended_bin + 1];
      if (!(model.packet_time[ended_retire] < bin.end_cycle[0] && bin.end_cycle[0] < bin.arrival[1][0]
            && bin.arrival[1][0] < next_bin.arrival[0][0] && next_bin.arrival[0][0] < bin.end_cycle[1]))
        model.fail($sformatf("C6: order of arrivals not reached (RETIRE %0d, core 0 end %0d, core 1 %0d, core 0 next bin %0d, core 1 end %0d)",
                             model.packet_time[ended_retire], bin.end_cycle[0], bin.arrival[1][0],
                             next_bin.arrival[0][0], bin.end_cycle[1]));
      $display("C6: core 0 ended at %0d, core 1 records at %0d, core 0 next bin at %0d, core 1 ended at %0d",
               bin.end_cycle[0], bin.arrival[1][0], next_bin.arrival[0][0], bin.end_cycle[1]);
    endfunction

    // C2: the discarded BATCH 256 tags ahead transferred before the records
    // of the tag whose entry it would have taken left.
    function void check_stray_case();
      for (int s = 0; s < 2; s++) begin
        psrt_bin bin;
        int position = -1;
        if (!case_left(s, stray_bin[s], "C2"))
          return;
        bin = model.bin_list[s][stray_bin[s]];
        foreach (bin.expected[i])
          if (position < 0 && tag_of(bin.expected[i]) == stray_tag)
            position = i;
        if (position < 0 || bin.leave[position] <= model.packet_time[stray_packet])
          model.fail($sformatf("C2: slot %0d bin %0d, tag %0d did not leave after the stray BATCH at cycle %0d",
                               s, stray_bin[s], stray_tag, model.packet_time[stray_packet]));
        else
          $display("C2: slot %0d took tag %0d at cycle %0d after the stray BATCH at %0d", s, stray_tag,
                   bin.leave[position], model.packet_time[stray_packet]);
      end
    endfunction

    // C5: a record of the tag reached its queue before the BATCH, and every
    // record ahead of it had left, so the slot stood at the stale entry.
    function void check_stale_case();
      int batch_cycle;
      bit reached = 0;
      if (!case_left(0, stale_bin[0], "C5") || !case_left(1, stale_bin[1], "C5"))
        return;
      batch_cycle = model.packet_time[stale_packet];
      for (int s = 0; s < 2; s++) begin
        psrt_bin bin = model.bin_list[s][stale_bin[s]];
        int position = -1;
        foreach (bin.expected[i])
          if (position < 0 && tag_of(bin.expected[i]) == stale_tag)
            position = i;
        if (position < 0) begin
          model.fail($sformatf("C5: slot %0d bin %0d holds no record of tag %0d", s, stale_bin[s], stale_tag));
          continue;
        end
        if (bin.leave[position] <= batch_cycle)
          model.fail($sformatf("C5: slot %0d took tag %0d at cycle %0d, before its BATCH at %0d",
                               s, stale_tag, bin.leave[position], batch_cycle));
        if (bin.arrival[bin.expected_core[position]][bin.expected_index[position]] < batch_cycle
            && (position == 0 || bin.leave[position - 1] < batch_cycle)) begin
          reached = 1;
          $display("C5: slot %0d waited at tag %0d from cycle %0d for its BATCH at %0d", s, stale_tag,
                   position == 0 ? model.done_time[s][stale_bin[s] - 1] : bin.leave[position - 1], batch_cycle);
        end
      end
      if (!reached)
        model.fail($sformatf("C5: no slot stood at tag %0d before its BATCH at cycle %0d", stale_tag, batch_cycle));
    endfunction

    // Slot 0 alone, with batches of four to seven records and never two
    // consecutive batches of one core, where every beat must carry four IDs
    function void add_alone_case();
      int counts [$];
      int base;
      gate_t first [8];
      gate_t last [8];
      base = new_pass(96, 0);
      owner_abs[base % 4096] = 7;
      for (int i = 1; i < 96; i++) begin
        owner_abs[(base + i) % 4096] = range(0, 5);
        if (owner_abs[(base + i) % 4096] >= owner_abs[(base + i - 1) % 4096])
          owner_abs[(base + i) % 4096]++;
      end
      for (int i = 1; i < 96; i++)
        if (owner_abs[(base + i) % 4096] == 7)
          owner_abs[(base + i) % 4096] = owner_abs[(base + i - 1) % 4096] == 6 ? 5 : 6;
      void'(retire(base, after_bins(model.bin_list[0].size(), model.bin_list[1].size(), 2)));
      announce(base, 96, open_gate());
      open_gates(first);
      open_gates(last);
      first[7] = after_bins(model.bin_list[0].size(), model.bin_list[1].size(), 80);
      counts.delete();
      for (int i = 0; i < 96; i++)
        counts.push_back(range(4, 7));
      alone_bin = directed_bin(0, 8'hff, base, counts, first, last, 8'h00);
    endfunction

    // Owners of the pattern region: A, c, c, D, c for core c
    function int pattern_owner(int core, int position);
      case (position)
        0: return (core + 1) % 8;
        3: return (core + 2) % 8;
        default: return core;
      endcase
    endfunction

    // Each slot in turn runs 40 bins alone while the other slot waits in the
    // middle of a batch of core 2 whose next batch is already queued, so the
    // waiting slot has nothing to send. The bins end on every core, with 0 to
    // 3 records of the batch before the last one left over, so the last
    // batch starts in every position of a beat. A lead-in bin holds its first
    // batch until every other list of the phase is queued, and its second
    // batch of 64 records gives the held core time to queue its later bins.
    function void add_solo_cases();
      int tags = 250;
      int loose_tag = 100;
      int pattern_tag = 160;
      int trickle_tag = 200;
      solo_count = 40;
      loose_count = 40;
      for (int phase = 0; phase < 2; phase++) begin
        int solo = phase;
        int waiting = 1 - phase;
        int done [2];
        int base;
        int counts [$];
        gate_t first [8];
        gate_t last [8];
        gate_t lead;
        psrt_bin bin;
        int single = p_single;
        int separate = p_separate_last;
        done[0] = model.bin_list[0].size();
        done[1] = model.bin_list[1].size();
        base = new_pass(tags, 0);
        owner_abs[base % 4096] = 2;
        owner_abs[(base + 1) % 4096] = 5;
        for (int i = 2; i < tags; i++) begin
          owner_abs[(base + i) % 4096] = range(0, 6);
          if (i > 2 && owner_abs[(base + i) % 4096] >= owner_abs[(base + i - 1) % 4096])
            owner_abs[(base + i) % 4096]++;
          if (i > loose_tag && chance(50))
            owner_abs[(base + i) % 4096] = owner_abs[(base + i - 1) % 4096];
          if (i >= pattern_tag && i < trickle_tag)
            owner_abs[(base + i) % 4096] = pattern_owner((i - pattern_tag) / 5, (i - pattern_tag) % 5);
          if (i >= trickle_tag)
            owner_abs[(base + i) % 4096] = (i - trickle_tag) / 6;
        end
        void'(retire(base, after_bins(done[0], done[1], 2)));
        announce(base, tags, open_gate());

        // Waiting slot: core 2 sends two of eight records, then stops
        counts = '{8, 4};
        bin = add_bin(waiting, 8'hff, base, counts, 8'h00);
        wait_bin[waiting] = bin.seq;
        for (int k = 0; k < 8; k++) begin
          gate_t start = after_bins(waiting == 0 ? done[0] : 0, waiting == 1 ? done[1] : 0, 2);
          if (k == 2) begin
            p_single = 0;
            p_separate_last = 100;
            core_beats(k, waiting, bin.plan[k], start, open_gate(), 0, 1,
                       after_bins(solo == 0 ? done[0] + solo_count + loose_count + 81 : 0,
                                  solo == 1 ? done[1] + solo_count + loose_count + 81 : 0, 2));
            p_single = single;
            p_separate_last = separate;
          end else
            directed_list(k, waiting, bin.plan[k], start, open_gate(), 0);
        end

        // Lead-in bin of the solo slot
        lead = after_bins(solo == 0 ? done[0] : 0, solo == 1 ? done[1] : 0, 2);
        lead = merge(lead, after_bins(waiting == 0 ? done[0] : 0, waiting == 1 ? done[1] : 0, 80));
        open_gates(first);
        open_gates(last);
        first[owner_abs[(base + 2) % 4096]] = lead;
        counts = '{0, 0, 4, 64};
        solo_first[solo] = directed_bin(solo, 8'hff, base, counts, first, last, 8'h00) + 1;

        for (int b = 0; b < solo_count; b++) begin
          int core = b % 8;
          int left = (b + b / 8) % 4;
          int start = range(4, 50);
          int length = 0;
          int total = 0;
          for (int i = start + 8; i < loose_tag && length == 0; i++)
            if (owner_abs[(base + i - 1) % 4096] == core)
              length = i;
          if (length == 0)
            length = start + 12;
          fill_counts(counts, length, 0);
          for (int i = start; i < length - 1; i++) begin
            counts[i] = range(4, 7);
            total += counts[i];
          end
          counts[length - 1] = b < 32 ? 4 : range(5, 7);
          for (int i = start; i < length - 1 && total % 4 != left; i++)
            while (counts[i] < 7 && total % 4 != left) begin
              counts[i]++;
              total++;
            end
          open_gates(first);
          void'(directed_bin(solo, 8'hff, base, counts, first, last, 8'h00));
        end

        // Loose bins: batches of one to seven records, consecutive batches of
        // one core, checked for order only
        for (int b = 0; b < loose_count; b++) begin
          int start = range(loose_tag, pattern_tag - 30);
          int length = range(8, 30);
          fill_counts(counts, start + length, 0);
          for (int i = start; i < start + length; i++)
            counts[i] = chance(20) ? 0 : range(1, 7);
          void'(add_bin(solo, 8'hff, base, counts, 8'h00));
          for (int k = 0; k < 8; k++)
            core_beats(k, solo, model.bin_list[solo][model.bin_list[solo].size() - 1].plan[k],
                       open_gate(), open_gate(), 0, -1, open_gate());
        end

        // Pattern bins: batch A of another core, then batches B and C of
        // core c, B of one to three records so that it starts and ends in the
        // beat that takes the last record of A, and up to two more batches
        // of core c before its bin end
        for (int core = 0; core < 8; core++)
          for (int form = 0; form < 9; form++) begin
            int group = pattern_tag + core * 5;
            fill_counts(counts, trickle_tag + 8 * 6, 0);
            counts[group] = 5 + form % 3;
            counts[group + 1] = 3 - form % 3;
            counts[group + 2] = 4;
            counts[group + 3] = 4;
            if (form >= 3)
              counts[group + 4] = 4;
            if (form >= 6)
              counts[trickle_tag + core * 6] = 4;
            void'(directed_bin(solo, 8'hff, base, counts, first, last, 8'h00));
          end

        // Trickle bins: one core sends six batches of one record, one record
        // a cycle, into its empty queue while the slot takes each on arrival
        for (int core = 0; core < 8; core++) begin
          int seq;
          fill_counts(counts, trickle_tag + 8 * 6, 0);
          for (int i = 0; i < 6; i++)
            counts[trickle_tag + core * 6 + i] = 1;
          bin = add_bin(solo, 8'hff, base, counts, 8'h00);
          seq = bin.seq;
          p_single = 100;
          for (int k = 0; k < 8; k++)
            core_beats(k, solo, bin.plan[k],
                       k == core ? after_bins(solo == 0 ? seq : 0, solo == 1 ? seq : 0, 6) : open_gate(),
                       open_gate(), 0, -1, open_gate());
          p_single = single;
        end
      end
    endfunction

    // Both slots loaded with bins of one- to seven-record batches in chains
    // of one core, whose ends fall in every position of a beat, checked for
    // order only
    function void add_loose_pairs();
      int counts [$];
      int done [2];
      int base;
      done[0] = model.bin_list[0].size();
      done[1] = model.bin_list[1].size();
      base = new_pass(200, 60);
      void'(retire(base, after_bins(done[0], done[1], 2)));
      announce(base, 200, open_gate());
      for (int b = 0; b < 30; b++)
        for (int s = 0; s < 2; s++) begin
          int start = range(0, 150);
          int length = range(8, 48);
          fill_counts(counts, start + length, 0);
          for (int i = start; i < start + length; i++)
            counts[i] = chance(15) ? 0 : range(1, 7);
          void'(add_bin(s, 8'hff, base, counts, 8'h00));
          for (int k = 0; k < 8; k++)
            core_beats(k, s, model.bin_list[s][model.bin_list[s].size() - 1].plan[k],
                       open_gate(), open_gate(), 0, -1, open_gate());
        end
    endfunction

    // Both slots loaded with bins of four- to seven-record batches in chains
    // of two or three batches of one core, so a beat often splits within one
    // window and then again within the same window. Core 7 holds the first
    // batch of a lead-in bin on each slot until every other list is queued.
    function void add_chain_cases();
      int counts [$];
      int done [2];
      int base;
      int tags = 160;
      gate_t first [8];
      gate_t last [8];
      chain_count = 8;
      done[0] = model.bin_list[0].size();
      done[1] = model.bin_list[1].size();
      base = new_pass(tags, 0);
      owner_abs[base % 4096] = 7;
      owner_abs[(base + 1) % 4096] = 6;
      for (int i = 2; i < tags; ) begin
        int core = range(0, 5);
        int chain = range(2, 3);
        if (core >= owner_abs[(base + i - 1) % 4096])
          core++;
        for (int j = 0; j < chain && i < tags; j++, i++)
          owner_abs[(base + i) % 4096] = core;
      end
      void'(retire(base, after_bins(done[0], done[1], 2)));
      announce(base, tags, open_gate());
      for (int s = 0; s < 2; s++) begin
        open_gates(first);
        open_gates(last);
        first[7] = after_bins(done[0], done[1], 80);
        counts = '{4, 64};
        chain_first[s] = directed_bin(s, 8'hff, base, counts, first, last, 8'h00) + 1;
      end
      for (int b = 0; b < chain_count; b++)
        for (int s = 0; s < 2; s++) begin
          int start = range(2, 40);
          int length = range(20, 60);
          fill_counts(counts, start + length, 0);
          for (int i = start; i < start + length; i++)
            counts[i] = range(4, 7);
          open_gates(first);
          void'(directed_bin(s, 8'hff, base, counts, first, last, 8'h00));
        end
    endfunction

    // Chain bins: with both slots loaded, every beat but the last of a bin
    // holds four IDs. A beat is judged while the other slot has a chain bin
    // on the link and has not ended a bin in the cycles just before.
    function bit chain_loaded(int slot, int cycle);
      psrt_bin first = model.bin_list[slot][chain_first[slot]];
      int final_bin = chain_first[slot] + chain_count - 1;
      if (first.leave.size() == 0 || cycle <= first.leave[0])
        return 0;
      if (cycle >= model.done_time[slot][final_bin])
        return 0;
      for (int b = chain_first[slot]; b < final_bin; b++)
        if (cycle > model.done_time[slot][b] && cycle - model.done_time[slot][b] <= BIN_END_GAP + 1)
          return 0;
      return 1;
    endfunction

    function void check_chain_cases();
      int judged = 0;
      int partial = 0;
      for (int s = 0; s < 2; s++)
        if (!case_left(s, chain_first[s] + chain_count - 1, "chain bins"))
          return;
      for (int s = 0; s < 2; s++)
        for (int b = chain_first[s]; b < chain_first[s] + chain_count; b++) begin
          psrt_bin bin = model.bin_list[s][b];
          int lanes [$];
          int cycles [$];
          beat_shape(bin, lanes, cycles);
          for (int i = 0; i + 1 < lanes.size(); i++) begin
            if (!chain_loaded(1 - s, cycles[i]))
              continue;
            judged++;
            if (lanes[i] != 4) begin
              if (partial == 0)
                model.fail($sformatf("chain bins, both slots loaded: slot %0d bin %0d beat of %0d IDs at cycle %0d before the last beat, beats%s",
                                     s, b, lanes[i], cycles[i], shape_text(lanes, cycles)));
              partial++;
            end
          end
        end
      $display("chain bins, both slots loaded: %0d beats judged, %0d partial before a bin's last", judged, partial);
      if (judged < 200)
        model.fail($sformatf("chain bins: only %0d beats with both slots loaded", judged));
    endfunction

    // Solo bins: every beat but the last of a bin holds four IDs, and the
    // beats of a bin leave in consecutive cycles. The waiting slot must have
    // sent its first records before the first solo bin and the rest after
    // the last one.
    function void check_solo_cases();
      for (int solo = 0; solo < 2; solo++) begin
        int waiting = 1 - solo;
        int partial = 0;
        int gaps = 0;
        int first_start;
        int last_end;
        psrt_bin held;
        if (!case_left(waiting, wait_bin[waiting], "waiting slot")
            || !case_left(solo, solo_first[solo] + solo_count - 1, "solo bins"))
          return;
        for (int b = solo_first[solo]; b < solo_first[solo] + solo_count; b++) begin
          psrt_bin bin = model.bin_list[solo][b];
          int lanes [$];
          int cycles [$];
          beat_shape(bin, lanes, cycles);
          for (int i = 0; i + 1 < lanes.size(); i++) begin
            if (lanes[i] != 4) begin
              if (partial == 0)
                model.fail($sformatf("slot %0d alone, bin %0d: beat of %0d IDs at cycle %0d before the last beat, beats%s",
                                     solo, b, lanes[i], cycles[i], shape_text(lanes, cycles)));
              partial++;
            end
            if (cycles[i + 1] != cycles[i] + 1) begin
              if (gaps == 0)
                model.fail($sformatf("slot %0d alone, bin %0d: no beat in cycles %0d to %0d, beats%s",
                                     solo, b, cycles[i] + 1, cycles[i + 1] - 1, shape_text(lanes, cycles)));
              gaps++;
            end
          end
        end
        held = model.bin_list[waiting][wait_bin[waiting]];
        first_start = model.bin_list[solo][solo_first[solo]].leave[0];
        last_end = model.done_time[solo][solo_first[solo] + solo_count - 1];
        $display("slot %0d alone for %0d bins in cycles %0d to %0d: %0d partial beats before a bin's last, %0d gaps; slot %0d waited on core 2 from %0d to %0d",
                 solo, solo_count, first_start, last_end, partial, gaps, waiting, held.leave[0], held.arrival[2][2]);
        if (held.leave[0] >= first_start || held.arrival[2][2] <= last_end)
          model.fail($sformatf("slot %0d did not wait on core 2 through the solo bins of slot %0d", waiting, solo));
      end
    endfunction

    // Follow cases: X left in the beat that ends A, and the other slot was
    // idle from the start of the lead-in bin to the end of the case bin.
    function void check_follow_cases();
      foreach (follow_bin[b]) begin
        psrt_bin bin;
        int slot = b / 8;
        int other = 1 - slot;
        int first;
        int last;
        int lanes [$];
        int cycles [$];
        if (!case_left(slot, follow_bin[b], "follow case"))
          return;
        bin = model.bin_list[slot][follow_bin[b]];
        beat_shape(bin, lanes, cycles);
        if (bin.beat_of[7] != bin.beat_of[6])
          model.fail($sformatf("follow case %0d: X did not leave in the beat that ends A, beats%s",
                               b, shape_text(lanes, cycles)));
        first = model.bin_list[slot][follow_bin[b] - 1].leave[0];
        last = model.done_time[slot][follow_bin[b]];
        foreach (model.done_time[other][j])
          if (model.done_time[other][j] >= first && (model.bin_list[other][j].leave.size() == 0
              ? model.done_time[other][j] : model.bin_list[other][j].leave[0]) <= last)
            model.fail($sformatf("follow case %0d: slot %0d was not idle in cycles %0d to %0d", b, other, first, last));
        if (b == 0 || b == FOLLOW_CASES - 1)
          $display("follow case %0d, slot %0d core %0d: beats%s", b, slot, b % 8, shape_text(lanes, cycles));
      end
    endfunction

    function int relative_to(int unsigned record, int unsigned origin);
      return (tag_of(record) - tag_of(origin)) & 1023;
    endfunction

    function void check_alone_case();
      psrt_bin bin;
      int start = 0;
      int stop;
      if (!case_left(0, alone_bin, "one slot"))
        return;
      // The held batch and the one after it arrive while the slot runs
      bin = model.bin_list[0][alone_bin];
      foreach (bin.expected[i])
        if (i < bin.leave.size() && start == 0 && relative_to(bin.expected[i], bin.expected[0]) >= 2)
          start = bin.leave[i];
      stop = bin.leave[bin.leave.size() - 1] - 1;
      $display("one slot, no consecutive batches of a core: %0d IDs in cycles %0d to %0d", link_ids(start, stop), start, stop);
      for (int cycle = start; cycle <= stop; cycle++)
        if (link_ids(cycle, cycle) != 4) begin
          model.fail($sformatf("one slot: %0d IDs at cycle %0d", link_ids(cycle, cycle), cycle));
          break;
        end
    endfunction

    // Four IDs in every cycle from the end of the held batch in both slots to
    // the cycle before the first of the two bins ends.
    function void check_dense_case();
      int start = 0;
      int stop = 0;
      if (!case_left(0, dense_bin[0], "dense batches") || !case_left(1, dense_bin[1], "dense batches"))
        return;
      for (int s = 0; s < 2; s++) begin
        psrt_bin bin = model.bin_list[s][dense_bin[s]];
        int first;
        int last;
        int count;
        core_span(bin, 7, first, last, count);
        foreach (bin.expected_core[i])
          if (i < bin.leave.size() && tag_of(bin.expected[i]) == tag_of(bin.expected[0]) && bin.leave[i] >= start)
            start = bin.leave[i] + 1;
        if (s == 0 || bin.leave[bin.leave.size() - 1] - 1 < stop)
          stop = bin.leave[bin.leave.size() - 1] - 1;
      end
      $display("dense batches, both slots loaded: %0d IDs in cycles %0d to %0d", link_ids(start, stop), start, stop);
      if (stop - start < 100)
        model.fail($sformatf("dense batches: both slots loaded for only %0d cycles", stop - start + 1));
      for (int cycle = start; cycle <= stop; cycle++)
        if (link_ids(cycle, cycle) != 4) begin
          model.fail($sformatf("dense batches: %0d IDs at cycle %0d with both slots loaded", link_ids(cycle, cycle), cycle));
          break;
        end
    endfunction

    // C7 and C8 with slot 1 loaded: four IDs in every beat before the bin's
    // last, and a beat at least every other cycle. With slot 1 idle the beats
    // are only shown, since lanes can be lost there after two consecutive
    // batches of one core.
    function void check_splice_cases();
      string names [3] = '{"C7", "C8", "C8 with a 2+2 split"};
      for (int phase = 0; phase < 2; phase++)
        for (int c = 0; c < 3; c++) begin
          psrt_bin bin;
          int lanes [$];
          int cycles [$];
          if (!case_left(0, splice_bin[phase][c], names[c]))
            return;
          bin = model.bin_list[0][splice_bin[phase][c]];
          beat_shape(bin, lanes, cycles);
          if (phase == 0)
            $display("%s, slot 1 idle: beats%s", names[c], shape_text(lanes, cycles));
          else
            $display("%s, slot 1 loaded: beats%s", names[c], shape_text(lanes, cycles));
          if (phase == 1)
            for (int i = 0; i + 1 < lanes.size(); i++)
              if (lanes[i] != 4 || cycles[i + 1] - cycles[i] > 2) begin
                model.fail($sformatf("%s with slot 1 loaded: beat of %0d IDs at cycle %0d, next beat at %0d",
                                     names[c], lanes[i], cycles[i], cycles[i + 1]));
                break;
              end
        end
    endfunction
  endclass

  psrt_stim stim;

endpackage
