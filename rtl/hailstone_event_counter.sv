// Event counter, 32 bits, wraps; a clear wins over events
//
// The count is split into a low byte, which adds the events, and two 12-bit parts that add the
// low byte's carry through increments prepared in parallel, so no carry crosses 32 bits.
module hailstone_event_counter (
  input  logic        clock,
  input  logic        reset,
  input  logic        clear,
  input  logic [3:0]  events,
  output logic [31:0] count
);

  logic [2:0]  increment;
  logic [8:0]  low_sum;
  logic        middle_carry;
  logic [11:0] middle_next;
  logic [11:0] high_next;

  always_comb begin
    increment = '0;
    for (int k = 0; k < 4; k++) begin
      increment = increment + 3'(events[k]);
    end
  end

  assign low_sum = 9'(count[7:0]) + 9'(increment);
  assign middle_carry = low_sum[8] & (&count[19:8]);
  assign middle_next = low_sum[8] ? count[19:8] + 12'd1 : count[19:8];
  assign high_next = middle_carry ? count[31:20] + 12'd1 : count[31:20];

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      count <= 32'd0;
    end else begin
      count <= {high_next, middle_next, low_sum[7:0]};
    end
  end

endmodule
