// Stamp counter
//
// The counter advances every cycle except while the L1 holds off an offered line, and in such a
// cycle it still advances for a pass that steers a line, so every pass has a stamp of its own.
// l1_ready arrives late, so it only opens the counter's clock gate.
module hailstone_stamp (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        l1_valid,
  input  logic        l1_ready,
  input  logic        steering,
  output logic [11:0] stamp
);

  logic advance;
  logic counter_clock;

  assign advance = ~l1_valid | l1_ready | steering;

  hailstone_clock_gate u_gate (
    .clock       (clock),
    .enable      (advance),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (reset) begin
      stamp <= 12'd0;
    end else begin
      stamp <= stamp + 12'd1;
    end
  end

endmodule
