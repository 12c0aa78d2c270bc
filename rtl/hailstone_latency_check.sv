// Intake latency checker, assertions only
//
// Beats leave T1 in the order in which they were accepted, and at most two are on their way at a
// time, so two age counters follow them. Each beat's last pass must be steered into T2 within
// eight cycles of its acceptance, which puts its lines in the bank queues within eleven. Every
// steered line must also find an insert credit, so T1 never waits for one.
module hailstone_latency_check (
  input  logic            clock,
  input  logic            reset,
  input  logic            accepted,
  input  logic            last_pass,
  input  logic [3:0][5:0] credits,
  input  logic [3:0][1:0] steered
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

  localparam logic [3:0] LIMIT = 4'd8;

  logic [1:0] waiting;
  logic [3:0] oldest_age;
  logic [3:0] newest_age;

  // ages in cycles since acceptance, oldest beat first
  always_ff @(posedge clock) begin
    if (reset) begin
      waiting <= 2'd0;
      oldest_age <= 4'd0;
      newest_age <= 4'd0;
    end else begin
      waiting <= waiting + 2'(accepted) - 2'(last_pass);
      if (last_pass && waiting == 2'd2) begin
        oldest_age <= newest_age + 4'd1;
      end else if (last_pass || waiting == 2'd0) begin
        oldest_age <= 4'd1;
      end else begin
        oldest_age <= oldest_age + 4'd1;
      end
      if (accepted) begin
        newest_age <= 4'd1;
      end else begin
        newest_age <= newest_age + 4'd1;
      end
    end
  end

  assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen) waiting == 2'd0 || oldest_age <= LIMIT);
  assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen) !(last_pass && waiting == 2'd0));
  assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen) !(accepted && !last_pass && waiting == 2'd2));

  for (genvar b = 0; b < 4; b++) begin : banks
    assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen) credits[b] >= 6'(steered[b]));
  end

endmodule
