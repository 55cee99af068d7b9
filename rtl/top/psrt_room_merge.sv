// ============================================================================
// psrt_room_merge.sv : room left to the following batch
// ============================================================================

module psrt_room_merge (
  input  logic [31:0] give_room,
  input  logic        follow_alone,
  output logic [3:0]  follow_room
);

  // Only the token owner's slice drives its room, so an OR picks it
  always_comb begin
    follow_room = {follow_alone, 3'b000};
    for (int part = 0; part < 8; part++) begin
      follow_room = follow_room | give_room[4*part +: 4];
    end
  end

endmodule
