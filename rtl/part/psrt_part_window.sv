// ============================================================================
// psrt_part_window.sv : head window of one slot queue
// ============================================================================

module psrt_part_window #(
  parameter int HEAD_WINDOW = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [2:0]       taken,
  input  logic [2:0]       arrive_count,
  input  logic             arrive_odd,
  input  logic             arrive_bank,
  input  logic [63:0]      bank0_data,
  input  logic [63:0]      bank1_data,

  output logic [4:0]       window_end,
  output logic [7:0][21:0] head_id
);

  localparam int RECORDS = 2 * HEAD_WINDOW;

  logic [21:0] record_q [RECORDS];
  logic [4:0]  count_q;
  logic [4:0]  count_next;

  // ==========================================================================
  // Arriving records in queue order
  // ==========================================================================

  // Tags come from the run list, so the window keeps the IDs alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      first_word;
  logic [63:0]      second_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][21:0] arriving;

  assign first_word  = arrive_bank ? bank1_data : bank0_data;
  assign second_word = arrive_bank ? bank0_data : bank1_data;

  always_comb
    if (arrive_odd) begin
      arriving[0] = first_word[53:32];
      arriving[1] = second_word[21:0];
      arriving[2] = second_word[53:32];
      arriving[3] = second_word[53:32];
    end else begin
      arriving[0] = first_word[21:0];
      arriving[1] = first_word[53:32];
      arriving[2] = second_word[21:0];
      arriving[3] = second_word[53:32];
    end

  // ==========================================================================
  // Shift out taken records, append arriving ones
  // ==========================================================================

  // Each record takes its source for every possible taken count first, so the
  // taken count only drives the last select.
  localparam int SPAN = RECORDS + 4;

  logic [SPAN-1:0] filled;
  logic [SPAN-1:0] at_count;
  logic [21:0]     candidate [SPAN];
  logic [21:0]     record_d  [RECORDS];

  always_comb
    for (int p = 0; p < SPAN; p++) begin
      filled[p]    = 5'(p) < count_q;
      at_count[p]  = 5'(p) == count_q;
      candidate[p] = (p < RECORDS) ? record_q[p % RECORDS] : 22'd0;
      if (!filled[p]) begin
        candidate[p] = 22'd0;
        for (int a = 0; a < 4; a++)
          if (p >= a && at_count[(p + SPAN - a) % SPAN])
            candidate[p] = candidate[p] | arriving[a];
      end
    end

  always_comb
    for (int j = 0; j < RECORDS; j++) begin
      record_d[j] = 22'd0;
      for (int s = 0; s <= 4; s++)
        if (taken == 3'(s))
          record_d[j] = candidate[j+s];
    end

  assign window_end        = count_q + {2'd0, arrive_count};
  assign count_next = window_end - {2'd0, taken};

  always_ff @(posedge clk)
    for (int j = 0; j < RECORDS; j++)
      record_q[j] <= record_d[j];

  always_ff @(posedge clk)
    if (!rst_n)
      count_q <= '0;
    else
      count_q <= count_next;

  always_comb
    for (int i = 0; i < 8; i++)
      head_id[i] = record_q[i];

endmodule
