// Way valid bits and signatures
//
// One valid bit and one 8-bit signature for each way of the 64 buckets, in flops. P0 reads both ways
// of its bucket for the signature check, P1 reads the valid bits of its bucket to pick a free way. A
// signature is written whenever P1 offers a free way to its insert, because an invalid way's signature
// is never used. The valid bit is set only when the insert is really placed there.
module hailstone_bank_signature_table (
  input  logic            clock,
  input  logic            reset,
  input  logic            scan_enable,

  // P0 read
  input  logic [5:0]      check_bucket,
  output logic [1:0]      check_valid,
  output logic [1:0][7:0] check_signature,

  // P1 read
  input  logic [5:0]      place_bucket,
  output logic [1:0]      place_valid,

  // P1 write
  input  logic [1:0]      signature_write,
  input  logic [7:0]      signature,
  input  logic [1:0]      valid_set,

  // drain clear
  input  logic            clear,
  input  logic [5:0]      clear_bucket,
  input  logic            clear_way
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

  logic [63:0][1:0]      valid;
  logic [63:0][1:0][7:0] signatures;

  // valid bits
  always_ff @(posedge clock) begin
    for (int bucket = 0; bucket < 64; bucket++) begin
      for (int way = 0; way < 2; way++) begin
        if (reset) begin
          valid[bucket][way] <= 1'b0;
        end else if (valid_set[way] && place_bucket == 6'(bucket)) begin
          valid[bucket][way] <= 1'b1;
        end else if (clear && clear_bucket == 6'(bucket) && clear_way == 1'(way)) begin
          valid[bucket][way] <= 1'b0;
        end
      end
    end
  end

  // signatures, gated per way
  for (genvar bucket = 0; bucket < 64; bucket++) begin : g_bucket
    for (genvar way = 0; way < 2; way++) begin : g_way
      logic       write;
      logic       gated_clock;
      logic [7:0] stored;

      assign write = signature_write[way] && place_bucket == 6'(bucket);

      hailstone_clock_gate u_gate (
        .clock       (clock),
        .enable      (write),
        .reset       (reset),
        .scan_enable (scan_enable),
        .gated_clock (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        stored <= signature;
      end

      assign signatures[bucket][way] = stored;
    end
  end

  // reads
  assign check_valid = valid[check_bucket];
  assign check_signature = signatures[check_bucket];
  assign place_valid = valid[place_bucket];

  // A way is set and cleared in one cycle only if the pipeline let a drain and an insert meet
  set_and_clear : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    !(clear && clear_bucket == place_bucket && valid_set[clear_way]));

endmodule
