// ============================================================================
// psrt_replay_out.sv : splice register and replay link skid buffer
// ============================================================================

module psrt_replay_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic        beat_slot,
  input  logic        beat_last,
  input  logic [3:0]  beat_keep,
  input  logic [3:0]  beat_first,
  input  logic [87:0] beat_id,
  output logic        beat_space,

  output logic        rp_valid,
  input  logic        rp_ready,
  output logic        rp_slot,
  output logic        rp_last,
  output logic [3:0]  rp_keep,
  output logic [3:0]  rp_first,
  output logic [87:0] rp_id
);

  localparam int WIDTH = 98;

  logic             splice_valid;
  logic [WIDTH-1:0] splice_beat;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_beat;
  logic             splice_move;
  logic             output_free;

  // Splice register at the spine centre
  assign splice_move = splice_valid & ~skid_valid;
  assign beat_space  = ~splice_valid | ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      splice_valid <= 1'b0;
    end else if (beat_space) begin
      splice_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_space) begin
      splice_beat <= {beat_slot, beat_last, beat_keep, beat_first, beat_id};
    end
  end

  // Skid buffer with its output register at the pins
  assign output_free = ~rp_valid | rp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      rp_valid   <= skid_valid | splice_move;
      skid_valid <= 1'b0;
    end else if (splice_move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      {rp_slot, rp_last, rp_keep, rp_first, rp_id} <= skid_valid ? skid_beat : splice_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && splice_move) begin
      skid_beat <= splice_beat;
    end
  end

endmodule
