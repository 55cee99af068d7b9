// ============================================================================
// psrt_owner_table.sv : batch owner table, four banks
// ============================================================================

module psrt_owner_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [9:0]  write_tag,
  input  logic [2:0]  write_owner,

  input  logic [19:0] read_tag,
  output logic [7:0]  read_hit,
  output logic [23:0] read_owner
);

  logic [63:0] entry_valid [4];
  logic [1:0]  entry_upper [4][64];
  logic [2:0]  entry_owner [4][64];

  // Write port, bank by tag[1:0]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        entry_valid[bank] <= 64'd0;
      end
    end else if (write_valid) begin
      entry_valid[write_tag[1:0]][write_tag[7:2]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_upper[write_tag[1:0]][write_tag[7:2]] <= write_tag[9:8];
      entry_owner[write_tag[1:0]][write_tag[7:2]] <= write_owner;
    end
  end

  // Read ports, four consecutive tags from each
  for (genvar port = 0; port < 2; port++) begin : gen_port
    logic [9:0] base;
    logic [9:0] bank_tag   [4];
    logic [3:0] bank_hit;
    logic [2:0] bank_owner [4];

    assign base = read_tag[10*port +: 10];

    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
      logic [1:0] offset;

      assign offset          = 2'(bank) - base[1:0];
      assign bank_tag[bank]  = base + {8'd0, offset};
      assign bank_hit[bank]  = entry_valid[bank][bank_tag[bank][7:2]]
                             & (entry_upper[bank][bank_tag[bank][7:2]] == bank_tag[bank][9:8]);
      assign bank_owner[bank] = entry_owner[bank][bank_tag[bank][7:2]];
    end

    // Rotate from bank order to tag order
    for (genvar step = 0; step < 4; step++) begin : gen_step
      logic [1:0] bank_of_step;

      assign bank_of_step                     = base[1:0] + 2'(step);
      assign read_hit[4*port + step]          = bank_hit[bank_of_step];
      assign read_owner[12*port + 3*step +: 3] = bank_owner[bank_of_step];
    end
  end

endmodule
