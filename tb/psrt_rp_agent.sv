// ============================================================================
// psrt_rp_agent.sv : replay link monitor and ready driver
// ============================================================================
module psrt_rp_agent (
  input  logic        gpu_clk,
  input  logic        rst_n,
  input  logic        rp_valid,
  output logic        rp_ready,
  input  logic        rp_slot,
  input  logic        rp_last,
  input  logic [3:0]  rp_keep,
  input  logic [3:0]  rp_first,
  input  logic [87:0] rp_id
);
  import psrt_ref_pkg::*;
  import psrt_stim_pkg::*;

  bit         waiting;
  logic [97:0] held_beat;

  initial begin
    rp_ready = 1'b0;
    waiting = 0;
    held_beat = '0;
  end

  always @(negedge gpu_clk) begin
    if (!rst_n) begin
      rp_ready <= 1'b0;
      waiting = 0;
      if (model.reset_settled() && rp_valid)
        model.fail("rp_valid high during reset");
    end else begin
      automatic bit ready_now;

      if (model.epoch_cycle() < RELEASE_LOW && rp_valid)
        model.fail($sformatf("rp_valid high %0d cycles after rst_n rose", model.epoch_cycle()));

      // Beat held until taken
      if (waiting && (!rp_valid || held_beat != {rp_slot, rp_last, rp_keep, rp_first, rp_id}))
        model.fail($sformatf("replay beat changed before it was taken: valid %0b slot %0b->%0b last %0b->%0b keep %04b->%04b",
                             rp_valid, held_beat[97], rp_slot, held_beat[96], rp_last, held_beat[95:92], rp_keep));

      ready_now = stim.rp_ready_next();
      rp_ready <= ready_now;
      if (!ready_now)
        model.last_rp_low = model.cycle;
      if (ready_now)
        model.flow_cycle(rp_valid, rp_slot, rp_last, rp_keep);
      model.rate_cycle(ready_now, rp_valid, rp_slot, rp_last, rp_keep);
      if (rp_valid && ready_now)
        model.replay_beat(rp_slot, rp_last, rp_keep, rp_first, rp_id);

      waiting = rp_valid && !ready_now;
      held_beat = {rp_slot, rp_last, rp_keep, rp_first, rp_id};
      model.cumulative_ids.push_back(model.ids_total);
    end
  end

endmodule
