// Bank, bucket and signature folds of the merge stage for random line tags of one warp and tag
`timescale 1ns/1ps

module fold_check_tb;
  import hailstone_ref_pkg::*;

  localparam int BEATS = 16384;

  logic clock = 1'b0;
  logic reset = 1'b1;

  logic head_valid = 1'b0;
  logic [7:0] head_lane_valid = '0;
  logic [319:0] head_addr = '0;
  logic [5:0] head_warp = '0;
  logic [1:0] head_beat = '0;
  logic [7:0] head_tag = '0;
  logic head_leaves;
  logic head_multiple;
  logic [3:0][8:1] head_at_least;

  logic t1_valid;
  logic [1:0] t1_pass;
  logic t1_final;
  logic t1_two_more;
  logic [3:0][3:0] t1_left;
  logic t1_steering;
  logic [7:0] t1_leader;
  logic [7:0][1:0] t1_bank;
  logic [7:0][1:0] t1_lane_pass;
  logic [7:0] t1_slot;
  logic [7:0][32:0] t1_line;
  logic [7:0][3:0] t1_sector;
  logic [7:0][7:0] t1_lanes;
  logic [7:0][5:0] t1_bucket;
  logic [7:0][7:0] t1_signature;
  logic [5:0] t1_warp;
  logic [1:0] t1_beat;
  logic [7:0] t1_tag;

  hailstone_merge dut (
    .clock           (clock),
    .reset           (reset),
    .scan_enable     (1'b0),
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

  always #0.5 clock = ~clock;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("FOLD ERROR %s", text);
  endfunction

  // Beats in order, as their lines should come out of T1

  typedef struct {
    logic [7:0] lane_valid;
    logic [32:0] line[8];
    logic [5:0] warp;
    logic [7:0] tag;
    bit example;
  } sent_t;

  sent_t sent[$];

  // Tallies of the random beats, by bank, bucket and signature
  int bucket_count[4][64];
  bit signature_seen[4][64][256];
  bit bank_signature_seen[4][256];
  int lines_in_bank[4];
  int lines_seen = 0;
  int beats_seen = 0;
  int model_mismatches = 0;

  // The worked example of the interface's hash folds: warp 0, tag 0, line tags 0x5 and 0xA
  int example_checked = 0;

  always @(posedge clock) begin
    if (!reset && t1_valid && t1_final) begin
      sent_t s;
      if (sent.size() == 0) begin
        fail("T1 holds a beat that was never sent");
      end else begin
        s = sent.pop_front();
        beats_seen++;
        if (t1_warp != s.warp || t1_tag != s.tag) fail("T1 warp or tag differs from the beat sent");
        for (int i = 0; i < 8; i++) begin
          int bank, bucket, signature;
          if (!s.lane_valid[i]) continue;
          if (!t1_leader[i]) begin
            fail($sformatf("lane %0d of a beat of distinct lines does not lead a line", i));
            continue;
          end
          if (t1_line[i] != s.line[i]) fail($sformatf("lane %0d line %h in T1, %h sent", i, t1_line[i], s.line[i]));
          bank = int'(t1_bank[i]);
          bucket = int'(t1_bucket[i]);
          signature = int'(t1_signature[i]);
          if (bank != int'(bank_fold(s.line[i])) || bucket != int'(bucket_fold(s.line[i], s.warp, s.tag)) ||
              signature != int'(signature_fold(s.line[i], s.warp, s.tag)))
            model_mismatches++;
          if (s.example) begin
            logic [7:0] expected_signature;
            int expected_bucket;
            expected_bucket = (s.line[i] == 33'h5) ? 5 : 10;
            expected_signature = (s.line[i] == 33'h5) ? 8'h01 : 8'h0A;
            if (bank != 0 || bucket != expected_bucket || t1_signature[i] != expected_signature)
              fail($sformatf("line %h of warp 0 tag 0 gives bank %0d bucket %0d signature %h, the interface's example %0d %0d %h",
                             s.line[i], bank, bucket, t1_signature[i], 0, expected_bucket, expected_signature));
            example_checked++;
            continue;
          end
          lines_seen++;
          lines_in_bank[bank]++;
          bucket_count[bank][bucket]++;
          signature_seen[bank][bucket][signature] = 1'b1;
          bank_signature_seen[bank][signature] = 1'b1;
        end
      end
    end
  end

  // One beat at the head until it leaves
  task automatic send(input sent_t s);
    @(negedge clock);
    head_valid = 1'b1;
    head_lane_valid = s.lane_valid;
    head_warp = s.warp;
    head_tag = s.tag;
    head_beat = 2'($urandom_range(3));
    for (int i = 0; i < 8; i++) head_addr[40*i +: 40] = {s.line[i], 2'($urandom_range(3)), 5'($urandom_range(31))};
    sent.push_back(s);
    forever begin
      @(posedge clock);
      if (head_leaves) break;
    end
  endtask

  function automatic logic [32:0] random_line();
    return {$urandom, $urandom} & 64'h1_FFFF_FFFF;
  endfunction

  // Distinct values among n uniform draws from m: mean and variance
  function automatic real distinct_mean(input int n, input int m);
    return real'(m) * (1.0 - (1.0 - 1.0 / real'(m)) ** real'(n));
  endfunction

  function automatic real distinct_variance(input int n, input int m);
    real q1, q2;
    q1 = (1.0 - 1.0 / real'(m)) ** real'(n);
    q2 = (1.0 - 2.0 / real'(m)) ** real'(n);
    return real'(m) * (real'(m) - 1.0) * q2 + real'(m) * q1 - real'(m) * real'(m) * q1 * q1;
  endfunction

  initial begin
    logic [5:0] warp;
    logic [7:0] tag;
    int fewest_buckets, fewest_bank_signatures, fewest_signatures, triples, uneven, sparse;
    int lowest_count, highest_count;
    real worst_sigma, signature_margin;

    foreach (bucket_count[b, k]) bucket_count[b][k] = 0;
    foreach (signature_seen[b, k, s]) signature_seen[b][k][s] = 1'b0;
    foreach (bank_signature_seen[b, s]) bank_signature_seen[b][s] = 1'b0;
    foreach (lines_in_bank[b]) lines_in_bank[b] = 0;
    repeat (4) @(posedge clock);
    @(negedge clock);
    reset = 1'b0;
    repeat (2) @(posedge clock);

    begin
      sent_t s;
      s.lane_valid = 8'b0000_0011;
      s.line[0] = 33'h5;
      s.line[1] = 33'hA;
      for (int i = 2; i < 8; i++) s.line[i] = '0;
      s.warp = '0;
      s.tag = '0;
      s.example = 1'b1;
      send(s);
    end

    warp = 6'($urandom_range(63));
    tag = 8'($urandom_range(255));
    $display("fold check: %0d beats of eight random line tags, warp %0d tag %0d", BEATS, warp, tag);
    for (int n = 0; n < BEATS; n++) begin
      sent_t s;
      s.lane_valid = 8'hFF;
      s.warp = warp;
      s.tag = tag;
      s.example = 1'b0;
      for (int i = 0; i < 8; i++) begin
        bit repeated;
        do begin
          s.line[i] = random_line();
          repeated = 0;
          for (int k = 0; k < i; k++) if (s.line[k] == s.line[i]) repeated = 1;
        end while (repeated);
      end
      send(s);
    end
    @(negedge clock);
    head_valid = 1'b0;
    repeat (10) @(posedge clock);
    if (sent.size() != 0) fail($sformatf("%0d beats never came out of T1", sent.size()));
    if (beats_seen != BEATS + 1) fail($sformatf("%0d beats came out of T1, %0d were sent", beats_seen, BEATS + 1));
    if (example_checked != 2) fail($sformatf("%0d lines of the interface's example were checked, expected 2", example_checked));

    // every bank reaches every bucket, each within six standard deviations of its mean
    fewest_buckets = 64;
    fewest_bank_signatures = 256;
    uneven = 0;
    lowest_count = lines_seen;
    highest_count = 0;
    worst_sigma = 0.0;
    for (int b = 0; b < 4; b++) begin
      int reached, signatures;
      real mean, sigma;
      mean = real'(lines_in_bank[b]) / 64.0;
      sigma = $sqrt(real'(lines_in_bank[b]) * (1.0 / 64.0) * (63.0 / 64.0));
      reached = 0;
      for (int k = 0; k < 64; k++) begin
        real deviation;
        if (bucket_count[b][k] > 0) reached++;
        if (bucket_count[b][k] < lowest_count) lowest_count = bucket_count[b][k];
        if (bucket_count[b][k] > highest_count) highest_count = bucket_count[b][k];
        deviation = (real'(bucket_count[b][k]) - mean) / sigma;
        if (deviation < 0.0) deviation = -deviation;
        if (deviation > worst_sigma) worst_sigma = deviation;
        if (deviation > 6.0) uneven++;
      end
      signatures = 0;
      for (int v = 0; v < 256; v++) if (bank_signature_seen[b][v]) signatures++;
      $display("fold check bank %0d: %0d lines, %0d of 64 buckets, %0d of 256 signatures", b, lines_in_bank[b],
               reached, signatures);
      if (reached < fewest_buckets) fewest_buckets = reached;
      if (signatures < fewest_bank_signatures) fewest_bank_signatures = signatures;
    end

    // within one bank and bucket the signature is spread over its 256 values: at least the mean number of
    // distinct values less six standard deviations
    fewest_signatures = 256;
    sparse = 0;
    triples = 0;
    signature_margin = 1.0e9;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 64; k++) begin
        int distinct;
        real bound;
        distinct = 0;
        for (int v = 0; v < 256; v++) if (signature_seen[b][k][v]) distinct++;
        triples += distinct;
        if (distinct < fewest_signatures) fewest_signatures = distinct;
        bound = distinct_mean(bucket_count[b][k], 256) - 6.0 * $sqrt(distinct_variance(bucket_count[b][k], 256));
        if (bucket_count[b][k] == 0 || real'(distinct) < bound) sparse++;
        if (bucket_count[b][k] > 0)
          if ((real'(distinct) - distinct_mean(bucket_count[b][k], 256)) / $sqrt(distinct_variance(bucket_count[b][k], 256)) < signature_margin)
            signature_margin = (real'(distinct) - distinct_mean(bucket_count[b][k], 256)) / $sqrt(distinct_variance(bucket_count[b][k], 256));
      end
    end

    $display("FIGURE fold_lines %0d", lines_seen);
    $display("FIGURE fold_buckets_per_bank %0d", fewest_buckets);
    $display("FIGURE fold_bucket_count_range %0d %0d", lowest_count, highest_count);
    $display("FIGURE fold_bucket_worst_sigma %0.2f", worst_sigma);
    $display("FIGURE fold_signatures_per_bank %0d", fewest_bank_signatures);
    $display("FIGURE fold_signatures_per_bucket %0d", fewest_signatures);
    $display("FIGURE fold_signature_worst_sigma %0.2f", signature_margin);
    $display("FIGURE fold_bank_bucket_signature_values %0d", triples);
    $display("FIGURE fold_model_mismatches %0d", model_mismatches);
    if (fewest_buckets != 64) fail($sformatf("a bank reached only %0d of its 64 buckets", fewest_buckets));
    if (uneven != 0) fail($sformatf("%0d buckets lie more than six standard deviations from their bank's mean", uneven));
    if (sparse != 0)
      fail($sformatf("%0d buckets hold fewer distinct signatures than their line count gives, less six standard deviations (fewest %0d)",
                     sparse, fewest_signatures));
    if (model_mismatches != 0)
      fail($sformatf("%0d lines differ from the reference model's bank, bucket or signature", model_mismatches));
    if (errors == 0) $display("PASS fold check: %0d lines of one warp and tag over 64 buckets and 256 signatures in every bank", lines_seen);
    else $display("FAIL fold check: %0d errors", errors);
    $finish;
  end

  initial begin
    #(real'(BEATS) * 20.0 + 1000.0);
    fail("watchdog: the beats did not all leave T1");
    $display("FAIL fold check: %0d errors", errors);
    $finish;
  end

endmodule
