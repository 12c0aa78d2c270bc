// Merge stage (T1)
//
// The head beat of the intake is cut into lines: valid lanes with equal line tags are merged under
// the lowest of them, which leads the line with the OR of their sectors and lane bits. Each leader
// gets its bank, bucket and signature folds, and its rank among the leaders of its bank gives its
// pass (rank / 2) and slot (rank % 2). The result is registered in T1, where the beat stays for one
// cycle per pass, while the head's lines per bank go to the admission logic in the same cycle.
module hailstone_merge (
  input  logic                clock,
  input  logic                reset,
  input  logic                scan_enable,

  // head of the intake
  input  logic                head_valid,
  input  logic [7:0]          head_lane_valid,
  input  logic [319:0]        head_addr,
  input  logic [5:0]          head_warp,
  input  logic [1:0]          head_beat,
  input  logic [7:0]          head_tag,
  output logic                head_leaves,
  output logic                head_multiple,
  output logic [3:0][8:1]     head_at_least,

  // T1 state
  output logic                t1_valid,
  output logic [1:0]          t1_pass,
  output logic                t1_final,
  output logic                t1_two_more,
  output logic [3:0][3:0]     t1_left,       // zero when T1 is empty
  output logic                t1_steering,

  // T1 lines, by leading lane
  output logic [7:0]          t1_leader,
  output logic [7:0][1:0]     t1_bank,
  output logic [7:0][1:0]     t1_lane_pass,
  output logic [7:0]          t1_slot,
  output logic [7:0][32:0]    t1_line,
  output logic [7:0][3:0]     t1_sector,
  output logic [7:0][7:0]     t1_lanes,
  output logic [7:0][5:0]     t1_bucket,
  output logic [7:0][7:0]     t1_signature,
  output logic [5:0]          t1_warp,
  output logic [1:0]          t1_beat,
  output logic [7:0]          t1_tag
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

  // bank fold of a line tag
  function automatic logic [1:0] bank_fold(input logic [32:0] line);
    logic [1:0] fold;
    fold = {1'b0, line[32]};
    for (int k = 0; k < 16; k++) begin
      fold = fold ^ line[2*k +: 2];
    end
    return fold;
  endfunction

  // Bucket fold of a key. Group k of the key is rotated right by k bits before the XOR, and the key's top
  // bit is line[32] again. Plain XOR of the groups gave the same bit pairs as the bank fold, so for one
  // warp and tag a bank's lines reached only 16 of its 64 buckets. Each bucket bit still takes eight terms.
  function automatic logic [5:0] bucket_fold(input logic [47:0] key);
    logic [5:0] fold;
    fold = '0;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 6; j++) begin
        fold[j] = fold[j] ^ key[6*k + (j + k) % 6];
      end
    end
    return fold;
  endfunction

  // Signature fold of a key, rotated in the same way, with line[0] as the key's top bit. Each signature
  // bit takes six terms.
  function automatic logic [7:0] signature_fold(input logic [47:0] key);
    logic [7:0] fold;
    fold = '0;
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < 8; j++) begin
        fold[j] = fold[j] ^ key[8*k + (j + k) % 8];
      end
    end
    return fold;
  endfunction

  // Sorts eight bits so that bit k - 1 is set when k or more are set. This odd-even merge network
  // of depth six gives the thresholds faster than a sum and a compare.
  localparam int SORT_HIGH [19] = '{0, 2, 4, 6, 0, 1, 4, 5, 1, 5, 0, 1, 2, 3, 2, 3, 1, 3, 5};
  localparam int SORT_LOW [19] = '{1, 3, 5, 7, 2, 3, 6, 7, 2, 6, 4, 5, 6, 7, 4, 5, 2, 4, 6};

  function automatic logic [7:0] sort_bits(input logic [7:0] bits);
    logic [7:0] sorted;
    logic       either;
    logic       both;
    sorted = bits;
    for (int step = 0; step < 19; step++) begin
      either = sorted[SORT_HIGH[step]] | sorted[SORT_LOW[step]];
      both = sorted[SORT_HIGH[step]] & sorted[SORT_LOW[step]];
      sorted[SORT_HIGH[step]] = either;
      sorted[SORT_LOW[step]] = both;
    end
    return sorted;
  endfunction

  logic [7:0]          lane_valid;
  logic [7:0][32:0]    line;
  logic [7:0][1:0]     sector;
  logic [7:0][1:0]     bank;
  logic [7:0][5:0]     bucket;
  logic [7:0][7:0]     signature;
  logic [7:0][7:0]     same_line;
  logic [7:0]          leader;
  logic [7:0][7:0]     lanes;
  logic [7:0][3:0]     sector_mask;
  logic [3:0][7:0]     in_bank;
  logic [7:0][2:0]     rank;
  logic [3:0][3:0]     count;
  logic [1:0]          last_pass;

  // lane fields and folds
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_valid[i] = head_valid & head_lane_valid[i];
      line[i] = head_addr[40*i+7 +: 33];
      sector[i] = head_addr[40*i+5 +: 2];
      bank[i] = bank_fold(line[i]);
      bucket[i] = bucket_fold({line[i][32], head_tag, head_warp, line[i]});
      signature[i] = signature_fold({line[i][0], head_tag, head_warp, line[i]});
    end
  end

  // pairwise line compares
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      same_line[i][i] = 1'b1;
      for (int j = i + 1; j < 8; j++) begin
        same_line[i][j] = line[i] == line[j];
        same_line[j][i] = same_line[i][j];
      end
    end
  end

  // leaders and their masks
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      leader[i] = lane_valid[i];
      for (int j = 0; j < i; j++) begin
        leader[i] = leader[i] & ~(lane_valid[j] & same_line[j][i]);
      end
      sector_mask[i] = '0;
      for (int j = 0; j < 8; j++) begin
        lanes[i][j] = lane_valid[j] & same_line[i][j];
        for (int s = 0; s < 4; s++) begin
          sector_mask[i][s] = sector_mask[i][s] | (lanes[i][j] & (sector[j] == 2'(s)));
        end
      end
    end
  end

  // ranks and lines per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) begin
        in_bank[b][i] = leader[i] & (bank[i] == 2'(b));
      end
    end
    for (int i = 0; i < 8; i++) begin
      rank[i] = '0;
      for (int j = 0; j < i; j++) begin
        rank[i] = rank[i] + 3'(leader[j] & (bank[j] == bank[i]));
      end
    end
    for (int b = 0; b < 4; b++) begin
      count[b] = '0;
      for (int i = 0; i < 8; i++) begin
        count[b] = count[b] + 4'(in_bank[b][i]);
      end
      head_at_least[b] = sort_bits(in_bank[b]);
    end
  end

  // passes of the head
  logic five_or_more;
  logic seven_or_more;

  always_comb begin
    head_multiple = 1'b0;
    five_or_more = 1'b0;
    seven_or_more = 1'b0;
    for (int b = 0; b < 4; b++) begin
      head_multiple = head_multiple | head_at_least[b][3];
      five_or_more = five_or_more | head_at_least[b][5];
      seven_or_more = seven_or_more | head_at_least[b][7];
    end
    if (seven_or_more) begin
      last_pass = 2'd3;
    end else if (five_or_more) begin
      last_pass = 2'd2;
    end else if (head_multiple) begin
      last_pass = 2'd1;
    end else begin
      last_pass = 2'd0;
    end
  end

  // T1 control
  logic [1:0] t1_last;
  logic       t1_any_left;

  assign t1_final = t1_valid & (t1_pass == t1_last);
  assign t1_two_more = t1_valid & ((t1_last - t1_pass) >= 2'd2);
  assign head_leaves = head_valid & (~t1_valid | t1_final);

  always_comb begin
    t1_any_left = 1'b0;
    for (int b = 0; b < 4; b++) begin
      t1_any_left = t1_any_left | (t1_left[b] != 4'd0);
    end
  end

  assign t1_steering = t1_any_left;

  always_ff @(posedge clock) begin
    if (reset) begin
      t1_valid <= 1'b0;
      t1_pass <= 2'd0;
      t1_last <= 2'd0;
      t1_left <= '0;
    end else if (head_leaves) begin
      t1_valid <= 1'b1;
      t1_pass <= 2'd0;
      t1_last <= last_pass;
      t1_left <= count;
    end else if (t1_valid) begin
      t1_valid <= ~t1_final;
      t1_pass <= t1_pass + 2'd1;
      for (int b = 0; b < 4; b++) begin
        t1_left[b] <= (t1_left[b] > 4'd2) ? t1_left[b] - 4'd2 : 4'd0;
      end
    end
  end

  // T1 lines
  logic data_clock;

  hailstone_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (head_leaves),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (data_clock)
  );

  // an empty T1 has no lines left, which the admission logic relies on
  assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen) t1_valid || t1_left == '0);

  always_ff @(posedge data_clock) begin
    for (int i = 0; i < 8; i++) begin
      t1_leader[i] <= leader[i];
      t1_bank[i] <= bank[i];
      t1_lane_pass[i] <= rank[i][2:1];
      t1_slot[i] <= rank[i][0];
      t1_line[i] <= line[i];
      t1_sector[i] <= sector_mask[i];
      t1_lanes[i] <= lanes[i];
      t1_bucket[i] <= bucket[i];
      t1_signature[i] <= signature[i];
    end
    t1_warp <= head_warp;
    t1_beat <= head_beat;
    t1_tag <= head_tag;
  end

endmodule
