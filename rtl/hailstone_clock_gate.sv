// Clock gate wrapper
module hailstone_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,
  input  logic scan_enable,
  output logic gated_clock
);

  // Reset opens the gate so that held stages see the reset edge.
  logic open;
  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clock),
    .ENA  (open),
    .SE   (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
