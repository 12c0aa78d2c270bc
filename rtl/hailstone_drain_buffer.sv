// Drain buffer of one bank
//
// Lines drained by the bank are written in arrival order into six entries, which the bank fills
// only against its drain credits. The bank's oldest-line report passes through one register, as
// the lines do through the entries, so the L1 stage sees both at the same point in time.
module hailstone_drain_buffer (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  // from the bank
  input  logic        drain_valid,
  input  logic [94:0] drain_entry,
  input  logic        oldest_valid,
  input  logic [11:0] oldest_stamp,

  // to the L1 stage
  input  logic        pop,
  output logic        head_valid,
  output logic [94:0] head_entry,
  output logic        report_valid,
  output logic [11:0] report_stamp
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

  localparam int unsigned ENTRIES = 6;

  logic [ENTRIES-1:0] write_pointer;
  logic [ENTRIES-1:0] read_pointer;
  logic [ENTRIES-1:0] occupied;
  logic [94:0]        stored [ENTRIES];

  // Each entry has its own occupied bit, so a pop only clears one bit and turns the read
  // pointer, which keeps the late l1_ready off any count.
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      occupied <= '0;
    end else begin
      if (drain_valid) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      occupied <= (occupied & ~({ENTRIES{pop}} & read_pointer)) | ({ENTRIES{drain_valid}} & write_pointer);
    end
  end

  assign head_valid = |(occupied & read_pointer);

  // entries
  for (genvar k = 0; k < ENTRIES; k++) begin : entries
    logic        entry_clock;
    logic [94:0] value;

    hailstone_clock_gate u_gate (
      .clock       (clock),
      .enable      (drain_valid & write_pointer[k]),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= drain_entry;
    end

    assign stored[k] = value;
  end

  // head
  always_comb begin
    head_entry = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      head_entry = head_entry | ({95{read_pointer[k]}} & stored[k]);
    end
  end

  // oldest-line report
  always_ff @(posedge clock) begin
    if (reset) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= oldest_valid;
    end
  end

  always_ff @(posedge clock) begin
    report_stamp <= oldest_stamp;
  end

  // the bank's drain credits keep the buffer from overflowing
  assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen) !(drain_valid && (occupied & write_pointer) != '0));
  assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen) !(pop && !head_valid));

endmodule
