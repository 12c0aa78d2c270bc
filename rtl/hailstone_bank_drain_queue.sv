// Drain queue
//
// Tickets of live lines in allocation order, each with the line's location and stamp. The head ticket
// sits in its own register, so that the arbiter sees it straight from a flop, and the tickets behind it
// wait in a ring of per-entry gated flops. P1 writes a ticket into the ring's tail whenever it may place
// a new line and commits it only when the line is really placed. The tail is always free then, because
// every ticket holds a valid location and P1 offers a location only while one is free.
module hailstone_bank_drain_queue #(
  parameter int DEPTH = 143
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  // push from P1
  input  logic        push_write,
  input  logic        push_commit,
  input  logic [7:0]  push_location,
  input  logic [11:0] push_stamp,

  // head
  output logic        head_valid,
  output logic [7:0]  head_location,
  output logic [11:0] head_stamp,
  output logic        head_eligible,
  input  logic        pop,

  // hold test
  input  logic [11:0] stamp_now,
  input  logic [7:0]  hold,
  input  logic        flush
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

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [DEPTH-1:0][19:0]   tickets;

  logic        ring_empty;
  logic        head_free;
  logic        ring_push;
  logic        ring_pop;
  logic [11:0] age;
  logic [COUNT_WIDTH-1:0]   count_up;
  logic [COUNT_WIDTH-1:0]   count_down;
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] read_next;

  assign ring_empty = count == '0;
  assign head_free = !head_valid || pop;
  assign ring_push = push_commit && !(head_free && ring_empty);
  assign ring_pop = head_free && !ring_empty;

  // pointers, next values ahead of the late push and pop
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign write_next = (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  assign read_next = (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (ring_push) begin
        write_pointer <= write_next;
      end
      if (ring_pop) begin
        read_pointer <= read_next;
      end
      if (ring_push && !ring_pop) begin
        count <= count_up;
      end else if (ring_pop && !ring_push) begin
        count <= count_down;
      end
    end
  end

  // ring entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_write;
    logic        gated_clock;
    logic [19:0] ticket;

    assign entry_write = push_write && write_pointer == POINTER_WIDTH'(entry);

    hailstone_clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_write),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      ticket <= {push_stamp, push_location};
    end

    assign tickets[entry] = ticket;
  end

  // ring read, by decode so that a pointer past the last entry reads zero
  logic [19:0] ring_head;

  always_comb begin
    ring_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        ring_head = tickets[entry];
      end
    end
  end

  // head register, loaded from the ring or straight from P1 when the ring is empty
  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !ring_empty || push_commit;
    end
  end

  always_ff @(posedge clock) begin
    if (head_free) begin
      if (ring_empty) begin
        {head_stamp, head_location} <= {push_stamp, push_location};
      end else begin
        {head_stamp, head_location} <= ring_head;
      end
    end
  end

  // hold test
  assign age = stamp_now - head_stamp;
  assign head_eligible = flush || age >= {4'b0, hold};

  never_pop_empty : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    pop |-> head_valid);
  never_push_full : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    push_commit |-> push_write && 32'(count) < DEPTH);
  tail_free : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    push_write |-> 32'(count) < DEPTH);

endmodule
