// Read-merge-write pipeline
//
// P0 checks the signatures of its insert's bucket and searches the victim buffer, both corrected by the
// drain in P1, and an insert with the same key as the insert in P1 follows it into the location that P1
// chooses. With the arbiter's grant P0 presents the SRAM read for a signature match or a way drain. P1
// compares the keys read, merges a hit by a masked write, places a new line into a free way or victim
// entry or overflows, and sends the drained line to the outputs.
module hailstone_bank_pipeline #(
  parameter  int VICTIM_ENTRIES = 16,
  localparam int INDEX_WIDTH = $clog2(VICTIM_ENTRIES)
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  // input queue
  input  logic        issue_available,
  input  logic [86:0] issue_data,
  output logic        issue,
  output logic        commit,
  output logic        rewind,

  // drain queue
  input  logic        head_valid,
  input  logic [7:0]  head_location,
  input  logic [11:0] head_stamp,
  input  logic        head_eligible,
  output logic        pop,
  output logic        push_write,
  output logic        push_commit,
  output logic [7:0]  push_location,
  output logic [11:0] push_stamp,

  // drain credits from the top
  input  logic        credit_return,

  // drained line
  output logic        drain_valid,
  output logic [32:0] drain_line,
  output logic [3:0]  drain_sector,
  output logic [31:0] drain_lanes,
  output logic [5:0]  drain_warp,
  output logic [7:0]  drain_tag,
  output logic [11:0] drain_stamp,

  // status
  output logic        insert_credit,
  output logic [7:0]  live,
  output logic        allocated,
  output logic        merged,
  output logic        victim_allocated,
  output logic        overflowed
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

  // P0 insert
  logic        p0_valid;
  logic [86:0] p0_data;
  logic [32:0] p0_line;
  logic [5:0]  p0_bucket;
  logic [7:0]  p0_signature;
  logic [46:0] p0_key;
  logic        p0_load;
  logic        p0_gated_clock;

  assign p0_line = p0_data[32:0];
  assign p0_bucket = p0_data[38:33];
  assign p0_signature = p0_data[46:39];
  assign p0_key = {p0_data[74:61], p0_line};

  // P1 insert
  logic                   p1_valid;
  logic [32:0]            p1_line;
  logic [5:0]             p1_bucket;
  logic [7:0]             p1_signature;
  logic [3:0]             p1_sector;
  logic [7:0]             p1_beat_lanes;
  logic [1:0]             p1_beat;
  logic [5:0]             p1_warp;
  logic [7:0]             p1_tag;
  logic [11:0]            p1_stamp;
  logic                   p1_follow;
  logic [1:0]             p1_signature_match;
  logic                   p1_victim_hit;
  logic [INDEX_WIDTH-1:0] p1_victim_index;
  logic [46:0]            p1_key;
  logic [31:0]            p1_lanes;
  logic                   p1_gated_clock;

  assign p1_key = {p1_tag, p1_warp, p1_line};

  // P1 drain
  logic        p1_drain_valid;
  logic [7:0]  p1_drain_location;
  logic [11:0] p1_drain_stamp;
  logic        p1_drain_victim;
  logic [5:0]  p1_drain_bucket;
  logic        p1_drain_way;

  assign p1_drain_victim = p1_drain_location[7];
  assign p1_drain_bucket = p1_drain_location[6:1];
  assign p1_drain_way = p1_drain_location[0];

  // drain queue head
  logic       head_victim;
  logic [5:0] head_bucket;
  logic       head_way;

  assign head_victim = head_location[7];
  assign head_bucket = head_location[6:1];
  assign head_way = head_location[0];

  // outcome of the previous P1
  logic                   after_valid;
  logic [1:0]             after_target_way;
  logic                   after_target_victim;
  logic [INDEX_WIDTH-1:0] after_target_index;
  logic [5:0]             after_bucket;
  logic [1:0]             after_free_write;
  logic [1:0]             after_merge;
  logic [3:0]             after_sector;
  logic [31:0]            after_lanes;

  // SRAMs: A way 0, B way 1, C lane lists
  logic        read_enable_a;
  logic        read_enable_b;
  logic        read_enable_c;
  logic [5:0]  read_bucket;
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;
  logic [63:0] read_data_c;
  logic        write_enable_a;
  logic        write_enable_b;
  logic        write_enable_c;
  logic [63:0] write_word;
  logic [63:0] write_mask_a;
  logic [63:0] write_mask_b;
  logic [63:0] write_lanes;
  logic [63:0] write_mask_c;

  // signature check in P0
  logic [1:0]       check_valid;
  logic [1:0][7:0]  check_signature;
  logic [1:0]       p0_way_live;
  logic             p0_follow;
  logic [1:0]       p0_signature_match;
  logic             p0_read;

  // victim search in P0
  logic [VICTIM_ENTRIES-1:0] victim_match;
  logic [VICTIM_ENTRIES-1:0] victim_live;
  logic                      p0_victim_hit;
  logic [INDEX_WIDTH-1:0]    p0_victim_index;

  // arbitration
  logic insert_go;
  logic drain_go;
  logic drain_conflict;
  logic conflict_way;
  logic conflict_victim;
  logic blocked;
  logic alias_read;

  // placement in P1
  logic [1:0]             place_valid;
  logic [1:0]             free_write;
  logic                   victim_free_any;
  logic [INDEX_WIDTH-1:0] victim_free_index;
  logic                   victim_write;
  logic                   victim_merge;
  logic [INDEX_WIDTH-1:0] victim_merge_index;
  logic [1:0]             key_equal;
  logic [1:0]             hit;
  logic [1:0]             merge_way;
  logic                   placed;
  logic [1:0]             allocate_way;
  logic                   allocate_victim;
  logic                   overflow;
  logic                   victim_target;
  logic [INDEX_WIDTH-1:0] victim_target_index;
  logic                   overflow_seen;

  // drain read in P1
  logic [46:0] victim_key;
  logic [3:0]  victim_sector;
  logic [31:0] victim_lanes;
  logic [50:0] way_word;
  logic [31:0] way_lanes;
  logic        forward;
  logic        drain_gated_clock;

  // P0 load
  assign p0_load = issue_available && !blocked && (!p0_valid || insert_go);
  assign issue = p0_load;

  always_ff @(posedge clock) begin
    if (reset) begin
      p0_valid <= 1'b0;
    end else if (overflow) begin
      p0_valid <= 1'b0;
    end else if (p0_load) begin
      p0_valid <= 1'b1;
    end else if (insert_go) begin
      p0_valid <= 1'b0;
    end
  end

  hailstone_clock_gate u_p0_gate (
    .clock       (clock),
    .enable      (p0_load),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (p0_gated_clock)
  );

  always_ff @(posedge p0_gated_clock) begin
    p0_data <= issue_data;
  end

  // signature check, corrected by the way drain in P1
  hailstone_bank_signature_table u_signatures (
    .clock           (clock),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .check_bucket    (p0_bucket),
    .check_valid     (check_valid),
    .check_signature (check_signature),
    .place_bucket    (p1_bucket),
    .place_valid     (place_valid),
    .signature_write (free_write),
    .signature       (p1_signature),
    .valid_set       (allocate_way),
    .clear           (p1_drain_valid && !p1_drain_victim),
    .clear_bucket    (p1_drain_bucket),
    .clear_way       (p1_drain_way)
  );

  for (genvar way = 0; way < 2; way++) begin : g_check
    assign p0_way_live[way] = check_valid[way]
      && !(p1_drain_valid && !p1_drain_victim && p1_drain_bucket == p0_bucket && p1_drain_way == 1'(way));
    assign p0_signature_match[way] = !p0_follow && p0_way_live[way] && check_signature[way] == p0_signature;
  end

  // same key as the insert in P1
  assign p0_follow = p1_valid && p0_key == p1_key;
  assign p0_read = p0_signature_match[0] || p0_signature_match[1];

  // victim search, corrected by the victim drain in P1
  always_comb begin
    p0_victim_index = '0;
    for (int entry = 0; entry < VICTIM_ENTRIES; entry++) begin
      victim_live[entry] = victim_match[entry]
        && !(p1_drain_valid && p1_drain_victim && p1_drain_location[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry));
      if (victim_live[entry]) begin
        p0_victim_index = p0_victim_index | INDEX_WIDTH'(entry);
      end
    end
  end

  assign p0_victim_hit = !p0_follow && (victim_live != '0);

  // Drains that may take the location of the insert beside them. A way drain and an insert that matches
  // that way both need the read port, which already keeps them apart, so only a follower counts here.
  assign conflict_way = !head_victim && head_bucket == p0_bucket && p0_follow;
  assign conflict_victim = head_victim
    && ((p0_victim_hit && p0_victim_index == head_location[INDEX_WIDTH-1:0])
     || (p0_follow && victim_target && victim_target_index == head_location[INDEX_WIDTH-1:0]));
  assign drain_conflict = p0_valid && (conflict_way || conflict_victim);

  hailstone_bank_arbiter u_arbiter (
    .clock          (clock),
    .reset          (reset),
    .insert_valid   (p0_valid),
    .insert_read    (p0_read),
    .alias_read     (alias_read),
    .drain_valid    (head_valid),
    .drain_eligible (head_eligible),
    .drain_read     (!head_victim),
    .drain_conflict (drain_conflict),
    .credit_return  (credit_return),
    .insert_go      (insert_go),
    .drain_go       (drain_go)
  );

  assign pop = drain_go;

  // SRAM read
  assign read_bucket = (drain_go && !head_victim) ? head_bucket : p0_bucket;
  assign read_enable_a = (insert_go && p0_signature_match[0]) || (drain_go && !head_victim && !head_way);
  assign read_enable_b = (insert_go && p0_signature_match[1]) || (drain_go && !head_victim && head_way);
  assign read_enable_c = drain_go && !head_victim;

  // P0 to P1
  always_ff @(posedge clock) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p1_drain_valid <= 1'b0;
    end else begin
      p1_valid <= insert_go && !overflow;
      p1_drain_valid <= drain_go;
    end
  end

  hailstone_clock_gate u_p1_gate (
    .clock       (clock),
    .enable      (insert_go),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (p1_gated_clock)
  );

  always_ff @(posedge p1_gated_clock) begin
    p1_line <= p0_line;
    p1_bucket <= p0_bucket;
    p1_signature <= p0_signature;
    p1_sector <= p0_data[50:47];
    p1_beat_lanes <= p0_data[58:51];
    p1_beat <= p0_data[60:59];
    p1_warp <= p0_data[66:61];
    p1_tag <= p0_data[74:67];
    p1_stamp <= p0_data[86:75];
    p1_follow <= p0_follow;
    p1_signature_match <= p0_signature_match;
    p1_victim_hit <= p0_victim_hit;
    p1_victim_index <= p0_victim_index;
  end

  always_ff @(posedge clock) begin
    if (drain_go) begin
      p1_drain_location <= head_location;
      p1_drain_stamp <= head_stamp;
    end
  end

  // Lanes of the warp by a shift, because the netlist form of a part-select written at a variable
  // position is a select at a negative offset, which the simulator reads wrongly.
  assign p1_lanes = 32'(p1_beat_lanes) << {p1_beat, 3'b000};

  // free locations as the previous P1 left them
  assign free_write[0] = p1_valid && !p1_follow && !p1_victim_hit && !place_valid[0];
  assign free_write[1] = p1_valid && !p1_follow && !p1_victim_hit && place_valid[0] && !place_valid[1];
  assign victim_write = p1_valid && !p1_follow && !p1_victim_hit && (place_valid == 2'b11) && victim_free_any;
  assign victim_merge = p1_valid && (p1_victim_hit || (p1_follow && after_target_victim));
  assign victim_merge_index = p1_follow ? after_target_index : p1_victim_index;

  // key compare on the words read
  assign key_equal[0] = {read_data_a[50:37], read_data_a[32:0]} == p1_key;
  assign key_equal[1] = {read_data_b[50:37], read_data_b[32:0]} == p1_key;
  assign hit = p1_signature_match & key_equal & {2{p1_valid}};

  // outcome
  assign merge_way[0] = hit[0] || (p1_valid && p1_follow && after_target_way[0]);
  assign merge_way[1] = hit[1] || (p1_valid && p1_follow && after_target_way[1]);
  assign placed = p1_follow || p1_victim_hit || hit != 2'b00;
  assign allocate_way[0] = free_write[0] && hit == 2'b00;
  assign allocate_way[1] = free_write[1] && hit == 2'b00;
  assign allocate_victim = victim_write && hit == 2'b00;
  assign alias_read = p1_valid && p1_signature_match != 2'b00 && hit == 2'b00;
  assign overflow = p1_valid && !placed && (place_valid == 2'b11) && !victim_free_any;
  assign commit = p1_valid && !overflow;
  assign rewind = overflow;

  // victim entry that P1 may take, for the follower's drain check
  assign victim_target = victim_merge || victim_write;
  assign victim_target_index = victim_merge ? victim_merge_index : victim_free_index;

  // SRAM writes: a new line into the free way, a merge under the mask
  assign write_word = {13'b0, p1_tag, p1_warp, p1_sector, p1_line};
  assign write_mask_a = free_write[0] ? {13'b0, {51{1'b1}}} : {27'b0, p1_sector, 33'b0};
  assign write_mask_b = free_write[1] ? {13'b0, {51{1'b1}}} : {27'b0, p1_sector, 33'b0};
  assign write_enable_a = free_write[0] || merge_way[0];
  assign write_enable_b = free_write[1] || merge_way[1];
  assign write_lanes = {p1_lanes, p1_lanes};
  assign write_mask_c[31:0] = free_write[0] ? {32{1'b1}} : (p1_lanes & {32{merge_way[0]}});
  assign write_mask_c[63:32] = free_write[1] ? {32{1'b1}} : (p1_lanes & {32{merge_way[1]}});
  assign write_enable_c = free_write != 2'b00 || merge_way != 2'b00;

  hailstone_bank_sram u_sram_a (
    .clock         (clock),
    .read_enable   (read_enable_a),
    .read_address  (read_bucket),
    .read_data     (read_data_a),
    .write_enable  (write_enable_a),
    .write_address (p1_bucket),
    .write_data    (write_word),
    .write_mask    (write_mask_a)
  );

  hailstone_bank_sram u_sram_b (
    .clock         (clock),
    .read_enable   (read_enable_b),
    .read_address  (read_bucket),
    .read_data     (read_data_b),
    .write_enable  (write_enable_b),
    .write_address (p1_bucket),
    .write_data    (write_word),
    .write_mask    (write_mask_b)
  );

  hailstone_bank_sram u_sram_c (
    .clock         (clock),
    .read_enable   (read_enable_c),
    .read_address  (read_bucket),
    .read_data     (read_data_c),
    .write_enable  (write_enable_c),
    .write_address (p1_bucket),
    .write_data    (write_lanes),
    .write_mask    (write_mask_c)
  );

  // victim buffer
  hailstone_bank_victim_buffer #(
    .ENTRIES (VICTIM_ENTRIES)
  ) u_victims (
    .clock        (clock),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .search_key   (p0_key),
    .search_match (victim_match),
    .free_any     (victim_free_any),
    .free_index   (victim_free_index),
    .write        (victim_write || victim_merge),
    .write_merge  (victim_merge),
    .write_index  (victim_target_index),
    .write_key    (p1_key),
    .write_sector (p1_sector),
    .write_lanes  (p1_lanes),
    .valid_set    (allocate_victim),
    .clear        (p1_drain_valid && p1_drain_victim),
    .read_index   (p1_drain_location[INDEX_WIDTH-1:0]),
    .read_key     (victim_key),
    .read_sector  (victim_sector),
    .read_lanes   (victim_lanes)
  );

  // ticket of a new line, committed only when the line is placed
  assign push_write = free_write != 2'b00 || victim_write;
  assign push_commit = allocate_way != 2'b00 || allocate_victim;
  assign push_location = (free_write != 2'b00) ? {1'b0, p1_bucket, free_write[1]}
                                               : {1'b1, 7'(victim_free_index)};
  assign push_stamp = p1_stamp;

  // outcome kept for the follower and the forward
  always_ff @(posedge clock) begin
    if (reset) begin
      after_valid <= 1'b0;
    end else begin
      after_valid <= p1_valid;
    end
  end

  always_ff @(posedge clock) begin
    after_target_way <= merge_way | allocate_way;
    after_target_victim <= victim_merge || allocate_victim;
    after_target_index <= victim_target_index;
    after_bucket <= p1_bucket;
    after_free_write <= free_write;
    after_merge <= merge_way;
    after_sector <= p1_sector;
    after_lanes <= p1_lanes;
  end

  // blocked after an overflow until a drain frees a location
  always_ff @(posedge clock) begin
    if (reset) begin
      blocked <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      blocked <= (blocked || overflow) && !p1_drain_valid;
      if (commit) begin
        overflow_seen <= 1'b0;
      end else if (overflow) begin
        overflow_seen <= 1'b1;
      end
    end
  end

  // way drain: the word read, with the previous P1's merge forwarded
  assign forward = after_valid && after_bucket == p1_drain_bucket && after_merge[p1_drain_way];
  assign way_word = p1_drain_way ? read_data_b[50:0] : read_data_a[50:0];
  assign way_lanes = (p1_drain_way ? read_data_c[63:32] : read_data_c[31:0]) | (forward ? after_lanes : 32'b0);

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= p1_drain_valid;
    end
  end

  hailstone_clock_gate u_drain_gate (
    .clock       (clock),
    .enable      (p1_drain_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (drain_gated_clock)
  );

  always_ff @(posedge drain_gated_clock) begin
    drain_stamp <= p1_drain_stamp;
    if (p1_drain_victim) begin
      {drain_tag, drain_warp, drain_line} <= victim_key;
      drain_sector <= victim_sector;
      drain_lanes <= victim_lanes;
    end else begin
      {drain_tag, drain_warp, drain_line} <= {way_word[50:37], way_word[32:0]};
      drain_sector <= way_word[36:33] | (forward ? after_sector : 4'b0);
      drain_lanes <= way_lanes;
    end
  end

  // status
  always_ff @(posedge clock) begin
    if (reset) begin
      insert_credit <= 1'b0;
      allocated <= 1'b0;
      merged <= 1'b0;
      victim_allocated <= 1'b0;
      overflowed <= 1'b0;
      live <= '0;
    end else begin
      insert_credit <= commit;
      allocated <= push_commit;
      merged <= p1_valid && placed;
      victim_allocated <= allocate_victim;
      overflowed <= overflow && !overflow_seen;
      if (push_commit && !p1_drain_valid) begin
        live <= live + 8'd1;
      end else if (p1_drain_valid && !push_commit) begin
        live <= live - 8'd1;
      end
    end
  end

  // checks
  follow_one_cycle : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    p1_valid && p1_follow |-> after_valid);
  no_way_and_victim_hit : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    !(hit != 2'b00 && p1_valid && p1_victim_hit));
  one_victim_match : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    $onehot0(victim_live));
  drain_not_beside_insert_way : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    !(p1_drain_valid && !p1_drain_victim
      && ((merge_way[p1_drain_way] || allocate_way[p1_drain_way] || free_write[p1_drain_way])
      && p1_bucket == p1_drain_bucket)));
  drain_not_beside_insert_victim : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    !(p1_drain_valid && p1_drain_victim && (victim_merge || victim_write)
      && victim_target_index == p1_drain_location[INDEX_WIDTH-1:0]));
  no_forward_of_new_line : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    !(p1_drain_valid && !p1_drain_victim && after_valid && after_bucket == p1_drain_bucket
      && after_free_write[p1_drain_way]));
  no_issue_when_blocked : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    blocked |-> !p0_valid && !p1_valid);

endmodule
