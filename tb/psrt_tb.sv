// ============================================================================
// psrt_tb.sv : self-checking top-level testbench of the primitive sorter
// ============================================================================
module psrt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import psrt_ref_pkg::*;
  import psrt_stim_pkg::*;

  // ==========================================================================
  // Clocks, reset and ports
  // ==========================================================================
  localparam real SCAN_PERIOD_NS = 10.0;

  logic        gpu_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        link_clk;
  logic        rst_n = 1'b0;
  real         gpu_half_period = 0.625;
  real         half_period = 0.625;
  bit          scan_running = 0;
  bit          pulse_enable = 1;
  bit          gpu_stop = 0;

  logic        core_valid [8];
  logic [1:0]  core_ready [8];
  logic        core_slot [8];
  logic [1:0]  core_keep [8];
  logic        core_last [8];
  logic [63:0] core_data [8];

  logic        dst_valid;
  logic        dst_ready;
  logic [15:0] dst_data;

  logic        rp_valid;
  logic        rp_ready;
  logic        rp_slot;
  logic        rp_last;
  logic [3:0]  rp_keep;
  logic [3:0]  rp_first;
  logic [87:0] rp_id;

  logic [17:0] scan_out;

  string       test;
  string       then_test;
  int          seed;
  int          scan_epoch;
  int          failures_at_start;

  // ==========================================================================
  // Design
  // ==========================================================================
  psrt_top dut (
    .gpu_clk     (gpu_clk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .core0_valid (core_valid[0]),
    .core0_ready (core_ready[0]),
    .core0_slot  (core_slot[0]),
    .core0_keep  (core_keep[0]),
    .core0_last  (core_last[0]),
    .core0_data  (core_data[0]),
    .core1_valid (core_valid[1]),
    .core1_ready (core_ready[1]),
    .core1_slot  (core_slot[1]),
    .core1_keep  (core_keep[1]),
    .core1_last  (core_last[1]),
    .core1_data  (core_data[1]),
    .core2_valid (core_valid[2]),
    .core2_ready (core_ready[2]),
    .core2_slot  (core_slot[2]),
    .core2_keep  (core_keep[2]),
    .core2_last  (core_last[2]),
    .core2_data  (core_data[2]),
    .core3_valid (core_valid[3]),
    .core3_ready (core_ready[3]),
    .core3_slot  (core_slot[3]),
    .core3_keep  (core_keep[3]),
    .core3_last  (core_last[3]),
    .core3_data  (core_data[3]),
    .core4_valid (core_valid[4]),
    .core4_ready (core_ready[4]),
    .core4_slot  (core_slot[4]),
    .core4_keep  (core_keep[4]),
    .core4_last  (core_last[4]),
    .core4_data  (core_data[4]),
    .core5_valid (core_valid[5]),
    .core5_ready (core_ready[5]),
    .core5_slot  (core_slot[5]),
    .core5_keep  (core_keep[5]),
    .core5_last  (core_last[5]),
    .core5_data  (core_data[5]),
    .core6_valid (core_valid[6]),
    .core6_ready (core_ready[6]),
    .core6_slot  (core_slot[6]),
    .core6_keep  (core_keep[6]),
    .core6_last  (core_last[6]),
    .core6_data  (core_data[6]),
    .core7_valid (core_valid[7]),
    .core7_ready (core_ready[7]),
    .core7_slot  (core_slot[7]),
    .core7_keep  (core_keep[7]),
    .core7_last  (core_last[7]),
    .core7_data  (core_data[7]),
    .dst_valid   (dst_valid),
    .dst_ready   (dst_ready),
    .dst_data    (dst_data),
    .rp_valid    (rp_valid),
    .rp_ready    (rp_ready),
    .rp_slot     (rp_slot),
    .rp_last     (rp_last),
    .rp_keep     (rp_keep),
    .rp_first    (rp_first),
    .rp_id       (rp_id),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Link agents
  // ==========================================================================
  // The agents follow whichever clock scan_mode selects
  assign link_clk = scan_mode ? scan_clk : gpu_clk;

  for (genvar k = 0; k < 8; k++) begin : g_core
    psrt_core_agent #(.CORE(k)) u_core (
      .gpu_clk (link_clk),
      .rst_n   (rst_n),
      .ready   (core_ready[k]),
      .valid   (core_valid[k]),
      .slot    (core_slot[k]),
      .keep    (core_keep[k]),
      .last    (core_last[k]),
      .data    (core_data[k])
    );
  end

  psrt_dst_agent u_dst (
    .gpu_clk   (link_clk),
    .rst_n     (rst_n),
    .dst_ready (dst_ready),
    .dst_valid (dst_valid),
    .dst_data  (dst_data)
  );

  psrt_rp_agent u_rp (
    .gpu_clk  (link_clk),
    .rst_n    (rst_n),
    .rp_valid (rp_valid),
    .rp_ready (rp_ready),
    .rp_slot  (rp_slot),
    .rp_last  (rp_last),
    .rp_keep  (rp_keep),
    .rp_first (rp_first),
    .rp_id    (rp_id)
  );

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    gpu_half_period = period_ns / 2.0;
    half_period = gpu_half_period;
    forever begin
      #(gpu_half_period);
      if (!gpu_stop || gpu_clk)
        gpu_clk = ~gpu_clk;
    end
  end

  initial begin
    wait (scan_running);
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  always @(posedge link_clk)
    model.cycle++;

  // Inputs change a quarter period after the rising edge, and the agents act
  // on the falling edge, so no input moves at a sampling edge.
  task automatic next_cycle();
    @(posedge link_clk);
    #(half_period / 2.0);
  endtask

  // A scan_mode pulse inside the low phase of gpu_clk, with scan_clk held low,
  // selects a low clock and must leave the block untouched.
  initial begin
    forever begin
      repeat (97) @(posedge gpu_clk);
      @(negedge gpu_clk);
      if (!pulse_enable)
        break;
      #(gpu_half_period / 4.0);
      scan_mode = 1'b1;
      #(gpu_half_period / 2.0);
      scan_mode = 1'b0;
    end
  end

  // Scan mode with scan_en low runs the logic on scan_clk. The select moves
  // while both clocks are low, so the block sees no short pulse, and gpu_clk
  // keeps running to show that it is no longer selected.
  task automatic select_scan_clock();
    pulse_enable = 0;
    @(posedge gpu_clk);
    @(negedge gpu_clk);
    scan_mode = 1'b1;
    half_period = SCAN_PERIOD_NS / 2.0;
    scan_running = 1;
  endtask

  // ==========================================================================
  // Epochs between resets
  // ==========================================================================
  task automatic begin_epoch(int epoch);
    model.clear();
    stim = new(seed * 7919 + epoch);
    stim.build(test, epoch);
  endtask

  task automatic assert_reset(int cycles, bit to_scan);
    rst_n = 1'b0;
    model.reset_cycle = model.cycle;
    if (to_scan)
      select_scan_clock();
    repeat (cycles - 1)
      next_cycle();
  endtask

  // The synchronizer takes the fall of rst_n without a clock, so the ports
  // must go low at the second edge once gpu_clk runs again. The pulse is
  // counted in running cycles.
  task automatic assert_reset_stopped(int cycles);
    gpu_stop = 1;
    @(negedge gpu_clk);
    #(5 * gpu_half_period);
    rst_n = 1'b0;
    model.reset_cycle = model.cycle;
    #(5 * gpu_half_period);
    gpu_stop = 0;
    repeat (cycles - 1)
      next_cycle();
  endtask

  task automatic release_reset();
    next_cycle();
    rst_n = 1'b1;
    model.start_epoch(model.cycle);
  endtask

  // Runs until the plan is done, a stall, or the stop cycle; returns 1 when done.
  task automatic run_epoch(int stop_cycle, output bit done);
    done = 0;
    forever begin
      next_cycle();
      if (model.finished()) begin
        done = 1;
        return;
      end
      if (stop_cycle >= 0 && model.epoch_cycle() >= stop_cycle && model.last_progress == model.cycle - 1)
        return;
      if (model.epoch_cycle() == stim.flow_check_cycle && model.done_time[1].size() < stim.flow_check_bins)
        model.fail($sformatf("slot 1 completed %0d bins while slot 0 was blocked, expected %0d",
                             model.done_time[1].size(), stim.flow_check_bins));
      if (model.cycle - model.last_progress > 2000 || model.epoch_cycle() > 40000) begin
        model.fail($sformatf("watchdog: no progress since cycle %0d", model.last_progress));
        model.dump();
        return;
      end
    end
  endtask

  // ==========================================================================
  // Figures and coverage of the run
  // ==========================================================================
  task automatic report();
    // +windows names a build with the partition window checks bound
    if ($test$plusargs("windows")) begin
      $display("window checks bound to %0d partitions", watched_partitions);
      if (watched_partitions != 8)
        model.fail($sformatf("window checks bound to %0d partitions, expected 8", watched_partitions));
    end
    if (test == "workload") begin
      int first;
      int final_cycle;
      real rate;
      first = model.done_time[0][0] > model.done_time[1][0] ? model.done_time[0][0] : model.done_time[1][0];
      final_cycle = model.done_time[0][$] < model.done_time[1][$] ? model.done_time[0][$] : model.done_time[1][$];
      rate = real'(model.cumulative_ids[final_cycle - model.epoch_start] - model.cumulative_ids[first - model.epoch_start])
             / real'(final_cycle - first);
      $display("workload window cycles %0d to %0d, %0d IDs in all", first, final_cycle, model.ids_total);
      $display("FIGURE ids_per_cycle %0.2f", rate);
    end
    if (model.measure_latency) begin
      $display("latency measured over %0d records current on arrival", model.latency_count);
      if (model.latency_count == 0)
        model.fail("no record was current on arrival, latency not measured");
      $display("FIGURE latency_cycles %0d", model.max_latency);
      if (model.max_latency > LATENCY_BOUND)
        model.fail($sformatf("latency %0d cycles, over the bound of %0d", model.max_latency, LATENCY_BOUND));
    end
    if (model.check_flow) begin
      $display("%0d cycles with a loaded slot, %0d idle; %0d cycles with both loaded",
               model.flow_cycles, model.flow_idle, model.flow_full_cycles);
      // Skips over empty batches may leave a few cycles idle
      if (model.flow_cycles < 200)
        model.fail($sformatf("only %0d cycles with a loaded slot", model.flow_cycles));
      if (model.flow_idle * 20 > model.flow_cycles)
        model.fail($sformatf("link idle in %0d of %0d cycles with a loaded slot", model.flow_idle, model.flow_cycles));
    end
    if (model.check_rate) begin
      int ids = 0;
      foreach (model.rate_ids_log[i])
        ids += model.rate_ids_log[i];
      $display("four-ID rule: %0d cycles checked, %0d without four IDs, %0d left out at bin ends",
               model.rate_cycle_log.size(), model.rate_misses, model.rate_excused);
      if (model.rate_cycle_log.size() != 0)
        $display("FIGURE rule_ids_per_cycle %0.2f", real'(ids) / real'(model.rate_cycle_log.size()));
      if (model.rate_cycle_log.size() < 200)
        model.fail($sformatf("only %0d cycles under the four-ID rule", model.rate_cycle_log.size()));
    end
    if (stim.need_grant_low) begin
      int low = 0;
      for (int k = 0; k < 8; k++)
        for (int s = 0; s < 2; s++)
          low += model.grant_low_cycles[k][s];
      $display("grants low for %0d core-slot cycles", low);
      if (low == 0)
        model.fail("no grant was withdrawn, the full-queue case was not reached");
    end
    stim.check_cases();
    if (test == "full") begin
      if (model.grant_low_cycles[0][0] == 0)
        model.fail("core 0 slot 0 queue never filled");
      if (model.grant_low_cycles[2][1] == 0)
        model.fail("core 2 slot 1 run list never filled");
    end
  endtask

  // ==========================================================================
  // Test number
  // ==========================================================================
  initial begin
    bit done;
    int epochs;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("scan_mode=%d", scan_epoch))
      scan_epoch = 0;
    if (!$value$plusargs("then=%s", then_test))
      then_test = "";
    $display("psrt_tb: test %s seed %0d", test, seed);

    epochs = test == "reset" ? 6 : 1;
    model.reset_cycle = 0;
    begin_epoch(1);
    repeat (20)
      next_cycle();
    release_reset();

    for (int epoch = 1; epoch <= epochs; epoch++) begin
      automatic int stop_cycle = epoch < epochs ? stim.range(epoch == 3 ? 2 : 100, 300) : -1;
      run_epoch(stop_cycle, done);
      if (epoch < epochs && !done && model.errors == 0) begin
        $display("reset at cycle %0d, %0d cycles into epoch %0d", model.cycle, model.epoch_cycle(), epoch);
        // With +scan_mode=1 the last epoch is clocked by scan_clk
        if (epoch == 4)
          assert_reset_stopped(16);
        else
          assert_reset(16, scan_epoch != 0 && epoch + 1 == epochs);
        if (scan_mode)
          $display("scan_mode set, scan_clk at %0.1f ns", SCAN_PERIOD_NS);
        if (epoch == 4)
          $display("rst_n fell with gpu_clk stopped");
        begin_epoch(epoch + 1);
        release_reset();
      end else if (epoch < epochs) begin
        model.fail("epoch ended before its reset point");
        break;
      end
    end

    // Drain: no beat may follow the plan
    if (done)
      repeat (60)
        next_cycle();

    report();

    // The bench may hold twelve runs only, so a run can name a second test
    // (+then=NAME), which starts after a reset
    if (then_test != "" && done && model.errors == 0) begin
      $display("reset at cycle %0d, test %s follows", model.cycle, then_test);
      assert_reset(16, 0);
      test = then_test;
      begin_epoch(epochs + 1);
      release_reset();
      run_epoch(-1, done);
      if (done)
        repeat (60)
          next_cycle();
      report();
    end

    if (model.errors == 0 && done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", model.errors);
    $finish;
  end

endmodule
