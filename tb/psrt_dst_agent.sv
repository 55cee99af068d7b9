// ============================================================================
// psrt_dst_agent.sv : distributor link driver
// ============================================================================
module psrt_dst_agent (
  input  logic        gpu_clk,
  input  logic        rst_n,
  input  logic        dst_ready,
  output logic        dst_valid,
  output logic [15:0] dst_data
);
  import psrt_ref_pkg::*;
  import psrt_stim_pkg::*;

  packet_t current;
  bit      holding;

  initial begin
    dst_valid = 1'b0;
    dst_data = 16'd0;
    holding = 0;
  end

  always @(negedge gpu_clk) begin
    if (!rst_n) begin
      dst_valid <= 1'b0;
      dst_data <= 16'd0;
      holding = 0;
      if (model.reset_settled() && dst_ready)
        model.fail("dst_ready high during reset");
    end else begin

      // Next packet, CORE_EN first
      if (!holding && !stim.chance(stim.p_dst_idle))
        for (int q = 2; q >= 0; q--)
          if (!holding && model.stream[q].size() != 0 && model.gate_open(model.stream[q][0].gate)) begin
            current = model.stream[q].pop_front();
            holding = 1;
          end

      dst_valid <= holding;
      dst_data <= holding ? current.data : 16'(stim.next());
      if (holding && dst_ready) begin
        model.packet(current);
        holding = 0;
      end

      if (model.epoch_cycle() < RELEASE_LOW && dst_ready)
        model.fail($sformatf("dst_ready high %0d cycles after rst_n rose", model.epoch_cycle()));
      if (model.epoch_cycle() >= READY_RISE && !dst_ready)
        model.fail("dst_ready low outside reset");
    end
  end

endmodule
