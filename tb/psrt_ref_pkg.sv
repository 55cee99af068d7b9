// ============================================================================
// psrt_ref_pkg.sv : reference model and scoreboard of the primitive sorter
// ============================================================================
package psrt_ref_pkg;

  localparam int END_MARK = -1;
  // Port state around a reset, in rising edges. The fall of rst_n lies in
  // cycle reset_cycle and its rise in cycle epoch_start. The ports are low
  // from the second edge after a fall, or the third when rst_n is low from
  // power-up, and stay low until the edge after the release of the internal
  // reset, which is the third or fourth edge after the rise.
  localparam int RESET_SETTLE = 2;
  localparam int POWER_UP_SETTLE = 3;
  localparam int RELEASE_LOW = 4;
  localparam int READY_RISE = 5;
  localparam int GRANT_RECORD_LIMIT = 496;
  localparam int GRANT_ENTRY_LIMIT = 23;
  localparam int RELEASE_LAG = 4;
  localparam int MAX_ERRORS = 10;
  localparam int LOAD_LAG = 12;
  localparam int BIN_END_GAP = 3;
  localparam int RETIRE_GAP = 8;
  localparam int LATENCY_BOUND = 9;
  // Four-ID rule of section 5.4: both slots loaded for RATE_LOAD_LAG cycles,
  // checked from the RATE_RUN-th cycle in a row with both loaded and rp_ready high
  localparam int RATE_LOAD_LAG = 10;
  localparam int RATE_RUN = 7;

  // ==========================================================================
  // Plan types
  // ==========================================================================
  typedef struct packed {
    int not_before;
    int packet;
    int packet2;
    int slot0_bins;
    int slot1_bins;
    int delay;
  } gate_t;

  typedef struct packed {
    bit [1:0]  keep;
    bit        last;
    bit        urgent;
    bit [63:0] data;
    gate_t     gate;
    int        gap;
  } beat_t;

  typedef struct packed {
    int        id;
    bit [15:0] data;
    gate_t     gate;
  } packet_t;

  function automatic gate_t open_gate();
    gate_t gate;
    gate.not_before = 0;
    gate.packet = -1;
    gate.packet2 = -1;
    gate.slot0_bins = 0;
    gate.slot1_bins = 0;
    gate.delay = 1;
    return gate;
  endfunction

  function automatic int tag_of(int unsigned record);
    return int'(record[31:22]);
  endfunction

  // ==========================================================================
  // One bin of one slot
  // ==========================================================================
  class psrt_bin;
    int          slot;
    int          seq;
    bit [7:0]    mask;
    int unsigned plan [8][$];
    int unsigned got [8][$];
    int          arrival [8][$];
    bit          pre_ok [8][$];
    bit          ended [8];
    int          end_cycle [8];
    bit          complete;
    bit          ordered;
    int unsigned expected [$];
    int          expected_core [$];
    int          expected_index [$];
    int unsigned emitted [$];
    bit          emitted_first [$];
    int          leave [$];
    int          low_at_leave [$];
    int          beat_of [$];
    int          beats_seen;
    int          beat_changes;
    int          checked;
    int          loaded_cycle;
    bit          short_batch;
    int          first_held_records [8];
    int          first_held_entries [8];

    function new(int slot_number, int number, bit [7:0] core_mask);
      slot = slot_number;
      seq = number;
      mask = core_mask;
      complete = 0;
      ordered = 0;
      beats_seen = 0;
      beat_changes = 0;
      checked = 0;
      loaded_cycle = -1;
      short_batch = 0;
      for (int k = 0; k < 8; k++) begin
        ended[k] = 0;
        end_cycle[k] = 0;
        first_held_records[k] = 0;
        first_held_entries[k] = 0;
      end
    endfunction

    function int planned_records();
      int total = 0;
      for (int k = 0; k < 8; k++)
        total += plan[k].size();
      return total;
    endfunction
  endclass

  // ==========================================================================
  // Model of the block at transaction level
  // ==========================================================================
  class psrt_model;
    int          cycle;
    int          epoch_start;
    int          reset_cycle;
    int          errors;
    int          last_progress;
    bit          measure_latency;

    psrt_bin     bin_list [2][$];
    beat_t       beats [8][2][$];
    // Four queues for three streams: Verilator 5.046 drops a push_back through a
    // variable index into an array of queues whose size is not a power of two.
    packet_t     stream [4][$];
    int          packet_time [$];
    int          done_time [2][$];
    int          fill [8][2];
    int          replay [2];

    int          held_item [8][2][$];
    int          held_records [8][2];
    int          held_entries [8][2];
    int          grant_low_cycles [8][2];
    int          grant_fall [8][2][$];
    int          release_item [$];
    int          release_key [$];
    int          release_due [$];

    bit [9:0]    oldest;
    int          announce [1024];
    bit [2:0]    owner [1024];

    int          last_rp_low;
    int          ids_total;
    int          cumulative_ids [$];
    int          max_latency;
    int          latency_count;
    bit          check_flow;
    int          flow_cycles;
    int          flow_idle;
    int          flow_full_cycles;
    int          last_bin_end;
    int          last_retire;
    int          fill_misses;

    // Four-ID rule: one entry per checked cycle
    bit          check_rate;
    int          rate_run;
    int          rate_excused;
    int          rate_misses;
    int          rate_cycle_log [$];
    int          rate_ids_log [$];
    bit          rate_miss_log [$];

    function new();
      errors = 0;
      cycle = 0;
      epoch_start = 0;
      reset_cycle = 0;
      for (int k = 0; k < 8; k++)
        for (int s = 0; s < 2; s++)
          grant_low_cycles[k][s] = 0;
      clear();
    endfunction

    // ------------------------------------------------------------------------
    // Reset of every planned and observed item
    // ------------------------------------------------------------------------
    function void clear();
      for (int q = 0; q < 4; q++)
        stream[q].delete();
      for (int s = 0; s < 2; s++) begin
        bin_list[s].delete();
        done_time[s].delete();
        replay[s] = 0;
        for (int k = 0; k < 8; k++) begin
          beats[k][s].delete();
          fill[k][s] = 0;
          held_item[k][s].delete();
          held_records[k][s] = 0;
          held_entries[k][s] = 0;
          grant_fall[k][s].delete();
        end
      end
      release_item.delete();
      release_key.delete();
      release_due.delete();
      packet_time.delete();
      cumulative_ids.delete();
      ids_total = 0;
      max_latency = 0;
      latency_count = 0;
      measure_latency = 0;
      check_flow = 0;
      flow_cycles = 0;
      flow_idle = 0;
      flow_full_cycles = 0;
      last_bin_end = cycle;
      last_retire = cycle;
      fill_misses = 0;
      check_rate = 0;
      rate_run = 0;
      rate_excused = 0;
      rate_misses = 0;
      rate_cycle_log.delete();
      rate_ids_log.delete();
      rate_miss_log.delete();
      oldest = 0;
      for (int t = 0; t < 1024; t++) begin
        announce[t] = -1;
        owner[t] = 0;
      end
      last_rp_low = cycle;
      last_progress = cycle;
    endfunction

    function void fail(string message);
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      errors++;
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    function int relative(int tag);
      return (tag - int'(oldest)) & 1023;
    endfunction

    function int next_live(int core, int slot, int index);
      while (index < bin_list[slot].size() && !bin_list[slot][index].mask[core])
        index++;
      return index;
    endfunction

    function void start_epoch(int start);
      epoch_start = start;
      last_progress = start;
      last_rp_low = start;
      for (int k = 0; k < 8; k++)
        for (int s = 0; s < 2; s++)
          fill[k][s] = next_live(k, s, 0);
    endfunction

    function int epoch_cycle();
      return cycle - epoch_start;
    endfunction

    // Ports must be low from here to the end of the reset
    function bit reset_settled();
      return cycle - reset_cycle >= (reset_cycle == 0 ? POWER_UP_SETTLE : RESET_SETTLE);
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus gates
    // ------------------------------------------------------------------------
    function bit gate_open(gate_t gate);
      if (epoch_cycle() < gate.not_before)
        return 0;
      if (gate.packet >= 0) begin
        if (packet_time[gate.packet] < 0)
          return 0;
        if (cycle < packet_time[gate.packet] + gate.delay)
          return 0;
      end
      if (gate.packet2 >= 0) begin
        if (packet_time[gate.packet2] < 0)
          return 0;
        if (cycle < packet_time[gate.packet2] + gate.delay)
          return 0;
      end
      if (gate.slot0_bins > 0) begin
        if (done_time[0].size() < gate.slot0_bins)
          return 0;
        if (cycle < done_time[0][gate.slot0_bins - 1] + gate.delay)
          return 0;
      end
      if (gate.slot1_bins > 0) begin
        if (done_time[1].size() < gate.slot1_bins)
          return 0;
        if (cycle < done_time[1][gate.slot1_bins - 1] + gate.delay)
          return 0;
      end
      return 1;
    endfunction

    function bit finished();
      for (int q = 0; q < 4; q++)
        if (stream[q].size() != 0)
          return 0;
      for (int s = 0; s < 2; s++) begin
        if (replay[s] < bin_list[s].size())
          return 0;
        for (int k = 0; k < 8; k++)
          if (beats[k][s].size() != 0)
            return 0;
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Records held in the block, per core and slot
    // ------------------------------------------------------------------------
    function void held_push(int core, int slot, int item);
      int size = held_item[core][slot].size();
      if (item == END_MARK) begin
        held_entries[core][slot]++;
      end else begin
        held_records[core][slot]++;
        if (size == 0 || held_item[core][slot][size - 1] != item)
          held_entries[core][slot]++;
      end
      held_item[core][slot].push_back(item);
    endfunction

    // Entries are released a few cycles after their records leave, because the
    // block may free a run or a bin end after the replay beat that ends it.
    function void held_pop(int core, int slot, int item);
      release_item.push_back(item);
      release_key.push_back(core * 2 + slot);
      release_due.push_back(cycle + RELEASE_LAG);
    endfunction

    function void release_held();
      while (release_due.size() != 0 && release_due[0] <= cycle) begin
        int key = release_key.pop_front();
        void'(release_due.pop_front());
        held_release(key / 2, key % 2, release_item.pop_front());
      end
    endfunction

    function void held_release(int core, int slot, int item);
      int front;
      if (held_item[core][slot].size() == 0) begin
        fail($sformatf("core %0d slot %0d: nothing held to release", core, slot));
        return;
      end
      front = held_item[core][slot].pop_front();
      if (front != item)
        fail($sformatf("core %0d slot %0d: released item %0d, held front %0d", core, slot, item, front));
      if (front == END_MARK) begin
        held_entries[core][slot]--;
      end else begin
        held_records[core][slot]--;
        if (held_item[core][slot].size() == 0 || held_item[core][slot][0] != front)
          held_entries[core][slot]--;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Distributor link
    // ------------------------------------------------------------------------
    function void packet(packet_t item);
      bit [15:0] data = item.data;
      int tag = int'(data[9:0]);
      packet_time[item.id] = cycle;
      last_progress = cycle;
      case (data[15:14])
        2'b00: begin
          if (relative(tag) < 256) begin
            announce[tag] = cycle;
            owner[tag] = data[12:10];
          end
        end
        2'b01: begin
          int distance = relative(tag);
          last_retire = cycle;
          if (distance < 256) begin
            for (int r = 0; r < distance; r++)
              announce[(int'(oldest) + r) & 1023] = -1;
            oldest = data[9:0];
          end
        end
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Core link
    // ------------------------------------------------------------------------
    function bit current_on_arrival(psrt_bin bin, int core, int record_tag);
      int distance = relative(record_tag);
      if (distance >= 256)
        return 0;
      if (bin.seq > 0) begin
        if (done_time[bin.slot].size() < bin.seq)
          return 0;
        if (done_time[bin.slot][bin.seq - 1] >= cycle)
          return 0;
      end
      if (held_records[core][bin.slot] != 0)
        return 0;
      for (int r = 0; r <= distance; r++) begin
        int tag = (int'(oldest) + r) & 1023;
        if (announce[tag] < 0 || announce[tag] > cycle - 8)
          return 0;
      end
      for (int r = 0; r < distance; r++) begin
        int tag = (int'(oldest) + r) & 1023;
        int other = owner[tag];
        bit moved = 0;
        if (!bin.mask[other])
          continue;
        for (int i = 0; i < bin.got[other].size(); i++)
          if (relative(tag_of(bin.got[other][i])) > r) begin
            moved = bin.arrival[other][i] <= cycle - 8;
            break;
          end
        if (!moved && bin.ended[other] && bin.end_cycle[other] <= cycle - 8)
          moved = 1;
        if (!moved)
          return 0;
      end
      return 1;
    endfunction

    function void core_record(int core, int slot, int unsigned record);
      psrt_bin bin;
      int index;
      if (fill[core][slot] >= bin_list[slot].size()) begin
        fail($sformatf("bench: core %0d slot %0d record %08h past its planned bins", core, slot, record));
        return;
      end
      bin = bin_list[slot][fill[core][slot]];
      index = bin.got[core].size();
      if (index >= bin.plan[core].size() || bin.plan[core][index] != record)
        fail($sformatf("bench: core %0d slot %0d bin %0d record %08h out of plan", core, slot, bin.seq, record));
      bin.pre_ok[core].push_back(measure_latency ? current_on_arrival(bin, core, tag_of(record)) : 1'b0);
      bin.got[core].push_back(record);
      bin.arrival[core].push_back(cycle);
      held_push(core, slot, tag_of(record));
    endfunction

    function void core_end(int core, int slot);
      psrt_bin bin;
      bit all_ended = 1;
      if (fill[core][slot] >= bin_list[slot].size()) begin
        fail($sformatf("bench: core %0d slot %0d ended a bin past its plan", core, slot));
        return;
      end
      bin = bin_list[slot][fill[core][slot]];
      bin.ended[core] = 1;
      bin.end_cycle[core] = cycle;
      held_push(core, slot, END_MARK);
      fill[core][slot] = next_live(core, slot, fill[core][slot] + 1);
      for (int k = 0; k < 8; k++)
        if (bin.mask[k] && !bin.ended[k])
          all_ended = 0;
      if (all_ended) begin
        int count [1024];
        bin.complete = 1;
        for (int t = 0; t < 1024; t++)
          count[t] = 0;
        for (int k = 0; k < 8; k++)
          foreach (bin.got[k][i])
            count[tag_of(bin.got[k][i])]++;
        for (int t = 0; t < 1024; t++)
          if (count[t] != 0 && count[t] < 4)
            bin.short_batch = 1;
        bin.loaded_cycle = cycle;
        if (bin.emitted.size() != 0)
          order_bin(bin);
      end
    endfunction

    function void core_beat(int core, int slot, beat_t beat);
      last_progress = cycle;
      if (beat.keep[0])
        core_record(core, slot, beat.data[31:0]);
      if (beat.keep[1])
        core_record(core, slot, beat.data[63:32]);
      if (beat.last)
        core_end(core, slot);
    endfunction

    // ------------------------------------------------------------------------
    // Expected order of a bin: records by relative tag, each core in its own order
    // ------------------------------------------------------------------------
    // The order is taken once the bin reaches the replay link, because records
    // may arrive before their tags enter the window of the oldest tag.
    function void order_bin(psrt_bin bin);
      int position [8];
      for (int k = 0; k < 8; k++)
        position[k] = 0;
      forever begin
        int best = -1;
        int best_distance = 0;
        for (int k = 0; k < 8; k++) begin
          if (position[k] < bin.got[k].size()) begin
            int distance = relative(tag_of(bin.got[k][position[k]]));
            if (best >= 0 && distance == best_distance)
              fail($sformatf("bench: cores %0d and %0d both hold tag %0d in slot %0d bin %0d",
                             best, k, tag_of(bin.got[k][position[k]]), bin.slot, bin.seq));
            if (best < 0 || distance < best_distance) begin
              best = k;
              best_distance = distance;
            end
          end
        end
        if (best < 0)
          break;
        bin.expected.push_back(bin.got[best][position[best]]);
        bin.expected_core.push_back(best);
        bin.expected_index.push_back(position[best]);
        position[best]++;
      end
      bin.ordered = 1;
      check_emitted(bin);
    endfunction

    // ------------------------------------------------------------------------
    // Replay link
    // ------------------------------------------------------------------------
    function string locate(psrt_bin bin, int unsigned id);
      for (int i = 0; i < bin.expected.size(); i++)
        if (bin.expected[i][21:0] == id[21:0])
          return $sformatf("position %0d of this bin", i);
      for (int s = 0; s < 2; s++)
        foreach (bin_list[s][b])
          for (int k = 0; k < 8; k++)
            foreach (bin_list[s][b].plan[k][i])
              if (bin_list[s][b].plan[k][i][21:0] == id[21:0])
                return $sformatf("slot %0d bin %0d core %0d tag %0d", s, bin_list[s][b].seq, k,
                                 tag_of(bin_list[s][b].plan[k][i]));
      return "no planned record";
    endfunction

    function void check_emitted(psrt_bin bin);
      while (bin.checked < bin.emitted.size()) begin
        int i = bin.checked;
        int unsigned expected;
        bit expected_first;
        if (i >= bin.expected.size()) begin
          fail($sformatf("slot %0d bin %0d: extra ID %06h at position %0d (cycle %0d), bin holds %0d records, ID is from %s",
                         bin.slot, bin.seq, bin.emitted[i], i, bin.leave[i], bin.expected.size(),
                         locate(bin, bin.emitted[i])));
          bin.checked++;
          continue;
        end
        expected = bin.expected[i];
        expected_first = (i == 0) || (tag_of(bin.expected[i - 1]) != tag_of(expected));
        if (bin.emitted[i] != {10'd0, expected[21:0]})
          fail($sformatf("slot %0d bin %0d position %0d (cycle %0d): expected ID %06h (core %0d tag %0d), got %06h from %s",
                         bin.slot, bin.seq, i, bin.leave[i], expected[21:0], bin.expected_core[i],
                         tag_of(expected), bin.emitted[i], locate(bin, bin.emitted[i])));
        else if (bin.emitted_first[i] != expected_first)
          fail($sformatf("slot %0d bin %0d position %0d (cycle %0d): rp_first %0b, expected %0b (tag %0d)",
                         bin.slot, bin.seq, i, bin.leave[i], bin.emitted_first[i], expected_first, tag_of(expected)));
        if (i == 0 || bin.beat_of[i] != bin.beat_of[i - 1])
          bin.beat_changes = 0;
        else if (tag_of(bin.expected[i - 1]) != tag_of(expected))
          bin.beat_changes++;
        if (bin.beat_changes == 2)
          fail($sformatf("slot %0d bin %0d (cycle %0d): one beat holds records of three batches",
                         bin.slot, bin.seq, bin.leave[i]));
        held_pop(bin.expected_core[i], bin.slot, tag_of(expected));
        bin.checked++;
      end
    endfunction

    function void replay_beat(bit slot, bit last, bit [3:0] keep, bit [3:0] first, bit [87:0] ids);
      psrt_bin bin;
      int lanes;
      last_progress = cycle;
      case (keep)
        4'b0000: lanes = 0;
        4'b0001: lanes = 1;
        4'b0011: lanes = 2;
        4'b0111: lanes = 3;
        4'b1111: lanes = 4;
        default: begin
          fail($sformatf("slot %0d: rp_keep %04b is not packed", slot, keep));
          lanes = $countones(keep);
        end
      endcase
      if ((first & ~keep) != 0)
        fail($sformatf("slot %0d: rp_first %04b outside rp_keep %04b", slot, first, keep));
      if (keep == 0 && !last)
        fail($sformatf("slot %0d: beat with no lane and no rp_last", slot));
      if (replay[slot] >= bin_list[slot].size()) begin
        fail($sformatf("slot %0d: beat keep %04b last %0b after every planned bin (%0d bins)",
                       slot, keep, last, bin_list[slot].size()));
        return;
      end
      bin = bin_list[slot][replay[slot]];
      bin.beats_seen++;
      if (bin.beats_seen == 1)
        for (int k = 0; k < 8; k++) begin
          bin.first_held_records[k] = held_records[k][slot];
          bin.first_held_entries[k] = held_entries[k][slot];
        end
      for (int lane = 0; lane < lanes; lane++) begin
        bin.emitted.push_back({10'd0, ids[22 * lane +: 22]});
        bin.emitted_first.push_back(first[lane]);
        bin.leave.push_back(cycle);
        bin.low_at_leave.push_back(last_rp_low);
        bin.beat_of.push_back(bin.beats_seen);
      end
      ids_total += lanes;
      if (bin.complete && !bin.ordered)
        order_bin(bin);
      else if (bin.ordered)
        check_emitted(bin);
      if (last)
        end_replay_bin(bin);
    endfunction

    function void end_replay_bin(psrt_bin bin);
      last_bin_end = cycle;
      if (!bin.complete) begin
        fail($sformatf("slot %0d bin %0d: rp_last before every live core ended the bin (%0d IDs out)",
                       bin.slot, bin.seq, bin.emitted.size()));
        return;
      end
      if (!bin.ordered)
        order_bin(bin);
      if (bin.emitted.size() != bin.expected.size())
        fail($sformatf("slot %0d bin %0d: rp_last after %0d of %0d records, next expected ID %06h",
                       bin.slot, bin.seq, bin.emitted.size(), bin.expected.size(),
                       bin.emitted.size() < bin.expected.size() ? bin.expected[bin.emitted.size()][21:0] : 0));
      if (bin.expected.size() == 0 && bin.beats_seen != 1)
        fail($sformatf("slot %0d bin %0d: empty bin gave %0d beats", bin.slot, bin.seq, bin.beats_seen));
      for (int k = 0; k < 8; k++)
        if (bin.mask[k])
          held_pop(k, bin.slot, END_MARK);
      if (measure_latency)
        measure_bin(bin);
      check_fill(bin);
      done_time[bin.slot].push_back(cycle);
      replay[bin.slot]++;
    endfunction

    // A beat leaves lanes empty only where its last batch or its bin ends, or
    // where the next record of that batch is still on its way (design review
    // R1: no beat of fewer than four IDs inside a batch). A record is on its
    // way for LATENCY_BOUND cycles after its core beat, and while rp_ready
    // has been low since it arrived.
    function void check_fill(psrt_bin bin);
      int lanes = 0;
      for (int i = 0; i < bin.emitted.size() && i < bin.expected.size(); i++) begin
        int core;
        int arrival;
        lanes = (i > 0 && bin.beat_of[i] == bin.beat_of[i - 1]) ? lanes + 1 : 1;
        if (i + 1 >= bin.emitted.size() || i + 1 >= bin.expected.size() || bin.beat_of[i + 1] == bin.beat_of[i])
          continue;
        if (lanes == 4 || tag_of(bin.expected[i + 1]) != tag_of(bin.expected[i]))
          continue;
        core = bin.expected_core[i + 1];
        arrival = bin.arrival[core][bin.expected_index[i + 1]];
        if (arrival > bin.leave[i] - LATENCY_BOUND || bin.low_at_leave[i] >= arrival)
          continue;
        fill_misses++;
        if (fill_misses <= 3)
          fail($sformatf("slot %0d bin %0d (cycle %0d): beat of %0d IDs inside batch %0d of core %0d, whose next record arrived at cycle %0d",
                         bin.slot, bin.seq, bin.leave[i], lanes, tag_of(bin.expected[i]), core, arrival));
      end
    endfunction

    function void measure_bin(psrt_bin bin);
      for (int i = 0; i < bin.emitted.size() && i < bin.expected.size(); i++) begin
        int core = bin.expected_core[i];
        int index = bin.expected_index[i];
        int arrival = bin.arrival[core][index];
        if (!bin.pre_ok[core][index])
          continue;
        if (i > 0 && bin.leave[i - 1] >= arrival)
          continue;
        if (bin.low_at_leave[i] >= arrival)
          continue;
        latency_count++;
        if (bin.leave[i] - arrival > max_latency)
          max_latency = bin.leave[i] - arrival;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Flow of loaded slots
    // ------------------------------------------------------------------------
    // A slot is loaded when its current bin has ended on every live core and
    // the owner of every tag up to its last record is known, all at least
    // LOAD_LAG cycles ago.
    function bit slot_loaded(int slot);
      psrt_bin bin;
      int last = 0;
      if (replay[slot] >= bin_list[slot].size())
        return 0;
      bin = bin_list[slot][replay[slot]];
      if (!bin.complete || bin.loaded_cycle > cycle - LOAD_LAG)
        return 0;
      for (int k = 0; k < 8; k++)
        foreach (bin.got[k][i])
          if (relative(tag_of(bin.got[k][i])) > last)
            last = relative(tag_of(bin.got[k][i]));
      for (int r = 0; r <= last; r++) begin
        int tag = (int'(oldest) + r) & 1023;
        if (announce[tag] < 0 || announce[tag] > cycle - LOAD_LAG)
          return 0;
      end
      return 1;
    endfunction

    // With both slots loaded, rp_ready high and no batch under four records, a
    // beat leaves in every cycle with four IDs, unless it holds the last
    // records of its bin. A few cycles after a bin end or a RETIRE are left out
    // of the cycle check, since a new bin or a moved token starts its skip
    // there. While the other slot starts its new bin, one slot takes the link
    // alone, so the beat check leaves the same cycles after a bin end out.
    // With one slot loaded the link is counted idle when no beat is offered.
    function void flow_cycle(bit valid, bit slot, bit last, bit [3:0] keep);
      bit loaded [2];
      if (last_rp_low > cycle - 4)
        return;
      loaded[0] = slot_loaded(0);
      loaded[1] = slot_loaded(1);
      if (loaded[0] || loaded[1]) begin
        flow_cycles++;
        if (!valid)
          flow_idle++;
      end
      if (loaded[0] && loaded[1]) begin
        psrt_bin first = bin_list[0][replay[0]];
        psrt_bin second = bin_list[1][replay[1]];
        psrt_bin bin = bin_list[slot][replay[slot]];
        int left = bin.planned_records() - bin.emitted.size();
        if (!first.short_batch && !second.short_batch) begin
          flow_full_cycles++;
          if (!valid && cycle - last_bin_end > BIN_END_GAP && cycle - last_retire > RETIRE_GAP)
            fail($sformatf("no beat with both slots loaded, %0d cycles after a bin end", cycle - last_bin_end));
          if (valid && !last && keep != 4'b1111 && $countones(keep) < left && cycle - last_bin_end > BIN_END_GAP)
            fail($sformatf("slot %0d bin %0d: beat of keep %04b with both slots loaded and %0d records left",
                           slot, bin.seq, keep, left));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Four IDs in every cycle (section 5.4)
    // ------------------------------------------------------------------------
    // A slot is loaded when every live core ended its list of the slot's
    // current bin, and every tag that holds a record of that bin was
    // announced, at least RATE_LOAD_LAG cycles earlier.
    function bit rate_loaded(int slot);
      psrt_bin bin;
      if (replay[slot] >= bin_list[slot].size())
        return 0;
      bin = bin_list[slot][replay[slot]];
      if (!bin.complete || bin.loaded_cycle > cycle - RATE_LOAD_LAG || bin.short_batch)
        return 0;
      for (int k = 0; k < 8; k++)
        foreach (bin.got[k][i]) begin
          int tag = tag_of(bin.got[k][i]);
          if (relative(tag) >= 256 || announce[tag] < 0 || announce[tag] > cycle - RATE_LOAD_LAG)
            return 0;
        end
      return 1;
    endfunction

    // From the RATE_RUN-th cycle in a row in which both slots are loaded, with
    // no batch under four records, and rp_ready is high, every cycle carries a
    // beat of four IDs. Left out are the beat that holds the last records of
    // a bin, which may be partial, an empty rp_last beat, and the three cycles
    // after either slot sends the last beat of a bin. RETIRE packets leave no
    // cycle out. Called before the beat of the cycle is taken.
    function void rate_cycle(bit ready, bit valid, bit slot, bit last, bit [3:0] keep);
      psrt_bin bin;
      int lanes;
      int left;
      if (!check_rate)
        return;
      if (!ready || !rate_loaded(0) || !rate_loaded(1)) begin
        rate_run = 0;
        return;
      end
      rate_run++;
      if (rate_run < RATE_RUN)
        return;
      if (cycle > last_bin_end && cycle - last_bin_end <= BIN_END_GAP) begin
        rate_excused++;
        return;
      end
      lanes = valid ? $countones(keep) : 0;
      bin = bin_list[slot][replay[slot]];
      left = bin.planned_records() - bin.emitted.size();
      // The bin's last records, or the empty rp_last beat after them
      if (valid && lanes != 4 && lanes == left && (last || left > 0)) begin
        rate_excused++;
        return;
      end
      rate_cycle_log.push_back(cycle);
      rate_ids_log.push_back(lanes);
      rate_miss_log.push_back(lanes != 4);
      if (lanes != 4) begin
        rate_misses++;
        if (rate_misses == 1)
          fail($sformatf("four-ID rule (section 5.4): %s, %0d cycles in a row with both slots loaded and rp_ready high, last RETIRE at cycle %0d",
                         valid ? $sformatf("slot %0d bin %0d beat of %0d IDs with %0d records of its bin left", slot, bin.seq, lanes, left)
                               : "no beat",
                         rate_run, last_retire));
      end
    endfunction

    // ------------------------------------------------------------------------
    // State at a stall
    // ------------------------------------------------------------------------
    function void dump();
      $display("  %0d BATCH and RETIRE packets waiting", stream[0].size());
      for (int s = 0; s < 2; s++) begin
        if (replay[s] < bin_list[s].size()) begin
          psrt_bin bin = bin_list[s][replay[s]];
          $display("  slot %0d: bin %0d of %0d on the replay link, %0d of %0d records out, cores ended %08b of %08b, oldest tag %0d",
                   s, bin.seq, bin_list[s].size(), bin.emitted.size(), bin.planned_records(),
                   {bin.ended[7], bin.ended[6], bin.ended[5], bin.ended[4], bin.ended[3], bin.ended[2], bin.ended[1], bin.ended[0]},
                   bin.mask, oldest);
          if (bin.ordered && bin.emitted.size() < bin.expected.size())
            $display("  slot %0d: next expected ID %06h tag %0d from core %0d", s,
                     bin.expected[bin.emitted.size()][21:0], tag_of(bin.expected[bin.emitted.size()]),
                     bin.expected_core[bin.emitted.size()]);
        end else begin
          $display("  slot %0d: all %0d bins out", s, bin_list[s].size());
        end
        $display("  slot %0d: %0d CORE_EN packets waiting", s, stream[s + 1].size());
        for (int k = 0; k < 8; k++)
          $display("  core %0d slot %0d: filling bin %0d, %0d beats left, gate %s, %0d records held",
                   k, s, fill[k][s], beats[k][s].size(),
                   beats[k][s].size() == 0 ? "-" : (gate_open(beats[k][s][0].gate) ? "open" : "closed"),
                   held_records[k][s]);
      end
    endfunction
  endclass

  psrt_model model = new();

  // Partitions under the bound window checks
  int watched_partitions = 0;

endpackage
