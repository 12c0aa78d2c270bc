// Intake register (T0)
//
// The offered beat is captured whenever in_ready is high, so the late intake inputs see only the
// clock gate and never a mux. The in_ready rule holds in_ready low while the beat at the head
// cannot leave for T1 on the coming edge, so one entry holds every beat that can wait here.
module hailstone_intake (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  // intake port
  input  logic         in_valid,
  input  logic [7:0]   in_lane_valid,
  input  logic [319:0] in_addr,
  input  logic [5:0]   in_warp,
  input  logic [1:0]   in_beat,
  input  logic [7:0]   in_tag,
  input  logic         in_ready,

  // head beat
  input  logic         head_leaves,
  output logic         head_valid,
  output logic [7:0]   head_lane_valid,
  output logic [319:0] head_addr,
  output logic [5:0]   head_warp,
  output logic [1:0]   head_beat,
  output logic [7:0]   head_tag,
  output logic         accepted
);

  // Assertions wait for the first reset of four cycles or more. From a random start the reset synchronizer
  // and the reset registers behind it can pulse for up to three cycles before the real reset arrives. The
  // start values are for simulation, and synthesis drops the flops, which feed only assertions.
  logic [1:0] reset_cycles = 2'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  logic accept;
  logic data_clock;

  assign accept = in_valid & in_ready;

  // head valid
  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      head_valid <= accept | (head_valid & ~head_leaves);
      accepted <= accept;
    end
  end

  // beat fields
  hailstone_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (in_ready),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    head_lane_valid <= in_lane_valid;
    head_addr <= in_addr;
    head_warp <= in_warp;
    head_beat <= in_beat;
    head_tag <= in_tag;
  end

  // in_ready only while the head is free or leaving, since the fields load on in_ready alone
  assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen) !(in_ready && head_valid && !head_leaves));

endmodule
