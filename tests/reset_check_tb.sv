// Four-state reset check of hailstone_ct, RTL or netlist
`timescale 1ns/1ps

module reset_check_tb;

  // Core edges with reset low, register edges with reset low, idle cycles after both releases
  localparam int CORE_RESET_EDGES = 10;
  localparam int REGISTER_RESET_EDGES = 4;
  localparam int IDLE_CYCLES = 2000;

  // Each reset passes its two synchronizer stages and enters the flops of its domain on the third edge.
  // It reaches the banks' outputs through the top's bank reset register and the bank's own, so every
  // core control output is known from the sixth core edge after assertion, one edge to spare, and
  // reg_ack from the third register edge.
  localparam int CORE_KNOWN_AFTER_EDGES = 6;
  localparam int REGISTER_KNOWN_AFTER_EDGES = 3;

  // The interface allows six core edges from the release until in_ready is high.
  localparam int READY_AFTER_EDGES = 6;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic reg_clk = 1'b0;
  logic reg_rst_n;

  logic in_ready;
  logic l1_valid;
  logic [32:0] l1_line;
  logic [3:0] l1_sector;
  logic [31:0] l1_lanes;
  logic [5:0] l1_warp;
  logic [7:0] l1_tag;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0] scan_out;

  // 1.0 GHz and 100 MHz, with the register clock at an odd phase
  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5 reg_clk = ~reg_clk;
  end

  // idle inputs
  hailstone_ct dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .in_valid      (1'b0),
    .in_lane_valid (8'h00),
    .in_addr       (320'd0),
    .in_warp       (6'd0),
    .in_beat       (2'd0),
    .in_tag        (8'd0),
    .in_ready      (in_ready),
    .l1_valid      (l1_valid),
    .l1_line       (l1_line),
    .l1_sector     (l1_sector),
    .l1_lanes      (l1_lanes),
    .l1_warp       (l1_warp),
    .l1_tag        (l1_tag),
    .l1_ready      (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // bank control outputs, through the hierarchy
  localparam int BANK_CONTROLS = 15;

  logic [3:0][BANK_CONTROLS-1:0] bank_controls;

  assign bank_controls[0] = {dut.u_bank0.ins_credit, dut.u_bank0.drn_valid, dut.u_bank0.drn_oldest_valid,
                             dut.u_bank0.sts_live, dut.u_bank0.sts_alloc, dut.u_bank0.sts_merge,
                             dut.u_bank0.sts_victim, dut.u_bank0.sts_overflow};
  assign bank_controls[1] = {dut.u_bank1.ins_credit, dut.u_bank1.drn_valid, dut.u_bank1.drn_oldest_valid,
                             dut.u_bank1.sts_live, dut.u_bank1.sts_alloc, dut.u_bank1.sts_merge,
                             dut.u_bank1.sts_victim, dut.u_bank1.sts_overflow};
  assign bank_controls[2] = {dut.u_bank2.ins_credit, dut.u_bank2.drn_valid, dut.u_bank2.drn_oldest_valid,
                             dut.u_bank2.sts_live, dut.u_bank2.sts_alloc, dut.u_bank2.sts_merge,
                             dut.u_bank2.sts_victim, dut.u_bank2.sts_overflow};
  assign bank_controls[3] = {dut.u_bank3.ins_credit, dut.u_bank3.drn_valid, dut.u_bank3.drn_oldest_valid,
                             dut.u_bank3.sts_live, dut.u_bank3.sts_alloc, dut.u_bank3.sts_merge,
                             dut.u_bank3.sts_victim, dut.u_bank3.sts_overflow};

  // edges counted from each assertion and each release
  int core_edges_in_reset = 0;
  int core_edges_out = 0;
  int register_edges_in_reset = 0;
  int register_edges_out = 0;
  int unknown_count = 0;
  int rule_count = 0;
  int core_checks = 0;
  int register_checks = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
    end else if (core_rst_n === 1'b1) begin
      core_edges_out <= core_edges_out + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      register_edges_in_reset <= register_edges_in_reset + 1;
    end else if (reg_rst_n === 1'b1) begin
      register_edges_out <= register_edges_out + 1;
    end
  end

  // core domain, sampled mid-cycle
  always @(negedge core_clk) begin
    if (core_edges_in_reset >= CORE_KNOWN_AFTER_EDGES) begin
      core_checks++;
      if ($isunknown({in_ready, l1_valid})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $error("%t: in_ready %b, l1_valid %b", $realtime, in_ready, l1_valid);
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        if ($isunknown(bank_controls[bank])) begin
          unknown_count++;
          if (unknown_count <= 10) begin
            $error("%t: bank %0d ins_credit %b, drn_valid %b, drn_oldest_valid %b, sts_live %b, sts_alloc %b, sts_merge %b, sts_victim %b, sts_overflow %b",
                   $realtime, bank, bank_controls[bank][14], bank_controls[bank][13], bank_controls[bank][12],
                   bank_controls[bank][11:4], bank_controls[bank][3], bank_controls[bank][2],
                   bank_controls[bank][1], bank_controls[bank][0]);
          end
        end
      end
    end

    // low in reset, ready within six edges of the release
    if (core_rst_n === 1'b0 && core_edges_in_reset >= CORE_KNOWN_AFTER_EDGES && (in_ready !== 1'b0 || l1_valid !== 1'b0)) begin
      rule_count++;
      if (rule_count <= 10) begin
        $error("%t: in core reset, in_ready %b, l1_valid %b", $realtime, in_ready, l1_valid);
      end
    end
    if (core_rst_n === 1'b1 && core_edges_out >= READY_AFTER_EDGES && in_ready !== 1'b1) begin
      rule_count++;
      if (rule_count <= 10) begin
        $error("%t: %0d core edges after the release, in_ready %b", $realtime, core_edges_out, in_ready);
      end
    end
  end

  // register domain
  always @(negedge reg_clk) begin
    if (register_edges_in_reset >= REGISTER_KNOWN_AFTER_EDGES) begin
      register_checks++;
      if ($isunknown(reg_ack)) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $error("%t: reg_ack %b", $realtime, reg_ack);
        end
      end
    end
    if (reg_rst_n === 1'b0 && register_edges_in_reset >= REGISTER_KNOWN_AFTER_EDGES && reg_ack !== 1'b0) begin
      rule_count++;
      if (rule_count <= 10) begin
        $error("%t: in register reset, reg_ack %b", $realtime, reg_ack);
      end
    end
  end

  // Both resets are asserted together and released apart, each away from its clock's edges.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;

    wait (core_edges_in_reset == CORE_RESET_EDGES);
    #0.2 core_rst_n = 1'b1;

    wait (register_edges_in_reset == REGISTER_RESET_EDGES);
    #1.7 reg_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    #0.25;

    if (core_checks < IDLE_CYCLES || register_checks < IDLE_CYCLES / 20) begin
      $error("only %0d core and %0d register samples", core_checks, register_checks);
      rule_count++;
    end
    if (unknown_count == 0 && rule_count == 0) begin
      $display("PASS reset check: control outputs known at %0d core and %0d register samples, from core edge %0d and register edge %0d of reset",
               core_checks, register_checks, CORE_KNOWN_AFTER_EDGES, REGISTER_KNOWN_AFTER_EDGES);
    end else begin
      $display("FAIL reset check: %0d unknown control samples, %0d reset rule misses", unknown_count, rule_count);
    end
    $finish;
  end

endmodule
