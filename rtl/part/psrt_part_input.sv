// ============================================================================
// psrt_part_input.sv : core link capture and per-slot grant
// ============================================================================

module psrt_part_input (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            cl_valid,
  output logic [1:0]      cl_ready,
  input  logic            cl_slot,
  input  logic [1:0]      cl_keep,
  input  logic            cl_last,
  input  logic [63:0]     cl_data,

  input  logic [1:0][9:0] record_count_next,
  input  logic [1:0][31:0] entry_valid_next,

  output logic [1:0]      beat_valid,
  output logic [1:0]      beat_keep,
  output logic            beat_last,
  output logic [63:0]     beat_data
);

  localparam int QUEUE_RECORDS = 512;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic        valid_q;
  logic        slot_q;
  logic [1:0]  keep_q;
  logic        last_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    valid_q <= cl_valid;
    slot_q  <= cl_slot;
    keep_q  <= cl_keep;
    last_q  <= cl_last;
    data_q  <= cl_data;
  end

  // ==========================================================================
  // Grant history
  // ==========================================================================

  logic [1:0] ready_q;
  logic [1:0] granted_q;
  logic [1:0] granted_earlier_q;

  // A captured beat counts only if its slot was granted two cycles before
  assign beat_valid[0] = valid_q && !slot_q && granted_earlier_q[0];
  assign beat_valid[1] = valid_q && slot_q && granted_earlier_q[1];
  assign beat_keep     = keep_q;
  assign beat_last     = last_q;
  assign beat_data     = data_q;

  // ==========================================================================
  // Grant with room for the beats already granted
  // ==========================================================================

  logic [1:0] ready_d;

  for (genvar s = 0; s < 2; s++) begin : g_grant
    logic [1:0] beats;
    logic [9:0] record_room;

    assign beats       = 2'd1 + {1'b0, ready_q[s]} + {1'b0, granted_q[s]};
    assign record_room = 10'(QUEUE_RECORDS) - record_count_next[s];

    // A beat can add two runs and a bin end
    assign ready_d[s]  = (record_room >= {7'd0, beats, 1'b0}) && !entry_valid_next[s][32 - 3 * beats];
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      ready_q           <= '0;
      granted_q         <= '0;
      granted_earlier_q <= '0;
    end else begin
      ready_q           <= ready_d;
      granted_q         <= ready_q;
      granted_earlier_q <= granted_q;
    end

  assign cl_ready = ready_q;

endmodule
