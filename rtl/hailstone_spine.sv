// Spine registers (T3) and reset register beside one bank's pins
module hailstone_spine (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  // T2 slots of this bank
  input  logic [1:0]       t2_valid,
  input  logic [1:0][32:0] t2_line,
  input  logic [1:0][3:0]  t2_sector,
  input  logic [1:0][7:0]  t2_lanes,
  input  logic [1:0][5:0]  t2_bucket,
  input  logic [1:0][7:0]  t2_signature,
  input  logic [5:0]       t2_warp,
  input  logic [1:0]       t2_beat,
  input  logic [7:0]       t2_tag,
  input  logic [11:0]      t2_stamp,

  // counter and configuration
  input  logic [11:0]      stamp,
  input  logic [7:0]       hold,
  input  logic             flush,

  // bank inputs
  output logic             bank_reset,
  output logic [1:0]       ins_valid,
  output logic [65:0]      ins_line,
  output logic [11:0]      ins_bucket,
  output logic [15:0]      ins_signature,
  output logic [7:0]       ins_sector,
  output logic [15:0]      ins_lanes,
  output logic [3:0]       ins_beat,
  output logic [11:0]      ins_warp,
  output logic [15:0]      ins_tag,
  output logic [23:0]      ins_stamp,
  output logic [11:0]      stamp_now,
  output logic [7:0]       cfg_hold,
  output logic             cfg_flush
);

  // bank reset
  always_ff @(posedge clock) begin
    bank_reset <= reset;
  end

  // slot valid
  always_ff @(posedge clock) begin
    if (reset) begin
      ins_valid <= 2'b00;
    end else begin
      ins_valid <= t2_valid;
    end
  end

  // counter and configuration copies
  always_ff @(posedge clock) begin
    stamp_now <= stamp;
    cfg_hold <= hold;
    cfg_flush <= flush;
  end

  // slot fields
  logic       data_clock;
  logic [5:0] warp;
  logic [1:0] beat;
  logic [7:0] tag;
  logic [11:0] pass_stamp;

  hailstone_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (t2_valid[0]),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    ins_line <= t2_line;
    ins_sector <= t2_sector;
    ins_lanes <= t2_lanes;
    ins_bucket <= t2_bucket;
    ins_signature <= t2_signature;
    warp <= t2_warp;
    beat <= t2_beat;
    tag <= t2_tag;
    pass_stamp <= t2_stamp;
  end

  // both slots carry the pass's fields
  assign ins_warp = {warp, warp};
  assign ins_beat = {beat, beat};
  assign ins_tag = {tag, tag};
  assign ins_stamp = {pass_stamp, pass_stamp};

endmodule
