// Scan shift check of a stitched hailstone_bank netlist
`timescale 1ns/1ps

module scan_check_bank_tb;

  localparam int CHAINS = 8;

  // 100 MHz shift clock, starting low
  logic core_clk = 1'b0;

  always #5 core_clk = ~core_clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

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

  // Functional inputs are held at zero. The chains must shift whatever the state and the reset.
  hailstone_bank dut (
    .core_clk         (core_clk),
    .core_reset       (1'b0),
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
    .stamp_now        (12'd0),
    .cfg_hold         (8'd0),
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
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .spare_in         (4'd0),
    .spare_out        ()
  );

  for (genvar k = 0; k < CHAINS; k++) begin : chain
    scan_chain_driver #(.INDEX(k)) u_driver (
      .clock    (core_clk),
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
      $display("PASS scan shift: %0d chains of hailstone_bank", CHAINS);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains of hailstone_bank", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
