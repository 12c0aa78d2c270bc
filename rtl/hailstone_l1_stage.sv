// L1 request stage
//
// Of the four drain buffer heads, the line with the oldest stamp (ties to the lower bank) is moved
// into the next-line register, but only when no bank reports an older line that it has not yet
// sent. Stamps are compared by the sign of their 12-bit difference. The next line moves into the
// output register when that is empty or taken, so l1_ready only loads the two registers and pops
// the buffer, and the choice itself is made a cycle ahead. The stage also registers the stamp of the
// oldest live line, from the output register, the next-line register, or the heads and reports.
module hailstone_l1_stage (
  input  logic            clock,
  input  logic            reset,
  input  logic            scan_enable,

  // drain buffers
  input  logic [3:0]      head_valid,
  input  logic [3:0][94:0] head_entry,
  input  logic [3:0]      report_valid,
  input  logic [3:0][11:0] report_stamp,
  output logic [3:0]      pop,
  output logic [3:0]      drain_credit,

  // L1 port
  output logic            l1_valid,
  output logic [32:0]     l1_line,
  output logic [3:0]      l1_sector,
  output logic [31:0]     l1_lanes,
  output logic [5:0]      l1_warp,
  output logic [7:0]      l1_tag,
  input  logic            l1_ready,
  output logic            taken,

  // oldest live line, for admission
  output logic            oldest_valid,
  output logic [11:0]     oldest_stamp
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

  // a older than b: their 12-bit difference is negative
  function automatic logic older(input logic [11:0] a, input logic [11:0] b);
    return (a - b) >= 12'd2048;
  endfunction

  logic [3:0][11:0] head_stamp;
  logic [3:0]       choose;
  logic             chosen;
  logic [94:0]      chosen_line;

  // oldest eligible head
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_stamp[b] = head_entry[b][94:83];
    end
    for (int b = 0; b < 4; b++) begin
      choose[b] = head_valid[b];
      for (int j = 0; j < 4; j++) begin
        if (j < b) begin
          choose[b] = choose[b] & ~(head_valid[j] & ~older(head_stamp[b], head_stamp[j]));
          choose[b] = choose[b] & ~(report_valid[j] & ~older(head_stamp[b], report_stamp[j]));
        end else if (j > b) begin
          choose[b] = choose[b] & ~(head_valid[j] & older(head_stamp[j], head_stamp[b]));
          choose[b] = choose[b] & ~(report_valid[j] & older(report_stamp[j], head_stamp[b]));
        end
      end
    end
  end

  always_comb begin
    chosen = |choose;
    chosen_line = '0;
    for (int b = 0; b < 4; b++) begin
      chosen_line = chosen_line | ({95{choose[b]}} & head_entry[b]);
    end
  end

  // next-line and output registers
  logic        next_valid;
  logic [94:0] next_line;
  logic [11:0] output_stamp;
  logic        take;
  logic        next_free;
  logic        next_clock;
  logic        output_clock;

  assign take = ~l1_valid | l1_ready;
  assign next_free = ~next_valid | take;
  assign pop = choose & {4{next_free}};

  always_ff @(posedge clock) begin
    if (reset) begin
      next_valid <= 1'b0;
      l1_valid <= 1'b0;
      drain_credit <= 4'b0000;
      taken <= 1'b0;
    end else begin
      if (next_free) begin
        next_valid <= chosen;
      end
      if (take) begin
        l1_valid <= next_valid;
      end
      drain_credit <= pop;
      taken <= l1_valid & l1_ready;
    end
  end

  hailstone_clock_gate u_next_gate (
    .clock       (clock),
    .enable      (next_free & chosen),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_line <= chosen_line;
  end

  hailstone_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (take & next_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    l1_line <= next_line[32:0];
    l1_sector <= next_line[36:33];
    l1_lanes <= next_line[68:37];
    l1_warp <= next_line[74:69];
    l1_tag <= next_line[82:75];
    output_stamp <= next_line[94:83];
  end

  // oldest of the heads and reports, by a tree of stamp compares
  logic [7:0]       candidate_valid;
  logic [7:0][11:0] candidate_stamp;
  logic [3:0]       pair_valid;
  logic [3:0][11:0] pair_stamp;
  logic [1:0]       quad_valid;
  logic [1:0][11:0] quad_stamp;
  logic             queued_valid;
  logic [11:0]      queued_stamp;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      candidate_valid[2 * b] = head_valid[b];
      candidate_stamp[2 * b] = head_stamp[b];
      candidate_valid[2 * b + 1] = report_valid[b];
      candidate_stamp[2 * b + 1] = report_stamp[b];
    end
    for (int k = 0; k < 4; k++) begin
      pair_valid[k] = candidate_valid[2 * k] | candidate_valid[2 * k + 1];
      if (candidate_valid[2 * k] && (!candidate_valid[2 * k + 1] || older(candidate_stamp[2 * k], candidate_stamp[2 * k + 1]))) begin
        pair_stamp[k] = candidate_stamp[2 * k];
      end else begin
        pair_stamp[k] = candidate_stamp[2 * k + 1];
      end
    end
    for (int k = 0; k < 2; k++) begin
      quad_valid[k] = pair_valid[2 * k] | pair_valid[2 * k + 1];
      if (pair_valid[2 * k] && (!pair_valid[2 * k + 1] || older(pair_stamp[2 * k], pair_stamp[2 * k + 1]))) begin
        quad_stamp[k] = pair_stamp[2 * k];
      end else begin
        quad_stamp[k] = pair_stamp[2 * k + 1];
      end
    end
    queued_valid = quad_valid[0] | quad_valid[1];
    if (quad_valid[0] && (!quad_valid[1] || older(quad_stamp[0], quad_stamp[1]))) begin
      queued_stamp = quad_stamp[0];
    end else begin
      queued_stamp = quad_stamp[1];
    end
  end

  // The line in the output register is older than the next line, which is older than every head
  // and report, because each was chosen only when nothing older was live.
  always_ff @(posedge clock) begin
    if (reset) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= l1_valid | next_valid | queued_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (l1_valid) begin
      oldest_stamp <= output_stamp;
    end else if (next_valid) begin
      oldest_stamp <= next_line[94:83];
    end else begin
      oldest_stamp <= queued_stamp;
    end
  end

  // at most one head is chosen
  assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen) (choose & (choose - 4'd1)) == 4'd0);

endmodule
