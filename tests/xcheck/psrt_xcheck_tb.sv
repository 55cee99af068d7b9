// ============================================================================
// psrt_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module psrt_xcheck_tb;

  logic         gpu_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   core_valid = '0;
  logic [7:0]   core_slot = '0;
  logic [15:0]  core_keep = '0;
  logic [7:0]   core_last = '0;
  logic [63:0]  core_data = '0;
  logic [15:0]  core_ready;
  logic         dst_valid = 1'b0;
  logic [15:0]  dst_data = '0;
  logic         dst_ready;
  logic         rp_valid;
  logic         rp_ready = 1'b1;
  logic         rp_slot;
  logic         rp_last;
  logic [3:0]   rp_keep;
  logic [3:0]   rp_first;
  logic [87:0]  rp_id;
  logic [17:0]  scan_out;

  integer       errors = 0;
  integer       cycle;
  integer       check_from;

  always #0.625 gpu_clk = ~gpu_clk;

  psrt_top dut (
    .gpu_clk     (gpu_clk),
    .scan_clk    (1'b0),
    .rst_n       (rst_n),
    .core0_valid (core_valid[0]), .core0_ready (core_ready[1:0]),   .core0_slot (core_slot[0]), .core0_keep (core_keep[1:0]),   .core0_last (core_last[0]), .core0_data (core_data),
    .core1_valid (core_valid[1]), .core1_ready (core_ready[3:2]),   .core1_slot (core_slot[1]), .core1_keep (core_keep[3:2]),   .core1_last (core_last[1]), .core1_data (core_data),
    .core2_valid (core_valid[2]), .core2_ready (core_ready[5:4]),   .core2_slot (core_slot[2]), .core2_keep (core_keep[5:4]),   .core2_last (core_last[2]), .core2_data (core_data),
    .core3_valid (core_valid[3]), .core3_ready (core_ready[7:6]),   .core3_slot (core_slot[3]), .core3_keep (core_keep[7:6]),   .core3_last (core_last[3]), .core3_data (core_data),
    .core4_valid (core_valid[4]), .core4_ready (core_ready[9:8]),   .core4_slot (core_slot[4]), .core4_keep (core_keep[9:8]),   .core4_last (core_last[4]), .core4_data (core_data),
    .core5_valid (core_valid[5]), .core5_ready (core_ready[11:10]), .core5_slot (core_slot[5]), .core5_keep (core_keep[11:10]), .core5_last (core_last[5]), .core5_data (core_data),
    .core6_valid (core_valid[6]), .core6_ready (core_ready[13:12]), .core6_slot (core_slot[6]), .core6_keep (core_keep[13:12]), .core6_last (core_last[6]), .core6_data (core_data),
    .core7_valid (core_valid[7]), .core7_ready (core_ready[15:14]), .core7_slot (core_slot[7]), .core7_keep (core_keep[15:14]), .core7_last (core_last[7]), .core7_data (core_data),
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
    .scan_mode   (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out)
  );

  // Control outputs sampled after every edge
  always @(negedge gpu_clk) begin
    if (cycle >= check_from && ^{core_ready, dst_ready, rp_valid, rp_slot, rp_last, rp_keep, rp_first} === 1'bx) begin
      errors = errors + 1;
      $display("XCHECK unknown control output in cycle %0d: ready %b dst_ready %b rp_valid %b rp_last %b rp_keep %b",
               cycle, core_ready, dst_ready, rp_valid, rp_last, rp_keep);
    end
  end

  // Reset of the minimum length, then one bin from every core
  initial begin
    check_from = 20;
    if ($test$plusargs("before_reset"))
      check_from = 0;
    for (cycle = 0; cycle < 16; cycle = cycle + 1)
      @(posedge gpu_clk);
    #0.1 rst_n = 1'b1;

    for (cycle = 16; cycle < 30; cycle = cycle + 1)
      @(posedge gpu_clk);
    #0.1 dst_valid = 1'b1;
    dst_data = 16'h0000;
    @(posedge gpu_clk);
    #0.1 dst_valid = 1'b0;
    core_valid = 8'hff;
    core_keep = 16'h5555;
    core_last = 8'hff;
    core_data = {32'd0, 10'd0, 22'd17};
    @(posedge gpu_clk);
    #0.1 core_valid = 8'h00;
    core_last = 8'h00;

    for (cycle = 32; cycle < 80; cycle = cycle + 1)
      @(posedge gpu_clk);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown samples", errors);
    $finish;
  end

endmodule
