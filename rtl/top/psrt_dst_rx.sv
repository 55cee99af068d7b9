// ============================================================================
// psrt_dst_rx.sv : distributor link receiver and packet decode
// ============================================================================

module psrt_dst_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dst_valid,
  output logic        dst_ready,
  input  logic [15:0] dst_data,

  output logic [9:0]  oldest,

  output logic        batch_write,
  output logic [9:0]  batch_tag,
  output logic [2:0]  batch_owner,

  output logic        retire_apply,
  output logic [9:0]  retire_tag,

  output logic [1:0]  enable_write,
  output logic [7:0]  enable_mask,
  output logic [4:0]  enable_bin
);

  localparam logic [1:0] TYPE_BATCH  = 2'b00;
  localparam logic [1:0] TYPE_RETIRE = 2'b01;
  localparam logic [1:0] TYPE_ENABLE = 2'b10;

  logic        packet_valid;
  logic [15:0] packet;
  logic [9:0]  relative;
  logic        in_window;
  logic        retire_packet;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      dst_ready    <= 1'b0;
    end else begin
      packet_valid <= dst_valid & dst_ready;
      dst_ready    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    packet <= dst_data;
  end

  // Decode
  assign relative  = packet[9:0] - oldest;
  assign in_window = (relative < 10'd256);

  assign batch_write = packet_valid & (packet[15:14] == TYPE_BATCH) & in_window;
  assign batch_tag   = packet[9:0];
  assign batch_owner = packet[12:10];

  assign retire_packet = packet_valid & (packet[15:14] == TYPE_RETIRE);
  assign retire_apply  = retire_packet & in_window;
  assign retire_tag    = packet[9:0];

  assign enable_write[0] = packet_valid & (packet[15:14] == TYPE_ENABLE) & ~packet[8];
  assign enable_write[1] = packet_valid & (packet[15:14] == TYPE_ENABLE) & packet[8];
  assign enable_mask     = packet[7:0];
  assign enable_bin      = packet[13:9];

  // Oldest tag in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 10'd0;
    end else if (retire_apply) begin
      oldest <= retire_tag;
    end
  end

endmodule
