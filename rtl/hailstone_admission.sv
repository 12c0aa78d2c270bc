// Insert credits and the in_ready rule
//
// Each bank's credit count starts at the input queue depth, loses the lines steered to the bank
// and gains every ins_credit pulse. in_ready for the next cycle needs ENABLE, every bank out of
// reset, no beat in T1 with more than one pass left after the coming edge and no multi-pass beat
// at the head, and in every bank room for the lines of T1 and the head plus two eight-line beats
// (one that may arrive on this edge and one that the registered in_ready may still let in).
// The room test is split so that the head's line counts, which come late, meet precomputed
// thresholds. Intake also stops while the oldest live line is WINDOW stamp steps old, which keeps
// every live line within half the stamp range during long L1 stalls.
module hailstone_admission #(
  parameter int unsigned QUEUE_DEPTH = 32,
  parameter int unsigned WINDOW = 1024
) (
  input  logic            clock,
  input  logic            reset,

  // beats not yet steered
  input  logic            t1_two_more,
  input  logic [3:0][3:0] t1_left,
  input  logic            head_multiple,
  input  logic [3:0][8:1] head_at_least,

  // banks
  input  logic [3:0]      ins_credit,
  input  logic [3:0]      bank_reset,
  input  logic            enable,

  // stamp window
  input  logic [11:0]     stamp,
  input  logic            oldest_valid,
  input  logic [11:0]     oldest_stamp,

  output logic            in_ready,
  output logic [3:0][5:0] credits,
  output logic [3:0][1:0] steered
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

  logic [3:0][3:0] unsteered;
  logic [3:0][6:0] available;
  logic [6:0]      reserve;
  logic [3:0][8:0] room;
  logic [3:0]      fits;
  logic            ready_next;

  // lines steered on the coming edge; t1_left is zero whenever T1 is empty
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      unsteered[b] = t1_left[b];
      steered[b] = (unsteered[b] > 4'd2) ? 2'd2 : unsteered[b][1:0];
    end
  end

  // credit counters
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int b = 0; b < 4; b++) begin
        credits[b] <= 6'(QUEUE_DEPTH);
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        credits[b] <= credits[b] - 6'(steered[b]) + 6'(ins_credit[b]);
      end
    end
  end

  // room per bank, before the head is counted
  assign reserve = in_ready ? 7'd16 : 7'd8;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      available[b] = 7'(credits[b]) - 7'(unsteered[b]);
      for (int k = 0; k <= 8; k++) begin
        room[b][k] = available[b] >= reserve + 7'(k);
      end
    end
  end

  // the head's lines against the room
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fits[b] = room[b][0];
      for (int k = 1; k <= 8; k++) begin
        fits[b] = fits[b] & (~head_at_least[b][k] | room[b][k]);
      end
    end
  end

  // age of the oldest live line
  logic [11:0] oldest_age;
  logic        window_full;

  assign oldest_age = stamp - oldest_stamp;
  assign window_full = oldest_valid & (oldest_age >= 12'(WINDOW));

  assign ready_next = enable & ~|bank_reset & ~head_multiple & ~t1_two_more & &fits & ~window_full;

  always_ff @(posedge clock) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // credits stay within the queue depth
  for (genvar b = 0; b < 4; b++) begin : bounds
    assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen) credits[b] <= 6'(QUEUE_DEPTH));
  end

endmodule
