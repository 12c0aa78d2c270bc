// Read port arbiter
//
// Each cycle the insert in P0 and the drain at the head of the drain queue may both go into P1. They
// compete when both need the SRAM read port, or when the drain may take the location that the insert
// merges into. The insert wins, so a way drain normally reads in a cycle whose insert needs no read. A
// drain refused DRAIN_WAIT times goes first, and the insert waits, when a location keeps them apart or
// while the bank owes its drains a read, which a signature alias causes. After DRAIN_LIMIT refused
// cycles the drain goes first in any case. Drains also wait for a drain credit.
module hailstone_bank_arbiter #(
  parameter int DRAIN_WAIT = 4,
  parameter int DRAIN_LIMIT = 511
) (
  input  logic clock,
  input  logic reset,

  // insert in P0
  input  logic insert_valid,
  input  logic insert_read,

  // insert in P1 that read its bucket and hit no way
  input  logic alias_read,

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
  logic [8:0] wait_count;
  logic [2:0] owed;
  logic       alias_seen;
  logic       drain_request;
  logic       drain_first;
  logic       compete;
  logic       read_taken;
  logic       read_spare;

  assign drain_request = drain_valid && drain_eligible && credits != 3'd0;
  assign compete = insert_valid && drain_request && ((insert_read && drain_read) || drain_conflict);
  assign drain_first = (wait_count >= 9'(DRAIN_WAIT) && (drain_conflict || owed != 3'd0))
                    || wait_count == 9'(DRAIN_LIMIT);

  assign insert_go = insert_valid && !(compete && drain_first);
  assign drain_go = drain_request && (!compete || drain_first);

  // refused cycles of the waiting drain
  always_ff @(posedge clock) begin
    if (reset) begin
      wait_count <= '0;
    end else if (drain_go) begin
      wait_count <= '0;
    end else if (drain_request) begin
      wait_count <= wait_count + 9'd1;
    end
  end

  // Reads owed to the drains. An alias spent a read that its insert did not need, and each one lets a
  // refused drain take one read from an insert. A cycle in which no insert and no eligible way drain wants
  // the read port shows that the inserts leave enough free, and clears the count.
  assign read_taken = drain_go && drain_read && insert_valid && insert_read;
  assign read_spare = !(insert_valid && insert_read) && !(drain_valid && drain_eligible && drain_read);

  always_ff @(posedge clock) begin
    if (reset) begin
      alias_seen <= 1'b0;
      owed <= '0;
    end else begin
      alias_seen <= alias_read;
      if (read_spare) begin
        owed <= '0;
      end else if (alias_seen && !read_taken) begin
        if (owed != 3'd7) begin
          owed <= owed + 3'd1;
        end
      end else if (read_taken && !alias_seen && owed != 3'd0) begin
        owed <= owed - 3'd1;
      end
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

  // An eligible drain with a credit goes after at most DRAIN_LIMIT refused cycles, whatever refused it,
  // and takes the read from an insert only after DRAIN_WAIT. The count feeds only the assertions, and
  // synthesis drops it.
  logic [9:0] held_cycles;

  always_ff @(posedge clock) begin
    if (reset || drain_go || !(drain_valid && drain_eligible && credits != 3'd0)) begin
      held_cycles <= '0;
    end else if (held_cycles != '1) begin
      held_cycles <= held_cycles + 10'd1;
    end
  end

  bounded_wait : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    held_cycles <= 10'(DRAIN_LIMIT));
  read_after_wait : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    read_taken |-> held_cycles >= 10'(DRAIN_WAIT));
  credit_range : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    credits <= 3'd6);

endmodule
