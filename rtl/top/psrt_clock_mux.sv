// ============================================================================
// psrt_clock_mux.sv : functional or scan clock select
// ============================================================================

module psrt_clock_mux (
  input  logic gpu_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  assign clk = scan_mode ? scan_clk : gpu_clk;

endmodule
