// Hailstone-CT top level
//
// Beats are taken into the intake register (T0), merged into lines in T1, steered two lines per
// bank per pass into T2 and carried to the banks through the spine registers (T3). Drained lines
// come back into one drain buffer per bank, from which the L1 stage sends the oldest line first.
// The register port crosses from reg_clk into the register block through a level handshake.
module hailstone_ct (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // intake
  input  logic         in_valid,
  input  logic [7:0]   in_lane_valid,
  input  logic [319:0] in_addr,
  input  logic [5:0]   in_warp,
  input  logic [1:0]   in_beat,
  input  logic [7:0]   in_tag,
  output logic         in_ready,

  // L1 requests
  output logic         l1_valid,
  output logic [32:0]  l1_line,
  output logic [3:0]   l1_sector,
  output logic [31:0]  l1_lanes,
  output logic [5:0]   l1_warp,
  output logic [7:0]   l1_tag,
  input  logic         l1_ready,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_reset;
  logic register_reset;
  logic handshake_reset;

  hailstone_reset_sync u_core_reset (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  hailstone_reset_sync u_register_reset (
    .clock   (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (register_reset)
  );

  hailstone_reset_sync u_handshake_reset (
    .clock   (core_clk),
    .reset_n (reg_rst_n),
    .reset   (handshake_reset)
  );

  // T0
  logic         head_valid;
  logic [7:0]   head_lane_valid;
  logic [319:0] head_addr;
  logic [5:0]   head_warp;
  logic [1:0]   head_beat;
  logic [7:0]   head_tag;
  logic         head_leaves;
  logic         accepted;

  hailstone_intake u_intake (
    .clock           (core_clk),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .in_valid        (in_valid),
    .in_lane_valid   (in_lane_valid),
    .in_addr         (in_addr),
    .in_warp         (in_warp),
    .in_beat         (in_beat),
    .in_tag          (in_tag),
    .in_ready        (in_ready),
    .head_leaves     (head_leaves),
    .head_valid      (head_valid),
    .head_lane_valid (head_lane_valid),
    .head_addr       (head_addr),
    .head_warp       (head_warp),
    .head_beat       (head_beat),
    .head_tag        (head_tag),
    .accepted        (accepted)
  );

  // T1
  logic                head_multiple;
  logic [3:0][8:1]     head_at_least;
  logic                t1_valid;
  logic [1:0]          t1_pass;
  logic                t1_final;
  logic                t1_two_more;
  logic [3:0][3:0]     t1_left;
  logic                t1_steering;
  logic [7:0]          t1_leader;
  logic [7:0][1:0]     t1_bank;
  logic [7:0][1:0]     t1_lane_pass;
  logic [7:0]          t1_slot;
  logic [7:0][32:0]    t1_line;
  logic [7:0][3:0]     t1_sector;
  logic [7:0][7:0]     t1_lanes;
  logic [7:0][5:0]     t1_bucket;
  logic [7:0][7:0]     t1_signature;
  logic [5:0]          t1_warp;
  logic [1:0]          t1_beat;
  logic [7:0]          t1_tag;

  hailstone_merge u_merge (
    .clock           (core_clk),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .head_valid      (head_valid),
    .head_lane_valid (head_lane_valid),
    .head_addr       (head_addr),
    .head_warp       (head_warp),
    .head_beat       (head_beat),
    .head_tag        (head_tag),
    .head_leaves     (head_leaves),
    .head_multiple   (head_multiple),
    .head_at_least   (head_at_least),
    .t1_valid        (t1_valid),
    .t1_pass         (t1_pass),
    .t1_final        (t1_final),
    .t1_two_more     (t1_two_more),
    .t1_left         (t1_left),
    .t1_steering     (t1_steering),
    .t1_leader       (t1_leader),
    .t1_bank         (t1_bank),
    .t1_lane_pass    (t1_lane_pass),
    .t1_slot         (t1_slot),
    .t1_line         (t1_line),
    .t1_sector       (t1_sector),
    .t1_lanes        (t1_lanes),
    .t1_bucket       (t1_bucket),
    .t1_signature    (t1_signature),
    .t1_warp         (t1_warp),
    .t1_beat         (t1_beat),
    .t1_tag          (t1_tag)
  );

  // stamp counter
  logic [11:0] stamp;

  hailstone_stamp u_stamp (
    .clock       (core_clk),
    .reset       (core_reset),
    .scan_enable (scan_en),
    .l1_valid    (l1_valid),
    .l1_ready    (l1_ready),
    .steering    (t1_steering),
    .stamp       (stamp)
  );

  // T2
  logic [3:0][1:0]       t2_valid;
  logic [3:0][1:0][32:0] t2_line;
  logic [3:0][1:0][3:0]  t2_sector;
  logic [3:0][1:0][7:0]  t2_lanes;
  logic [3:0][1:0][5:0]  t2_bucket;
  logic [3:0][1:0][7:0]  t2_signature;
  logic [5:0]            t2_warp;
  logic [1:0]            t2_beat;
  logic [7:0]            t2_tag;
  logic [11:0]           t2_stamp;

  hailstone_steer u_steer (
    .clock        (core_clk),
    .reset        (core_reset),
    .scan_enable  (scan_en),
    .t1_valid     (t1_valid),
    .t1_pass      (t1_pass),
    .t1_steering  (t1_steering),
    .t1_leader    (t1_leader),
    .t1_bank      (t1_bank),
    .t1_lane_pass (t1_lane_pass),
    .t1_slot      (t1_slot),
    .t1_line      (t1_line),
    .t1_sector    (t1_sector),
    .t1_lanes     (t1_lanes),
    .t1_bucket    (t1_bucket),
    .t1_signature (t1_signature),
    .t1_warp      (t1_warp),
    .t1_beat      (t1_beat),
    .t1_tag       (t1_tag),
    .stamp        (stamp),
    .t2_valid     (t2_valid),
    .t2_line      (t2_line),
    .t2_sector    (t2_sector),
    .t2_lanes     (t2_lanes),
    .t2_bucket    (t2_bucket),
    .t2_signature (t2_signature),
    .t2_warp      (t2_warp),
    .t2_beat      (t2_beat),
    .t2_tag       (t2_tag),
    .t2_stamp     (t2_stamp)
  );

  // registers
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [7:0]  request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        enable_next;
  logic        flush;
  logic [7:0]  hold;
  logic        taken;
  logic [3:0]  allocated;
  logic [3:0]  merged;
  logic [3:0]  victim;
  logic [3:0]  overflow;
  logic [3:0][7:0] live;

  hailstone_reg_front u_reg_front (
    .clock           (reg_clk),
    .reset           (register_reset),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  hailstone_reg_block u_reg_block (
    .clock           (core_clk),
    .reset           (core_reset),
    .handshake_reset (handshake_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .accepted        (accepted),
    .taken           (taken),
    .allocated       (allocated),
    .merged          (merged),
    .victim          (victim),
    .overflow        (overflow),
    .live            (live),
    .enable_next     (enable_next),
    .flush           (flush),
    .hold            (hold)
  );

  // bank ports
  logic [3:0]       bank_reset;
  logic [3:0][1:0]  ins_valid;
  logic [3:0][65:0] ins_line;
  logic [3:0][11:0] ins_bucket;
  logic [3:0][15:0] ins_signature;
  logic [3:0][7:0]  ins_sector;
  logic [3:0][15:0] ins_lanes;
  logic [3:0][3:0]  ins_beat;
  logic [3:0][11:0] ins_warp;
  logic [3:0][15:0] ins_tag;
  logic [3:0][23:0] ins_stamp;
  logic [3:0][11:0] stamp_now;
  logic [3:0][7:0]  cfg_hold;
  logic [3:0]       cfg_flush;
  logic [3:0]       ins_credit;
  logic [3:0]       drn_valid;
  logic [3:0][32:0] drn_line;
  logic [3:0][3:0]  drn_sector;
  logic [3:0][31:0] drn_lanes;
  logic [3:0][5:0]  drn_warp;
  logic [3:0][7:0]  drn_tag;
  logic [3:0][11:0] drn_stamp;
  logic [3:0][11:0] drn_oldest_stamp;
  logic [3:0]       drn_oldest_valid;
  logic [3:0]       drain_credit;
  logic [4:0][7:0]  chain;

  // credit and status registers: the banks' ins_credit and sts_* outputs, registered once before the
  // credit counters and the event counters at the foot of the spine, so credits return a cycle later
  logic [3:0]       bank_credit;
  logic [3:0]       bank_allocated;
  logic [3:0]       bank_merged;
  logic [3:0]       bank_victim;
  logic [3:0]       bank_overflow;
  logic [3:0][7:0]  bank_live;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ins_credit <= '0;
      allocated  <= '0;
      merged     <= '0;
      victim     <= '0;
      overflow   <= '0;
      live       <= '0;
    end else begin
      ins_credit <= bank_credit;
      allocated  <= bank_allocated;
      merged     <= bank_merged;
      victim     <= bank_victim;
      overflow   <= bank_overflow;
      live       <= bank_live;
    end
  end

  // admission
  logic [3:0][5:0] credits;
  logic [3:0][1:0] steered;

  // oldest live line, from the L1 stage
  logic        oldest_valid;
  logic [11:0] oldest_stamp;

  hailstone_admission u_admission (
    .clock         (core_clk),
    .reset         (core_reset),
    .t1_two_more   (t1_two_more),
    .t1_left       (t1_left),
    .head_multiple (head_multiple),
    .head_at_least (head_at_least),
    .ins_credit    (ins_credit),
    .bank_reset    (bank_reset),
    .enable        (enable_next),
    .stamp         (stamp),
    .oldest_valid  (oldest_valid),
    .oldest_stamp  (oldest_stamp),
    .in_ready      (in_ready),
    .credits       (credits),
    .steered       (steered)
  );

  // spine registers and drain buffers
  logic [3:0]       head_available;
  logic [3:0][94:0] head_entry;
  logic [3:0]       report_valid;
  logic [3:0][11:0] report_stamp;
  logic [3:0]       pop;

  for (genvar b = 0; b < 4; b++) begin : spine
    hailstone_spine u_spine (
      .clock         (core_clk),
      .reset         (core_reset),
      .scan_enable   (scan_en),
      .t2_valid      (t2_valid[b]),
      .t2_line       (t2_line[b]),
      .t2_sector     (t2_sector[b]),
      .t2_lanes      (t2_lanes[b]),
      .t2_bucket     (t2_bucket[b]),
      .t2_signature  (t2_signature[b]),
      .t2_warp       (t2_warp),
      .t2_beat       (t2_beat),
      .t2_tag        (t2_tag),
      .t2_stamp      (t2_stamp),
      .stamp         (stamp),
      .hold          (hold),
      .flush         (flush),
      .bank_reset    (bank_reset[b]),
      .ins_valid     (ins_valid[b]),
      .ins_line      (ins_line[b]),
      .ins_bucket    (ins_bucket[b]),
      .ins_signature (ins_signature[b]),
      .ins_sector    (ins_sector[b]),
      .ins_lanes     (ins_lanes[b]),
      .ins_beat      (ins_beat[b]),
      .ins_warp      (ins_warp[b]),
      .ins_tag       (ins_tag[b]),
      .ins_stamp     (ins_stamp[b]),
      .stamp_now     (stamp_now[b]),
      .cfg_hold      (cfg_hold[b]),
      .cfg_flush     (cfg_flush[b])
    );

    hailstone_drain_buffer u_drain_buffer (
      .clock        (core_clk),
      .reset        (core_reset),
      .scan_enable  (scan_en),
      .drain_valid  (drn_valid[b]),
      .drain_entry  ({drn_stamp[b], drn_tag[b], drn_warp[b], drn_lanes[b], drn_sector[b], drn_line[b]}),
      .oldest_valid (drn_oldest_valid[b]),
      .oldest_stamp (drn_oldest_stamp[b]),
      .pop          (pop[b]),
      .head_valid   (head_available[b]),
      .head_entry   (head_entry[b]),
      .report_valid (report_valid[b]),
      .report_stamp (report_stamp[b])
    );
  end

  // banks
  assign chain[0] = scan_in[7:0];

  hailstone_bank u_bank0 (
    .core_clk         (core_clk),
    .core_reset       (bank_reset[0]),
    .ins_valid        (ins_valid[0]),
    .ins_line         (ins_line[0]),
    .ins_bucket       (ins_bucket[0]),
    .ins_signature    (ins_signature[0]),
    .ins_sector       (ins_sector[0]),
    .ins_lanes        (ins_lanes[0]),
    .ins_beat         (ins_beat[0]),
    .ins_warp         (ins_warp[0]),
    .ins_tag          (ins_tag[0]),
    .ins_stamp        (ins_stamp[0]),
    .stamp_now        (stamp_now[0]),
    .cfg_hold         (cfg_hold[0]),
    .cfg_flush        (cfg_flush[0]),
    .ins_credit       (bank_credit[0]),
    .drn_valid        (drn_valid[0]),
    .drn_line         (drn_line[0]),
    .drn_sector       (drn_sector[0]),
    .drn_lanes        (drn_lanes[0]),
    .drn_warp         (drn_warp[0]),
    .drn_tag          (drn_tag[0]),
    .drn_stamp        (drn_stamp[0]),
    .drn_oldest_stamp (drn_oldest_stamp[0]),
    .drn_oldest_valid (drn_oldest_valid[0]),
    .drn_credit       (drain_credit[0]),
    .sts_live         (bank_live[0]),
    .sts_alloc        (bank_allocated[0]),
    .sts_merge        (bank_merged[0]),
    .sts_victim       (bank_victim[0]),
    .sts_overflow     (bank_overflow[0]),
    .scan_en          (scan_en),
    .scan_in          (chain[0]),
    .scan_out         (chain[1]),
    // spares tied low and left open: they serve later metal-only fixes
    .spare_in         ('0),
    .spare_out        ()
  );

  hailstone_bank u_bank1 (
    .core_clk         (core_clk),
    .core_reset       (bank_reset[1]),
    .ins_valid        (ins_valid[1]),
    .ins_line         (ins_line[1]),
    .ins_bucket       (ins_bucket[1]),
    .ins_signature    (ins_signature[1]),
    .ins_sector       (ins_sector[1]),
    .ins_lanes        (ins_lanes[1]),
    .ins_beat         (ins_beat[1]),
    .ins_warp         (ins_warp[1]),
    .ins_tag          (ins_tag[1]),
    .ins_stamp        (ins_stamp[1]),
    .stamp_now        (stamp_now[1]),
    .cfg_hold         (cfg_hold[1]),
    .cfg_flush        (cfg_flush[1]),
    .ins_credit       (bank_credit[1]),
    .drn_valid        (drn_valid[1]),
    .drn_line         (drn_line[1]),
    .drn_sector       (drn_sector[1]),
    .drn_lanes        (drn_lanes[1]),
    .drn_warp         (drn_warp[1]),
    .drn_tag          (drn_tag[1]),
    .drn_stamp        (drn_stamp[1]),
    .drn_oldest_stamp (drn_oldest_stamp[1]),
    .drn_oldest_valid (drn_oldest_valid[1]),
    .drn_credit       (drain_credit[1]),
    .sts_live         (bank_live[1]),
    .sts_alloc        (bank_allocated[1]),
    .sts_merge        (bank_merged[1]),
    .sts_victim       (bank_victim[1]),
    .sts_overflow     (bank_overflow[1]),
    .scan_en          (scan_en),
    .scan_in          (chain[1]),
    .scan_out         (chain[2]),
    // spares tied low and left open: they serve later metal-only fixes
    .spare_in         ('0),
    .spare_out        ()
  );

  hailstone_bank u_bank2 (
    .core_clk         (core_clk),
    .core_reset       (bank_reset[2]),
    .ins_valid        (ins_valid[2]),
    .ins_line         (ins_line[2]),
    .ins_bucket       (ins_bucket[2]),
    .ins_signature    (ins_signature[2]),
    .ins_sector       (ins_sector[2]),
    .ins_lanes        (ins_lanes[2]),
    .ins_beat         (ins_beat[2]),
    .ins_warp         (ins_warp[2]),
    .ins_tag          (ins_tag[2]),
    .ins_stamp        (ins_stamp[2]),
    .stamp_now        (stamp_now[2]),
    .cfg_hold         (cfg_hold[2]),
    .cfg_flush        (cfg_flush[2]),
    .ins_credit       (bank_credit[2]),
    .drn_valid        (drn_valid[2]),
    .drn_line         (drn_line[2]),
    .drn_sector       (drn_sector[2]),
    .drn_lanes        (drn_lanes[2]),
    .drn_warp         (drn_warp[2]),
    .drn_tag          (drn_tag[2]),
    .drn_stamp        (drn_stamp[2]),
    .drn_oldest_stamp (drn_oldest_stamp[2]),
    .drn_oldest_valid (drn_oldest_valid[2]),
    .drn_credit       (drain_credit[2]),
    .sts_live         (bank_live[2]),
    .sts_alloc        (bank_allocated[2]),
    .sts_merge        (bank_merged[2]),
    .sts_victim       (bank_victim[2]),
    .sts_overflow     (bank_overflow[2]),
    .scan_en          (scan_en),
    .scan_in          (chain[2]),
    .scan_out         (chain[3]),
    // spares tied low and left open: they serve later metal-only fixes
    .spare_in         ('0),
    .spare_out        ()
  );

  hailstone_bank u_bank3 (
    .core_clk         (core_clk),
    .core_reset       (bank_reset[3]),
    .ins_valid        (ins_valid[3]),
    .ins_line         (ins_line[3]),
    .ins_bucket       (ins_bucket[3]),
    .ins_signature    (ins_signature[3]),
    .ins_sector       (ins_sector[3]),
    .ins_lanes        (ins_lanes[3]),
    .ins_beat         (ins_beat[3]),
    .ins_warp         (ins_warp[3]),
    .ins_tag          (ins_tag[3]),
    .ins_stamp        (ins_stamp[3]),
    .stamp_now        (stamp_now[3]),
    .cfg_hold         (cfg_hold[3]),
    .cfg_flush        (cfg_flush[3]),
    .ins_credit       (bank_credit[3]),
    .drn_valid        (drn_valid[3]),
    .drn_line         (drn_line[3]),
    .drn_sector       (drn_sector[3]),
    .drn_lanes        (drn_lanes[3]),
    .drn_warp         (drn_warp[3]),
    .drn_tag          (drn_tag[3]),
    .drn_stamp        (drn_stamp[3]),
    .drn_oldest_stamp (drn_oldest_stamp[3]),
    .drn_oldest_valid (drn_oldest_valid[3]),
    .drn_credit       (drain_credit[3]),
    .sts_live         (bank_live[3]),
    .sts_alloc        (bank_allocated[3]),
    .sts_merge        (bank_merged[3]),
    .sts_victim       (bank_victim[3]),
    .sts_overflow     (bank_overflow[3]),
    .scan_en          (scan_en),
    .scan_in          (chain[3]),
    .scan_out         (chain[4]),
    // spares tied low and left open: they serve later metal-only fixes
    .spare_in         ('0),
    .spare_out        ()
  );

  // Chains 0 to 7 run through the banks here; the layout flow puts the top's own segments in
  // front of them and builds chain 8 from the reg_clk flops.
  assign scan_out = {1'b0, chain[4]};

  // L1 stage
  hailstone_l1_stage u_l1_stage (
    .clock        (core_clk),
    .reset        (core_reset),
    .scan_enable  (scan_en),
    .head_valid   (head_available),
    .head_entry   (head_entry),
    .report_valid (report_valid),
    .report_stamp (report_stamp),
    .pop          (pop),
    .drain_credit (drain_credit),
    .l1_valid     (l1_valid),
    .l1_line      (l1_line),
    .l1_sector    (l1_sector),
    .l1_lanes     (l1_lanes),
    .l1_warp      (l1_warp),
    .l1_tag       (l1_tag),
    .l1_ready     (l1_ready),
    .taken        (taken),
    .oldest_valid (oldest_valid),
    .oldest_stamp (oldest_stamp)
  );

  // latency checker
  hailstone_latency_check u_latency_check (
    .clock     (core_clk),
    .reset     (core_reset),
    .accepted  (in_valid & in_ready),
    .last_pass (t1_final),
    .credits   (credits),
    .steered   (steered)
  );

endmodule
