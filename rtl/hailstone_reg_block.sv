// Register block (core_clk)
//
// The synchronized request level is served once: a write updates a register or clears a counter,
// a read captures the register into the read data flops, and the acknowledge level rises. The
// acknowledge and read data are reset by the register reset, not the core reset, so a core reset
// never withdraws an answer that the front end may already be reading. No request is served
// while either reset is asserted.
module hailstone_reg_block (
  input  logic            clock,
  input  logic            reset,
  input  logic            handshake_reset,

  // from and to the front end
  input  logic            request,
  input  logic            request_write,
  input  logic [7:0]      request_address,
  input  logic [7:0]      request_data,
  output logic            acknowledge,
  output logic [31:0]     read_data,

  // events
  input  logic            accepted,
  input  logic            taken,
  input  logic [3:0]      allocated,
  input  logic [3:0]      merged,
  input  logic [3:0]      victim,
  input  logic [3:0]      overflow,
  input  logic [3:0][7:0] live,

  // configuration
  output logic            enable_next,
  output logic            flush,
  output logic [7:0]      hold
);

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] HOLD = 8'h01;
  localparam logic [7:0] LIVE = 8'h02;
  localparam logic [7:0] BEATS = 8'h03;
  localparam logic [7:0] REQUESTS = 8'h04;
  localparam logic [7:0] ALLOCATIONS = 8'h05;
  localparam logic [7:0] MERGES = 8'h06;
  localparam logic [7:0] VICTIMS = 8'h07;
  localparam logic [7:0] OVERFLOWS = 8'h08;

  logic        request_synced;
  logic        serve;
  logic        write;
  logic        enable;

  hailstone_sync u_request_sync (
    .clock  (clock),
    .data   (request),
    .synced (request_synced)
  );

  assign serve = request_synced & ~acknowledge & ~reset & ~handshake_reset;
  assign write = serve & request_write;

  // control registers
  assign enable_next = (write && request_address == CONTROL) ? request_data[0] : enable;

  always_ff @(posedge clock) begin
    if (reset) begin
      enable <= 1'b1;
      flush <= 1'b0;
      hold <= 8'h40;
    end else begin
      enable <= enable_next;
      if (write && request_address == CONTROL) begin
        flush <= request_data[1];
      end
      if (write && request_address == HOLD) begin
        hold <= request_data[7:0];
      end
    end
  end

  // live lines
  logic [9:0] live_total;

  always_ff @(posedge clock) begin
    if (reset) begin
      live_total <= 10'd0;
    end else begin
      live_total <= 10'(live[0]) + 10'(live[1]) + 10'(live[2]) + 10'(live[3]);
    end
  end

  // event counters
  logic [31:0] beats;
  logic [31:0] requests;
  logic [31:0] allocations;
  logic [31:0] merges;
  logic [31:0] victims;
  logic [31:0] overflows;

  hailstone_event_counter u_beats (
    .clock  (clock),
    .reset  (reset),
    .clear  (write && request_address == BEATS),
    .events ({3'b000, accepted}),
    .count  (beats)
  );

  hailstone_event_counter u_requests (
    .clock  (clock),
    .reset  (reset),
    .clear  (write && request_address == REQUESTS),
    .events ({3'b000, taken}),
    .count  (requests)
  );

  hailstone_event_counter u_allocations (
    .clock  (clock),
    .reset  (reset),
    .clear  (write && request_address == ALLOCATIONS),
    .events (allocated),
    .count  (allocations)
  );

  hailstone_event_counter u_merges (
    .clock  (clock),
    .reset  (reset),
    .clear  (write && request_address == MERGES),
    .events (merged),
    .count  (merges)
  );

  hailstone_event_counter u_victims (
    .clock  (clock),
    .reset  (reset),
    .clear  (write && request_address == VICTIMS),
    .events (victim),
    .count  (victims)
  );

  hailstone_event_counter u_overflows (
    .clock  (clock),
    .reset  (reset),
    .clear  (write && request_address == OVERFLOWS),
    .events (overflow),
    .count  (overflows)
  );

  // read mux
  logic [31:0] selected;

  always_comb begin
    case (request_address)
      CONTROL: selected = {30'd0, flush, enable};
      HOLD: selected = {24'd0, hold};
      LIVE: selected = {22'd0, live_total};
      BEATS: selected = beats;
      REQUESTS: selected = requests;
      ALLOCATIONS: selected = allocations;
      MERGES: selected = merges;
      VICTIMS: selected = victims;
      OVERFLOWS: selected = overflows;
      default: selected = 32'd0;
    endcase
  end

  // Both resets load flops that they do not reset, so each must change only on a rising edge. Each is
  // sampled at the falling edge and must still hold that value at the next rising edge. The flops feed
  // only the assertion, and synthesis drops them.
  logic       fall_seen = 1'b0;
  logic [1:0] resets_at_fall;

  always_ff @(negedge clock) begin
    fall_seen <= 1'b1;
    resets_at_fall <= {reset, handshake_reset};
  end

  resets_on_rising_edge : assert property (@(posedge clock) disable iff (fall_seen !== 1'b1 || ^resets_at_fall === 1'bx)
    {reset, handshake_reset} === resets_at_fall);

  // handshake
  always_ff @(posedge clock) begin
    if (handshake_reset) begin
      acknowledge <= 1'b0;
      read_data <= 32'd0;
    end else if (serve) begin
      acknowledge <= 1'b1;
      read_data <= selected;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
