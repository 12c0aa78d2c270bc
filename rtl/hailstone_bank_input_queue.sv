// Bank input queue
//
// Thirty-two insert entries, written up to two per cycle from the boundary registers and read one per
// cycle into P0. Even and odd entries take their data from two shared multiplexers, because the two
// slots of a cycle always land in entries of different parity, and every entry has its own clock gate.
// An entry leaves only when P1 commits it, so an overflow rewinds the issue pointer to the oldest entry.
module hailstone_bank_input_queue #(
  parameter int WIDTH = 87,
  parameter int STAMP_LSB = 75
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  // writes, slot 0 first
  input  logic [1:0]       write_valid,
  input  logic [WIDTH-1:0] write_data0,
  input  logic [WIDTH-1:0] write_data1,

  // issue into P0
  output logic             issue_available,
  output logic [WIDTH-1:0] issue_data,
  input  logic             issue,

  // P1 outcome
  input  logic             commit,
  input  logic             rewind,

  // oldest entry
  output logic             oldest_valid,
  output logic [11:0]      oldest_stamp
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

  localparam int DEPTH = 32;

  logic [5:0] write_pointer;
  logic [5:0] issue_pointer;
  logic [5:0] commit_pointer;
  logic [4:0] next_pointer;
  logic [5:0] count;

  logic [WIDTH-1:0] even_data;
  logic [WIDTH-1:0] odd_data;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  assign next_pointer = write_pointer[4:0] + 5'd1;
  assign count = write_pointer - commit_pointer;

  // pointers
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      commit_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(write_valid[0]) + 6'(write_valid[1]);
      commit_pointer <= commit_pointer + 6'(commit);
      if (rewind) begin
        issue_pointer <= commit_pointer;
      end else begin
        issue_pointer <= issue_pointer + 6'(issue);
      end
    end
  end

  // slot to parity
  assign even_data = write_pointer[0] ? write_data1 : write_data0;
  assign odd_data = write_pointer[0] ? write_data0 : write_data1;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             gated_clock;
    logic [WIDTH-1:0] data;

    assign entry_write = (write_valid[0] && write_pointer[4:0] == 5'(entry))
                       || (write_valid[1] && next_pointer == 5'(entry));

    hailstone_clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_write),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data <= (entry % 2 == 0) ? even_data : odd_data;
    end

    assign entries[entry] = data;
  end

  // reads
  assign issue_available = issue_pointer != write_pointer;
  assign issue_data = entries[issue_pointer[4:0]];
  assign oldest_valid = count != 6'd0;
  assign oldest_stamp = entries[commit_pointer[4:0]][STAMP_LSB +: 12];

  // never written when full
  not_full : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    7'(count) + 7'(write_valid[0]) + 7'(write_valid[1]) <= 7'(DEPTH));
  slot_order : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    write_valid[1] |-> write_valid[0]);
  issue_only_available : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    issue |-> issue_available);
  commit_only_issued : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    commit |-> commit_pointer != issue_pointer);

endmodule
