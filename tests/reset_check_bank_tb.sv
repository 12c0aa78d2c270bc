// Four-state reset check of hailstone_bank alone, RTL or netlist
`timescale 1ns/1ps

module reset_check_bank_tb;

  localparam int RESET_EDGES = 10;
  localparam int IDLE_CYCLES = 2000;

  // core_reset is registered once in the bank, so the flops see it on the second edge and the
  // registered outputs are settled after the third.
  localparam int KNOWN_AFTER_EDGES = 4;

  logic core_clk = 1'b0;
  logic core_reset;
  logic [11:0] stamp_now = 12'd0;

  logic ins_credit;
  logic drn_valid;
  logic [32:0] drn_line;
  logic [3:0] drn_sector;
  logic [31:0] drn_lanes;
  logic [5:0] drn_warp;
  logic [7:0] drn_tag;
  logic [11:0] drn_stamp;
  logic [11:0] drn_oldest_stamp;
  logic drn_oldest_valid;
  logic [7:0] sts_live;
  logic sts_alloc;
  logic sts_merge;
  logic sts_victim;
  logic sts_overflow;
  logic [7:0] scan_out;

  always #0.5 core_clk = ~core_clk;

  // The top's stamp counter advances in every idle cycle.
  always @(posedge core_clk) begin
    stamp_now <= stamp_now + 12'd1;
  end

  // idle inputs, HOLD at its reset value
  hailstone_bank dut (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .ins_valid        (2'b00),
    .ins_line         (66'd0),
    .ins_bucket       (12'd0),
    .ins_signature    (16'd0),
    .ins_sector       (8'd0),
    .ins_lanes        (16'd0),
    .ins_beat         (4'd0),
    .ins_warp         (12'd0),
    .ins_tag          (16'd0),
    .ins_stamp        (24'd0),
    .ins_credit       (ins_credit),
    .stamp_now        (stamp_now),
    .cfg_hold         (8'h40),
    .cfg_flush        (1'b0),
    .drn_valid        (drn_valid),
    .drn_line         (drn_line),
    .drn_sector       (drn_sector),
    .drn_lanes        (drn_lanes),
    .drn_warp         (drn_warp),
    .drn_tag          (drn_tag),
    .drn_stamp        (drn_stamp),
    .drn_oldest_stamp (drn_oldest_stamp),
    .drn_oldest_valid (drn_oldest_valid),
    .drn_credit       (1'b0),
    .sts_live         (sts_live),
    .sts_alloc        (sts_alloc),
    .sts_merge        (sts_merge),
    .sts_victim       (sts_victim),
    .sts_overflow     (sts_overflow),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .spare_in         (4'd0),
    .spare_out        ()
  );

  int edges_in_reset = 0;
  int unknown_count = 0;
  int checks = 0;

  always @(posedge core_clk) begin
    if (core_reset === 1'b1) begin
      edges_in_reset <= edges_in_reset + 1;
    end
  end

  always @(negedge core_clk) begin
    if (edges_in_reset >= KNOWN_AFTER_EDGES) begin
      checks++;
      if ($isunknown({ins_credit, drn_valid, drn_oldest_valid, sts_live, sts_alloc, sts_merge, sts_victim, sts_overflow})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $error("%t: ins_credit %b, drn_valid %b, drn_oldest_valid %b, sts_live %b, sts_alloc %b, sts_merge %b, sts_victim %b, sts_overflow %b",
                 $realtime, ins_credit, drn_valid, drn_oldest_valid, sts_live, sts_alloc, sts_merge, sts_victim, sts_overflow);
        end
      end
    end
  end

  // core_reset is synchronous, so it changes just after an edge.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    core_reset = 1'b1;

    wait (edges_in_reset == RESET_EDGES);
    #0.1 core_reset = 1'b0;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    #0.25;

    if (checks < IDLE_CYCLES) begin
      $error("only %0d samples", checks);
      unknown_count++;
    end
    if (unknown_count == 0) begin
      $display("PASS reset check: bank control outputs known at %0d samples, from edge %0d of reset", checks, KNOWN_AFTER_EDGES);
    end else begin
      $display("FAIL reset check: %0d unknown bank control samples", unknown_count);
    end
    $finish;
  end

endmodule
