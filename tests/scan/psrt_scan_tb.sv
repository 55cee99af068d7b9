// ============================================================================
// psrt_scan_tb.sv : shift of every scan chain on the netlist
// ============================================================================

`timescale 1ns/1ps

module psrt_scan_tb;

  localparam int CHAINS     = 18;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_WINDOW = 256;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic [15:0]       core_ready;
  logic              dst_ready;
  logic              rp_valid;
  logic              rp_slot;
  logic              rp_last;
  logic [3:0]        rp_keep;
  logic [3:0]        rp_first;
  logic [87:0]       rp_id;

  // Shift mode: scan_clk through the clock multiplexer, every flop on its
  // scan input, functional inputs quiet
  psrt_top dut (
    .gpu_clk     (1'b0),
    .scan_clk    (scan_clk),
    .rst_n       (1'b1),
    .core0_valid (1'b0), .core0_ready (core_ready[1:0]),   .core0_slot (1'b0), .core0_keep (2'b00), .core0_last (1'b0), .core0_data (64'd0),
    .core1_valid (1'b0), .core1_ready (core_ready[3:2]),   .core1_slot (1'b0), .core1_keep (2'b00), .core1_last (1'b0), .core1_data (64'd0),
    .core2_valid (1'b0), .core2_ready (core_ready[5:4]),   .core2_slot (1'b0), .core2_keep (2'b00), .core2_last (1'b0), .core2_data (64'd0),
    .core3_valid (1'b0), .core3_ready (core_ready[7:6]),   .core3_slot (1'b0), .core3_keep (2'b00), .core3_last (1'b0), .core3_data (64'd0),
    .core4_valid (1'b0), .core4_ready (core_ready[9:8]),   .core4_slot (1'b0), .core4_keep (2'b00), .core4_last (1'b0), .core4_data (64'd0),
    .core5_valid (1'b0), .core5_ready (core_ready[11:10]), .core5_slot (1'b0), .core5_keep (2'b00), .core5_last (1'b0), .core5_data (64'd0),
    .core6_valid (1'b0), .core6_ready (core_ready[13:12]), .core6_slot (1'b0), .core6_keep (2'b00), .core6_last (1'b0), .core6_data (64'd0),
    .core7_valid (1'b0), .core7_ready (core_ready[15:14]), .core7_slot (1'b0), .core7_keep (2'b00), .core7_last (1'b0), .core7_data (64'd0),
    .dst_valid   (1'b0),
    .dst_ready   (dst_ready),
    .dst_data    (16'd0),
    .rp_valid    (rp_valid),
    .rp_ready    (1'b0),
    .rp_slot     (rp_slot),
    .rp_last     (rp_last),
    .rp_keep     (rp_keep),
    .rp_first    (rp_first),
    .rp_id       (rp_id),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PRBS31 per chain, each from its own seed
  logic [30:0]       prbs [CHAINS];
  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  int                cycles;

  function automatic logic [30:0] prbs_next(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // The output of a chain of L flops in cycle t is its input of cycle t-L,
  // inverted once per inverting stage. The latency search needs a window of
  // MIN_WINDOW cycles after it, so a false match of the PRBS is ruled out.
  function automatic void measure(int chain);
    for (int latency = 0; latency + MIN_WINDOW <= cycles; latency++) begin
      logic inverted;
      bit   match;
      inverted = received[latency][chain] ^ sent[0][chain];
      match    = 1'b1;
      for (int t = latency; t < cycles && match; t++)
        match = (received[t][chain] ^ sent[t - latency][chain]) == inverted;
      if (match) begin
        $display("SCAN chain %0d latency %0d inverted %0d window %0d", chain, latency, inverted, cycles - latency);
        return;
      end
    end
    $display("SCAN chain %0d no match", chain);
  endfunction

  always #5 scan_clk = ~scan_clk;

  // Input set after the falling edge, output sampled there too
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES || cycles < MIN_WINDOW) begin
      $display("SCAN FAIL +cycles=N missing or out of range");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      prbs[chain] = 31'h2545_f491 ^ (31'(chain + 1) * 31'h0131_a5c3);

    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      received[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = prbs[chain][30];
        prbs[chain]    = prbs_next(prbs[chain]);
      end
      sent[t] = scan_in;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      measure(chain);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
