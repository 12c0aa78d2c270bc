// Two-flop synchronizer wrapper
module hailstone_sync (
  input  logic clock,
  input  logic data,
  output logic synced
);

  // No reset: after a reset the output follows the reset source within two edges.
  logic first_stage;

  always_ff @(posedge clock) begin
    first_stage <= data;
    synced <= first_stage;
  end

endmodule
