// ============================================================================
// psrt_slot_arbiter.sv : slot choice and registered window selects
// ============================================================================

module psrt_slot_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  can_emit,
  input  logic [7:0]  token_owner_0,
  input  logic [7:0]  token_owner_1,
  input  logic [7:0]  follow_owner_0,
  input  logic [7:0]  follow_owner_1,

  output logic        pop_slot,
  output logic        slot,
  output logic [7:0]  select_a,
  output logic [7:0]  select_b,
  output logic [15:0] select_a_slot,
  output logic [15:0] select_b_slot
);

  logic [7:0] select_a_d;
  logic [7:0] select_b_d;

  // Alternate while both slots can emit, otherwise give way
  always_comb begin
    if (&can_emit) begin
      pop_slot = ~slot;
    end else if (can_emit[0]) begin
      pop_slot = 1'b0;
    end else if (can_emit[1]) begin
      pop_slot = 1'b1;
    end else begin
      pop_slot = slot;
    end
  end

  assign select_a_d = pop_slot ? token_owner_1 : token_owner_0;
  assign select_b_d = pop_slot ? follow_owner_1 : follow_owner_0;

  // Selects for the splice of the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot          <= 1'b0;
      select_a      <= 8'd0;
      select_b      <= 8'd0;
      select_a_slot <= 16'd0;
      select_b_slot <= 16'd0;
    end else begin
      slot     <= pop_slot;
      select_a <= select_a_d;
      select_b <= select_b_d;
      for (int core = 0; core < 8; core++) begin
        select_a_slot[2*core]     <= select_a_d[core] & ~pop_slot;
        select_a_slot[2*core + 1] <= select_a_d[core] & pop_slot;
        select_b_slot[2*core]     <= select_b_d[core] & ~pop_slot;
        select_b_slot[2*core + 1] <= select_b_d[core] & pop_slot;
      end
    end
  end

endmodule
