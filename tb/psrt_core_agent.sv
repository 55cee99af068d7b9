// ============================================================================
// psrt_core_agent.sv : core link driver and grant monitor
// ============================================================================
module psrt_core_agent #(
  parameter int CORE = 0
) (
  input  logic        gpu_clk,
  input  logic        rst_n,
  input  logic [1:0]  ready,
  output logic        valid,
  output logic        slot,
  output logic [1:0]  keep,
  output logic        last,
  output logic [63:0] data
);
  import psrt_ref_pkg::*;
  import psrt_stim_pkg::*;

  logic [1:0] granted;
  int         sent [2];

  initial begin
    valid = 1'b0;
    slot = 1'b0;
    keep = 2'b00;
    last = 1'b0;
    data = 64'd0;
    granted = 2'b00;
    sent = '{-1000, -1000};
  end

  always @(negedge gpu_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      slot <= 1'b0;
      keep <= 2'b00;
      last <= 1'b0;
      data <= 64'd0;
      granted = 2'b00;
      if (model.reset_settled() && ready != 2'b00)
        model.fail($sformatf("core %0d: ready %02b during reset", CORE, ready));
    end else begin
      automatic int choice = -1;
      automatic bit urgent = 0;
      automatic beat_t beat;

      // Beat decided from the grant of the previous cycle
      for (int s = 0; s < 2; s++)
        if (granted[s] && model.beats[CORE][s].size() != 0 && model.gate_open(model.beats[CORE][s][0].gate)
            && model.cycle - sent[s] > model.beats[CORE][s][0].gap) begin
          if (model.beats[CORE][s][0].urgent && !urgent) begin
            urgent = 1;
            choice = s;
          end else if (!urgent && (choice < 0 || stim.chance(50))) begin
            choice = s;
          end
        end
      if (choice >= 0 && !urgent && stim.chance(stim.p_core_idle))
        choice = -1;

      if (choice >= 0) begin
        beat = model.beats[CORE][choice].pop_front();
        valid <= 1'b1;
        slot <= 1'(choice);
        keep <= beat.keep;
        last <= beat.last;
        data <= beat.data;
        model.core_beat(CORE, choice, beat);
        sent[choice] = model.cycle;
      end else begin
        valid <= 1'b0;
        slot <= 1'(stim.range(0, 1));
        keep <= 2'(stim.range(0, 3));
        last <= 1'(stim.range(0, 1));
        data <= {stim.next(), stim.next()};
      end

      // Grants low until the internal reset ends, then both high on empty queues
      if (model.epoch_cycle() < RELEASE_LOW && ready != 2'b00)
        model.fail($sformatf("core %0d: ready %02b %0d cycles after rst_n rose", CORE, ready, model.epoch_cycle()));
      if (model.epoch_cycle() == READY_RISE && ready != 2'b11)
        model.fail($sformatf("core %0d: ready %02b %0d cycles after rst_n rose", CORE, ready, model.epoch_cycle()));

      // Grant held while the slot has room
      model.release_held();
      if (model.epoch_cycle() >= READY_RISE)
        for (int s = 0; s < 2; s++)
          if (!ready[s]) begin
            model.grant_low_cycles[CORE][s]++;
            if (granted[s])
              model.grant_fall[CORE][s].push_back(model.cycle);
            if (model.held_records[CORE][s] <= GRANT_RECORD_LIMIT && model.held_entries[CORE][s] <= GRANT_ENTRY_LIMIT)
              model.fail($sformatf("core %0d slot %0d: grant low with %0d records and %0d runs or bin ends held",
                                   CORE, s, model.held_records[CORE][s], model.held_entries[CORE][s]));
          end
      granted = ready;
    end
  end

endmodule
