// Steer and crossbar (T2)
//
// Each of the eight slots (two per bank) picks the leader whose bank, pass and slot match the
// beat's current pass, and the pass's stamp is taken from the stamp counter. The slots are
// registered at the foot of the spine, each bank's group behind a clock gate opened by its slot 0.
module hailstone_steer (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 scan_enable,

  // T1
  input  logic                 t1_valid,
  input  logic [1:0]           t1_pass,
  input  logic                 t1_steering,
  input  logic [7:0]           t1_leader,
  input  logic [7:0][1:0]      t1_bank,
  input  logic [7:0][1:0]      t1_lane_pass,
  input  logic [7:0]           t1_slot,
  input  logic [7:0][32:0]     t1_line,
  input  logic [7:0][3:0]      t1_sector,
  input  logic [7:0][7:0]      t1_lanes,
  input  logic [7:0][5:0]      t1_bucket,
  input  logic [7:0][7:0]      t1_signature,
  input  logic [5:0]           t1_warp,
  input  logic [1:0]           t1_beat,
  input  logic [7:0]           t1_tag,
  input  logic [11:0]          stamp,

  // T2, by bank and slot
  output logic [3:0][1:0]      t2_valid,
  output logic [3:0][1:0][32:0] t2_line,
  output logic [3:0][1:0][3:0] t2_sector,
  output logic [3:0][1:0][7:0] t2_lanes,
  output logic [3:0][1:0][5:0] t2_bucket,
  output logic [3:0][1:0][7:0] t2_signature,
  output logic [5:0]           t2_warp,
  output logic [1:0]           t2_beat,
  output logic [7:0]           t2_tag,
  output logic [11:0]          t2_stamp
);

  logic [3:0][1:0]       valid_next;
  logic [3:0][1:0][32:0] line_next;
  logic [3:0][1:0][3:0]  sector_next;
  logic [3:0][1:0][7:0]  lanes_next;
  logic [3:0][1:0][5:0]  bucket_next;
  logic [3:0][1:0][7:0]  signature_next;
  logic                  select;

  // crossbar
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 2; s++) begin
        valid_next[b][s] = 1'b0;
        line_next[b][s] = '0;
        sector_next[b][s] = '0;
        lanes_next[b][s] = '0;
        bucket_next[b][s] = '0;
        signature_next[b][s] = '0;
        for (int i = 0; i < 8; i++) begin
          select = t1_valid & t1_leader[i] & (t1_bank[i] == 2'(b)) & (t1_slot[i] == 1'(s)) & (t1_lane_pass[i] == t1_pass);
          valid_next[b][s] = valid_next[b][s] | select;
          line_next[b][s] = line_next[b][s] | ({33{select}} & t1_line[i]);
          sector_next[b][s] = sector_next[b][s] | ({4{select}} & t1_sector[i]);
          lanes_next[b][s] = lanes_next[b][s] | ({8{select}} & t1_lanes[i]);
          bucket_next[b][s] = bucket_next[b][s] | ({6{select}} & t1_bucket[i]);
          signature_next[b][s] = signature_next[b][s] | ({8{select}} & t1_signature[i]);
        end
      end
    end
  end

  // slot valid
  always_ff @(posedge clock) begin
    if (reset) begin
      t2_valid <= '0;
    end else begin
      t2_valid <= valid_next;
    end
  end

  // slot fields, gated by bank
  for (genvar b = 0; b < 4; b++) begin : banks
    logic bank_clock;

    hailstone_clock_gate u_gate (
      .clock       (clock),
      .enable      (valid_next[b][0]),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (bank_clock)
    );

    logic [1:0][32:0] line;
    logic [1:0][3:0]  sector;
    logic [1:0][7:0]  lanes;
    logic [1:0][5:0]  bucket;
    logic [1:0][7:0]  signature;

    always_ff @(posedge bank_clock) begin
      line <= line_next[b];
      sector <= sector_next[b];
      lanes <= lanes_next[b];
      bucket <= bucket_next[b];
      signature <= signature_next[b];
    end

    assign t2_line[b] = line;
    assign t2_sector[b] = sector;
    assign t2_lanes[b] = lanes;
    assign t2_bucket[b] = bucket;
    assign t2_signature[b] = signature;
  end

  // fields shared by the pass
  logic pass_clock;

  hailstone_clock_gate u_pass_gate (
    .clock       (clock),
    .enable      (t1_steering),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    t2_warp <= t1_warp;
    t2_beat <= t1_beat;
    t2_tag <= t1_tag;
    t2_stamp <= stamp;
  end

endmodule
