// Read port arbiter
//
// Each cycle the insert in P0 and the drain at the head of the drain queue may both go into P1. They
// compete when both need the SRAM read port, or when the drain may take the location that the insert
// merges into. The insert wins unless the drain has been refused for DRAIN_WAIT cycles, and then the
// drain goes and the insert waits. Drains also wait for a drain credit.
module hailstone_bank_arbiter #(
  parameter int DRAIN_WAIT = 4
) (
  input  logic clock,
  input  logic reset,

  // insert in P0
  input  logic insert_valid,
  input  logic insert_read,

  // drain queue head
  input  logic drain_valid,
  input  logic drain_eligible,
  input  logic drain_read,
  input  logic drain_conflict,

  // drain credits
  input  logic credit_return,

  output logic insert_go,
  output logic drain_go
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

  logic [2:0] credits;
  logic [2:0] wait_count;
  logic       drain_request;
  logic       drain_first;
  logic       compete;

  assign drain_request = drain_valid && drain_eligible && credits != 3'd0;
  assign drain_first = wait_count == 3'(DRAIN_WAIT);
  assign compete = insert_valid && drain_request && ((insert_read && drain_read) || drain_conflict);

  assign insert_go = insert_valid && !(compete && drain_first);
  assign drain_go = drain_request && (!compete || drain_first);

  // refused cycles of the waiting drain
  always_ff @(posedge clock) begin
    if (reset) begin
      wait_count <= '0;
    end else if (drain_go) begin
      wait_count <= '0;
    end else if (drain_request && !drain_first) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // drain credits, one per entry of the drain buffer at the top
  always_ff @(posedge clock) begin
    if (reset) begin
      credits <= 3'd6;
    end else begin
      if (drain_go && !credit_return) begin
        credits <= credits - 3'd1;
      end else if (credit_return && !drain_go) begin
        credits <= credits + 3'd1;
      end
    end
  end

  one_reader : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    !(insert_go && insert_read && drain_go && drain_read));
  no_conflict_pair : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    !(insert_go && drain_go && drain_conflict));

  // An eligible drain with a credit goes after at most DRAIN_WAIT refused cycles, whatever refused it.
  // The count feeds only the assertion, and synthesis drops it.
  logic [7:0] held_cycles;

  always_ff @(posedge clock) begin
    if (reset || drain_go || !(drain_valid && drain_eligible && credits != 3'd0)) begin
      held_cycles <= '0;
    end else if (held_cycles != '1) begin
      held_cycles <= held_cycles + 8'd1;
    end
  end

  bounded_wait : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    held_cycles <= 8'(DRAIN_WAIT));
  credit_range : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    credits <= 3'd6);

endmodule
