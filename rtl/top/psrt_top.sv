// ============================================================================
// psrt_top.sv : merge top of the primitive sorter
// ============================================================================

module psrt_top (
  input  logic        gpu_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        core0_valid,
  output logic [1:0]  core0_ready,
  input  logic        core0_slot,
  input  logic [1:0]  core0_keep,
  input  logic        core0_last,
  input  logic [63:0] core0_data,
  input  logic        core1_valid,
  output logic [1:0]  core1_ready,
  input  logic        core1_slot,
  input  logic [1:0]  core1_keep,
  input  logic        core1_last,
  input  logic [63:0] core1_data,
  input  logic        core2_valid,
  output logic [1:0]  core2_ready,
  input  logic        core2_slot,
  input  logic [1:0]  core2_keep,
  input  logic        core2_last,
  input  logic [63:0] core2_data,
  input  logic        core3_valid,
  output logic [1:0]  core3_ready,
  input  logic        core3_slot,
  input  logic [1:0]  core3_keep,
  input  logic        core3_last,
  input  logic [63:0] core3_data,
  input  logic        core4_valid,
  output logic [1:0]  core4_ready,
  input  logic        core4_slot,
  input  logic [1:0]  core4_keep,
  input  logic        core4_last,
  input  logic [63:0] core4_data,
  input  logic        core5_valid,
  output logic [1:0]  core5_ready,
  input  logic        core5_slot,
  input  logic [1:0]  core5_keep,
  input  logic        core5_last,
  input  logic [63:0] core5_data,
  input  logic        core6_valid,
  output logic [1:0]  core6_ready,
  input  logic        core6_slot,
  input  logic [1:0]  core6_keep,
  input  logic        core6_last,
  input  logic [63:0] core6_data,
  input  logic        core7_valid,
  output logic [1:0]  core7_ready,
  input  logic        core7_slot,
  input  logic [1:0]  core7_keep,
  input  logic        core7_last,
  input  logic [63:0] core7_data,
  input  logic        dst_valid,
  output logic        dst_ready,
  input  logic [15:0] dst_data,

  output logic        rp_valid,
  input  logic        rp_ready,
  output logic        rp_slot,
  output logic        rp_last,
  output logic [3:0]  rp_keep,
  output logic [3:0]  rp_first,
  output logic [87:0] rp_id,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic       clk;
  logic       rst_sync_n;
  logic       top_rst_n;
  logic [7:0] part_rst_n;

  psrt_clock_mux u_clock_mux (
    .gpu_clk   (gpu_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk)
  );

  psrt_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  // One reset flop for the top and one per partition
  always_ff @(posedge clk) begin
    top_rst_n  <= rst_sync_n;
    part_rst_n <= {8{rst_sync_n}};
  end

  // The top's own chains are stitched after synthesis
  assign scan_out[17:16] = 2'b00;

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [19:0] win_head_tag   [8];
  logic [19:0] win_next_tag   [8];
  logic [1:0]  win_head_valid [8];
  logic [1:0]  win_next_valid [8];
  logic [1:0]  win_head_end   [8];
  logic [1:0]  win_next_end   [8];
  logic [87:0] win_id         [8];
  logic [2:0]  win_count      [8];
  logic [2:0]  win_head_len   [8];
  logic [1:0]  win_next_len   [8];
  logic [2:0]  pop_count      [8];
  logic [1:0]  pop_bin_end    [8];
  logic        pop_slot;
  psrt_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .cl_valid       (core0_valid),
    .cl_ready       (core0_ready),
    .cl_slot        (core0_slot),
    .cl_keep        (core0_keep),
    .cl_last        (core0_last),
    .cl_data        (core0_data),
    .win_head_tag   (win_head_tag[0]),
    .win_next_tag   (win_next_tag[0]),
    .win_head_valid (win_head_valid[0]),
    .win_next_valid (win_next_valid[0]),
    .win_head_end   (win_head_end[0]),
    .win_next_end   (win_next_end[0]),
    .win_id         (win_id[0]),
    .win_count      (win_count[0]),
    .win_head_len   (win_head_len[0]),
    .win_next_len   (win_next_len[0]),
    .pop_count      (pop_count[0]),
    .pop_slot       (pop_slot),
    .pop_bin_end    (pop_bin_end[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );
  psrt_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .cl_valid       (core1_valid),
    .cl_ready       (core1_ready),
    .cl_slot        (core1_slot),
    .cl_keep        (core1_keep),
    .cl_last        (core1_last),
    .cl_data        (core1_data),
    .win_head_tag   (win_head_tag[1]),
    .win_next_tag   (win_next_tag[1]),
    .win_head_valid (win_head_valid[1]),
    .win_next_valid (win_next_valid[1]),
    .win_head_end   (win_head_end[1]),
    .win_next_end   (win_next_end[1]),
    .win_id         (win_id[1]),
    .win_count      (win_count[1]),
    .win_head_len   (win_head_len[1]),
    .win_next_len   (win_next_len[1]),
    .pop_count      (pop_count[1]),
    .pop_slot       (pop_slot),
    .pop_bin_end    (pop_bin_end[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );
  psrt_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .cl_valid       (core2_valid),
    .cl_ready       (core2_ready),
    .cl_slot        (core2_slot),
    .cl_keep        (core2_keep),
    .cl_last        (core2_last),
    .cl_data        (core2_data),
    .win_head_tag   (win_head_tag[2]),
    .win_next_tag   (win_next_tag[2]),
    .win_head_valid (win_head_valid[2]),
    .win_next_valid (win_next_valid[2]),
    .win_head_end   (win_head_end[2]),
    .win_next_end   (win_next_end[2]),
    .win_id         (win_id[2]),
    .win_count      (win_count[2]),
    .win_head_len   (win_head_len[2]),
    .win_next_len   (win_next_len[2]),
    .pop_count      (pop_count[2]),
    .pop_slot       (pop_slot),
    .pop_bin_end    (pop_bin_end[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );
  psrt_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .cl_valid       (core3_valid),
    .cl_ready       (core3_ready),
    .cl_slot        (core3_slot),
    .cl_keep        (core3_keep),
    .cl_last        (core3_last),
    .cl_data        (core3_data),
    .win_head_tag   (win_head_tag[3]),
    .win_next_tag   (win_next_tag[3]),
    .win_head_valid (win_head_valid[3]),
    .win_next_valid (win_next_valid[3]),
    .win_head_end   (win_head_end[3]),
    .win_next_end   (win_next_end[3]),
    .win_id         (win_id[3]),
    .win_count      (win_count[3]),
    .win_head_len   (win_head_len[3]),
    .win_next_len   (win_next_len[3]),
    .pop_count      (pop_count[3]),
    .pop_slot       (pop_slot),
    .pop_bin_end    (pop_bin_end[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );
  psrt_part u_part4 (
    .clk            (clk),
    .rst_n          (part_rst_n[4]),
    .cl_valid       (core4_valid),
    .cl_ready       (core4_ready),
    .cl_slot        (core4_slot),
    .cl_keep        (core4_keep),
    .cl_last        (core4_last),
    .cl_data        (core4_data),
    .win_head_tag   (win_head_tag[4]),
    .win_next_tag   (win_next_tag[4]),
    .win_head_valid (win_head_valid[4]),
    .win_next_valid (win_next_valid[4]),
    .win_head_end   (win_head_end[4]),
    .win_next_end   (win_next_end[4]),
    .win_id         (win_id[4]),
    .win_count      (win_count[4]),
    .win_head_len   (win_head_len[4]),
    .win_next_len   (win_next_len[4]),
    .pop_count      (pop_count[4]),
    .pop_slot       (pop_slot),
    .pop_bin_end    (pop_bin_end[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );
  psrt_part u_part5 (
    .clk            (clk),
    .rst_n          (part_rst_n[5]),
    .cl_valid       (core5_valid),
    .cl_ready       (core5_ready),
    .cl_slot        (core5_slot),
    .cl_keep        (core5_keep),
    .cl_last        (core5_last),
    .cl_data        (core5_data),
    .win_head_tag   (win_head_tag[5]),
    .win_next_tag   (win_next_tag[5]),
    .win_head_valid (win_head_valid[5]),
    .win_next_valid (win_next_valid[5]),
    .win_head_end   (win_head_end[5]),
    .win_next_end   (win_next_end[5]),
    .win_id         (win_id[5]),
    .win_count      (win_count[5]),
    .win_head_len   (win_head_len[5]),
    .win_next_len   (win_next_len[5]),
    .pop_count      (pop_count[5]),
    .pop_slot       (pop_slot),
    .pop_bin_end    (pop_bin_end[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );
  psrt_part u_part6 (
    .clk            (clk),
    .rst_n          (part_rst_n[6]),
    .cl_valid       (core6_valid),
    .cl_ready       (core6_ready),
    .cl_slot        (core6_slot),
    .cl_keep        (core6_keep),
    .cl_last        (core6_last),
    .cl_data        (core6_data),
    .win_head_tag   (win_head_tag[6]),
    .win_next_tag   (win_next_tag[6]),
    .win_head_valid (win_head_valid[6]),
    .win_next_valid (win_next_valid[6]),
    .win_head_end   (win_head_end[6]),
    .win_next_end   (win_next_end[6]),
    .win_id         (win_id[6]),
    .win_count      (win_count[6]),
    .win_head_len   (win_head_len[6]),
    .win_next_len   (win_next_len[6]),
    .pop_count      (pop_count[6]),
    .pop_slot       (pop_slot),
    .pop_bin_end    (pop_bin_end[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );
  psrt_part u_part7 (
    .clk            (clk),
    .rst_n          (part_rst_n[7]),
    .cl_valid       (core7_valid),
    .cl_ready       (core7_ready),
    .cl_slot        (core7_slot),
    .cl_keep        (core7_keep),
    .cl_last        (core7_last),
    .cl_data        (core7_data),
    .win_head_tag   (win_head_tag[7]),
    .win_next_tag   (win_next_tag[7]),
    .win_head_valid (win_head_valid[7]),
    .win_next_valid (win_next_valid[7]),
    .win_head_end   (win_head_end[7]),
    .win_next_end   (win_next_end[7]),
    .win_id         (win_id[7]),
    .win_count      (win_count[7]),
    .win_head_len   (win_head_len[7]),
    .win_next_len   (win_next_len[7]),
    .pop_count      (pop_count[7]),
    .pop_slot       (pop_slot),
    .pop_bin_end    (pop_bin_end[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );
  // --------------------------------------------------------------------------
  // Distributor receiver and owner table
  // --------------------------------------------------------------------------

  logic [9:0]  oldest;
  logic        batch_write;
  logic [9:0]  batch_tag;
  logic [2:0]  batch_owner;
  logic        retire_apply;
  logic [9:0]  retire_tag;
  logic [1:0]  enable_write;
  logic [7:0]  enable_mask;
  logic [4:0]  enable_bin;
  logic [19:0] cursor;
  logic [7:0]  lookup_hit;
  logic [23:0] lookup_owner;

  psrt_dst_rx u_dst_rx (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .dst_valid    (dst_valid),
    .dst_ready    (dst_ready),
    .dst_data     (dst_data),
    .oldest       (oldest),
    .batch_write  (batch_write),
    .batch_tag    (batch_tag),
    .batch_owner  (batch_owner),
    .retire_apply (retire_apply),
    .retire_tag   (retire_tag),
    .enable_write (enable_write),
    .enable_mask  (enable_mask),
    .enable_bin   (enable_bin)
  );

  psrt_owner_table u_owner_table (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .write_valid (batch_write),
    .write_tag   (batch_tag),
    .write_owner (batch_owner),
    .read_tag    (cursor),
    .read_hit    (lookup_hit),
    .read_owner  (lookup_owner)
  );

  // --------------------------------------------------------------------------
  // Slot sequencers
  // --------------------------------------------------------------------------

  logic        splice_slot;
  logic        splice_run;
  logic        beat_space;
  logic        splice_end;
  logic        lanes_a_some;
  logic        lanes_b_some;
  logic        bin_last;
  logic [1:0]  splice_active;
  logic [19:0] token;
  logic [7:0]  token_owner_d  [2];
  logic [1:0]  token_done;
  logic [1:0]  token_first;
  logic [1:0]  follow_valid;
  logic [7:0]  follow_owner_d [2];
  logic [7:0]  head_is_token  [2];
  logic [7:0]  core_open      [2];
  logic [7:0]  done           [2];
  logic [1:0]  lag_any;
  logic [7:0]  bin_end_pop    [2];
  logic [1:0]  can_emit;

  assign splice_run       = beat_space;
  assign splice_active[0] = splice_run & ~splice_slot;
  assign splice_active[1] = splice_run & splice_slot;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic [79:0] head_tag;
    logic [79:0] next_tag;
    logic [7:0]  head_valid;
    logic [7:0]  next_valid;
    logic [7:0]  head_end;
    logic [7:0]  next_end;

    for (genvar part = 0; part < 8; part++) begin : gen_status
      assign head_tag[10*part +: 10] = win_head_tag[part][10*slot +: 10];
      assign next_tag[10*part +: 10] = win_next_tag[part][10*slot +: 10];
      assign head_valid[part]        = win_head_valid[part][slot];
      assign next_valid[part]        = win_next_valid[part][slot];
      assign head_end[part]          = win_head_end[part][slot];
      assign next_end[part]          = win_next_end[part][slot];
    end

    psrt_slot u_slot (
      .clk                 (clk),
      .rst_n               (top_rst_n),
      .oldest              (oldest),
      .retire_apply        (retire_apply),
      .retire_tag          (retire_tag),
      .enable_write        (enable_write[slot]),
      .enable_mask         (enable_mask),
      .enable_bin          (enable_bin),
      .head_tag            (head_tag),
      .next_tag            (next_tag),
      .head_valid          (head_valid),
      .next_valid          (next_valid),
      .head_end            (head_end),
      .next_end            (next_end),
      .cursor              (cursor[10*slot +: 10]),
      .lookup_hit          (lookup_hit[4*slot +: 4]),
      .lookup_owner        (lookup_owner[12*slot +: 12]),
      .splice_active       (splice_active[slot]),
      .splice_end          (splice_end),
      .splice_first        (lanes_a_some),
      .splice_follow_first (lanes_b_some),
      .splice_bin_last     (bin_last),
      .token               (token[10*slot +: 10]),
      .token_owner_d       (token_owner_d[slot]),
      .token_done          (token_done[slot]),
      .token_first         (token_first[slot]),
      .follow_valid        (follow_valid[slot]),
      .follow_owner_d      (follow_owner_d[slot]),
      .head_is_token       (head_is_token[slot]),
      .core_open           (core_open[slot]),
      .done                (done[slot]),
      .lag_any             (lag_any[slot]),
      .bin_end_pop         (bin_end_pop[slot]),
      .can_emit            (can_emit[slot])
    );
  end

  for (genvar part = 0; part < 8; part++) begin : gen_bin_end
    assign pop_bin_end[part] = {bin_end_pop[1][part], bin_end_pop[0][part]};
  end

  // --------------------------------------------------------------------------
  // Slot arbiter
  // --------------------------------------------------------------------------

  logic [7:0]  select_a;
  logic [7:0]  select_b;
  logic [15:0] select_a_slot;
  logic [15:0] select_b_slot;

  psrt_slot_arbiter u_slot_arbiter (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .can_emit       (can_emit),
    .token_owner_0  (token_owner_d[0]),
    .token_owner_1  (token_owner_d[1]),
    .follow_owner_0 (follow_owner_d[0]),
    .follow_owner_1 (follow_owner_d[1]),
    .pop_slot       (pop_slot),
    .slot           (splice_slot),
    .select_a       (select_a),
    .select_b       (select_b),
    .select_a_slot  (select_a_slot),
    .select_b_slot  (select_b_slot)
  );

  // --------------------------------------------------------------------------
  // Window select gates
  // --------------------------------------------------------------------------

  logic [703:0] gated_a_id;
  logic [23:0]  gated_a_count;
  logic [23:0]  gated_a_head_len;
  logic [15:0]  gated_a_next_len;
  logic [7:0]   gated_a_head_valid;
  logic [7:0]   gated_a_next_valid;
  logic [7:0]   gated_a_head_end;
  logic [7:0]   gated_a_next_end;
  logic [7:0]   gated_a_head_is_token;
  logic [703:0] gated_b_id;
  logic [23:0]  gated_b_count;
  logic [23:0]  gated_b_head_len;
  logic [7:0]   gated_b_next_end;

  for (genvar part = 0; part < 8; part++) begin : gen_gate
    psrt_win_gate u_win_gate (
      .win_id          (win_id[part]),
      .win_count       (win_count[part]),
      .win_head_len    (win_head_len[part]),
      .win_next_len    (win_next_len[part]),
      .win_head_valid  (win_head_valid[part]),
      .win_next_valid  (win_next_valid[part]),
      .win_head_end    (win_head_end[part]),
      .win_next_end    (win_next_end[part]),
      .head_is_token   ({head_is_token[1][part], head_is_token[0][part]}),
      .select_a        (select_a[part]),
      .select_a_slot   (select_a_slot[2*part +: 2]),
      .select_b        (select_b[part]),
      .select_b_slot   (select_b_slot[2*part +: 2]),
      .a_id            (gated_a_id[88*part +: 88]),
      .a_count         (gated_a_count[3*part +: 3]),
      .a_head_len      (gated_a_head_len[3*part +: 3]),
      .a_next_len      (gated_a_next_len[2*part +: 2]),
      .a_head_valid    (gated_a_head_valid[part]),
      .a_next_valid    (gated_a_next_valid[part]),
      .a_head_end      (gated_a_head_end[part]),
      .a_next_end      (gated_a_next_end[part]),
      .a_head_is_token (gated_a_head_is_token[part]),
      .b_id            (gated_b_id[88*part +: 88]),
      .b_count         (gated_b_count[3*part +: 3]),
      .b_head_len      (gated_b_head_len[3*part +: 3]),
      .b_next_end      (gated_b_next_end[part])
    );
  end

  // --------------------------------------------------------------------------
  // Splice
  // --------------------------------------------------------------------------

  logic [7:0]  splice_head_end;
  logic        beat_valid;
  logic        beat_last;
  logic [3:0]  beat_keep;
  logic [3:0]  beat_first;
  logic [87:0] beat_id;

  for (genvar part = 0; part < 8; part++) begin : gen_head_end
    assign splice_head_end[part] = win_head_end[part][splice_slot];
  end

  psrt_splice u_splice (
    .active                (splice_run),
    .token_done            (token_done[splice_slot]),
    .token_first           (token_first[splice_slot]),
    .follow_valid          (follow_valid[splice_slot]),
    .done                  (done[splice_slot]),
    .lag_any               (lag_any[splice_slot]),
    .select_a              (select_a),
    .select_b              (select_b),
    .head_end              (splice_head_end),
    .gated_a_id            (gated_a_id),
    .gated_a_count         (gated_a_count),
    .gated_a_head_len      (gated_a_head_len),
    .gated_a_next_len      (gated_a_next_len),
    .gated_a_head_valid    (gated_a_head_valid),
    .gated_a_next_valid    (gated_a_next_valid),
    .gated_a_head_end      (gated_a_head_end),
    .gated_a_next_end      (gated_a_next_end),
    .gated_a_head_is_token (gated_a_head_is_token),
    .gated_b_id            (gated_b_id),
    .gated_b_count         (gated_b_count),
    .gated_b_head_len      (gated_b_head_len),
    .gated_b_next_end      (gated_b_next_end),
    .beat_valid            (beat_valid),
    .beat_last             (beat_last),
    .beat_keep             (beat_keep),
    .beat_first            (beat_first),
    .beat_id               (beat_id),
    .token_end             (splice_end),
    .lanes_a_some          (lanes_a_some),
    .lanes_b_some          (lanes_b_some),
    .bin_last              (bin_last)
  );

  // --------------------------------------------------------------------------
  // Pop counts
  // --------------------------------------------------------------------------

  logic        select_same;
  logic [3:0]  give_room [8];
  logic [3:0]  follow_room;
  logic        follow_alone;

  assign select_same = |(select_a & select_b);

  for (genvar part = 0; part < 8; part++) begin : gen_pop
    psrt_pop_slice u_pop_slice (
      .head_tag      (win_head_tag[part]),
      .head_valid    (win_head_valid[part]),
      .head_end      (win_head_end[part]),
      .next_valid    (win_next_valid[part]),
      .next_end      (win_next_end[part]),
      .count         (win_count[part]),
      .head_len      (win_head_len[part]),
      .next_len      (win_next_len[part]),
      .token         (token),
      .core_open     ({core_open[1][part], core_open[0][part]}),
      .token_done    (token_done[splice_slot]),
      .follow_valid  (follow_valid[splice_slot]),
      .done          (done[splice_slot][part]),
      .active        (splice_run),
      .select_a      (select_a[part]),
      .select_a_slot (select_a_slot[2*part +: 2]),
      .select_b      (select_b[part]),
      .select_same   (select_same),
      .give_room     (give_room[part]),
      .follow_room   (follow_room),
      .pop_count     (pop_count[part])
    );
  end

  // With no token owner the following batch has all four lanes
  assign follow_alone = ~(|select_a) & token_done[splice_slot] & follow_valid[splice_slot];

  psrt_room_merge u_room_merge (
    .give_room    ({give_room[7], give_room[6], give_room[5], give_room[4],
                    give_room[3], give_room[2], give_room[1], give_room[0]}),
    .follow_alone (follow_alone),
    .follow_room  (follow_room)
  );

  // --------------------------------------------------------------------------
  // Replay output
  // --------------------------------------------------------------------------

  psrt_replay_out u_replay_out (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .beat_valid (beat_valid),
    .beat_slot  (splice_slot),
    .beat_last  (beat_last),
    .beat_keep  (beat_keep),
    .beat_first (beat_first),
    .beat_id    (beat_id),
    .beat_space (beat_space),
    .rp_valid   (rp_valid),
    .rp_ready   (rp_ready),
    .rp_slot    (rp_slot),
    .rp_last    (rp_last),
    .rp_keep    (rp_keep),
    .rp_first   (rp_first),
    .rp_id      (rp_id)
  );

endmodule
