// ============================================================================
// psrt_stim_pkg.sv : traffic plans for the primitive sorter testbench
// ============================================================================
package psrt_stim_pkg;
  import psrt_ref_pkg::*;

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
      case (test)
        "workload":    build_workload();
        "latency":     build_latency();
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
    endfunction

    // Tags past 1023, with BATCH and RETIRE packets 256 or more tags ahead.
    function void build_wrap();
      int counts [$];
      int base;
      int target;
      int stale_owner;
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
          announce(base, target + 256 - base, open_gate());
          announce(target + 256, base + length - target - 256, after_packet(retire_id, 120));
        end else begin
          announce(base, length, open_gate());
        end
        if (p == 1) begin
          // Discarded packets: a wrong owner for tag base+140 and a RETIRE 256 ahead
          target = base + 140;
          stale_owner = (owner_abs[target % 4096] + 1) % 8;
          void'(push_packet(0, {2'b00, 1'b0, 3'(stale_owner), 10'(target + 256)}, open_gate()));
          void'(push_packet(0, {2'b00, 1'b0, 3'(owner_abs[(target + 1) % 4096]), 10'(base + 300)}, open_gate()));
          void'(push_packet(0, {2'b01, 4'd0, 10'(base + 256)}, open_gate()));
          void'(push_packet(0, {2'b01, 4'd0, 10'(base + 400)}, open_gate()));
        end
        for (int s = 0; s < 2; s++)
          for (int b = 0; b < 2; b++) begin
            random_counts(length, counts);
            if (p == 1)
              counts[140] = 5;
            if (p == 2)
              counts[target + 256 - base] = 5;
            void'(add_bin(s, 8'hff, base, counts, 8'h00));
          end
      end
      emit_beats();
    endfunction
  endclass

  psrt_stim stim;

endpackage
