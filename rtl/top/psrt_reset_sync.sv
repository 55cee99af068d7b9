// ============================================================================
// psrt_reset_sync.sv : two-flop reset synchronizer
// ============================================================================

module psrt_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage_n;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_n    <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage_n    <= 1'b1;
      rst_sync_n <= stage_n;
    end
  end

endmodule
