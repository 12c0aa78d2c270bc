// Scan shift check of the stitched hailstone_ct netlist with its bank netlists
`timescale 1ns/1ps

module scan_check_tb;

  // chains 0 to 7 on core_clk, chain 8 on reg_clk
  localparam int CHAINS = 9;

  // Both clocks shift at 100 MHz. They start low and run at different phases.
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 reg_clk = ~reg_clk;
  end

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

  logic in_ready;
  logic l1_valid;
  logic [32:0] l1_line;
  logic [3:0] l1_sector;
  logic [31:0] l1_lanes;
  logic [5:0] l1_warp;
  logic [7:0] l1_tag;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Functional inputs are held at zero and the resets released. The chains must shift whatever the
  // state.
  hailstone_ct dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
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
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  for (genvar k = 0; k < CHAINS; k++) begin : chain
    scan_chain_driver #(.INDEX(k)) u_driver (
      .clock    (k < 8 ? core_clk : reg_clk),
      .scan_in  (scan_in[k]),
      .scan_out (scan_out[k]),
      .done     (done[k]),
      .errors   (errors[k])
    );
  end

  initial begin
    int failed;

    wait (&done);
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] > 0) begin
        failed++;
        $display("chain %0d: %0d errors", k, errors[k]);
      end
    end
    if (failed == 0) begin
      $display("PASS scan shift: %0d chains of hailstone_ct", CHAINS);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains of hailstone_ct", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
