// Reference model of the coalescing table as seen at its ports
`timescale 1ns/1ps

package hailstone_ref_pkg;

  // Hash folds

  function automatic logic [1:0] bank_fold(input logic [32:0] line);
    logic [1:0] fold;
    fold = {1'b0, line[32]};
    for (int k = 0; k < 16; k++) fold ^= line[2*k +: 2];
    return fold;
  endfunction

  // Release 1.1: each 6-bit or 8-bit group of the key is rotated right by its index before the XOR
  function automatic logic [5:0] bucket_fold(input logic [32:0] line, input logic [5:0] warp,
                                             input logic [7:0] tag);
    logic [47:0] kb;
    logic [5:0] fold;
    kb = {line[32], tag, warp, line};
    fold = '0;
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 6; j++) fold[j] ^= kb[6 * k + (j + k) % 6];
    return fold;
  endfunction

  function automatic logic [7:0] signature_fold(input logic [32:0] line, input logic [5:0] warp,
                                                input logic [7:0] tag);
    logic [47:0] ks;
    logic [7:0] fold;
    ks = {line[0], tag, warp, line};
    fold = '0;
    for (int k = 0; k < 6; k++)
      for (int j = 0; j < 8; j++) fold[j] ^= ks[8 * k + (j + k) % 8];
    return fold;
  endfunction

  function automatic int pair_of(input logic [5:0] warp, input logic [7:0] tag);
    return int'({warp, tag});
  endfunction

  function automatic int lane_id(input logic [5:0] warp, input logic [7:0] tag, input int lane);
    return int'({warp, tag, 5'(lane)});
  endfunction

  // One beat offered on intake
  class beat_item;
    int unsigned instr;
    logic [7:0] lane_valid;
    logic [39:0] addr[8];
    logic [5:0] warp;
    logic [1:0] beat;
    logic [7:0] tag;

    function new();
      instr = 0;
      lane_valid = '0;
      warp = '0;
      beat = '0;
      tag = '0;
      foreach (addr[i]) addr[i] = '0;
    endfunction

    function logic [319:0] addr_bus();
      logic [319:0] bus;
      for (int i = 0; i < 8; i++) bus[40*i +: 40] = addr[i];
      return bus;
    endfunction
  endclass

  // One insert of a beat after the merge
  typedef struct {
    logic [32:0] line;
    logic [3:0] sector;
    logic [7:0] lanes;
    int leader;
    int bank;
    int bucket;
    int pass;
    int slot;
  } insert_t;

  // One accepted lane waiting for its request
  typedef struct {
    logic [32:0] line;
    logic [1:0] sector;
    longint order;
    longint seq;
    longint cycle;
    int epoch;
    int hold;
    longint line_key;
  } lane_t;

  // Merge and pass assignment of one beat
  function automatic int analyse_beat(input beat_item b, ref insert_t inserts[$]);
    int per_bank[4];
    int passes;
    inserts.delete();
    foreach (per_bank[k]) per_bank[k] = 0;
    for (int i = 0; i < 8; i++) begin
      logic [32:0] line;
      bit merged;
      if (!b.lane_valid[i]) continue;
      line = b.addr[i][39:7];
      merged = 0;
      foreach (inserts[n]) begin
        if (inserts[n].line == line) begin
          inserts[n].sector |= 4'(1 << b.addr[i][6:5]);
          inserts[n].lanes[i] = 1'b1;
          merged = 1;
        end
      end
      if (!merged) begin
        insert_t ins;
        ins.line = line;
        ins.sector = 4'(1 << b.addr[i][6:5]);
        ins.lanes = 8'(1 << i);
        ins.leader = i;
        ins.bank = int'(bank_fold(line));
        ins.bucket = int'(bucket_fold(line, b.warp, b.tag));
        ins.pass = per_bank[ins.bank] / 2;
        ins.slot = per_bank[ins.bank] % 2;
        per_bank[ins.bank]++;
        inserts.push_back(ins);
      end
    end
    passes = 1;
    foreach (per_bank[k]) if ((per_bank[k] + 1) / 2 > passes) passes = (per_bank[k] + 1) / 2;
    return passes;
  endfunction

  class table_model;

    // register settings as the bench knows them
    int cfg_hold;
    int cfg_hold_max;
    int cfg_epoch;
    bit cfg_flush_maybe;

    // accepted lanes not yet seen in a request, by warp, tag and lane
    lane_t pending[int];
    int pair_count[int];
    int unsigned pair_instr[int];

    // lines of one key and one instruction
    int instance_requests[longint];
    longint instance_first[longint];
    bit instance_single[longint];
    int instance_epoch[longint];
    longint instance_taken[longint];

    // beats in acceptance order, for the age of the oldest lane
    int beat_left[longint];
    longint beat_step[longint];
    longint beat_cycle[longint];
    longint beat_queue[$];

    longint seq;
    longint last_order;
    longint t1_free;

    // totals since the last core reset
    longint beats;
    longint inserts_total;
    longint requests;
    longint lanes_in;
    longint lanes_out;
    longint single_misses;
    int max_latency;

    string errors[$];

    function new();
      cfg_hold = 64;
      cfg_hold_max = 64;
      cfg_epoch = 0;
      cfg_flush_maybe = 0;
      seq = 0;
      reset();
    endfunction

    function void reset();
      pending.delete();
      pair_count.delete();
      pair_instr.delete();
      instance_requests.delete();
      instance_first.delete();
      instance_single.delete();
      instance_epoch.delete();
      instance_taken.delete();
      beat_left.delete();
      beat_step.delete();
      beat_cycle.delete();
      beat_queue.delete();
      last_order = -1;
      t1_free = 0;
      beats = 0;
      inserts_total = 0;
      requests = 0;
      lanes_in = 0;
      lanes_out = 0;
      single_misses = 0;
      max_latency = 0;
      cfg_hold = 64;
      cfg_flush_maybe = 0;
      cfg_epoch++;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function bit pair_live(int pair);
      return pair_count.exists(pair) && pair_count[pair] > 0;
    endfunction

    function int live_lanes();
      return pending.num();
    endfunction

    // Returns 1 when the beat reuses a warp and tag pair whose lanes are still in the table
    function bit accept(beat_item b, longint cycle, longint step, output int passes);
      insert_t inserts[$];
      int pair;
      bit reuse;
      longint t1_enter;
      int latency;

      passes = analyse_beat(b, inserts);
      pair = pair_of(b.warp, b.tag);
      reuse = pair_live(pair) && pair_instr[pair] != b.instr;

      // first pass on edge t1_enter + 1, queue write three edges after the last pass
      t1_enter = (cycle + 1 > t1_free) ? cycle + 1 : t1_free;
      t1_free = t1_enter + passes;
      latency = int'(t1_enter + passes + 3 - cycle);
      if (latency > max_latency) max_latency = latency;
      if (latency > 11)
        error($sformatf("beat %0d admitted behind too much work: its last line reaches the queue %0d cycles after acceptance",
                        seq, latency));

      beats++;
      beat_left[seq] = 0;
      beat_step[seq] = step;
      beat_cycle[seq] = cycle;
      beat_queue.push_back(seq);
      pair_instr[pair] = b.instr;
      if (!pair_count.exists(pair)) pair_count[pair] = 0;

      foreach (inserts[n]) begin
        longint order;
        longint line_key;
        order = seq * 64 + inserts[n].pass * 8 + inserts[n].bank * 2 + inserts[n].slot;
        line_key = (longint'(b.instr) << 33) | longint'(inserts[n].line);
        inserts_total++;
        if (!instance_first.exists(line_key)) begin
          instance_first[line_key] = cycle;
          instance_epoch[line_key] = cfg_epoch;
          instance_single[line_key] = (cfg_hold >= 48) && !cfg_flush_maybe;
          instance_requests[line_key] = 0;
        end else if (cycle - instance_first[line_key] > 16 || instance_epoch[line_key] != cfg_epoch ||
                     cfg_flush_maybe || instance_requests[line_key] != 0) begin
          instance_single[line_key] = 0;
        end
        for (int i = 0; i < 8; i++) begin
          if (!inserts[n].lanes[i]) continue;
          begin
            lane_t lane;
            int id;
            id = lane_id(b.warp, b.tag, 8 * int'(b.beat) + i);
            if (pending.exists(id))
              error($sformatf("lane %0d of warp %0d tag %0d accepted again while still in the table",
                              8 * int'(b.beat) + i, b.warp, b.tag));
            lane.line = inserts[n].line;
            lane.sector = b.addr[i][6:5];
            lane.order = order;
            lane.seq = seq;
            lane.cycle = cycle;
            lane.epoch = cfg_epoch;
            lane.hold = cfg_hold;
            lane.line_key = line_key;
            pending[id] = lane;
            pair_count[pair]++;
            beat_left[seq]++;
            lanes_in++;
          end
        end
      end
      seq++;
      return reuse;
    endfunction

    // One request taken by the L1
    function void take(logic [32:0] line, logic [3:0] sector, logic [31:0] lanes, logic [5:0] warp,
                       logic [7:0] tag, longint cycle);
      logic [3:0] sectors;
      longint first_order;
      lane_t first;
      bit found;
      longint line_key;

      requests++;
      if (lanes == '0) begin
        error($sformatf("empty request for line %h warp %0d tag %0d", line, warp, tag));
        return;
      end
      sectors = '0;
      found = 0;
      first_order = 0;
      line_key = -1;
      for (int i = 0; i < 32; i++) begin
        int id;
        lane_t lane;
        if (!lanes[i]) continue;
        id = lane_id(warp, tag, i);
        if (!pending.exists(id)) begin
          error($sformatf("request for line %h warp %0d tag %0d carries lane %0d, which is not in the table",
                          line, warp, tag, i));
          continue;
        end
        lane = pending[id];
        if (lane.line != line) begin
          error($sformatf("request for line %h warp %0d tag %0d carries lane %0d of line %h",
                          line, warp, tag, i, lane.line));
          continue;
        end
        sectors[lane.sector] = 1'b1;
        if (!found || lane.order < first_order) begin
          first_order = lane.order;
          first = lane;
        end
        found = 1;
        line_key = lane.line_key;
        pending.delete(id);
        pair_count[pair_of(warp, tag)]--;
        beat_left[lane.seq]--;
        lanes_out++;
      end
      if (!found) return;
      if (sectors != sector)
        error($sformatf("request for line %h warp %0d tag %0d has sectors %b, its lanes give %b",
                        line, warp, tag, sector, sectors));
      if (first_order <= last_order)
        error($sformatf("request for line %h warp %0d tag %0d (beat %0d pass %0d bank %0d slot %0d) leaves behind a younger line (beat %0d pass %0d bank %0d slot %0d)",
                        line, warp, tag, first_order / 64, (first_order / 8) % 8, (first_order / 2) % 4,
                        first_order % 2, last_order / 64, (last_order / 8) % 8, (last_order / 2) % 4,
                        last_order % 2));
      else
        last_order = first_order;
      if (first.epoch == cfg_epoch && !cfg_flush_maybe && cycle - first.cycle < first.hold)
        error($sformatf("request for line %h warp %0d tag %0d leaves %0d cycles after its beat, HOLD is %0d",
                        line, warp, tag, cycle - first.cycle, first.hold));
      if (instance_requests.exists(line_key)) begin
        if (instance_requests[line_key] == 0) instance_taken[line_key] = cycle;
        instance_requests[line_key]++;
        if (instance_requests[line_key] > 1 && instance_single[line_key]) single_misses++;
      end
    endfunction

    // Step count of the oldest beat with a lane still in the table, or -1
    function longint oldest_step();
      while (beat_queue.size() > 0 && beat_left[beat_queue[0]] == 0) begin
        beat_left.delete(beat_queue[0]);
        beat_step.delete(beat_queue[0]);
        beat_cycle.delete(beat_queue[0]);
        void'(beat_queue.pop_front());
      end
      if (beat_queue.size() == 0) return -1;
      return beat_step[beat_queue[0]];
    endfunction

    function longint oldest_cycle();
      if (oldest_step() < 0) return -1;
      return beat_cycle[beat_queue[0]];
    endfunction

    // Requests of one key and instruction
    function int requests_of(int unsigned instr, logic [32:0] line);
      longint line_key;
      line_key = (longint'(instr) << 33) | longint'(line);
      if (!instance_requests.exists(line_key)) return -1;
      return instance_requests[line_key];
    endfunction

    // Cycle in which the first request of one key and instruction was taken, or -1
    function longint first_taken(int unsigned instr, logic [32:0] line);
      longint line_key;
      line_key = (longint'(instr) << 33) | longint'(line);
      if (!instance_taken.exists(line_key)) return -1;
      return instance_taken[line_key];
    endfunction

  endclass

endpackage
