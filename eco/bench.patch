Release 1.1 testbench: the reference model's new bucket and signature folds, the fold tests at the ports in
the divergent run, and a check of the merge stage's folds on its own.
--- a/tb/hailstone_ref.sv
+++ b/tb/hailstone_ref.sv
@@ -12,28 +12,26 @@
     return fold;
   endfunction
 
-  function automatic logic [47:0] key48_of(input logic [32:0] line, input logic [5:0] warp,
-                                           input logic [7:0] tag);
-    return {1'b0, tag, warp, line};
-  endfunction
-
+  // Release 1.1: each 6-bit or 8-bit group of the key is rotated right by its index before the XOR
   function automatic logic [5:0] bucket_fold(input logic [32:0] line, input logic [5:0] warp,
                                              input logic [7:0] tag);
-    logic [47:0] key48;
+    logic [47:0] kb;
     logic [5:0] fold;
-    key48 = key48_of(line, warp, tag);
+    kb = {line[32], tag, warp, line};
     fold = '0;
-    for (int k = 0; k < 8; k++) fold ^= key48[6*k +: 6];
+    for (int k = 0; k < 8; k++)
+      for (int j = 0; j < 6; j++) fold[j] ^= kb[6 * k + (j + k) % 6];
     return fold;
   endfunction
 
   function automatic logic [7:0] signature_fold(input logic [32:0] line, input logic [5:0] warp,
                                                 input logic [7:0] tag);
-    logic [47:0] key48;
+    logic [47:0] ks;
     logic [7:0] fold;
-    key48 = key48_of(line, warp, tag);
+    ks = {line[0], tag, warp, line};
     fold = '0;
-    for (int k = 0; k < 6; k++) fold ^= key48[8*k +: 8];
+    for (int k = 0; k < 6; k++)
+      for (int j = 0; j < 8; j++) fold[j] ^= ks[8 * k + (j + k) % 8];
     return fold;
   endfunction
 
--- a/tb/hailstone_tb.sv
+++ b/tb/hailstone_tb.sv
@@ -525,14 +525,12 @@
     return line;
   endfunction
 
-  // For one warp and tag, the bank fixes the XOR of the bucket's three bit pairs, so a bank reaches 16 buckets
+  // For one warp and tag a random line tag of a bank falls in a given bucket once in 64 tries
   function automatic bit bucket_reachable(input int bank, input int bucket, input logic [5:0] warp,
                                           input logic [7:0] tag);
-    logic [5:0] probe;
-    logic [5:0] wanted;
-    probe = bucket_fold(line_in_bank(bank), warp, tag);
-    wanted = 6'(bucket);
-    return (probe[1:0] ^ probe[3:2] ^ probe[5:4]) == (wanted[1:0] ^ wanted[3:2] ^ wanted[5:4]);
+    for (int tries = 0; tries < 4096; tries++)
+      if (int'(bucket_fold(line_in_bank(bank), warp, tag)) == bucket) return 1'b1;
+    return 1'b0;
   endfunction
 
   function automatic logic [39:0] word_address(input logic [32:0] line, input int word);
@@ -567,7 +565,11 @@
       warp = 6'($urandom_range(pool_warps - 1));
       tag = 8'($urandom_range(pool_tags - 1));
       pair = pair_of(warp, tag);
-      if (pair_free(pair) && (bank < 0 || bucket_reachable(bank, bucket, warp, tag))) break;
+      // separate tests, so that the search runs only when a bucket is asked for
+      if (pair_free(pair)) begin
+        if (bank < 0) break;
+        if (bucket_reachable(bank, bucket, warp, tag)) break;
+      end
       if (++tries % 64 == 0) @(posedge core_clk);
       if (tries > 200000) begin
         fail("no free warp and tag pair");
@@ -903,12 +905,423 @@
     end
   endtask
 
+  // Buckets reached by the bucket fold
+
+  localparam int FOLD_VICTIM_ENTRIES = 24;
+
+  // A free tag of the given warp for a new instruction
+  task automatic warp_instruction(input logic [5:0] warp, input int beats, output int unsigned instr,
+                                  output logic [7:0] tag);
+    int tries;
+    tries = 0;
+    do begin
+      tag = 8'($urandom_range(255));
+      if (++tries > 4096) begin
+        fail($sformatf("no free tag for warp %0d", warp));
+        finish_test();
+      end
+    end while (!pair_free(pair_of(warp, tag)));
+    instr = instr_next++;
+    pair_reserved[pair_of(warp, tag)] = instr;
+    instr_left[instr] = beats;
+  endtask
+
+  // With the L1 stalled behind one line the stamp counter moves only with passes, so every line stays.
+  // Each step inserts two new lines of one model bucket into one bank and reads VICTIMS. A step that adds
+  // no victim found two free ways, and after 64 such steps the bank's 128 ways hold two lines each, so its
+  // fold reaches all 64 buckets. A pair of warp and tag carries 32 lanes, so each bank takes one warp and a
+  // tag for every 16 buckets. A bank stops before its victim buffer can fill, since an overflow would wait
+  // for a drain that the stall never gives.
+  task automatic fold_through_ports();
+    int reached[4];
+    int fewest;
+    logic [5:0] warp;
+    l1_mode = 2;
+    set_hold(0);
+    begin
+      logic [32:0] lines[$];
+      int lane_line[8];
+      int unsigned instr;
+      logic [5:0] held_warp;
+      logic [7:0] held_tag;
+      beat_item held;
+      pick_lines(1, 0, lines);
+      foreach (lane_line[i]) lane_line[i] = (i == 0) ? 0 : -1;
+      new_instruction(1, instr, held_warp, held_tag);
+      beat_of_lines(lines, lane_line, 0, instr, held_warp, held_tag, held);
+      push_beat(held);
+    end
+    while (!l1_valid) @(posedge core_clk);
+    set_hold(255);
+
+    warp = 6'($urandom_range(63));
+    fewest = 64;
+    for (int bank = 0; bank < 4; bank++) begin
+      logic [31:0] victims_start, victims_last, victims;
+      bit stopped;
+      reached[bank] = 0;
+      stopped = 0;
+      reg_read(VICTIMS, victims_start);
+      victims_last = victims_start;
+      for (int quarter = 0; quarter < 4 && !stopped; quarter++) begin
+        int unsigned instr;
+        logic [7:0] tag;
+        warp_instruction(warp, 16, instr, tag);
+        for (int step = 0; step < 16; step++) begin
+          logic [32:0] first_line, second_line;
+          logic [32:0] lines[$];
+          int lane_line[8];
+          beat_item b;
+          first_line = line_in_bucket(bank, 16 * quarter + step, warp, tag);
+          do second_line = line_in_bucket(bank, 16 * quarter + step, warp, tag); while (second_line == first_line);
+          lines = '{first_line, second_line};
+          foreach (lane_line[i]) lane_line[i] = (i / 2 == step % 4) ? i % 2 : -1;
+          beat_of_lines(lines, lane_line, step / 4, instr, warp, tag, b);
+          push_beat(b);
+          wait_accepted(b);
+          wait_cycles(16);
+          reg_read(VICTIMS, victims);
+          if (victims == victims_last) reached[bank]++;
+          victims_last = victims;
+          if (int'(victims - victims_start) + 2 > FOLD_VICTIM_ENTRIES) begin
+            stopped = 1;
+            if (instr_left.exists(instr)) begin
+              instr_left.delete(instr);
+              pair_reserved.delete(pair_of(warp, tag));
+            end
+            break;
+          end
+        end
+      end
+      $display("fold through the ports, bank %0d: %0d of 64 buckets took their two lines in ways, %0d victims",
+               bank, reached[bank], victims_last - victims_start);
+      if (stopped) $display("fold through the ports, bank %0d stopped before its victim buffer filled", bank);
+      if (reached[bank] < fewest) fewest = reached[bank];
+    end
+    $display("FIGURE fold_buckets_reached %0d", fewest);
+    if (fewest != 64) fail($sformatf("the bucket fold reaches only %0d of 64 buckets in some bank", fewest));
+
+    set_control(1'b1, 1'b1);
+    l1_mode = 0;
+    wait_drained(5000);
+    set_control(1'b1, 1'b0);
+    set_hold(64);
+  endtask
+
+  localparam int ALIAS_HOLD = 24;
+  localparam int ALIAS_START = 22;
+  localparam int ALIAS_DRAINS = 8;
+  localparam int ALIAS_STREAM = 12;
+
+  // Instruction on a given free pair
+  task automatic pair_instruction(input logic [5:0] warp, input logic [7:0] tag, input int beats,
+                                  output int unsigned instr);
+    instr = instr_next++;
+    pair_reserved[pair_of(warp, tag)] = instr;
+    instr_left[instr] = beats;
+  endtask
+
+  // Bank, bucket and signature, linear in the line tag for warp and tag zero
+  function automatic logic [15:0] key_folds(input logic [32:0] line, input logic [5:0] warp,
+                                            input logic [7:0] tag);
+    return {bank_fold(line), bucket_fold(line, warp, tag), signature_fold(line, warp, tag)};
+  endfunction
+
+  // Echelon basis of the fold columns outside the mask
+  function automatic int fold_basis(input logic [32:0] mask, output logic [15:0] basis[16],
+                                    output logic [32:0] basis_bits[16]);
+    int rank;
+    rank = 0;
+    foreach (basis[b]) begin
+      basis[b] = '0;
+      basis_bits[b] = '0;
+    end
+    for (int i = 0; i < 33; i++) begin
+      logic [15:0] column;
+      logic [32:0] bits;
+      if (mask[i]) continue;
+      bits = 33'(1) << i;
+      column = key_folds(bits, '0, '0);
+      for (int b = 15; b >= 0; b--) begin
+        if (!column[b]) continue;
+        if (basis[b] == '0) begin
+          basis[b] = column;
+          basis_bits[b] = bits;
+          rank++;
+          break;
+        end
+        column ^= basis[b];
+        bits ^= basis_bits[b];
+      end
+    end
+    return rank;
+  endfunction
+
+  // A line tag that gives, under another warp and tag, the held line's bank, bucket and signature with the
+  // offset's bits inverted, and differs from the held line in every bit of the mask. The other bits start
+  // random and are corrected by solving the folds' 16 equations. Returns 0 when they have no solution.
+  function automatic bit alias_line(input logic [32:0] held, input logic [5:0] held_warp,
+                                    input logic [7:0] held_tag, input logic [5:0] warp, input logic [7:0] tag,
+                                    input logic [32:0] mask, input logic [15:0] offset, output logic [32:0] line);
+    logic [15:0] basis[16];
+    logic [32:0] basis_bits[16];
+    logic [15:0] residual;
+    void'(fold_basis(mask, basis, basis_bits));
+    line = (~held & mask) | (random_line() & ~mask);
+    residual = key_folds(line, warp, tag) ^ key_folds(held, held_warp, held_tag) ^ offset;
+    for (int b = 15; b >= 0; b--) begin
+      if (!residual[b]) continue;
+      if (basis[b] == '0) return 1'b0;
+      residual ^= basis[b];
+      line ^= basis_bits[b];
+    end
+    return 1'b1;
+  endfunction
+
+  // Wanted bits that one alias key can differ in together, tried in random order
+  function automatic logic [32:0] alias_mask(input logic [32:0] wanted);
+    logic [32:0] mask;
+    logic [15:0] basis[16];
+    logic [32:0] basis_bits[16];
+    int order[$];
+    mask = '0;
+    for (int i = 0; i < 33; i++) if (wanted[i]) order.push_back(i);
+    order.shuffle();
+    foreach (order[n])
+      if (fold_basis(mask | (33'(1) << order[n]), basis, basis_bits) == 16) mask |= 33'(1) << order[n];
+    return mask;
+  endfunction
+
+  // Warp and tag bits inverted for the new keys of each bucket in turn. Each row has an odd number of bits,
+  // and every warp and tag bit has its own pattern over the rows, neither all set nor all clear.
+  function automatic void inverted_bits(output logic [13:0] inverted[8]);
+    forever begin
+      logic [7:0] pattern[14];
+      bit distinct;
+      pattern[13] = '1;
+      for (int i = 0; i < 13; i++) begin
+        pattern[i] = 8'($urandom_range(254, 1));
+        pattern[13] ^= pattern[i];
+      end
+      distinct = pattern[13] != '0 && pattern[13] != '1;
+      for (int i = 0; i < 14; i++)
+        for (int k = 0; k < i; k++) if (pattern[k] == pattern[i]) distinct = 0;
+      foreach (inverted[r]) begin
+        for (int i = 0; i < 14; i++) inverted[r][i] = pattern[i][r];
+        for (int k = 0; k < r; k++) if (inverted[k] == inverted[r]) distinct = 0;
+      end
+      if (distinct) return;
+    end
+  endfunction
+
+  // Eight lines X of one bank in one beat, then lines Y1 and Y2 in two other buckets of that bank, each beside
+  // a line Z whose signature differs from its Y's in three bits or more, so that one wrong term of the
+  // signature fold cannot make a new key match Z. Then a stream of single-lane inserts of new keys into the
+  // buckets of Y1 and Y2 in turn, from after the first X drains have left. The new keys of each bucket use
+  // Y's warp and tag with the given bits inverted. With aliased set, each new key has the model bank, bucket
+  // and signature of the Y in its bucket. Otherwise its signature differs from Y's in one bit, a different
+  // one for each key in turn, so that a wrong term of the fold that turns it into an alias delays the drains.
+  // Gives the X lines' cycles from acceptance to request in the order in which they left, and the line tag
+  // bits in which the new keys of each bucket differ from its Y.
+  //
+  // The parities of bank and signature together, and of bucket and signature together, let an alias differ
+  // from its line in line[0] and line[32] only when their warp and tag pairs differ in an odd number of bits,
+  // which the inverted bits must therefore be.
+  task automatic signature_stream_trial(input int bank, input bit aliased, input logic [13:0] inverted[2],
+                                        output longint latency[$], output logic [32:0] differing[2]);
+    int unsigned x_instr, y_instr;
+    int unsigned k_instr[2];
+    logic [5:0] x_warp, y_warp;
+    logic [7:0] x_tag, y_tag;
+    logic [5:0] k_warp[2];
+    logic [7:0] k_tag[2];
+    logic [32:0] x_lines[$];
+    logic [32:0] held_lines[$];
+    logic [32:0] k_lines[2][$];
+    bit x_bucket_used[64];
+    int y_bucket[2];
+    logic [7:0] y_signature[2];
+    int lane_line[8];
+    beat_item b;
+    longint start;
+    int tries;
+
+    new_instruction(1, x_instr, x_warp, x_tag);
+    tries = 0;
+    forever begin
+      y_warp = 6'($urandom_range(63));
+      y_tag = 8'($urandom_range(255));
+      for (int t = 0; t < 2; t++) begin
+        k_warp[t] = y_warp ^ inverted[t][5:0];
+        k_tag[t] = y_tag ^ inverted[t][13:6];
+      end
+      if (pair_free(pair_of(y_warp, y_tag)) && pair_free(pair_of(k_warp[0], k_tag[0])) &&
+          pair_free(pair_of(k_warp[1], k_tag[1]))) break;
+      if (++tries > 4096) begin
+        fail("no three free warp and tag pairs for the signature stream");
+        finish_test();
+      end
+    end
+    pair_instruction(y_warp, y_tag, 1, y_instr);
+    for (int t = 0; t < 2; t++) pair_instruction(k_warp[t], k_tag[t], ALIAS_STREAM / 2, k_instr[t]);
+
+    // X lines in eight buckets, Y1 and Y2 in two others, then Z1 and Z2
+    foreach (x_bucket_used[k]) x_bucket_used[k] = 1'b0;
+    while (x_lines.size() < ALIAS_DRAINS) begin
+      logic [32:0] line;
+      int bucket;
+      line = line_in_bank(bank);
+      bucket = int'(bucket_fold(line, x_warp, x_tag));
+      if (x_bucket_used[bucket]) continue;
+      x_bucket_used[bucket] = 1'b1;
+      x_lines.push_back(line);
+    end
+    while (held_lines.size() < 2) begin
+      logic [32:0] line;
+      int bucket;
+      line = line_in_bank(bank);
+      bucket = int'(bucket_fold(line, y_warp, y_tag));
+      if (x_bucket_used[bucket] || (held_lines.size() == 1 && bucket == y_bucket[0])) continue;
+      y_bucket[held_lines.size()] = bucket;
+      y_signature[held_lines.size()] = signature_fold(line, y_warp, y_tag);
+      held_lines.push_back(line);
+    end
+    for (int t = 0; t < 2; t++) begin
+      logic [32:0] line;
+      do line = line_in_bucket(bank, y_bucket[t], y_warp, y_tag);
+      while ($countones(signature_fold(line, y_warp, y_tag) ^ y_signature[t]) < 3);
+      held_lines.push_back(line);
+    end
+
+    // New keys, half for each Y bucket. An alias key differs from Y in as many of the bits that the bucket's
+    // earlier keys left equal as it can, and once all bits are covered the next key starts over.
+    for (int t = 0; t < 2; t++) begin
+      logic [32:0] uncovered;
+      differing[t] = '0;
+      uncovered = '1;
+      tries = 0;
+      while (k_lines[t].size() < ALIAS_STREAM / 2) begin
+        logic [32:0] line;
+        logic [32:0] mask;
+        logic [15:0] offset;
+        bit seen;
+        if (++tries > 1000000) begin
+          fail($sformatf("no line tags found for the signature stream in bank %0d", bank));
+          finish_test();
+        end
+        if (uncovered == '0) uncovered = '1;
+        mask = aliased ? alias_mask(uncovered) : '0;
+        offset = aliased ? '0 : 16'(1) << ((2 * k_lines[t].size() + t) % 8);
+        if (!alias_line(held_lines[t], y_warp, y_tag, k_warp[t], k_tag[t], mask, offset, line)) begin
+          fail($sformatf("the folds give no line with the folds of line %h inverted in bits %h that differs from it in bits %h",
+                         held_lines[t], offset, mask));
+          finish_test();
+        end
+        if (key_folds(line, k_warp[t], k_tag[t]) != (key_folds(held_lines[t], y_warp, y_tag) ^ offset) ||
+            ((line ^ held_lines[t]) & mask) != mask) begin
+          fail($sformatf("line %h does not give the folds of line %h inverted in bits %h, or does not differ from it in bits %h",
+                         line, held_lines[t], offset, mask));
+          finish_test();
+        end
+        seen = 0;
+        foreach (k_lines[t][n]) if (k_lines[t][n] == line) seen = 1;
+        if (seen) continue;
+        k_lines[t].push_back(line);
+        differing[t] |= line ^ held_lines[t];
+        uncovered &= ~(line ^ held_lines[t]);
+      end
+    end
+
+    foreach (lane_line[i]) lane_line[i] = i;
+    beat_of_lines(x_lines, lane_line, 0, x_instr, x_warp, x_tag, b);
+    push_beat(b);
+    foreach (lane_line[i]) lane_line[i] = (i < 4) ? i : -1;
+    beat_of_lines(held_lines, lane_line, 0, y_instr, y_warp, y_tag, b);
+    push_beat(b);
+    wait_accepted(b);
+    start = accept_cycle_of[x_instr * 4];
+
+    // one new key per beat, reaching P0 back to back
+    while (cycle < start + ALIAS_START) @(posedge core_clk);
+    for (int n = 0; n < ALIAS_STREAM; n++) begin
+      logic [32:0] lines[$];
+      int t;
+      t = n % 2;
+      lines = '{k_lines[t][n / 2]};
+      foreach (lane_line[i]) lane_line[i] = (i == n / 2) ? 0 : -1;
+      beat_of_lines(lines, lane_line, 0, k_instr[t], k_warp[t], k_tag[t], b);
+      push_beat(b);
+    end
+    wait_drained(2000);
+    latency.delete();
+    foreach (x_lines[i]) begin
+      if (model.first_taken(x_instr, x_lines[i]) < 0)
+        fail($sformatf("line %h of bank %0d was never requested", x_lines[i], bank));
+      latency.push_back(model.first_taken(x_instr, x_lines[i]) - start);
+    end
+    latency.sort();
+  endtask
+
+  // Signatures seen at the ports: a new key needs the read port only when its signature matches a way of its
+  // bucket, and a way drain that loses the read port to such inserts waits four cycles. Behind a backlog of
+  // way drains every such insert delays the drains by one cycle, so the last drain's delay counts them.
+  task automatic fold_signatures_through_ports();
+    longint apart[$];
+    longint aliased[$];
+    logic [32:0] apart_differing[2];
+    logic [32:0] differing[2];
+    logic [13:0] inverted[8];
+    longint fewest;
+    inverted_bits(inverted);
+    set_hold(ALIAS_HOLD);
+    l1_mode = 0;
+    fewest = 1000;
+    for (int bank = 0; bank < 4; bank++) begin
+      logic [13:0] bank_inverted[2];
+      int undelayed;
+      longint first_wait, last_wait;
+      bank_inverted = '{inverted[2 * bank], inverted[2 * bank + 1]};
+      signature_stream_trial(bank, 1'b0, bank_inverted, apart, apart_differing);
+      signature_stream_trial(bank, 1'b1, bank_inverted, aliased, differing);
+      undelayed = 0;
+      while (undelayed < ALIAS_DRAINS && aliased[undelayed] == apart[undelayed]) undelayed++;
+      first_wait = (undelayed < ALIAS_DRAINS) ? aliased[undelayed] - apart[undelayed] : 0;
+      last_wait = aliased[ALIAS_DRAINS - 1] - apart[ALIAS_DRAINS - 1];
+      $display("signature stream bank %0d: X lines left %0d to %0d cycles after acceptance beside other signatures",
+               bank, apart[0], apart[ALIAS_DRAINS - 1]);
+      $display("signature stream bank %0d: beside aliases %0d to %0d, %0d drains left first, the next waited %0d cycles",
+               bank, aliased[0], aliased[ALIAS_DRAINS - 1], undelayed, first_wait);
+      $display("signature stream bank %0d: the last drain left %0d cycles late behind %0d alias keys", bank, last_wait,
+               ALIAS_STREAM);
+      $display("signature stream bank %0d: the alias keys differ from Y1 in line tag bits %h and from Y2 in %h, and in warp and tag bits %h and %h",
+               bank, differing[0], differing[1], bank_inverted[0], bank_inverted[1]);
+      for (int i = 1; i < ALIAS_DRAINS; i++)
+        if (apart[i] != apart[i - 1] + 1)
+          fail($sformatf("in bank %0d X drains left %0d and %0d cycles after acceptance beside keys of other signatures, expected one per cycle",
+                         bank, apart[i - 1], apart[i]));
+      if (first_wait < fewest) fewest = first_wait;
+      if (first_wait != 4)
+        fail($sformatf("in bank %0d new keys with the signature of a way of their bucket delayed a way drain by %0d cycles, expected 4",
+                       bank, first_wait));
+      if (last_wait != ALIAS_STREAM)
+        fail($sformatf("in bank %0d the last X drain left %0d cycles late behind %0d alias keys, expected one cycle for each key",
+                       bank, last_wait, ALIAS_STREAM));
+      if (differing[0] != '1 || differing[1] != '1)
+        fail($sformatf("in bank %0d the alias keys leave line tag bits %h of Y1 and %h of Y2 unchanged in every key",
+                       bank, ~differing[0], ~differing[1]));
+    end
+    $display("FIGURE fold_signature_alias_cycles %0d", fewest);
+    set_hold(64);
+  endtask
+
   // Thirty-two lines per instruction, eight warps in flight, L1 always ready, CONTROL and HOLD at reset
   task automatic run_divergent();
     logic [5:0] warps[DIVERGENT_WARPS];
     logic [31:0] victims_before, overflows_before, victims, overflows;
     int picked;
     real rate;
+    fold_through_ports();
+    fold_signatures_through_ports();
     l1_mode = 0;
     picked = 0;
     while (picked < DIVERGENT_WARPS) begin
@@ -1855,17 +2268,9 @@
       beat_item b;
       new_instruction(3, instr, warp, tag);
       for (int bank = 0; bank < 4; bank++) begin
-        logic [1:0] parity;
-        logic [5:0] probe;
         int room;
-        probe = bucket_fold(line_in_bank(bank), warp, tag);
-        parity = probe[1:0] ^ probe[3:2] ^ probe[5:4];
         room = 0;
-        for (int k = 0; k < 64; k++) begin
-          logic [5:0] bucket;
-          bucket = 6'(k);
-          if ((bucket[1:0] ^ bucket[3:2] ^ bucket[5:4]) == parity) room += 2 - occupancy[bank][k];
-        end
+        for (int k = 0; k < 64; k++) room += 2 - occupancy[bank][k];
         for (int n = 0; n < 2 && room > 0; n++) begin
           for (int tries = 0; tries < 3000; tries++) begin
             logic [32:0] line;
@@ -2032,7 +2437,7 @@
           lines.push_back(line);
         end
       end
-      // a pair reaches only 16 buckets of a bank, so it may find none free
+      // the search may find no bucket with a free way
       if (lines.size() == 0) begin
         pair_reserved.delete(pair_of(warp, tag));
         instr_left.delete(instr);
--- /dev/null
+++ b/tests/fold_check_tb.sv
@@ -0,0 +1,318 @@
+// Bank, bucket and signature folds of the merge stage for random line tags of one warp and tag
+`timescale 1ns/1ps
+
+module fold_check_tb;
+  import hailstone_ref_pkg::*;
+
+  localparam int BEATS = 16384;
+
+  logic clock = 1'b0;
+  logic reset = 1'b1;
+
+  logic head_valid = 1'b0;
+  logic [7:0] head_lane_valid = '0;
+  logic [319:0] head_addr = '0;
+  logic [5:0] head_warp = '0;
+  logic [1:0] head_beat = '0;
+  logic [7:0] head_tag = '0;
+  logic head_leaves;
+  logic head_multiple;
+  logic [3:0][8:1] head_at_least;
+
+  logic t1_valid;
+  logic [1:0] t1_pass;
+  logic t1_final;
+  logic t1_two_more;
+  logic [3:0][3:0] t1_left;
+  logic t1_steering;
+  logic [7:0] t1_leader;
+  logic [7:0][1:0] t1_bank;
+  logic [7:0][1:0] t1_lane_pass;
+  logic [7:0] t1_slot;
+  logic [7:0][32:0] t1_line;
+  logic [7:0][3:0] t1_sector;
+  logic [7:0][7:0] t1_lanes;
+  logic [7:0][5:0] t1_bucket;
+  logic [7:0][7:0] t1_signature;
+  logic [5:0] t1_warp;
+  logic [1:0] t1_beat;
+  logic [7:0] t1_tag;
+
+  hailstone_merge dut (
+    .clock           (clock),
+    .reset           (reset),
+    .scan_enable     (1'b0),
+    .head_valid      (head_valid),
+    .head_lane_valid (head_lane_valid),
+    .head_addr       (head_addr),
+    .head_warp       (head_warp),
+    .head_beat       (head_beat),
+    .head_tag        (head_tag),
+    .head_leaves     (head_leaves),
+    .head_multiple   (head_multiple),
+    .head_at_least   (head_at_least),
+    .t1_valid        (t1_valid),
+    .t1_pass         (t1_pass),
+    .t1_final        (t1_final),
+    .t1_two_more     (t1_two_more),
+    .t1_left         (t1_left),
+    .t1_steering     (t1_steering),
+    .t1_leader       (t1_leader),
+    .t1_bank         (t1_bank),
+    .t1_lane_pass    (t1_lane_pass),
+    .t1_slot         (t1_slot),
+    .t1_line         (t1_line),
+    .t1_sector       (t1_sector),
+    .t1_lanes        (t1_lanes),
+    .t1_bucket       (t1_bucket),
+    .t1_signature    (t1_signature),
+    .t1_warp         (t1_warp),
+    .t1_beat         (t1_beat),
+    .t1_tag          (t1_tag)
+  );
+
+  always #0.5 clock = ~clock;
+
+  int errors = 0;
+
+  function automatic void fail(string text);
+    errors++;
+    if (errors <= 20) $display("FOLD ERROR %s", text);
+  endfunction
+
+  // Beats in order, as their lines should come out of T1
+
+  typedef struct {
+    logic [7:0] lane_valid;
+    logic [32:0] line[8];
+    logic [5:0] warp;
+    logic [7:0] tag;
+    bit example;
+  } sent_t;
+
+  sent_t sent[$];
+
+  // Tallies of the random beats, by bank, bucket and signature
+  int bucket_count[4][64];
+  bit signature_seen[4][64][256];
+  bit bank_signature_seen[4][256];
+  int lines_in_bank[4];
+  int lines_seen = 0;
+  int beats_seen = 0;
+  int model_mismatches = 0;
+
+  // The worked example of the interface's hash folds: warp 0, tag 0, line tags 0x5 and 0xA
+  int example_checked = 0;
+
+  always @(posedge clock) begin
+    if (!reset && t1_valid && t1_final) begin
+      sent_t s;
+      if (sent.size() == 0) begin
+        fail("T1 holds a beat that was never sent");
+      end else begin
+        s = sent.pop_front();
+        beats_seen++;
+        if (t1_warp != s.warp || t1_tag != s.tag) fail("T1 warp or tag differs from the beat sent");
+        for (int i = 0; i < 8; i++) begin
+          int bank, bucket, signature;
+          if (!s.lane_valid[i]) continue;
+          if (!t1_leader[i]) begin
+            fail($sformatf("lane %0d of a beat of distinct lines does not lead a line", i));
+            continue;
+          end
+          if (t1_line[i] != s.line[i]) fail($sformatf("lane %0d line %h in T1, %h sent", i, t1_line[i], s.line[i]));
+          bank = int'(t1_bank[i]);
+          bucket = int'(t1_bucket[i]);
+          signature = int'(t1_signature[i]);
+          if (bank != int'(bank_fold(s.line[i])) || bucket != int'(bucket_fold(s.line[i], s.warp, s.tag)) ||
+              signature != int'(signature_fold(s.line[i], s.warp, s.tag)))
+            model_mismatches++;
+          if (s.example) begin
+            logic [7:0] expected_signature;
+            int expected_bucket;
+            expected_bucket = (s.line[i] == 33'h5) ? 5 : 10;
+            expected_signature = (s.line[i] == 33'h5) ? 8'h01 : 8'h0A;
+            if (bank != 0 || bucket != expected_bucket || t1_signature[i] != expected_signature)
+              fail($sformatf("line %h of warp 0 tag 0 gives bank %0d bucket %0d signature %h, the interface's example %0d %0d %h",
+                             s.line[i], bank, bucket, t1_signature[i], 0, expected_bucket, expected_signature));
+            example_checked++;
+            continue;
+          end
+          lines_seen++;
+          lines_in_bank[bank]++;
+          bucket_count[bank][bucket]++;
+          signature_seen[bank][bucket][signature] = 1'b1;
+          bank_signature_seen[bank][signature] = 1'b1;
+        end
+      end
+    end
+  end
+
+  // One beat at the head until it leaves
+  task automatic send(input sent_t s);
+    @(negedge clock);
+    head_valid = 1'b1;
+    head_lane_valid = s.lane_valid;
+    head_warp = s.warp;
+    head_tag = s.tag;
+    head_beat = 2'($urandom_range(3));
+    for (int i = 0; i < 8; i++) head_addr[40*i +: 40] = {s.line[i], 2'($urandom_range(3)), 5'($urandom_range(31))};
+    sent.push_back(s);
+    forever begin
+      @(posedge clock);
+      if (head_leaves) break;
+    end
+  endtask
+
+  function automatic logic [32:0] random_line();
+    return {$urandom, $urandom} & 64'h1_FFFF_FFFF;
+  endfunction
+
+  // Distinct values among n uniform draws from m: mean and variance
+  function automatic real distinct_mean(input int n, input int m);
+    return real'(m) * (1.0 - (1.0 - 1.0 / real'(m)) ** real'(n));
+  endfunction
+
+  function automatic real distinct_variance(input int n, input int m);
+    real q1, q2;
+    q1 = (1.0 - 1.0 / real'(m)) ** real'(n);
+    q2 = (1.0 - 2.0 / real'(m)) ** real'(n);
+    return real'(m) * (real'(m) - 1.0) * q2 + real'(m) * q1 - real'(m) * real'(m) * q1 * q1;
+  endfunction
+
+  initial begin
+    logic [5:0] warp;
+    logic [7:0] tag;
+    int fewest_buckets, fewest_bank_signatures, fewest_signatures, triples, uneven, sparse;
+    int lowest_count, highest_count;
+    real worst_sigma, signature_margin;
+
+    foreach (bucket_count[b, k]) bucket_count[b][k] = 0;
+    foreach (signature_seen[b, k, s]) signature_seen[b][k][s] = 1'b0;
+    foreach (bank_signature_seen[b, s]) bank_signature_seen[b][s] = 1'b0;
+    foreach (lines_in_bank[b]) lines_in_bank[b] = 0;
+    repeat (4) @(posedge clock);
+    @(negedge clock);
+    reset = 1'b0;
+    repeat (2) @(posedge clock);
+
+    begin
+      sent_t s;
+      s.lane_valid = 8'b0000_0011;
+      s.line[0] = 33'h5;
+      s.line[1] = 33'hA;
+      for (int i = 2; i < 8; i++) s.line[i] = '0;
+      s.warp = '0;
+      s.tag = '0;
+      s.example = 1'b1;
+      send(s);
+    end
+
+    warp = 6'($urandom_range(63));
+    tag = 8'($urandom_range(255));
+    $display("fold check: %0d beats of eight random line tags, warp %0d tag %0d", BEATS, warp, tag);
+    for (int n = 0; n < BEATS; n++) begin
+      sent_t s;
+      s.lane_valid = 8'hFF;
+      s.warp = warp;
+      s.tag = tag;
+      s.example = 1'b0;
+      for (int i = 0; i < 8; i++) begin
+        bit repeated;
+        do begin
+          s.line[i] = random_line();
+          repeated = 0;
+          for (int k = 0; k < i; k++) if (s.line[k] == s.line[i]) repeated = 1;
+        end while (repeated);
+      end
+      send(s);
+    end
+    @(negedge clock);
+    head_valid = 1'b0;
+    repeat (10) @(posedge clock);
+    if (sent.size() != 0) fail($sformatf("%0d beats never came out of T1", sent.size()));
+    if (beats_seen != BEATS + 1) fail($sformatf("%0d beats came out of T1, %0d were sent", beats_seen, BEATS + 1));
+    if (example_checked != 2) fail($sformatf("%0d lines of the interface's example were checked, expected 2", example_checked));
+
+    // every bank reaches every bucket, each within six standard deviations of its mean
+    fewest_buckets = 64;
+    fewest_bank_signatures = 256;
+    uneven = 0;
+    lowest_count = lines_seen;
+    highest_count = 0;
+    worst_sigma = 0.0;
+    for (int b = 0; b < 4; b++) begin
+      int reached, signatures;
+      real mean, sigma;
+      mean = real'(lines_in_bank[b]) / 64.0;
+      sigma = $sqrt(real'(lines_in_bank[b]) * (1.0 / 64.0) * (63.0 / 64.0));
+      reached = 0;
+      for (int k = 0; k < 64; k++) begin
+        real deviation;
+        if (bucket_count[b][k] > 0) reached++;
+        if (bucket_count[b][k] < lowest_count) lowest_count = bucket_count[b][k];
+        if (bucket_count[b][k] > highest_count) highest_count = bucket_count[b][k];
+        deviation = (real'(bucket_count[b][k]) - mean) / sigma;
+        if (deviation < 0.0) deviation = -deviation;
+        if (deviation > worst_sigma) worst_sigma = deviation;
+        if (deviation > 6.0) uneven++;
+      end
+      signatures = 0;
+      for (int v = 0; v < 256; v++) if (bank_signature_seen[b][v]) signatures++;
+      $display("fold check bank %0d: %0d lines, %0d of 64 buckets, %0d of 256 signatures", b, lines_in_bank[b],
+               reached, signatures);
+      if (reached < fewest_buckets) fewest_buckets = reached;
+      if (signatures < fewest_bank_signatures) fewest_bank_signatures = signatures;
+    end
+
+    // within one bank and bucket the signature is spread over its 256 values: at least the mean number of
+    // distinct values less six standard deviations
+    fewest_signatures = 256;
+    sparse = 0;
+    triples = 0;
+    signature_margin = 1.0e9;
+    for (int b = 0; b < 4; b++) begin
+      for (int k = 0; k < 64; k++) begin
+        int distinct;
+        real bound;
+        distinct = 0;
+        for (int v = 0; v < 256; v++) if (signature_seen[b][k][v]) distinct++;
+        triples += distinct;
+        if (distinct < fewest_signatures) fewest_signatures = distinct;
+        bound = distinct_mean(bucket_count[b][k], 256) - 6.0 * $sqrt(distinct_variance(bucket_count[b][k], 256));
+        if (bucket_count[b][k] == 0 || real'(distinct) < bound) sparse++;
+        if (bucket_count[b][k] > 0)
+          if ((real'(distinct) - distinct_mean(bucket_count[b][k], 256)) / $sqrt(distinct_variance(bucket_count[b][k], 256)) < signature_margin)
+            signature_margin = (real'(distinct) - distinct_mean(bucket_count[b][k], 256)) / $sqrt(distinct_variance(bucket_count[b][k], 256));
+      end
+    end
+
+    $display("FIGURE fold_lines %0d", lines_seen);
+    $display("FIGURE fold_buckets_per_bank %0d", fewest_buckets);
+    $display("FIGURE fold_bucket_count_range %0d %0d", lowest_count, highest_count);
+    $display("FIGURE fold_bucket_worst_sigma %0.2f", worst_sigma);
+    $display("FIGURE fold_signatures_per_bank %0d", fewest_bank_signatures);
+    $display("FIGURE fold_signatures_per_bucket %0d", fewest_signatures);
+    $display("FIGURE fold_signature_worst_sigma %0.2f", signature_margin);
+    $display("FIGURE fold_bank_bucket_signature_values %0d", triples);
+    $display("FIGURE fold_model_mismatches %0d", model_mismatches);
+    if (fewest_buckets != 64) fail($sformatf("a bank reached only %0d of its 64 buckets", fewest_buckets));
+    if (uneven != 0) fail($sformatf("%0d buckets lie more than six standard deviations from their bank's mean", uneven));
+    if (sparse != 0)
+      fail($sformatf("%0d buckets hold fewer distinct signatures than their line count gives, less six standard deviations (fewest %0d)",
+                     sparse, fewest_signatures));
+    if (model_mismatches != 0)
+      fail($sformatf("%0d lines differ from the reference model's bank, bucket or signature", model_mismatches));
+    if (errors == 0) $display("PASS fold check: %0d lines of one warp and tag over 64 buckets and 256 signatures in every bank", lines_seen);
+    else $display("FAIL fold check: %0d errors", errors);
+    $finish;
+  end
+
+  initial begin
+    #(real'(BEATS) * 20.0 + 1000.0);
+    fail("watchdog: the beats did not all leave T1");
+    $display("FAIL fold check: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
