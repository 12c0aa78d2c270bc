// Reset synchronizer, synchronous assertion and release
module hailstone_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  // Both edges of the reset pass through the two stages, so the reset seen by the domain changes only on a
  // rising edge of its clock and never races a flop's load.
  logic first_stage;
  logic synced;

  always_ff @(posedge clock) begin
    first_stage <= !reset_n;
    synced <= first_stage;
  end

  assign reset = synced;

endmodule
