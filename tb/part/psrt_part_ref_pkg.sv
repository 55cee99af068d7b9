// ============================================================================
// psrt_part_ref_pkg.sv : partition queue model and traffic plans
// ============================================================================
package psrt_part_ref_pkg;

  localparam int QUEUE_RECORDS = 512;
  localparam int HEAD_LEN_CAP  = 7;
  localparam int NEXT_LEN_CAP  = 3;
  localparam int WINDOW_LANES  = 4;
  localparam int READY_RISE    = 8;
  localparam int MAX_ERRORS    = 10;

  // The interface definition gives no latency from a core beat to the run
  // status. A beat must show within STATUS_LAG cycles, which the 9-cycle
  // replay latency of section 5.4 leaves room for.
  localparam int STATUS_LAG = 8;

  // A grant may fall only near a full queue or run list. The margins cover
  // three granted beats and the cycles that the registered grant lags.
  localparam int GRANT_RECORDS = QUEUE_RECORDS - 16;
  localparam int GRANT_ENTRIES = 32 - 12;
  localparam int GRANT_LAG     = 4;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    bit [1:0]  keep;
    bit        last;
    bit [63:0] data;
  } beat_t;

  typedef struct packed {
    bit        marker;
    bit [9:0]  tag;
    bit [21:0] id;
    int        beat;
  } item_t;

  typedef struct packed {
    bit       head_valid;
    bit       head_end;
    bit       next_valid;
    bit       next_end;
    bit [9:0] head_tag;
    bit [9:0] next_tag;
    int       head_len;
    int       next_len;
  } status_t;

  function automatic string show(status_t st);
    return $sformatf("head %0b/%0b tag %0d, next %0b/%0b tag %0d, lengths %0d and %0d",
                     st.head_valid, st.head_end, st.head_tag,
                     st.next_valid, st.next_end, st.next_tag, st.head_len, st.next_len);
  endfunction

  // ==========================================================================
  // One slot queue
  // ==========================================================================
  class psrt_part_slot;
    item_t items [$];
    int    beat_cycle [$];
    int    shown;
    int    floor_beat;
    int    in_window;
    int    records;
    int    entries;

    function new();
      clear();
    endfunction

    function void clear();
      items.delete();
      beat_cycle.delete();
      shown = 0;
      floor_beat = 0;
      in_window = 0;
      records = 0;
      entries = 0;
    endfunction

    // A record opens a run unless it follows a record of its tag
    function void push_item(item_t item);
      if (item.marker || items.size() == 0 || items[$].marker || items[$].tag != item.tag)
        entries++;
      if (!item.marker)
        records++;
      items.push_back(item);
    endfunction

    function void add_beat(int cycle, beat_t beat);
      item_t item;
      item.beat = beat_cycle.size();
      for (int r = 0; r < 2; r++)
        if (beat.keep[r]) begin
          item.marker = 0;
          item.tag = beat.data[32*r+22 +: 10];
          item.id = beat.data[32*r +: 22];
          push_item(item);
        end
      if (beat.last) begin
        item.marker = 1;
        item.tag = '0;
        item.id = '0;
        push_item(item);
      end
      beat_cycle.push_back(cycle);
    endfunction

    // Run status with the first `visible` beats in the run list
    function status_t status(int visible);
      status_t st;
      int      n;
      int      i;
      int      j;
      st = '0;
      n = items.size();
      if (n == 0 || items[0].beat >= visible)
        return st;
      if (items[0].marker) begin
        st.head_end = 1;
        return st;
      end

      st.head_valid = 1;
      st.head_tag = items[0].tag;
      i = 0;
      while (i < n && items[i].beat < visible && !items[i].marker && items[i].tag == st.head_tag)
        i++;
      st.head_len = i > HEAD_LEN_CAP ? HEAD_LEN_CAP : i;
      if (i >= n || items[i].beat >= visible)
        return st;
      if (items[i].marker) begin
        st.next_end = 1;
        return st;
      end

      st.next_valid = 1;
      st.next_tag = items[i].tag;
      j = i;
      while (j < n && items[j].beat < visible && !items[j].marker && items[j].tag == st.next_tag)
        j++;
      st.next_len = j - i > NEXT_LEN_CAP ? NEXT_LEN_CAP : j - i;
      return st;
    endfunction

    // Records of the current bin in the queue, up to the window width
    function int current_records();
      int count = 0;
      while (count < WINDOW_LANES && count < items.size() && !items[count].marker)
        count++;
      return count;
    endfunction

    // Beats that must show by `cycle`
    function int due_beats(int cycle);
      while (floor_beat < beat_cycle.size() && beat_cycle[floor_beat] <= cycle - STATUS_LAG)
        floor_beat++;
      return floor_beat;
    endfunction

    function void take(int count);
      for (int i = 0; i < count; i++) begin
        if (items.size() > 1 ? (items[1].marker || items[1].tag != items[0].tag) : 1)
          entries--;
        records--;
        void'(items.pop_front());
      end
      in_window = in_window > count ? in_window - count : 0;
    endfunction

    function void end_bin();
      void'(items.pop_front());
      entries--;
      in_window = 0;
    endfunction
  endclass

  // ==========================================================================
  // Traffic plan
  // ==========================================================================
  class psrt_part_stim;
    int unsigned state;
    int unsigned id_count;
    bit [9:0]    tag [2];
    beat_t       pending [2][$];
    int          records_planned;

    // Core link
    int          p_single;
    int          p_separate_last;
    int          p_core_idle;

    // Pops
    bit          hold;
    int          p_pop_idle;
    int          p_pop_max;
    int          p_stay;
    int          p_end;
    int          p_follow;

    function new(int seed);
      state = 32'h2545_f491 ^ (seed * 32'h85eb_ca6b);
      if (state == 0)
        state = 1;
      id_count = seed * 1237;
      tag[0] = 10'(next());
      tag[1] = 10'(next());
      records_planned = 0;
      p_single = 15;
      p_separate_last = 25;
      p_core_idle = 10;
      hold = 0;
      p_pop_idle = 10;
      p_pop_max = 60;
      p_stay = 60;
      p_end = 70;
      p_follow = 70;
    endfunction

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

    // One-to-one on 22 bits, so IDs stay unique and reach every bit
    function bit [21:0] spread_id(int unsigned count);
      bit [21:0] value;
      value = 22'(count * 32'h0009_e3b5);
      return value ^ (value >> 11);
    endfunction

    function bit [31:0] record(bit [9:0] record_tag);
      id_count++;
      records_planned++;
      return {record_tag, spread_id(id_count)};
    endfunction

    // A bin of runs with rising tags, cut into beats at random
    function void add_bin(int slot, int lengths [$]);
      bit [31:0] records [$];
      beat_t     beat;
      int        i;
      tag[slot] = tag[slot] + 10'(range(1, 40));
      foreach (lengths[r]) begin
        if (r > 0)
          tag[slot] = tag[slot] + 10'(chance(70) ? 1 : range(2, 5));
        for (int k = 0; k < lengths[r]; k++)
          records.push_back(record(tag[slot]));
      end

      i = 0;
      while (i < records.size()) begin
        beat = '0;
        if (records.size() - i >= 2 && !chance(p_single)) begin
          beat.keep = 2'b11;
          beat.data = {records[i+1], records[i]};
          i += 2;
        end else begin
          beat.keep = 2'b01;
          beat.data = {32'(next()), records[i]};
          i += 1;
        end
        if (i == records.size() && !chance(p_separate_last))
          beat.last = 1;
        pending[slot].push_back(beat);
      end
      if (records.size() == 0 || !pending[slot][$].last) begin
        beat = '0;
        beat.keep = 2'b00;
        beat.last = 1;
        beat.data = {next(), next()};
        pending[slot].push_back(beat);
      end
    endfunction

    function void random_bin(int slot, int runs_max, int length_max);
      int lengths [$];
      int runs;
      runs = chance(10) ? 0 : range(1, runs_max);
      for (int r = 0; r < runs; r++)
        lengths.push_back(chance(10) ? range(length_max, 3 * length_max) : range(1, length_max));
      add_bin(slot, lengths);
    endfunction

    function int pending_beats();
      return pending[0].size() + pending[1].size();
    endfunction
  endclass

endpackage
