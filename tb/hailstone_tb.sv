// Self-checking top-level testbench of hailstone_ct
`timescale 1ns/1ps

module hailstone_tb;
  import hailstone_ref_pkg::*;

  // Ports

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;

  logic in_valid = 1'b0;
  logic [7:0] in_lane_valid = '0;
  logic [319:0] in_addr = '0;
  logic [5:0] in_warp = '0;
  logic [1:0] in_beat = '0;
  logic [7:0] in_tag = '0;
  logic in_ready;

  logic l1_valid;
  logic [32:0] l1_line;
  logic [3:0] l1_sector;
  logic [31:0] l1_lanes;
  logic [5:0] l1_warp;
  logic [7:0] l1_tag;
  logic l1_ready = 1'b0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  hailstone_ct dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .in_valid      (in_valid),
    .in_lane_valid (in_lane_valid),
    .in_addr       (in_addr),
    .in_warp       (in_warp),
    .in_beat       (in_beat),
    .in_tag        (in_tag),
    .in_ready      (in_ready),
    .l1_valid      (l1_valid),
    .l1_line       (l1_line),
    .l1_sector     (l1_sector),
    .l1_lanes      (l1_lanes),
    .l1_warp       (l1_warp),
    .l1_tag        (l1_tag),
    .l1_ready      (l1_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Register map

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] HOLD = 8'h01;
  localparam logic [7:0] LIVE = 8'h02;
  localparam logic [7:0] BEATS = 8'h03;
  localparam logic [7:0] REQUESTS = 8'h04;
  localparam logic [7:0] ALLOCATIONS = 8'h05;
  localparam logic [7:0] MERGES = 8'h06;
  localparam logic [7:0] VICTIMS = 8'h07;
  localparam logic [7:0] OVERFLOWS = 8'h08;

  // Run selection and clocks

  string test_name = "workload";
  real period_ns = 1.0;
  bit bad_reuse = 1'b0;

  table_model model;

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (period_ns < 0.1) period_ns = 1.0;
    bad_reuse = $test$plusargs("bad_reuse");
  end

  initial begin
    #0.01;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // 10.013 ns and an odd start keep the two clocks drifting against each other
  localparam real REG_START_NS = 3.71;
  localparam real REG_HIGH_NS = 5.006;
  localparam real REG_PERIOD_NS = 10.013;

  initial begin
    #(REG_START_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_HIGH_NS);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS - REG_HIGH_NS);
    end
  end

  // Failures

  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    error_count++;
    $display("BENCH ERROR %s cycle %0d time %0.3f ns: %s", test_name, cycle, $realtime, text);
  endfunction

  function automatic void model_errors();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
  endfunction

  task automatic finish_test();
    model_errors();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE in_ready_edges_after_reset %0d", ready_rise_worst);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, error_count);
      $error("bench failed");
    end
    $finish;
  endtask

  // Bench state

  beat_item intake_q[$];
  longint accept_cycle_of[int unsigned];
  int unsigned pair_reserved[int];
  int instr_left[int unsigned];
  int unsigned instr_next = 1;

  bit core_checks = 1'b0;
  int core_low_edges = 0;
  bit reset_handshakes = 1'b0;
  int since_release = 0;
  longint step = 0;
  bit stall_prev = 1'b0;
  logic [82:0] l1_prev = '0;
  int ready_since_take = 0;
  bit enable_off = 1'b0;
  bit enable_clear_pending = 1'b0;
  int intake_gap_pct = 0;
  int l1_mode = 0;
  int l1_ready_pct = 100;
  int stall_burst = 0;
  bit next_valid = 1'b0;
  logic next_ready = 1'b0;
  bit stat_on = 1'b0;
  longint stat_valid = 0;
  longint stat_accepted = 0;
  longint taken_by_bank[4];
  longint multipass_accept_cycle = -1;
  realtime core_fall_time = -100.0;
  realtime core_rise_time = -100.0;
  int ready_rise_edge = -1;
  bit offered_at_release = 1'b0;
  bit accepted_since_release = 1'b0;
  int offered_at_release_count = 0;
  int ready_rise_worst = 0;
  int late_takes = 0;
  int late_drops = 0;
  bit reg_checks = 1'b0;
  int reg_low_edges = 0;
  int reg_since_release = 0;
  bit ack_prev = 1'b0;
  logic [31:0] ack_data = '0;
  realtime req_rise_time = -100.0;
  realtime ack_rise_time = -100.0;
  realtime core_edge_time = -1.0;
  realtime reg_edge_time = -1.0;

  initial foreach (taken_by_bank[k]) taken_by_bank[k] = 0;

  function automatic void take_request();
    model.take(l1_line, l1_sector, l1_lanes, l1_warp, l1_tag, cycle);
    model_errors();
    taken_by_bank[bank_fold(l1_line)]++;
  endfunction

  function automatic void release_beat(beat_item b);
    if (instr_left.exists(b.instr)) begin
      instr_left[b.instr]--;
      if (instr_left[b.instr] == 0) begin
        int pair;
        pair = pair_of(b.warp, b.tag);
        if (pair_reserved.exists(pair) && pair_reserved[pair] == b.instr) pair_reserved.delete(pair);
        instr_left.delete(b.instr);
      end
    end
  endfunction

  // A beat accepted while the core reset takes effect is dropped with it
  function automatic void drop_beat();
    beat_item dropped;
    dropped = intake_q.pop_front();
    accept_cycle_of[dropped.instr * 4 + dropped.beat] = -2;
    release_beat(dropped);
  endfunction

  function automatic void l1_side();
    if (stall_prev && (!l1_valid || {l1_line, l1_sector, l1_lanes, l1_warp, l1_tag} != l1_prev))
      fail("l1_valid or an l1 field changed while the L1 stalled");
    if (l1_valid && l1_ready) begin
      take_request();
      ready_since_take = 0;
    end else if (l1_ready) begin
      ready_since_take++;
    end
    stall_prev = l1_valid && !l1_ready;
    l1_prev = {l1_line, l1_sector, l1_lanes, l1_warp, l1_tag};
  endfunction

  // Core-side monitor, checker and intake decisions. A core reset takes effect on the third core_clk edge
  // with core_rst_n low. Handshakes on the first three edges still complete: their beats are dropped with
  // the reset and their lines are delivered. in_ready and l1_valid are low from the fourth edge with
  // core_rst_n low through the second edge after it rises, since the synchronizer delays the release too.

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      if (core_low_edges == 0) reset_handshakes = core_checks;
      core_low_edges++;
      since_release = 0;
      ready_rise_edge = -1;
      accepted_since_release = 1'b0;
    end else begin
      core_low_edges = 0;
      if (since_release < 1000) since_release++;
    end

    if (core_low_edges >= 1 && core_low_edges <= 3) begin
      // handshakes count only once a first reset has acted
      if (reset_handshakes) begin
        if (core_low_edges > 1 && l1_valid && l1_ready) late_takes++;
        l1_side();
      end
      if (in_valid && in_ready && intake_q.size() > 0) begin
        if (core_low_edges > 1) late_drops++;
        drop_beat();
      end
      if (core_low_edges == 3) begin
        model.reset();
        enable_off = 1'b0;
        stall_prev = 1'b0;
        ready_since_take = 0;
      end
      core_checks = 1'b1;
    end else if (core_low_edges > 3) begin
      if (core_checks) begin
        if (in_ready) fail("in_ready is high during core reset");
        if (l1_valid) fail("l1_valid is high during core reset");
      end
      if (in_valid && in_ready && intake_q.size() > 0) drop_beat();
      stall_prev = 1'b0;
      ready_since_take = 0;
    end else if (core_checks) begin

      // the synchronizer holds the reset for two more edges
      if (since_release <= 2) begin
        if (in_ready) fail("in_ready is high on one of the first two core_clk edges after core_rst_n rose");
        if (l1_valid) fail("l1_valid is high on one of the first two core_clk edges after core_rst_n rose");
      end

      // in_ready after the reset, which a multi-pass beat taken at once may drop again
      if (in_ready && ready_rise_edge < 0) begin
        ready_rise_edge = since_release - 1;
        if (ready_rise_edge > ready_rise_worst) ready_rise_worst = ready_rise_edge;
      end
      if (since_release == 7 && ready_rise_edge < 0)
        fail("in_ready did not rise by the sixth core_clk edge after core_rst_n rose");

      // a beat offered from the first cycle after the reset goes in once in_ready is high
      if (since_release == 1) offered_at_release = in_valid;
      if (since_release == 7 && offered_at_release) begin
        offered_at_release_count++;
        if (!accepted_since_release) fail("the beat offered after core reset was not accepted by the seventh edge");
      end

      l1_side();

      // intake
      if (stat_on) begin
        stat_valid += longint'(in_valid);
        stat_accepted += longint'(in_valid && in_ready);
      end
      if (in_valid && in_ready) begin
        beat_item b;
        int passes;
        bit reuse;
        b = intake_q.pop_front();
        if (enable_off) fail("a beat was accepted after CONTROL.ENABLE was cleared");
        accepted_since_release = 1'b1;
        reuse = model.accept(b, cycle, step, passes);
        model_errors();
        reuse_check : assert (!reuse)
          else $error("warp %0d tag %0d reused while lanes sent with it are still in the table", b.warp, b.tag);
        accept_cycle_of[b.instr * 4 + b.beat] = cycle;
        if (passes > 1) multipass_accept_cycle = cycle;
        release_beat(b);
      end

      // a line past its hold window while the L1 takes nothing
      if (ready_since_take >= 64) begin
        longint oldest;
        oldest = model.oldest_step();
        if (oldest >= 0 && step - oldest >= model.cfg_hold_max + 64) begin
          fail($sformatf("no request for %0d ready cycles while a lane accepted %0d steps ago is in the table",
                         ready_since_take, step - oldest));
          ready_since_take = 0;
        end
      end
      if (!(l1_valid && !l1_ready)) step++;
    end

    // intake for the next cycle
    if (in_valid && !in_ready) next_valid = 1'b1;
    else if (intake_q.size() > 0 && (intake_gap_pct == 0 || $urandom_range(99) >= intake_gap_pct))
      next_valid = 1'b1;
    else next_valid = 1'b0;

    // L1 ready for the next cycle
    case (l1_mode)
      0: next_ready = 1'b1;
      1: next_ready = ($urandom_range(99) < l1_ready_pct);
      2: next_ready = 1'b0;
      default: begin
        if (stall_burst > 0) begin
          stall_burst--;
          next_ready = 1'b0;
        end else if ($urandom_range(99) < 3) begin
          stall_burst = $urandom_range(40, 1);
          next_ready = 1'b0;
        end else next_ready = 1'b1;
      end
    endcase
  end

  // Inputs change at the falling edge
  always @(negedge core_clk) begin
    l1_ready = next_ready;
    in_valid = next_valid;
    if (next_valid && intake_q.size() > 0) begin
      in_lane_valid = intake_q[0].lane_valid;
      in_addr = intake_q[0].addr_bus();
      in_warp = intake_q[0].warp;
      in_beat = intake_q[0].beat;
      in_tag = intake_q[0].tag;
    end
  end

  // Outputs change only on clock edges

  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge reg_clk) reg_edge_time = $realtime;

  // Both resets act on clock edges, so not even their assertion changes an output between edges
  always @(in_ready or l1_valid or l1_line or l1_sector or l1_lanes or l1_warp or l1_tag) begin
    if (core_checks && $realtime != core_edge_time)
      fail("in_ready or an L1 output changed between core_clk edges");
  end

  always @(reg_ack or reg_rdata) begin
    if (reg_checks && $realtime != reg_edge_time)
      fail("reg_ack or reg_rdata changed between reg_clk edges");
  end

  // Register port monitor. A register reset takes effect on the third reg_clk edge with reg_rst_n low, and
  // reg_ack may still rise on the first two. It is low from the fourth edge with reg_rst_n low through the
  // second edge after it rises. The core side serves no request from the third core_clk edge of a core
  // reset until after it ends, so a request made after core_rst_n fell is never acknowledged during it.

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_since_release = 0;
      if (reg_checks && reg_low_edges > 3 && reg_ack) fail("reg_ack is high during register reset");
      reg_checks = 1'b1;
    end else begin
      reg_low_edges = 0;
      if (reg_since_release < 1000) reg_since_release++;
      if (reg_checks && reg_since_release <= 2 && reg_ack)
        fail("reg_ack is high on one of the first two reg_clk edges after reg_rst_n rose");
      if (reg_checks) begin
        if (reg_ack && !ack_prev) begin
          if (!reg_req) fail("reg_ack rose with no request");
          if (!core_rst_n && req_rise_time > core_fall_time)
            fail("reg_ack rose during core reset for a request made after the reset began");
          ack_data = reg_rdata;
          ack_rise_time = $realtime;
          if (enable_clear_pending && reg_write && reg_addr == CONTROL) enable_off = 1'b1;
        end
        if (!reg_ack && ack_prev && reg_req) fail("reg_ack fell while reg_req was high");
        if (reg_ack && ack_prev && reg_rdata != ack_data) fail("reg_rdata changed while reg_ack was high");
      end
    end
    ack_prev = reg_ack;
  end

  // Four-phase register access, abandoned by a register reset
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    done = 1'b0;
    rdata = '0;
    waited = 0;
    @(negedge reg_clk);
    while (!reg_rst_n || reg_ack) begin
      @(negedge reg_clk);
      if (++waited > 5000) begin
        fail("register port never became idle");
        return;
      end
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    req_rise_time = $realtime;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) return;
      if (reg_ack) break;
      if (++waited > 3000) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || !reg_ack) break;
      if (++waited > 200) begin
        fail("reg_ack did not fall after reg_req fell");
        break;
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    bit done;
    reg_access(1'b0, addr, '0, value, done);
    if (!done) fail($sformatf("read of address %h did not complete", addr));
  endtask

  task automatic reg_write_plain(input logic [7:0] addr, input logic [31:0] value);
    bit done;
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused, done);
    if (!done) fail($sformatf("write of address %h did not complete", addr));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic set_control(input bit enable, input bit flush);
    bit done;
    logic [31:0] unused;
    model.cfg_epoch++;
    if (flush) model.cfg_flush_maybe = 1'b1;
    if (enable) enable_off = 1'b0;
    enable_clear_pending = !enable;
    reg_access(1'b1, CONTROL, {30'b0, flush, enable}, unused, done);
    enable_clear_pending = 1'b0;
    if (!done) fail("write of CONTROL did not complete");
    model.cfg_epoch++;
    if (done && !flush) model.cfg_flush_maybe = 1'b0;
  endtask

  task automatic set_hold(input int hold);
    bit done;
    logic [31:0] unused;
    model.cfg_epoch++;
    if (hold < model.cfg_hold) model.cfg_hold = hold;
    if (hold > model.cfg_hold_max) model.cfg_hold_max = hold;
    reg_access(1'b1, HOLD, 32'(hold), unused, done);
    if (!done) fail("write of HOLD did not complete");
    model.cfg_epoch++;
    model.cfg_hold = hold;
  endtask

  // Resets

  // Phase of core_clk as a fraction of its period, zero at a rising edge
  function automatic real core_phase();
    real phase;
    phase = $realtime - 0.01 - period_ns / 2.0;
    phase = phase - period_ns * $floor(phase / period_ns);
    return phase / period_ns;
  endfunction

  // Within 50 ps of a core_clk rising edge
  function automatic bit near_core_edge();
    real phase;
    phase = core_phase() * period_ns;
    return phase < 0.05 || phase > period_ns - 0.05;
  endfunction

  // Within 50 ps of either reg_clk edge
  function automatic bit near_reg_edge();
    real phase;
    phase = $realtime - REG_START_NS;
    phase = phase - REG_PERIOD_NS * $floor(phase / REG_PERIOD_NS);
    return phase < 0.05 || phase > REG_PERIOD_NS - 0.05 || (phase > REG_HIGH_NS - 0.05 && phase < REG_HIGH_NS + 0.05);
  endfunction

  task automatic to_core_phase(input real fraction);
    real wait_ns;
    wait_ns = (fraction - core_phase()) * period_ns;
    if (wait_ns < 0.0) wait_ns += period_ns;
    #(wait_ns);
  endtask

  // Phases at which resets fall during register accesses, two after the rising edge of core_clk and two
  // after the falling edge. The old asynchronous assertion of a reset made a fall in the second half of the
  // cycle change the reset between the two edges.
  function automatic real reset_phase(input int index);
    case (index % 4)
      0: return 0.3;
      1: return 0.8;
      2: return 0.65;
      default: return 0.15;
    endcase
  endfunction

  // An edge of core_rst_n at the same time as a core_clk edge races the flops against the bench's own
  // sampling, so it is moved 100 ps later. The pulse covers at least three rising edges, the interface's
  // minimum, whatever its length.
  task automatic core_reset_pulse(input real length_ns);
    if (near_core_edge()) #0.1;
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    #(length_ns);
    while (core_low_edges < 3) @(negedge core_clk);
    if (near_core_edge()) #0.1;
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  // The bench's register master is reset too, so reg_req drops at the start or the end of the reset. A fall
  // near a reg_clk edge is moved by one core_clk period, which keeps its phase to core_clk.
  task automatic reg_reset_pulse(input real length_ns, input bit drop_late);
    while (near_reg_edge()) #(period_ns);
    reg_rst_n = 1'b0;
    if (!drop_late) reg_req = 1'b0;
    #(length_ns);
    while (reg_low_edges < 3) @(negedge reg_clk);
    reg_req = 1'b0;
    #0.5;
    while (near_reg_edge()) #0.1;
    reg_rst_n = 1'b1;
  endtask

  // Stimulus

  function automatic logic [32:0] random_line();
    return {$urandom, $urandom} & 64'h1_FFFF_FFFF;
  endfunction

  function automatic logic [32:0] line_in_bank(input int bank);
    logic [32:0] line;
    line = random_line();
    line[1:0] = line[1:0] ^ bank_fold(line) ^ 2'(bank);
    return line;
  endfunction

  function automatic logic [32:0] line_in_bucket(input int bank, input int bucket, input logic [5:0] warp,
                                                 input logic [7:0] tag);
    logic [32:0] line;
    for (int tries = 0; tries < 100000; tries++) begin
      line = line_in_bank(bank);
      if (int'(bucket_fold(line, warp, tag)) == bucket) return line;
    end
    $fatal(1, "no line found for bank %0d bucket %0d", bank, bucket);
    return line;
  endfunction

  // For one warp and tag a random line tag of a bank falls in a given bucket once in 64 tries
  function automatic bit bucket_reachable(input int bank, input int bucket, input logic [5:0] warp,
                                          input logic [7:0] tag);
    for (int tries = 0; tries < 4096; tries++)
      if (int'(bucket_fold(line_in_bank(bank), warp, tag)) == bucket) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [39:0] word_address(input logic [32:0] line, input int word);
    return {line, 5'(word), 2'b00};
  endfunction

  function automatic beat_item new_beat(input int unsigned instr, input logic [5:0] warp, input logic [7:0] tag,
                                        input int beat_index);
    beat_item b;
    b = new();
    b.instr = instr;
    b.warp = warp;
    b.tag = tag;
    b.beat = 2'(beat_index);
    return b;
  endfunction

  function automatic bit pair_free(input int pair);
    return !pair_reserved.exists(pair) && !model.pair_live(pair);
  endfunction

  int pool_warps = 64;
  int pool_tags = 256;

  // A fresh instruction number and a free warp and tag pair for it
  task automatic new_instruction(input int beats, output int unsigned instr, output logic [5:0] warp,
                                 output logic [7:0] tag, input int bank = -1, input int bucket = -1);
    int pair;
    int tries;
    tries = 0;
    forever begin
      warp = 6'($urandom_range(pool_warps - 1));
      tag = 8'($urandom_range(pool_tags - 1));
      pair = pair_of(warp, tag);
      // separate tests, so that the search runs only when a bucket is asked for
      if (pair_free(pair)) begin
        if (bank < 0) break;
        if (bucket_reachable(bank, bucket, warp, tag)) break;
      end
      if (++tries % 64 == 0) @(posedge core_clk);
      if (tries > 200000) begin
        fail("no free warp and tag pair");
        finish_test();
      end
    end
    instr = instr_next++;
    pair_reserved[pair] = instr;
    instr_left[instr] = beats;
  endtask

  function automatic void push_beat(input beat_item b);
    intake_q.push_back(b);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_accepted(input beat_item b);
    int waited;
    waited = 0;
    while (!accept_cycle_of.exists(b.instr * 4 + b.beat)) begin
      @(posedge core_clk);
      if (++waited > 20000) begin
        fail("a beat was never accepted");
        finish_test();
      end
    end
  endtask

  task automatic wait_intake_empty(input int limit);
    int waited;
    waited = 0;
    while (intake_q.size() > 0 || in_valid) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("intake still holds %0d beats after %0d cycles", intake_q.size(), limit));
        finish_test();
      end
    end
  endtask

  // Unit stride, the four beats cover one line
  task automatic unit_stride(input logic [32:0] line);
    int unsigned instr;
    logic [5:0] warp;
    logic [7:0] tag;
    new_instruction(4, instr, warp, tag);
    for (int beat = 0; beat < 4; beat++) begin
      beat_item b;
      b = new_beat(instr, warp, tag, beat);
      b.lane_valid = 8'hFF;
      for (int i = 0; i < 8; i++) b.addr[i] = word_address(line, 8 * beat + i);
      push_beat(b);
    end
  endtask

  // Four consecutive lines aligned to four, two lanes each in every beat
  task automatic four_lines(input logic [32:0] base);
    int unsigned instr;
    logic [5:0] warp;
    logic [7:0] tag;
    base[1:0] = 2'b00;
    new_instruction(4, instr, warp, tag);
    for (int beat = 0; beat < 4; beat++) begin
      beat_item b;
      b = new_beat(instr, warp, tag, beat);
      b.lane_valid = 8'hFF;
      for (int i = 0; i < 8; i++) b.addr[i] = word_address(base + 33'(i / 2), $urandom_range(31));
      push_beat(b);
    end
  endtask

  // One beat over a set of lines, with a line index or -1 for each lane
  task automatic beat_of_lines(input logic [32:0] lines[$], input int lane_line[8], input int beat_index,
                               input int unsigned instr, input logic [5:0] warp, input logic [7:0] tag,
                               output beat_item b);
    b = new_beat(instr, warp, tag, beat_index);
    for (int i = 0; i < 8; i++) begin
      if (lane_line[i] < 0) continue;
      b.lane_valid[i] = 1'b1;
      b.addr[i] = word_address(lines[lane_line[i]], $urandom_range(31));
    end
  endtask

  // An instruction of up to four beats over a set of lines, each lane on a random line or idle
  task automatic random_instruction(input logic [32:0] lines[$], input int beats, input int idle_pct);
    int unsigned instr;
    logic [5:0] warp;
    logic [7:0] tag;
    int order[4];
    foreach (order[k]) order[k] = k;
    order.shuffle();
    new_instruction(beats, instr, warp, tag);
    for (int n = 0; n < beats; n++) begin
      int lane_line[8];
      beat_item b;
      for (int i = 0; i < 8; i++)
        lane_line[i] = ($urandom_range(99) < idle_pct) ? -1 : int'($urandom_range(lines.size() - 1));
      beat_of_lines(lines, lane_line, order[n], instr, warp, tag, b);
      push_beat(b);
    end
  endtask

  // Distinct lines, in one bank or anywhere
  function automatic void pick_lines(input int count, input int bank, ref logic [32:0] lines[$]);
    lines.delete();
    while (lines.size() < count) begin
      logic [32:0] line;
      bit seen;
      line = (bank < 0) ? random_line() : line_in_bank(bank);
      seen = 0;
      foreach (lines[k]) if (lines[k] == line) seen = 1;
      if (!seen) lines.push_back(line);
    end
  endfunction

  // Eight lines of one bank in one beat, four passes
  task automatic four_pass_beat(input int bank, output beat_item b);
    logic [32:0] lines[$];
    int lane_line[8];
    int unsigned instr;
    logic [5:0] warp;
    logic [7:0] tag;
    pick_lines(8, bank, lines);
    foreach (lane_line[i]) lane_line[i] = i;
    new_instruction(1, instr, warp, tag);
    beat_of_lines(lines, lane_line, 0, instr, warp, tag, b);
    push_beat(b);
  endtask

  // Traffic in the background until stopped

  bit traffic_on = 1'b0;
  int traffic_kind = 0;

  task automatic traffic();
    while (traffic_on) begin
      if (intake_q.size() >= 8) begin
        @(posedge core_clk);
        continue;
      end
      case (traffic_kind)
        0: begin
          if ($urandom_range(1) == 1) unit_stride(random_line());
          else four_lines(random_line());
        end
        1: begin
          logic [32:0] lines[$];
          int choice;
          choice = $urandom_range(9);
          if (choice < 3) begin
            beat_item b;
            four_pass_beat($urandom_range(3), b);
          end else begin
            pick_lines($urandom_range(8, 1), (choice < 6) ? int'($urandom_range(3)) : -1, lines);
            random_instruction(lines, $urandom_range(4, 1), 10);
          end
        end
        default: begin
          logic [32:0] lines[$];
          pick_lines($urandom_range(4, 1), -1, lines);
          random_instruction(lines, $urandom_range(4, 1), 30);
        end
      endcase
    end
  endtask

  task automatic start_traffic(input int kind);
    traffic_kind = kind;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_intake_empty(20000);
  endtask

  // End of a run

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (model.live_lanes() > 0) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%0d lanes never left the table", model.live_lanes()));
        finish_test();
      end
    end
    wait_cycles(60);
  endtask

  // Flush out every line, then compare the counters with the model
  task automatic complete(input bit check_singles);
    logic [31:0] beats, requests, allocations, merges, victims, overflows, live;
    l1_mode = 0;
    stop_traffic();
    set_control(1'b1, 1'b1);
    wait_drained(20000);
    reg_read(LIVE, live);
    if (live != 0) fail($sformatf("LIVE is %0d after every lane left", live));
    reg_read(BEATS, beats);
    reg_read(REQUESTS, requests);
    reg_read(ALLOCATIONS, allocations);
    reg_read(MERGES, merges);
    reg_read(VICTIMS, victims);
    reg_read(OVERFLOWS, overflows);
    if (longint'(beats) != model.beats) fail($sformatf("BEATS is %0d, the model counts %0d", beats, model.beats));
    if (longint'(requests) != model.requests)
      fail($sformatf("REQUESTS is %0d, the model counts %0d", requests, model.requests));
    if (longint'(allocations) + longint'(merges) != model.inserts_total)
      fail($sformatf("ALLOCATIONS %0d plus MERGES %0d is not the model's %0d inserts", allocations, merges,
                     model.inserts_total));
    if (allocations != requests)
      fail($sformatf("ALLOCATIONS %0d differs from REQUESTS %0d with the table empty", allocations, requests));
    if (victims > allocations) fail($sformatf("VICTIMS %0d exceeds ALLOCATIONS %0d", victims, allocations));
    $display("FIGURE requests %0d", requests);
    $display("FIGURE merges %0d", merges);
    $display("FIGURE victims %0d", victims);
    $display("FIGURE overflows %0d", overflows);
    $display("FIGURE insert_latency_bound %0d", model.max_latency);
    if (check_singles && overflows == 0 && model.single_misses != 0)
      fail($sformatf("%0d keys left in more than one request although all their beats came within the hold window",
                     model.single_misses));
    set_control(1'b1, 1'b0);
  endtask

  // Both resets at start-up, the register reset across four reg_clk edges
  task automatic power_up();
    #0.2;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_fall_time = $realtime;
    #35.0;
    reg_rst_n = 1'b1;
    #7.1;
    if (near_core_edge()) #0.1;
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  // Runs

  // Sustained workload of unit-stride and four-line instructions, L1 always ready
  task automatic run_workload();
    real rate;
    l1_mode = 0;
    start_traffic(0);
    wait_cycles(500);
    stat_on = 1'b1;
    if (bad_reuse) begin
      fork
        begin
          wait_cycles(2000);
          reuse_pair();
        end
      join_none
    end
    wait_cycles(7000);
    stat_on = 1'b0;
    rate = real'(stat_accepted) / real'(stat_valid);
    $display("FIGURE beats_per_cycle %0.4f", rate);
    if (rate < 0.99) fail($sformatf("%0d beats in %0d valid cycles, below one beat per cycle", stat_accepted, stat_valid));
    complete(1'b1);
  endtask

  // A beat on a pair whose lanes are still in the table, only to show the reuse assertion
  task automatic reuse_pair();
    beat_item b;
    logic [32:0] line;
    int pair;
    pair = -1;
    foreach (model.pair_count[p]) begin
      if (model.pair_count[p] > 0 && pair < 0) pair = p;
    end
    if (pair < 0) return;
    b = new_beat(instr_next++, pair[13:8], pair[7:0], 0);
    line = random_line();
    b.lane_valid = 8'h01;
    b.addr[0] = word_address(line, 0);
    $display("bad_reuse: offering warp %0d tag %0d again", b.warp, b.tag);
    push_beat(b);
  endtask

  // Divergent load

  localparam int DIVERGENT_WARPS = 8;
  localparam int DIVERGENT_WARMUP = 500;
  localparam int DIVERGENT_WINDOW = 4000;

  bit divergent_on = 1'b0;

  // Groups of one instruction per warp, each lane of an instruction on its own line, beats interleaved
  // across the warps. Every instruction takes the next free tag of its warp.
  task automatic divergent_traffic(input logic [5:0] warps[DIVERGENT_WARPS]);
    logic [7:0] next_tag[DIVERGENT_WARPS];
    foreach (next_tag[w]) next_tag[w] = 8'($urandom_range(255));
    while (divergent_on) begin
      int unsigned instrs[DIVERGENT_WARPS];
      logic [7:0] tags[DIVERGENT_WARPS];
      logic [32:0] lines[$];
      if (intake_q.size() >= 2 * 4 * DIVERGENT_WARPS) begin
        @(posedge core_clk);
        continue;
      end
      for (int w = 0; w < DIVERGENT_WARPS; w++) begin
        int tries;
        tries = 0;
        while (!pair_free(pair_of(warps[w], next_tag[w]))) begin
          next_tag[w]++;
          if (++tries % 256 == 0) @(posedge core_clk);
        end
        tags[w] = next_tag[w];
        next_tag[w]++;
        instrs[w] = instr_next++;
        pair_reserved[pair_of(warps[w], tags[w])] = instrs[w];
        instr_left[instrs[w]] = 4;
      end
      pick_lines(32 * DIVERGENT_WARPS, -1, lines);
      for (int beat = 0; beat < 4; beat++) begin
        for (int w = 0; w < DIVERGENT_WARPS; w++) begin
          beat_item b;
          b = new_beat(instrs[w], warps[w], tags[w], beat);
          b.lane_valid = 8'hFF;
          for (int i = 0; i < 8; i++) b.addr[i] = word_address(lines[32 * w + 8 * beat + i], $urandom_range(31));
          push_beat(b);
        end
      end
    end
  endtask

  // Buckets reached by the bucket fold

  localparam int FOLD_VICTIM_ENTRIES = 24;

  // A free tag of the given warp for a new instruction
  task automatic warp_instruction(input logic [5:0] warp, input int beats, output int unsigned instr,
                                  output logic [7:0] tag);
    int tries;
    tries = 0;
    do begin
      tag = 8'($urandom_range(255));
      if (++tries > 4096) begin
        fail($sformatf("no free tag for warp %0d", warp));
        finish_test();
      end
    end while (!pair_free(pair_of(warp, tag)));
    instr = instr_next++;
    pair_reserved[pair_of(warp, tag)] = instr;
    instr_left[instr] = beats;
  endtask

  // With the L1 stalled behind one line the stamp counter moves only with passes, so every line stays.
  // Each step inserts two new lines of one model bucket into one bank and reads VICTIMS. A step that adds
  // no victim found two free ways, and after 64 such steps the bank's 128 ways hold two lines each, so its
  // fold reaches all 64 buckets. A pair of warp and tag carries 32 lanes, so each bank takes one warp and a
  // tag for every 16 buckets. A bank stops before its victim buffer can fill, since an overflow would wait
  // for a drain that the stall never gives.
  task automatic fold_through_ports();
    int reached[4];
    int fewest;
    logic [5:0] warp;
    l1_mode = 2;
    set_hold(0);
    begin
      logic [32:0] lines[$];
      int lane_line[8];
      int unsigned instr;
      logic [5:0] held_warp;
      logic [7:0] held_tag;
      beat_item held;
      pick_lines(1, 0, lines);
      foreach (lane_line[i]) lane_line[i] = (i == 0) ? 0 : -1;
      new_instruction(1, instr, held_warp, held_tag);
      beat_of_lines(lines, lane_line, 0, instr, held_warp, held_tag, held);
      push_beat(held);
    end
    while (!l1_valid) @(posedge core_clk);
    set_hold(255);

    warp = 6'($urandom_range(63));
    fewest = 64;
    for (int bank = 0; bank < 4; bank++) begin
      logic [31:0] victims_start, victims_last, victims;
      bit stopped;
      reached[bank] = 0;
      stopped = 0;
      reg_read(VICTIMS, victims_start);
      victims_last = victims_start;
      for (int quarter = 0; quarter < 4 && !stopped; quarter++) begin
        int unsigned instr;
        logic [7:0] tag;
        warp_instruction(warp, 16, instr, tag);
        for (int step = 0; step < 16; step++) begin
          logic [32:0] first_line, second_line;
          logic [32:0] lines[$];
          int lane_line[8];
          beat_item b;
          first_line = line_in_bucket(bank, 16 * quarter + step, warp, tag);
          do second_line = line_in_bucket(bank, 16 * quarter + step, warp, tag); while (second_line == first_line);
          lines = '{first_line, second_line};
          foreach (lane_line[i]) lane_line[i] = (i / 2 == step % 4) ? i % 2 : -1;
          beat_of_lines(lines, lane_line, step / 4, instr, warp, tag, b);
          push_beat(b);
          wait_accepted(b);
          wait_cycles(16);
          reg_read(VICTIMS, victims);
          if (victims == victims_last) reached[bank]++;
          victims_last = victims;
          if (int'(victims - victims_start) + 2 > FOLD_VICTIM_ENTRIES) begin
            stopped = 1;
            if (instr_left.exists(instr)) begin
              instr_left.delete(instr);
              pair_reserved.delete(pair_of(warp, tag));
            end
            break;
          end
        end
      end
      $display("fold through the ports, bank %0d: %0d of 64 buckets took their two lines in ways, %0d victims",
               bank, reached[bank], victims_last - victims_start);
      if (stopped) $display("fold through the ports, bank %0d stopped before its victim buffer filled", bank);
      if (reached[bank] < fewest) fewest = reached[bank];
    end
    $display("FIGURE fold_buckets_reached %0d", fewest);
    if (fewest != 64) fail($sformatf("the bucket fold reaches only %0d of 64 buckets in some bank", fewest));

    set_control(1'b1, 1'b1);
    l1_mode = 0;
    wait_drained(5000);
    set_control(1'b1, 1'b0);
    set_hold(64);
  endtask

  localparam int ALIAS_HOLD = 24;
  localparam int ALIAS_START = 22;
  localparam int ALIAS_DRAINS = 8;
  localparam int ALIAS_STREAM = 12;

  // Instruction on a given free pair
  task automatic pair_instruction(input logic [5:0] warp, input logic [7:0] tag, input int beats,
                                  output int unsigned instr);
    instr = instr_next++;
    pair_reserved[pair_of(warp, tag)] = instr;
    instr_left[instr] = beats;
  endtask

  // Bank, bucket and signature, linear in the line tag for warp and tag zero
  function automatic logic [15:0] key_folds(input logic [32:0] line, input logic [5:0] warp,
                                            input logic [7:0] tag);
    return {bank_fold(line), bucket_fold(line, warp, tag), signature_fold(line, warp, tag)};
  endfunction

  // Echelon basis of the fold columns outside the mask
  function automatic int fold_basis(input logic [32:0] mask, output logic [15:0] basis[16],
                                    output logic [32:0] basis_bits[16]);
    int rank;
    rank = 0;
    foreach (basis[b]) begin
      basis[b] = '0;
      basis_bits[b] = '0;
    end
    for (int i = 0; i < 33; i++) begin
      logic [15:0] column;
      logic [32:0] bits;
      if (mask[i]) continue;
      bits = 33'(1) << i;
      column = key_folds(bits, '0, '0);
      for (int b = 15; b >= 0; b--) begin
        if (!column[b]) continue;
        if (basis[b] == '0) begin
          basis[b] = column;
          basis_bits[b] = bits;
          rank++;
          break;
        end
        column ^= basis[b];
        bits ^= basis_bits[b];
      end
    end
    return rank;
  endfunction

  // A line tag that gives, under another warp and tag, the held line's bank, bucket and signature with the
  // offset's bits inverted, and differs from the held line in every bit of the mask. The other bits start
  // random and are corrected by solving the folds' 16 equations. Returns 0 when they have no solution.
  function automatic bit alias_line(input logic [32:0] held, input logic [5:0] held_warp,
                                    input logic [7:0] held_tag, input logic [5:0] warp, input logic [7:0] tag,
                                    input logic [32:0] mask, input logic [15:0] offset, output logic [32:0] line);
    logic [15:0] basis[16];
    logic [32:0] basis_bits[16];
    logic [15:0] residual;
    void'(fold_basis(mask, basis, basis_bits));
    line = (~held & mask) | (random_line() & ~mask);
    residual = key_folds(line, warp, tag) ^ key_folds(held, held_warp, held_tag) ^ offset;
    for (int b = 15; b >= 0; b--) begin
      if (!residual[b]) continue;
      if (basis[b] == '0) return 1'b0;
      residual ^= basis[b];
      line ^= basis_bits[b];
    end
    return 1'b1;
  endfunction

  // Wanted bits that one alias key can differ in together, tried in random order
  function automatic logic [32:0] alias_mask(input logic [32:0] wanted);
    logic [32:0] mask;
    logic [15:0] basis[16];
    logic [32:0] basis_bits[16];
    int order[$];
    mask = '0;
    for (int i = 0; i < 33; i++) if (wanted[i]) order.push_back(i);
    order.shuffle();
    foreach (order[n])
      if (fold_basis(mask | (33'(1) << order[n]), basis, basis_bits) == 16) mask |= 33'(1) << order[n];
    return mask;
  endfunction

  // Warp and tag bits inverted for the new keys of each bucket in turn. Each row has an odd number of bits,
  // and every warp and tag bit has its own pattern over the rows, neither all set nor all clear.
  function automatic void inverted_bits(output logic [13:0] inverted[8]);
    forever begin
      logic [7:0] pattern[14];
      bit distinct;
      pattern[13] = '1;
      for (int i = 0; i < 13; i++) begin
        pattern[i] = 8'($urandom_range(254, 1));
        pattern[13] ^= pattern[i];
      end
      distinct = pattern[13] != '0 && pattern[13] != '1;
      for (int i = 0; i < 14; i++)
        for (int k = 0; k < i; k++) if (pattern[k] == pattern[i]) distinct = 0;
      foreach (inverted[r]) begin
        for (int i = 0; i < 14; i++) inverted[r][i] = pattern[i][r];
        for (int k = 0; k < r; k++) if (inverted[k] == inverted[r]) distinct = 0;
      end
      if (distinct) return;
    end
  endfunction

  // Eight lines X of one bank in one beat, then lines Y1 and Y2 in two other buckets of that bank, each beside
  // a line Z whose signature differs from its Y's in three bits or more, so that one wrong term of the
  // signature fold cannot make a new key match Z. Then a stream of single-lane inserts of new keys into the
  // buckets of Y1 and Y2 in turn, from after the first X drains have left. The new keys of each bucket use
  // Y's warp and tag with the given bits inverted. With aliased set, each new key has the model bank, bucket
  // and signature of the Y in its bucket. Otherwise its signature differs from Y's in one bit, a different
  // one for each key in turn, so that a wrong term of the fold that turns it into an alias delays the drains.
  // Gives the X lines' cycles from acceptance to request in the order in which they left, and the line tag
  // bits in which the new keys of each bucket differ from its Y.
  //
  // The parities of bank and signature together, and of bucket and signature together, let an alias differ
  // from its line in line[0] and line[32] only when their warp and tag pairs differ in an odd number of bits,
  // which the inverted bits must therefore be.
  task automatic signature_stream_trial(input int bank, input bit aliased, input logic [13:0] inverted[2],
                                        output longint latency[$], output logic [32:0] differing[2]);
    int unsigned x_instr, y_instr;
    int unsigned k_instr[2];
    logic [5:0] x_warp, y_warp;
    logic [7:0] x_tag, y_tag;
    logic [5:0] k_warp[2];
    logic [7:0] k_tag[2];
    logic [32:0] x_lines[$];
    logic [32:0] held_lines[$];
    logic [32:0] k_lines[2][$];
    bit x_bucket_used[64];
    int y_bucket[2];
    logic [7:0] y_signature[2];
    int lane_line[8];
    beat_item b;
    longint start;
    int tries;

    new_instruction(1, x_instr, x_warp, x_tag);
    tries = 0;
    forever begin
      y_warp = 6'($urandom_range(63));
      y_tag = 8'($urandom_range(255));
      for (int t = 0; t < 2; t++) begin
        k_warp[t] = y_warp ^ inverted[t][5:0];
        k_tag[t] = y_tag ^ inverted[t][13:6];
      end
      if (pair_free(pair_of(y_warp, y_tag)) && pair_free(pair_of(k_warp[0], k_tag[0])) &&
          pair_free(pair_of(k_warp[1], k_tag[1]))) break;
      if (++tries > 4096) begin
        fail("no three free warp and tag pairs for the signature stream");
        finish_test();
      end
    end
    pair_instruction(y_warp, y_tag, 1, y_instr);
    for (int t = 0; t < 2; t++) pair_instruction(k_warp[t], k_tag[t], ALIAS_STREAM / 2, k_instr[t]);

    // X lines in eight buckets, Y1 and Y2 in two others, then Z1 and Z2
    foreach (x_bucket_used[k]) x_bucket_used[k] = 1'b0;
    while (x_lines.size() < ALIAS_DRAINS) begin
      logic [32:0] line;
      int bucket;
      line = line_in_bank(bank);
      bucket = int'(bucket_fold(line, x_warp, x_tag));
      if (x_bucket_used[bucket]) continue;
      x_bucket_used[bucket] = 1'b1;
      x_lines.push_back(line);
    end
    while (held_lines.size() < 2) begin
      logic [32:0] line;
      int bucket;
      line = line_in_bank(bank);
      bucket = int'(bucket_fold(line, y_warp, y_tag));
      if (x_bucket_used[bucket] || (held_lines.size() == 1 && bucket == y_bucket[0])) continue;
      y_bucket[held_lines.size()] = bucket;
      y_signature[held_lines.size()] = signature_fold(line, y_warp, y_tag);
      held_lines.push_back(line);
    end
    for (int t = 0; t < 2; t++) begin
      logic [32:0] line;
      do line = line_in_bucket(bank, y_bucket[t], y_warp, y_tag);
      while ($countones(signature_fold(line, y_warp, y_tag) ^ y_signature[t]) < 3);
      held_lines.push_back(line);
    end

    // New keys, half for each Y bucket. An alias key differs from Y in as many of the bits that the bucket's
    // earlier keys left equal as it can, and once all bits are covered the next key starts over.
    for (int t = 0; t < 2; t++) begin
      logic [32:0] uncovered;
      differing[t] = '0;
      uncovered = '1;
      tries = 0;
      while (k_lines[t].size() < ALIAS_STREAM / 2) begin
        logic [32:0] line;
        logic [32:0] mask;
        logic [15:0] offset;
        bit seen;
        if (++tries > 1000000) begin
          fail($sformatf("no line tags found for the signature stream in bank %0d", bank));
          finish_test();
        end
        if (uncovered == '0) uncovered = '1;
        mask = aliased ? alias_mask(uncovered) : '0;
        offset = aliased ? '0 : 16'(1) << ((2 * k_lines[t].size() + t) % 8);
        if (!alias_line(held_lines[t], y_warp, y_tag, k_warp[t], k_tag[t], mask, offset, line)) begin
          fail($sformatf("the folds give no line with the folds of line %h inverted in bits %h that differs from it in bits %h",
                         held_lines[t], offset, mask));
          finish_test();
        end
        if (key_folds(line, k_warp[t], k_tag[t]) != (key_folds(held_lines[t], y_warp, y_tag) ^ offset) ||
            ((line ^ held_lines[t]) & mask) != mask) begin
          fail($sformatf("line %h does not give the folds of line %h inverted in bits %h, or does not differ from it in bits %h",
                         line, held_lines[t], offset, mask));
          finish_test();
        end
        seen = 0;
        foreach (k_lines[t][n]) if (k_lines[t][n] == line) seen = 1;
        if (seen) continue;
        k_lines[t].push_back(line);
        differing[t] |= line ^ held_lines[t];
        uncovered &= ~(line ^ held_lines[t]);
      end
    end

    foreach (lane_line[i]) lane_line[i] = i;
    beat_of_lines(x_lines, lane_line, 0, x_instr, x_warp, x_tag, b);
    push_beat(b);
    foreach (lane_line[i]) lane_line[i] = (i < 4) ? i : -1;
    beat_of_lines(held_lines, lane_line, 0, y_instr, y_warp, y_tag, b);
    push_beat(b);
    wait_accepted(b);
    start = accept_cycle_of[x_instr * 4];

    // one new key per beat, reaching P0 back to back
    while (cycle < start + ALIAS_START) @(posedge core_clk);
    for (int n = 0; n < ALIAS_STREAM; n++) begin
      logic [32:0] lines[$];
      int t;
      t = n % 2;
      lines = '{k_lines[t][n / 2]};
      foreach (lane_line[i]) lane_line[i] = (i == n / 2) ? 0 : -1;
      beat_of_lines(lines, lane_line, 0, k_instr[t], k_warp[t], k_tag[t], b);
      push_beat(b);
    end
    wait_drained(2000);
    latency.delete();
    foreach (x_lines[i]) begin
      if (model.first_taken(x_instr, x_lines[i]) < 0)
        fail($sformatf("line %h of bank %0d was never requested", x_lines[i], bank));
      latency.push_back(model.first_taken(x_instr, x_lines[i]) - start);
    end
    latency.sort();
  endtask

  // Signatures seen at the ports: a new key needs the read port only when its signature matches a way of its
  // bucket, and a way drain that loses the read port to such inserts waits four cycles. Behind a backlog of
  // way drains every such insert delays the drains by one cycle, so the last drain's delay counts them.
  task automatic fold_signatures_through_ports();
    longint apart[$];
    longint aliased[$];
    logic [32:0] apart_differing[2];
    logic [32:0] differing[2];
    logic [13:0] inverted[8];
    longint fewest;
    inverted_bits(inverted);
    set_hold(ALIAS_HOLD);
    l1_mode = 0;
    fewest = 1000;
    for (int bank = 0; bank < 4; bank++) begin
      logic [13:0] bank_inverted[2];
      int undelayed;
      longint first_wait, last_wait;
      bank_inverted = '{inverted[2 * bank], inverted[2 * bank + 1]};
      signature_stream_trial(bank, 1'b0, bank_inverted, apart, apart_differing);
      signature_stream_trial(bank, 1'b1, bank_inverted, aliased, differing);
      undelayed = 0;
      while (undelayed < ALIAS_DRAINS && aliased[undelayed] == apart[undelayed]) undelayed++;
      first_wait = (undelayed < ALIAS_DRAINS) ? aliased[undelayed] - apart[undelayed] : 0;
      last_wait = aliased[ALIAS_DRAINS - 1] - apart[ALIAS_DRAINS - 1];
      $display("signature stream bank %0d: X lines left %0d to %0d cycles after acceptance beside other signatures",
               bank, apart[0], apart[ALIAS_DRAINS - 1]);
      $display("signature stream bank %0d: beside aliases %0d to %0d, %0d drains left first, the next waited %0d cycles",
               bank, aliased[0], aliased[ALIAS_DRAINS - 1], undelayed, first_wait);
      $display("signature stream bank %0d: the last drain left %0d cycles late behind %0d alias keys", bank, last_wait,
               ALIAS_STREAM);
      $display("signature stream bank %0d: the alias keys differ from Y1 in line tag bits %h and from Y2 in %h, and in warp and tag bits %h and %h",
               bank, differing[0], differing[1], bank_inverted[0], bank_inverted[1]);
      for (int i = 1; i < ALIAS_DRAINS; i++)
        if (apart[i] != apart[i - 1] + 1)
          fail($sformatf("in bank %0d X drains left %0d and %0d cycles after acceptance beside keys of other signatures, expected one per cycle",
                         bank, apart[i - 1], apart[i]));
      if (first_wait < fewest) fewest = first_wait;
      if (first_wait != 4)
        fail($sformatf("in bank %0d new keys with the signature of a way of their bucket delayed a way drain by %0d cycles, expected 4",
                       bank, first_wait));
      if (last_wait != ALIAS_STREAM)
        fail($sformatf("in bank %0d the last X drain left %0d cycles late behind %0d alias keys, expected one cycle for each key",
                       bank, last_wait, ALIAS_STREAM));
      if (differing[0] != '1 || differing[1] != '1)
        fail($sformatf("in bank %0d the alias keys leave line tag bits %h of Y1 and %h of Y2 unchanged in every key",
                       bank, ~differing[0], ~differing[1]));
    end
    $display("FIGURE fold_signature_alias_cycles %0d", fewest);
    set_hold(64);
  endtask

  // Thirty-two lines per instruction, eight warps in flight, L1 always ready, CONTROL and HOLD at reset
  task automatic run_divergent();
    logic [5:0] warps[DIVERGENT_WARPS];
    logic [31:0] victims_before, overflows_before, victims, overflows;
    int picked;
    real rate;
    fold_through_ports();
    fold_signatures_through_ports();
    l1_mode = 0;
    picked = 0;
    while (picked < DIVERGENT_WARPS) begin
      logic [5:0] warp;
      bit seen;
      warp = 6'($urandom_range(63));
      seen = 0;
      for (int w = 0; w < picked; w++) if (warps[w] == warp) seen = 1;
      if (!seen) warps[picked++] = warp;
    end
    expect_reg(CONTROL, 32'h1, "CONTROL before the divergent load");
    expect_reg(HOLD, 32'h40, "HOLD before the divergent load");
    reg_read(VICTIMS, victims_before);
    reg_read(OVERFLOWS, overflows_before);

    divergent_on = 1'b1;
    fork
      divergent_traffic(warps);
    join_none
    wait_cycles(DIVERGENT_WARMUP);
    stat_valid = 0;
    stat_accepted = 0;
    stat_on = 1'b1;
    wait_cycles(DIVERGENT_WINDOW);
    stat_on = 1'b0;
    divergent_on = 1'b0;
    if (stat_valid != DIVERGENT_WINDOW)
      fail($sformatf("intake was offered in only %0d of the %0d measured cycles", stat_valid, DIVERGENT_WINDOW));
    rate = real'(stat_accepted) / real'(DIVERGENT_WINDOW);

    wait_intake_empty(20000);
    wait_drained(20000);
    reg_read(VICTIMS, victims);
    reg_read(OVERFLOWS, overflows);
    $display("FIGURE divergent_beats_per_cycle %0.4f", rate);
    $display("FIGURE divergent_victims %0d", victims - victims_before);
    $display("FIGURE divergent_overflows %0d", overflows - overflows_before);
    complete(1'b1);
  endtask

  // Interleaved instructions

  localparam int INTERLEAVE_HOLD = 78;
  localparam int INTERLEAVE_WARMUP = 1000;
  localparam int INTERLEAVE_WINDOW = 12000;
  localparam int SWEEP_WARMUP = 500;
  localparam int SWEEP_WINDOW = 2000;
  localparam int DRAIN_BUFFER_ENTRIES = 6;
  localparam int SOLVE_ATTEMPTS = 64;

  bit interleave_on = 1'b0;
  bit interleave_running = 1'b0;
  int interleave_group = 4;
  int interleave_banks = 2;
  bit next_signature_set = 1'b0;
  logic [7:0] next_signature[4][64];

  logic [15:0] line_basis[16];
  logic [32:0] line_basis_bits[16];

  // A new line of a bank in a random bucket, with the next signature of that bucket. Signatures of a bucket
  // repeat only after 256 new lines, long after the earlier line with that signature has left, so no new
  // line aliases a held one. The basis of the folds over every line tag bit is made once per run.
  function automatic logic [32:0] interleave_line(input int bank, input logic [5:0] warp, input logic [7:0] tag);
    logic [32:0] line;
    logic [15:0] folds;
    int bucket;
    bucket = $urandom_range(63);
    folds = {2'(bank), 6'(bucket), next_signature[bank][bucket]};
    next_signature[bank][bucket]++;
    for (int attempt = 0; attempt < SOLVE_ATTEMPTS; attempt++) begin
      logic [15:0] residual;
      line = random_line();
      residual = key_folds(line, warp, tag) ^ folds;
      for (int b = 15; b >= 0; b--) begin
        if (!residual[b]) continue;
        residual ^= line_basis[b];
        line ^= line_basis_bits[b];
      end
      if (key_folds(line, warp, tag) == folds) return line;
    end
    fail($sformatf("no line tag found with bank %0d, bucket %0d and signature %h for warp %0d tag %0d in %0d attempts",
                   bank, bucket, folds[7:0], warp, tag, SOLVE_ATTEMPTS));
    return line;
  endfunction

  // Groups of instructions with their own warp and tag, each with one new line in each bank from 0 up.
  // Beat 0 of every instruction of the group goes first, then beat 1 of each, and so on. Every beat has all
  // eight lanes valid and gives each of those banks one line, on lanes of equal count.
  task automatic interleave_traffic();
    interleave_running = 1'b1;
    if (!next_signature_set) begin
      foreach (next_signature[bank, bucket]) next_signature[bank][bucket] = 8'($urandom_range(255));
      if (fold_basis('0, line_basis, line_basis_bits) != 16)
        fail("the folds of the line tag do not reach every bank, bucket and signature");
      next_signature_set = 1'b1;
    end
    while (interleave_on) begin
      int unsigned instrs[8];
      logic [5:0] warps[8];
      logic [7:0] tags[8];
      logic [32:0] lines[8][4];
      if (intake_q.size() >= 64) begin
        @(posedge core_clk);
        continue;
      end
      for (int i = 0; i < interleave_group; i++) begin
        new_instruction(4, instrs[i], warps[i], tags[i]);
        for (int bank = 0; bank < interleave_banks; bank++)
          lines[i][bank] = interleave_line(bank, warps[i], tags[i]);
      end
      for (int beat = 0; beat < 4; beat++) begin
        for (int i = 0; i < interleave_group; i++) begin
          beat_item b;
          b = new_beat(instrs[i], warps[i], tags[i], beat);
          b.lane_valid = 8'hFF;
          for (int lane = 0; lane < 8; lane++)
            b.addr[lane] = word_address(lines[i][lane * interleave_banks / 8], 8 * beat + lane);
          push_beat(b);
        end
      end
    end
    interleave_running = 1'b0;
  endtask

  // The generator keeps running across cases and takes a new group size or bank count at its next group
  task automatic interleave_start(input int group, input int banks);
    l1_mode = 0;
    intake_gap_pct = 0;
    pool_warps = 64;
    pool_tags = 256;
    interleave_group = group;
    interleave_banks = banks;
    if (!interleave_on) begin
      interleave_on = 1'b1;
      fork
        interleave_traffic();
      join_none
    end
  endtask

  task automatic interleave_stop();
    interleave_on = 1'b0;
    wait (!interleave_running);
    wait_intake_empty(20000);
    wait_drained(20000);
  endtask

  // Accepted beats per valid cycle from the end of the warm-up, with in_valid high in every cycle, and the
  // overflows between the reads of OVERFLOWS on either side of the window. The warm-up counts from the
  // given cycle, so that register accesses before it take none of the window.
  task automatic interleave_measure(input longint start, input int warmup, input int window, output real rate,
                                    output int overflow_count);
    logic [31:0] overflows_before, overflows;
    reg_read(OVERFLOWS, overflows_before);
    while (cycle < start + warmup) @(posedge core_clk);
    if (cycle > start + warmup) fail($sformatf("the warm-up took %0d cycles, more than %0d", cycle - start, warmup));
    stat_valid = 0;
    stat_accepted = 0;
    stat_on = 1'b1;
    wait_cycles(window);
    stat_on = 1'b0;
    reg_read(OVERFLOWS, overflows);
    if (stat_valid != window)
      fail($sformatf("intake was offered in only %0d of the %0d measured cycles", stat_valid, window));
    rate = (stat_valid > 0) ? real'(stat_accepted) / real'(stat_valid) : 0.0;
    overflow_count = int'(overflows - overflows_before);
  endtask

  // Four instructions in a group, lines in banks 0 and 1, HOLD 0x4E. The overflows are counted from before
  // the first beat until every line has left.
  task automatic run_interleaved();
    logic [31:0] overflows_before, overflows;
    longint start;
    real rate;
    int window_overflows;
    set_control(1'b1, 1'b0);
    set_hold(INTERLEAVE_HOLD);
    reg_read(OVERFLOWS, overflows_before);
    start = cycle;
    interleave_start(4, 2);
    interleave_measure(start, INTERLEAVE_WARMUP, INTERLEAVE_WINDOW, rate, window_overflows);
    interleave_stop();
    reg_read(OVERFLOWS, overflows);
    $display("FIGURE interleaved_beats_per_cycle %0.4f", rate);
    $display("FIGURE interleaved_overflows %0d", overflows - overflows_before);
    if (rate < 0.99) fail($sformatf("interleaved instructions: %0.4f beats per valid cycle, below 0.99", rate));
    if (overflows != overflows_before)
      fail($sformatf("interleaved instructions: %0d overflows, expected none", overflows - overflows_before));
    set_hold(64);
    complete(1'b1);
  endtask

  // Groups of the given sizes, three HOLD values a third of the group's period of 4k cycles apart, one case
  // after another in one stream, each with its own warm-up. Cases inside the throughput condition come first.
  // Each bank with lines gets k new lines in consecutive cycles, and the throughput condition allows at most
  // six, the entries of a bank's drain buffer. With two banks the cases with k above six are still held to
  // 0.99 and no overflow; with four banks, where new lines arrive at one per cycle, they are only reported.
  task automatic interleave_sweep(input int banks, input int first_group, input int last_group);
    set_control(1'b1, 1'b0);
    for (int group = first_group; group <= last_group; group++) begin
      for (int j = 0; j < 3; j++) begin
        int hold;
        real rate;
        int overflow_count;
        string name;
        bit checked;
        longint start;
        hold = 60 + (4 * group * j) / 3;
        checked = banks < 4 || group <= DRAIN_BUFFER_ENTRIES;
        // a case outside the condition starts from an empty table, so that it inherits no backlog
        if (!checked) interleave_stop();
        start = cycle;
        interleave_start(group, banks);
        set_hold(hold);
        interleave_measure(start, SWEEP_WARMUP, SWEEP_WINDOW, rate, overflow_count);
        name = $sformatf("interleave_banks%0d_group%0d_hold%0d", banks, group, hold);
        $display("FIGURE %s_beats_per_cycle %0.4f", name, rate);
        $display("FIGURE %s_overflows %0d", name, overflow_count);
        if (!checked) begin
          $display("%s lies outside the throughput condition (%0d new lines in consecutive cycles per bank at one new line per cycle), so its rate and overflows are not checked",
                   name, group);
        end else begin
          if (rate < 0.99) fail($sformatf("%s: %0.4f beats per valid cycle, below 0.99", name, rate));
          if (overflow_count != 0) fail($sformatf("%s: %0d overflows, expected none", name, overflow_count));
        end
      end
    end
    interleave_stop();
    set_hold(64);
    complete(1'b1);
  endtask

  // Back-to-back beats of four passes, then a stream of mixed passes
  task automatic run_multipass();
    int back_to_back;
    back_to_back = 0;
    l1_mode = 0;
    for (int n = 0; n < 24; n++) begin
      beat_item first, second, third;
      four_pass_beat(n % 4, first);
      four_pass_beat((n % 3 == 0) ? (n + 1) % 4 : n % 4, second);
      if (n % 2 == 1) four_pass_beat(n % 4, third);
      wait_accepted(second);
      if (accept_cycle_of[second.instr * 4] == accept_cycle_of[first.instr * 4] + 1) back_to_back++;
      wait_intake_empty(200);
      wait_cycles($urandom_range(12));
    end
    $display("FIGURE back_to_back_four_pass %0d", back_to_back);
    if (back_to_back == 0) fail("no two four-pass beats were accepted in consecutive cycles");

    // one instruction, four beats back to back on the same eight lines of one bank
    for (int n = 0; n < 12; n++) begin
      logic [32:0] lines[$];
      int unsigned instr;
      logic [5:0] warp;
      logic [7:0] tag;
      pick_lines(8, n % 4, lines);
      new_instruction(4, instr, warp, tag);
      for (int beat = 0; beat < 4; beat++) begin
        int lane_line[8];
        beat_item b;
        foreach (lane_line[i]) lane_line[i] = (i + beat) % 8;
        beat_of_lines(lines, lane_line, beat, instr, warp, tag, b);
        push_beat(b);
      end
      wait_intake_empty(200);
    end

    l1_mode = 1;
    l1_ready_pct = 70;
    start_traffic(1);
    wait_cycles(3000);
    complete(1'b1);
  endtask

  // Insert credits

  localparam int QUEUE_DEPTH = 32;
  localparam int CREDIT_RESERVE = 16;
  localparam int ACCEPT_TO_STEER = 2;
  localparam int STEER_TO_CREDIT = 8;

  int credit_checks = 0;

  // Beat n of a burst into one bank is accepted on edge e + n. In the cycle after that edge, beats 0 to n - 2
  // have taken their credits, beat n - 1 is in T1 and beat n in T0, so in_ready for edge e + n + 2 needs the
  // credits less the lines of beats 0 to n to be at least 16. No credit is back before edge e + 2 + 8, so the
  // first cycle n that fails lets n + 2 beats in: 10 from 32 credits at two lines a beat (n = 8).
  function automatic int burst_beats_expected(input int credits, input int first_lines);
    int lines;
    lines = 0;
    for (int n = 0; n < ACCEPT_TO_STEER + STEER_TO_CREDIT; n++) begin
      lines += (n == 0) ? first_lines : 2;
      if (credits - lines < CREDIT_RESERVE) return n + 2;
    end
    $fatal(1, "a burst from %0d credits meets its first returned credit before in_ready drops", credits);
    return 0;
  endfunction

  // Back-to-back beats of two new lines of one bank each, the first with first_lines. Gives how many went in
  // on consecutive edges from the first.
  task automatic credit_burst(input int bank, input int first_lines, output int accepted);
    beat_item burst[$];
    logic [32:0] lines[$];
    int count;
    longint first;
    count = burst_beats_expected(QUEUE_DEPTH, first_lines) + 3;
    pick_lines(2 * count, bank, lines);
    for (int n = 0; n < count; n++) begin
      int lane_line[8];
      int unsigned instr;
      logic [5:0] warp;
      logic [7:0] tag;
      beat_item b;
      new_instruction(1, instr, warp, tag);
      foreach (lane_line[i]) lane_line[i] = (i < ((n == 0) ? first_lines : 2)) ? 2 * n + i : -1;
      beat_of_lines(lines, lane_line, 0, instr, warp, tag, b);
      burst.push_back(b);
    end
    foreach (burst[n]) push_beat(burst[n]);
    foreach (burst[n]) wait_accepted(burst[n]);
    first = accept_cycle_of[burst[0].instr * 4];
    accepted = 1;
    while (accepted < count && accept_cycle_of[burst[accepted].instr * 4] == first + accepted) accepted++;
  endtask

  // Every bank's credit count from the bursts, with the table empty and intake idle. Two lines a beat cannot
  // tell 32 credits from 33, so a second burst starts with a one-line beat.
  task automatic check_insert_credits(input string after, input int traffic_kind_after);
    stop_traffic();
    set_control(1'b1, 1'b1);
    wait_drained(20000);
    set_control(1'b1, 1'b0);
    for (int bank = 0; bank < 4; bank++) begin
      int two_lines, one_line;
      wait_intake_empty(200);
      wait_cycles(64);
      credit_burst(bank, 2, two_lines);
      wait_intake_empty(200);
      wait_cycles(64);
      credit_burst(bank, 1, one_line);
      $display("credit bursts after %s, bank %0d: %0d and %0d beats", after, bank, two_lines, one_line);
      if (two_lines != burst_beats_expected(QUEUE_DEPTH, 2) || one_line != burst_beats_expected(QUEUE_DEPTH, 1))
        fail($sformatf("after %s bank %0d let %0d and %0d beats of its bursts in before in_ready dropped, %s",
                       after, bank, two_lines, one_line,
                       $sformatf("%0d credits give %0d and %0d", QUEUE_DEPTH, burst_beats_expected(QUEUE_DEPTH, 2),
                                 burst_beats_expected(QUEUE_DEPTH, 1))));
    end
    credit_checks++;
    start_traffic(traffic_kind_after);
  endtask

  // A core reset behind a burst of beats with two new lines in every bank, about offset edges after the
  // first beat's acceptance, then the exact credit check. The burst's acceptance edges give the lines that
  // every bank had steered and not yet credited back when the reset arrived, and each bank must have some.
  task automatic credit_reset_every_bank(input int offset);
    beat_item burst[$];
    int in_flight[4];
    longint first, reset_edge;
    stop_traffic();
    set_control(1'b1, 1'b1);
    wait_drained(20000);
    set_control(1'b1, 1'b0);
    wait_cycles(64);

    for (int n = 0; n < 12; n++) begin
      logic [32:0] lines[$];
      int lane_line[8];
      int unsigned instr;
      logic [5:0] warp;
      logic [7:0] tag;
      beat_item b;
      lines.delete();
      for (int bank = 0; bank < 4; bank++) begin
        logic [32:0] pair_lines[$];
        pick_lines(2, bank, pair_lines);
        foreach (pair_lines[k]) lines.push_back(pair_lines[k]);
      end
      foreach (lane_line[i]) lane_line[i] = i;
      new_instruction(1, instr, warp, tag);
      beat_of_lines(lines, lane_line, 0, instr, warp, tag, b);
      burst.push_back(b);
    end
    foreach (burst[n]) push_beat(burst[n]);
    wait_accepted(burst[0]);
    first = accept_cycle_of[burst[0].instr * 4];
    while (cycle < first + offset) @(posedge core_clk);
    #(period_ns * 0.37);
    reset_edge = cycle;
    core_reset_pulse(6.3);

    // Steered on edge e + 2 and credited back on edge e + 10. The reset takes effect on the third edge after
    // reset_edge, so lines steered up to the second and not credited back by it are in flight.
    foreach (in_flight[bank]) in_flight[bank] = 0;
    foreach (burst[n]) begin
      longint accepted;
      if (!accept_cycle_of.exists(burst[n].instr * 4)) continue;
      accepted = accept_cycle_of[burst[n].instr * 4];
      if (accepted < first) continue;
      if (accepted + ACCEPT_TO_STEER <= reset_edge + 2 && accepted + ACCEPT_TO_STEER + STEER_TO_CREDIT > reset_edge + 2)
        foreach (in_flight[bank]) in_flight[bank] += 2;
    end
    $display("core reset %0d edges into a burst: lines in flight in banks 0 to 3: %0d %0d %0d %0d",
             reset_edge - first, in_flight[0], in_flight[1], in_flight[2], in_flight[3]);
    foreach (in_flight[bank])
      if (in_flight[bank] == 0) fail($sformatf("bank %0d had no line in flight at the core reset", bank));
    check_insert_credits($sformatf("core reset %0d edges into a burst to every bank", reset_edge - first), 1);
  endtask

  // Core reset alone, in multi-pass beats and across register accesses
  task automatic run_core_reset();
    int before_reset;
    int after_reset;
    int read_acks_in_reset;
    int write_acks_in_reset;
    l1_mode = 1;
    l1_ready_pct = 80;
    start_traffic(1);
    wait_cycles(300);
    before_reset = 0;
    after_reset = 0;
    read_acks_in_reset = 0;
    write_acks_in_reset = 0;
    for (int trial = 0; trial < 29; trial++) begin
      logic [31:0] value;
      logic [31:0] got;
      bit done;
      realtime reset_time;
      realtime write_req_time;
      realtime write_ack_time;
      value = 32'h80 + 32'(trial);

      if (trial < 6) begin
        // two cycles into a beat of several passes
        longint seen;
        seen = multipass_accept_cycle;
        while (multipass_accept_cycle == seen) @(posedge core_clk);
        wait_cycles(1 + trial % 3);
        #(period_ns * 0.37);
        core_reset_pulse(4.3 + 5.1 * real'(trial));
        reg_read(CONTROL, got);
        if (got != 32'h1) fail($sformatf("CONTROL reads %h after core reset", got));
      end else if (trial < 22) begin
        // read of HOLD with the core reset arriving at a sweep of offsets
        set_hold(int'(value));
        fork
          reg_access(1'b0, HOLD, '0, got, done);
          begin
            wait (reg_req === 1'b1);
            #(0.7 + 2.6 * real'(trial - 6));
            to_core_phase(reset_phase(trial));
            reset_time = $realtime;
            core_reset_pulse(9.7 + 3.3 * real'(trial % 5));
          end
        join
        if (!done) fail("a read open across a core reset was not completed");
        if (ack_rise_time > req_rise_time && ack_rise_time < reset_time) begin
          if (got != value) fail($sformatf("read acknowledged before the core reset returned %h, expected %h", got, value));
        end else if (ack_rise_time > req_rise_time && ack_rise_time < core_rise_time) begin
          // served before the reset took effect, since no request is served from then until it ends
          if (got != value) fail($sformatf("read acknowledged during the core reset returned %h, expected %h", got, value));
          before_reset++;
          read_acks_in_reset++;
        end else if (got == value) begin
          before_reset++;
        end else if (got == 32'h40) begin
          after_reset++;
        end else begin
          fail($sformatf("read across a core reset returned %h, expected %h or the reset value 40", got, value));
        end
        expect_reg(HOLD, 32'h40, "HOLD after core reset");
      end else if (trial < 26) begin
        // write of HOLD open across the reset
        fork
          reg_access(1'b1, HOLD, value, got, done);
          begin
            wait (reg_req === 1'b1);
            #(2.3 + 5.3 * real'(trial - 22));
            to_core_phase(reset_phase(trial));
            reset_time = $realtime;
            core_reset_pulse(13.1 + 8.0 * real'(trial - 22));
          end
        join
        if (!done) fail("a write open across a core reset was not completed");
        // the read below has handshake times of its own
        write_req_time = req_rise_time;
        write_ack_time = ack_rise_time;
        reg_read(HOLD, got);
        if (write_ack_time > write_req_time && write_ack_time < core_rise_time) begin
          if (write_ack_time > reset_time) write_acks_in_reset++;
          if (got != 32'h40)
            fail($sformatf("HOLD reads %h, a write acknowledged before the core reset ended must be overwritten", got));
        end else if (got != value && got != 32'h40) begin
          fail($sformatf("HOLD reads %h after a write across a core reset, expected %h or 40", got, value));
        end
        set_hold(64);
      end else begin
        // a reset with the port idle, then an access in the first register cycle after it
        #(period_ns * 0.61);
        fork
          core_reset_pulse(17.9 + real'(trial));
          begin
            wait (core_rst_n === 1'b0);
            set_hold(int'(value));
          end
        join
        expect_reg(HOLD, value, "write made during core reset and served after it");
        expect_reg(CONTROL, 32'h1, "CONTROL after core reset");
        set_hold(64);
      end

      if (trial % 12 == 0) check_insert_credits("core reset", 1);
      wait_cycles($urandom_range(40, 10));
    end

    // lines in flight in every bank at the reset, before and while credits return
    credit_reset_every_bank(5);
    credit_reset_every_bank(9);
    $display("FIGURE reads_served_before_core_reset %0d", before_reset);
    $display("FIGURE reads_served_after_core_reset %0d", after_reset);
    $display("FIGURE reads_acknowledged_in_core_reset %0d", read_acks_in_reset);
    $display("FIGURE writes_acknowledged_in_core_reset %0d", write_acks_in_reset);
    $display("FIGURE lines_taken_on_second_or_third_reset_edge %0d", late_takes);
    $display("FIGURE beats_dropped_on_second_or_third_reset_edge %0d", late_drops);
    if (read_acks_in_reset == 0 || write_acks_in_reset == 0)
      fail($sformatf("%0d reads and %0d writes were acknowledged during a core reset, expected some of each",
                     read_acks_in_reset, write_acks_in_reset));
    if (late_takes == 0 || late_drops == 0)
      fail($sformatf("%0d lines were taken and %0d beats accepted on the second or third edge of a core reset, expected some of each",
                     late_takes, late_drops));
    if (before_reset == 0) fail("no read was served by the core side just before a core reset");
    if (after_reset == 0) fail("no read was served after a core reset");
    $display("FIGURE beats_offered_at_reset_release %0d", offered_at_release_count);
    if (offered_at_release_count == 0) fail("no beat was waiting at intake when a core reset ended");
    if (credit_checks != 5) fail($sformatf("%0d credit checks after a core reset, expected 5", credit_checks));
    complete(1'b1);
  endtask

  // Register reset alone in mid-handshake, with the core busy
  task automatic run_reg_reset();
    l1_mode = 1;
    l1_ready_pct = 85;
    start_traffic(2);
    wait_cycles(200);
    for (int trial = 0; trial < 18; trial++) begin
      logic [31:0] value;
      logic [31:0] written;
      logic [31:0] got;
      bit done;
      int kind;
      value = 32'h50 + 32'(trial);
      written = 32'hA0 + 32'(trial);
      kind = trial % 3;
      set_hold(int'(value));
      if (kind < 2) begin
        if (int'(written) > model.cfg_hold_max) model.cfg_hold_max = int'(written);
        model.cfg_epoch++;
        fork
          reg_access(kind == 1, HOLD, written, got, done);
          begin
            wait (reg_req === 1'b1);
            #(0.3 + 2.3 * real'(trial / 3) + 0.9 * real'(kind));
            to_core_phase(reset_phase(trial / 3));
            reg_reset_pulse(31.3 + 6.7 * real'(trial % 4), trial % 2 == 1);
          end
        join
      end else begin
        #(1.9 * real'(trial));
        to_core_phase(reset_phase(trial / 3));
        reg_reset_pulse(31.3, 1'b0);
      end

      // an access in the first register cycle after the reset
      reg_read(HOLD, got);
      if (kind == 1) begin
        if (got != value && got != written)
          fail($sformatf("HOLD reads %h after an abandoned write, expected %h or %h", got, value, written));
      end else if (got != value) begin
        fail($sformatf("HOLD reads %h after a register reset, expected %h", got, value));
      end
      model.cfg_epoch++;
      model.cfg_hold = int'(got);
      expect_reg(CONTROL, 32'h1, "CONTROL after register reset");
      if (trial % 7 == 0) check_insert_credits("register reset", 2);
      wait_cycles($urandom_range(80, 10));
    end
    if (credit_checks != 3) fail($sformatf("%0d credit checks after a register reset, expected 3", credit_checks));
    set_hold(64);
    complete(1'b1);
  endtask

  // The L1 stalls for 5000 cycles in mid-traffic with HOLD at 200
  task automatic run_l1_stall();
    logic [31:0] live;
    set_hold(200);
    l1_mode = 0;
    start_traffic(2);
    wait_cycles(600);
    l1_mode = 2;
    wait_cycles(2500);
    reg_read(LIVE, live);
    $display("FIGURE live_lines_in_stall %0d", live);
    wait_cycles(2500);
    l1_mode = 0;
    wait_cycles(1000);
    l1_mode = 3;
    wait_cycles(500);
    complete(1'b1);
  endtask

  // Back-to-back overflows into one full bucket with the victim buffer full, in each bank in turn
  task automatic run_overflow();
    int fewest_entries, most_overflows;
    fewest_entries = 1000;
    most_overflows = 0;
    for (int bank = 0; bank < 4; bank++) begin
      int victim_entries, overflow_count;
      overflow_in_bank(bank, victim_entries, overflow_count);
      $display("overflow bank %0d: %0d victim entries, %0d overflows", bank, victim_entries, overflow_count);
      if (victim_entries < fewest_entries) fewest_entries = victim_entries;
      if (overflow_count > most_overflows) most_overflows = overflow_count;
    end
    $display("FIGURE victim_entries %0d", fewest_entries);
    $display("FIGURE overflow_count %0d", most_overflows);
    complete(1'b0);
  endtask

  task automatic overflow_in_bank(input int bank, output int victim_entries, output int overflow_count);
    logic [31:0] live, victims_before, victims, overflows_before, overflows;
    int bucket, other_inserts;
    longint inserts_before;
    beat_item held;
    beat_item beats[$];
    bucket = $urandom_range(63);
    l1_mode = 2;
    inserts_before = model.inserts_total;
    reg_read(OVERFLOWS, overflows_before);

    // a line of another bank waits at the L1 and stops the stamp counter
    set_hold(0);
    begin
      logic [32:0] lines[$];
      int lane_line[8];
      int unsigned instr;
      logic [5:0] warp;
      logic [7:0] tag;
      pick_lines(1, bank ^ 1, lines);
      foreach (lane_line[i]) lane_line[i] = (i == 0) ? 0 : -1;
      new_instruction(1, instr, warp, tag);
      beat_of_lines(lines, lane_line, 0, instr, warp, tag, held);
      push_beat(held);
    end
    while (!l1_valid) @(posedge core_clk);
    set_hold(200);
    reg_read(VICTIMS, victims_before);

    // six beats of eight keys in one bucket, between beats of other banks
    for (int n = 0; n < 6; n++) begin
      logic [32:0] lines[$];
      int lane_line[8];
      int unsigned instr;
      logic [5:0] warp;
      logic [7:0] tag;
      beat_item b;
      new_instruction(1, instr, warp, tag, bank, bucket);
      lines.delete();
      while (lines.size() < 8) begin
        logic [32:0] line;
        bit seen;
        line = line_in_bucket(bank, bucket, warp, tag);
        seen = 0;
        foreach (lines[k]) if (lines[k] == line) seen = 1;
        if (!seen) lines.push_back(line);
      end
      foreach (lane_line[i]) lane_line[i] = i;
      beat_of_lines(lines, lane_line, 0, instr, warp, tag, b);
      push_beat(b);
      beats.push_back(b);
      if (n < 3) begin
        pick_lines(2, (bank + 1 + n) % 4, lines);
        foreach (lane_line[i]) lane_line[i] = (i < 2) ? i : -1;
        new_instruction(1, instr, warp, tag);
        beat_of_lines(lines, lane_line, 0, instr, warp, tag, b);
        push_beat(b);
      end
    end
    wait_cycles(150);

    // every way and victim entry of the bucket is taken and the head waits
    reg_read(LIVE, live);
    reg_read(VICTIMS, victims);
    reg_read(OVERFLOWS, overflows);
    other_inserts = int'(model.inserts_total - inserts_before) - count_bucket_inserts(beats) - 1;
    victim_entries = int'(live) - 2 - other_inserts;
    if (victim_entries != 24)
      fail($sformatf("LIVE %0d with %0d other lines gives %0d victim entries in bank %0d, %s", live, other_inserts,
                     victim_entries, bank, "the specification sets 24"));
    if (int'(victims - victims_before) != victim_entries)
      fail($sformatf("VICTIMS rose by %0d while %0d victim entries filled", victims - victims_before, victim_entries));
    if (overflows == overflows_before) fail("OVERFLOWS did not rise while inserts wait on a full bucket and victim buffer");

    // with a slow L1 each take lets one drain free one location, so the waiting inserts overflow one by one
    set_hold(8);
    l1_mode = 1;
    l1_ready_pct = 12;
    wait_intake_empty(8000);
    wait_drained(8000);
    l1_mode = 0;
    reg_read(OVERFLOWS, overflows);
    overflow_count = int'(overflows - overflows_before);
    if (overflow_count < 2 || overflow_count > 48 - 2 - victim_entries)
      fail($sformatf("OVERFLOWS rose by %0d in bank %0d, expected 2 to %0d", overflow_count, bank,
                     48 - 2 - victim_entries));
    set_hold(64);
  endtask

  // Accepted inserts of the given beats
  function automatic int count_bucket_inserts(ref beat_item beats[$]);
    int count;
    count = 0;
    foreach (beats[n]) begin
      if (accept_cycle_of.exists(beats[n].instr * 4 + beats[n].beat)) count += $countones(beats[n].lane_valid);
    end
    return count;
  endfunction

  // Keys for the victim and same-way cases, all in one bank and bucket
  task automatic bucket_line(input int bank, input int bucket, input logic [5:0] warp, input logic [7:0] tag,
                             output logic [32:0] line);
    line = line_in_bucket(bank, bucket, warp, tag);
  endtask

  // A line of the bank and bucket whose signature equals the given one, if the search finds it
  function automatic logic [32:0] signature_alias(input int bank, input int bucket, input logic [7:0] signature,
                                                  input logic [5:0] warp, input logic [7:0] tag);
    logic [32:0] line;
    for (int tries = 0; tries < 400000; tries++) begin
      line = line_in_bank(bank);
      if (int'(bucket_fold(line, warp, tag)) == bucket && signature_fold(line, warp, tag) == signature) return line;
    end
    return line_in_bucket(bank, bucket, warp, tag);
  endfunction

  task automatic single_lane_beat(input int unsigned instr, input logic [5:0] warp, input logic [7:0] tag,
                                  input int beat_index, input logic [32:0] lines[$], output beat_item b);
    int lane_line[8];
    foreach (lane_line[i]) lane_line[i] = (i < 2 * lines.size()) ? i / 2 : -1;
    beat_of_lines(lines, lane_line, beat_index, instr, warp, tag, b);
  endtask

  // Victim line found again after a way freed, merges against its drain, drains beside merges
  task automatic run_victim();
    int single_checked, joined, split, aliases;
    l1_mode = 0;
    single_checked = 0;
    joined = 0;
    split = 0;
    aliases = 0;

    // a line in a victim entry is found again once a way of its bucket has freed
    set_hold(60);
    for (int trial = 0; trial < 8; trial++) begin
      int bank, bucket;
      int unsigned a, y, c;
      logic [5:0] wa, wy, wc;
      logic [7:0] ta, ty, tc;
      logic [32:0] x_line, y_line, k_line;
      logic [32:0] lines[$];
      beat_item b;
      bank = trial % 4;
      bucket = $urandom_range(63);
      new_instruction(1, a, wa, ta, bank, bucket);
      new_instruction(1, y, wy, ty, bank, bucket);
      new_instruction(2, c, wc, tc, bank, bucket);
      bucket_line(bank, bucket, wa, ta, x_line);
      bucket_line(bank, bucket, wy, ty, y_line);
      // half the trials give K the signature of X, so its search reads the bucket and misses
      if (trial % 2 == 0) begin
        k_line = signature_alias(bank, bucket, signature_fold(x_line, wa, ta), wc, tc);
        if (signature_fold(k_line, wc, tc) == signature_fold(x_line, wa, ta)) aliases++;
      end else begin
        bucket_line(bank, bucket, wc, tc, k_line);
      end
      lines = '{x_line};
      single_lane_beat(a, wa, ta, 0, lines, b);
      push_beat(b);
      wait_cycles((trial % 2 == 0) ? 1 : 12);
      lines = '{y_line};
      single_lane_beat(y, wy, ty, 0, lines, b);
      push_beat(b);
      wait_cycles(30);
      lines = '{k_line};
      single_lane_beat(c, wc, tc, 0, lines, b);
      push_beat(b);

      // the first way frees, K is still held in its victim entry
      while (model.requests_of(a, x_line) < 1) @(posedge core_clk);
      b = new_beat(c, wc, tc, 1);
      b.lane_valid = 8'h0C;
      b.addr[2] = word_address(k_line, 17);
      b.addr[3] = word_address(k_line, 30);
      push_beat(b);
      wait_drained(1000);
      if (model.requests_of(c, k_line) != 1)
        fail($sformatf("line %h in a victim entry left in %0d requests after a way of its bucket freed", k_line,
                       model.requests_of(c, k_line)));
      single_checked++;
    end

    // merges into a victim entry and into a way while the bucket drains, at a sweep of offsets
    set_hold(40);
    for (int trial = 0; trial < 20; trial++) begin
      int bank, bucket;
      int unsigned a, c;
      logic [5:0] wa, wc;
      logic [7:0] ta, tc;
      logic [32:0] x_line, y_line, z_line, k_line;
      logic [32:0] lines[$];
      int lane_line[8];
      beat_item b;
      longint start;
      bank = trial % 4;
      bucket = $urandom_range(63);
      new_instruction(2, a, wa, ta, bank, bucket);
      new_instruction(2, c, wc, tc, bank, bucket);
      bucket_line(bank, bucket, wa, ta, x_line);
      do bucket_line(bank, bucket, wa, ta, y_line); while (y_line == x_line);
      do z_line = line_in_bank(bank); while (int'(bucket_fold(z_line, wa, ta)) == bucket);
      bucket_line(bank, bucket, wc, tc, k_line);
      lines = '{x_line, y_line, z_line};
      lane_line = '{0, 0, 1, 1, 2, -1, -1, -1};
      beat_of_lines(lines, lane_line, 0, a, wa, ta, b);
      push_beat(b);
      lines = '{k_line};
      lane_line = '{0, 0, -1, -1, -1, -1, -1, -1};
      beat_of_lines(lines, lane_line, 0, c, wc, tc, b);
      push_beat(b);
      wait_accepted(b);
      start = accept_cycle_of[c * 4];
      while (cycle < start + 40 - 12 + trial) @(posedge core_clk);
      lines = '{x_line, z_line};
      lane_line = '{-1, 1, -1, -1, -1, -1, 0, -1};
      beat_of_lines(lines, lane_line, 1, a, wa, ta, b);
      push_beat(b);
      lines = '{k_line};
      lane_line = '{-1, -1, 0, 0, -1, -1, -1, 0};
      beat_of_lines(lines, lane_line, 1, c, wc, tc, b);
      push_beat(b);
      wait_drained(1000);
      if (model.requests_of(c, k_line) == 1) joined++;
      else split++;
    end
    // the victim line's own insert alone against its drain
    for (int trial = 0; trial < 36; trial++) begin
      int bank, bucket;
      int unsigned a, c;
      logic [5:0] wa, wc;
      logic [7:0] ta, tc;
      logic [32:0] x_line, y_line, k_line;
      logic [32:0] lines[$];
      int lane_line[8];
      beat_item b;
      longint start;
      bank = (trial + 1) % 4;
      bucket = $urandom_range(63);
      new_instruction(1, a, wa, ta, bank, bucket);
      new_instruction(2, c, wc, tc, bank, bucket);
      bucket_line(bank, bucket, wa, ta, x_line);
      do bucket_line(bank, bucket, wa, ta, y_line); while (y_line == x_line);
      bucket_line(bank, bucket, wc, tc, k_line);
      lines = '{x_line, y_line};
      lane_line = '{0, 1, -1, -1, -1, -1, -1, -1};
      beat_of_lines(lines, lane_line, 0, a, wa, ta, b);
      push_beat(b);
      wait_cycles(trial % 3);
      lines = '{k_line};
      lane_line = '{0, -1, -1, -1, -1, -1, -1, -1};
      beat_of_lines(lines, lane_line, 0, c, wc, tc, b);
      push_beat(b);
      wait_accepted(b);
      start = accept_cycle_of[c * 4];
      while (cycle < start + 40 - 10 + trial / 2) @(posedge core_clk);
      lane_line = '{-1, 0, 0, -1, -1, 0, -1, -1};
      beat_of_lines(lines, lane_line, 1, c, wc, tc, b);
      push_beat(b);
      wait_drained(1000);
      if (model.requests_of(c, k_line) == 1) joined++;
      else split++;
    end

    victim_race_all_banks();

    $display("FIGURE victim_found_again_trials %0d", single_checked);
    $display("FIGURE signature_alias_trials %0d", aliases);
    $display("FIGURE victim_merge_before_drain %0d", joined);
    $display("FIGURE victim_drain_before_merge %0d", split);
    if (aliases == 0) fail("no key with the signature of another key in its bucket was found");
    if (joined == 0 || split == 0) fail("the sweep did not reach both orders of victim merge and victim drain");
    set_hold(64);
    complete(1'b0);
  endtask

  localparam int DRAIN_WAIT_HOLD = 24;
  localparam int DRAIN_WAIT_LEAD = 8;
  localparam int DRAIN_WAIT_LINES = 8;
  localparam int DRAIN_WAIT_STREAM = 24;
  localparam int DRAIN_WAIT_REFUSED = 4;
  localparam int DRAIN_WAIT_ALONE = DRAIN_WAIT_HOLD + 9;
  localparam int VICTIM_RACE_HOLD = 24;

  // An insert accepted on edge e enters P1 on edge e + 7, and a drain that enters P1 on edge q is offered
  // on q + 4 and taken on q + 5 with l1_ready high.
  localparam int ACCEPT_TO_P1 = 7;
  localparam int P1_TO_TAKE = 5;

  // Line X of one bank, then lines Y of the stream's bank in eight other buckets, so that the drain of X is
  // never held for a location. From before X is eligible a stream of single-lane inserts reaches P0 back to
  // back, and each of them needs the read port. Without aliases the stream merges beats 1 to 3 of every Y,
  // so every key sends each beat index once. With aliases every insert is a new key of a pair of its own with
  // the bank, bucket and signature of a Y. Gives the cycles from X's acceptance to its request, the edge of
  // X's acceptance and the edges on which the stream's inserts enter P1 when each goes in its first cycle.
  task automatic drain_wait_trial(input int bank, input int stream_bank, input bit aliased, output longint latency,
                                  output longint start, output longint read_edges[$]);
    int unsigned x_instr;
    int unsigned y_instrs[DRAIN_WAIT_LINES];
    int unsigned stream_instrs[DRAIN_WAIT_STREAM];
    logic [5:0] x_warp;
    logic [5:0] y_warps[DRAIN_WAIT_LINES];
    logic [5:0] stream_warps[DRAIN_WAIT_STREAM];
    logic [7:0] x_tag;
    logic [7:0] y_tags[DRAIN_WAIT_LINES];
    logic [7:0] stream_tags[DRAIN_WAIT_STREAM];
    logic [32:0] x_line;
    logic [32:0] y_lines[DRAIN_WAIT_LINES];
    logic [32:0] stream_lines[DRAIN_WAIT_STREAM];
    bit bucket_used[64];
    logic [32:0] lines[$];
    int lane_line[8];
    beat_item b;
    beat_item stream_beats[$];

    new_instruction(1, x_instr, x_warp, x_tag);
    x_line = line_in_bank(bank);
    foreach (bucket_used[k]) bucket_used[k] = 1'b0;
    if (stream_bank == bank) bucket_used[bucket_fold(x_line, x_warp, x_tag)] = 1'b1;
    for (int j = 0; j < DRAIN_WAIT_LINES; j++) begin
      int bucket;
      new_instruction(aliased ? 1 : 4, y_instrs[j], y_warps[j], y_tags[j]);
      do begin
        y_lines[j] = line_in_bank(stream_bank);
        bucket = int'(bucket_fold(y_lines[j], y_warps[j], y_tags[j]));
      end while (bucket_used[bucket]);
      bucket_used[bucket] = 1'b1;
    end

    // aliases of the Y lines in turn
    if (aliased) begin
      for (int n = 0; n < DRAIN_WAIT_STREAM; n++) begin
        int j;
        logic [32:0] line;
        bit found;
        j = n % DRAIN_WAIT_LINES;
        new_instruction(1, stream_instrs[n], stream_warps[n], stream_tags[n]);
        found = 0;
        for (int attempt = 0; attempt < SOLVE_ATTEMPTS && !found; attempt++) begin
          bit solved;
          solved = alias_line(y_lines[j], y_warps[j], y_tags[j], stream_warps[n], stream_tags[n], '0, '0, line);
          found = solved && key_folds(line, stream_warps[n], stream_tags[n]) == key_folds(y_lines[j], y_warps[j], y_tags[j]);
        end
        if (!found) begin
          fail($sformatf("no line tag found with the bank, bucket and signature of line %h in %0d attempts",
                         y_lines[j], SOLVE_ATTEMPTS));
          finish_test();
        end
        stream_lines[n] = line;
      end
    end

    lines = '{x_line};
    foreach (lane_line[i]) lane_line[i] = (i == 0) ? 0 : -1;
    beat_of_lines(lines, lane_line, 0, x_instr, x_warp, x_tag, b);
    push_beat(b);
    for (int j = 0; j < DRAIN_WAIT_LINES; j++) begin
      lines = '{y_lines[j]};
      foreach (lane_line[i]) lane_line[i] = (i == j) ? 0 : -1;
      beat_of_lines(lines, lane_line, 0, y_instrs[j], y_warps[j], y_tags[j], b);
      push_beat(b);
    end
    wait_accepted(b);
    start = accept_cycle_of[x_instr * 4];

    // one insert per beat, from DRAIN_WAIT_LEAD cycles before X is eligible
    while (cycle < start + DRAIN_WAIT_HOLD - DRAIN_WAIT_LEAD) @(posedge core_clk);
    for (int n = 0; n < DRAIN_WAIT_STREAM; n++) begin
      int j;
      j = n % DRAIN_WAIT_LINES;
      if (aliased) begin
        lines = '{stream_lines[n]};
        foreach (lane_line[i]) lane_line[i] = (i == j) ? 0 : -1;
        beat_of_lines(lines, lane_line, 0, stream_instrs[n], stream_warps[n], stream_tags[n], b);
      end else begin
        lines = '{y_lines[j]};
        foreach (lane_line[i]) lane_line[i] = (i == j) ? 0 : -1;
        beat_of_lines(lines, lane_line, 1 + n / DRAIN_WAIT_LINES, y_instrs[j], y_warps[j], y_tags[j], b);
      end
      push_beat(b);
      stream_beats.push_back(b);
    end
    wait_drained(2000);
    latency = model.first_taken(x_instr, x_line) - start;
    read_edges.delete();
    foreach (stream_beats[n])
      read_edges.push_back(accept_cycle_of[stream_beats[n].instr * 4 + stream_beats[n].beat] + ACCEPT_TO_P1);
  endtask

  // Cycles in which the stream's inserts take the read port, counted from the edge on which X alone enters
  // P1. With every insert going first this is how long X is refused.
  function automatic int stream_cover(input longint first_edge, input longint read_edges[$]);
    int covered;
    bit found;
    covered = 0;
    do begin
      found = 0;
      foreach (read_edges[n]) if (read_edges[n] == first_edge + covered) found = 1;
      if (found) covered++;
    end while (found);
    return covered;
  endfunction

  // A way drain against inserts that need the read port, in every bank. The first trial in each bank is its
  // first drain after the reset, so the refused-cycle count starts from its reset value. Without aliases
  // the insert goes first, and X enters P1 in the first cycle that the stream leaves the read port free. After
  // an alias the bank owes its drains a read, so X takes it from an insert once it has been refused four
  // times. Alone, X is offered HOLD + 8 cycles after its beat and taken on the next edge.
  task automatic drain_wait_trials();
    longint alone[4];
    longint contended[4][3];
    longint refused[4][3];
    longint lead[4];
    string trial_names[3] = '{"merges, first after the reset", "merges, repeated", "aliases"};
    set_hold(DRAIN_WAIT_HOLD);
    l1_mode = 0;
    for (int trial = 0; trial < 4; trial++) begin
      for (int bank = 0; bank < 4; bank++) begin
        longint latency, start, first_edge;
        longint read_edges[$];
        int column;
        column = (trial == 0) ? 0 : trial - 1;
        drain_wait_trial(bank, (trial == 1) ? (bank + 1) % 4 : bank, trial == 3, latency, start, read_edges);
        if (trial == 1) begin
          alone[bank] = latency;
        end else begin
          contended[bank][column] = latency;
          first_edge = start + DRAIN_WAIT_ALONE - P1_TO_TAKE;
          refused[bank][column] = stream_cover(first_edge, read_edges);
          // an alias counted before X's fourth refusal
          if (trial == 3) lead[bank] = stream_cover(first_edge - 2, read_edges) - 2;
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      $display("drain wait bank %0d: %0d cycles alone, %0d and %0d against merges, %0d against aliases", bank,
               alone[bank], contended[bank][0], contended[bank][1], contended[bank][2]);
      if (alone[bank] != DRAIN_WAIT_ALONE)
        fail($sformatf("a way drain of bank %0d alone was taken %0d cycles after its beat, expected %0d", bank,
                       alone[bank], DRAIN_WAIT_ALONE));
      for (int column = 0; column < 3; column++) begin
        longint wanted;
        if (column < 2) begin
          // the stream must outlast the old wait of four, or the check could not tell the rules apart
          if (refused[bank][column] <= DRAIN_WAIT_REFUSED)
            fail($sformatf("in bank %0d the stream of merges (%s) takes the read port for only %0d cycles after X is eligible",
                           bank, trial_names[column], refused[bank][column]));
          wanted = refused[bank][column];
        end else begin
          if (lead[bank] < DRAIN_WAIT_REFUSED)
            fail($sformatf("in bank %0d the stream of aliases takes the read port for only %0d cycles from two before X is eligible",
                           bank, lead[bank] + 2));
          wanted = DRAIN_WAIT_REFUSED;
        end
        $display("drain wait bank %0d, %s: the stream holds the read port for %0d cycles from X's first edge, X waited %0d, expected %0d",
                 bank, trial_names[column], refused[bank][column], contended[bank][column] - alone[bank], wanted);
        if (contended[bank][column] - alone[bank] != wanted)
          fail($sformatf("a way drain of bank %0d against a stream of %s was taken %0d cycles later than alone, expected %0d",
                         bank, trial_names[column], contended[bank][column] - alone[bank], wanted));
      end
    end
    $display("FIGURE drain_refused_cycles %0d", contended[0][0] - alone[0]);
    $display("FIGURE drain_refused_cycles_alias %0d", contended[0][2] - alone[0]);
  endtask

  // The victim line's own insert against its drain, one offset per trial. The banks drain independently, so
  // each trial covers all four at once. The sweep must reach both orders in every bank, so that some trial
  // puts the insert beside the drain in the same cycle.
  task automatic victim_race_all_banks();
    int joined_in[4];
    int split_in[4];
    foreach (joined_in[bank]) joined_in[bank] = 0;
    foreach (split_in[bank]) split_in[bank] = 0;
    set_hold(VICTIM_RACE_HOLD);
    for (int offset = VICTIM_RACE_HOLD - 8; offset <= VICTIM_RACE_HOLD + 2; offset++) begin
      int unsigned a, c;
      logic [5:0] wa, wc;
      logic [7:0] ta, tc;
      int buckets[4];
      logic [32:0] k_lines[4];
      logic [32:0] lines[$];
      int lane_line[8];
      beat_item b;
      longint start;
      string outcome;

      // X and Y fill one bucket of each bank, K of another pair goes to a victim entry
      new_instruction(1, a, wa, ta);
      foreach (buckets[bank]) buckets[bank] = int'(bucket_fold(line_in_bank(bank), wa, ta));
      new_instruction(2, c, wc, tc, 0, buckets[0]);
      lines.delete();
      for (int bank = 0; bank < 4; bank++) begin
        logic [32:0] x_line, y_line;
        bucket_line(bank, buckets[bank], wa, ta, x_line);
        do bucket_line(bank, buckets[bank], wa, ta, y_line); while (y_line == x_line);
        bucket_line(bank, buckets[bank], wc, tc, k_lines[bank]);
        lines.push_back(x_line);
        lines.push_back(y_line);
      end
      foreach (lane_line[i]) lane_line[i] = i;
      beat_of_lines(lines, lane_line, 0, a, wa, ta, b);
      push_beat(b);
      lines.delete();
      foreach (k_lines[bank]) lines.push_back(k_lines[bank]);
      foreach (lane_line[i]) lane_line[i] = (i < 4) ? i : -1;
      beat_of_lines(lines, lane_line, 0, c, wc, tc, b);
      push_beat(b);
      wait_accepted(b);
      start = accept_cycle_of[c * 4];

      // K's second insert in every bank at the same cycle
      while (cycle < start + offset) @(posedge core_clk);
      foreach (lane_line[i]) lane_line[i] = (i >= 4) ? i - 4 : -1;
      beat_of_lines(lines, lane_line, 1, c, wc, tc, b);
      push_beat(b);
      wait_drained(1000);
      outcome = "";
      for (int bank = 0; bank < 4; bank++) begin
        if (model.requests_of(c, k_lines[bank]) == 1) begin
          joined_in[bank]++;
          outcome = {outcome, " merged"};
        end else begin
          split_in[bank]++;
          outcome = {outcome, " split"};
        end
      end
      $display("victim race offset %0d:%s", offset, outcome);
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (joined_in[bank] == 0 || split_in[bank] == 0)
        fail($sformatf("the sweep in all banks reached %0d merges and %0d new lines in bank %0d, expected both",
                       joined_in[bank], split_in[bank], bank));
    end
  endtask

  localparam int STARVE_HOLD = 60;
  localparam int STARVE_KEYS = 26;
  localparam int STARVE_YOUNGER = 8;
  localparam int STARVE_START = 48;
  localparam int STARVE_ATTEMPTS = 64;

  // W and a second key fill the two ways of one bucket, and 24 more keys of that bucket and signature fill
  // the victim buffer. From 12 cycles before W is eligible every key merges its later beats, one per cycle,
  // and each of those inserts needs the read port that W's drain needs too.
  task automatic starved_drain();
    int hold_before;
    int bank;
    int unsigned instrs[STARVE_KEYS];
    logic [5:0] warps[STARVE_KEYS];
    logic [7:0] tags[STARVE_KEYS];
    logic [32:0] key_lines[STARVE_KEYS];
    logic [32:0] lines[$];
    int lane_line[8];
    beat_item b;
    beat_item w_beat;
    longint start, offered, bound;

    hold_before = model.cfg_hold;
    set_hold(STARVE_HOLD);
    l1_mode = 0;
    bank = $urandom_range(3);

    // keys whose lines share W's bank, bucket and signature
    new_instruction(4, instrs[0], warps[0], tags[0]);
    key_lines[0] = line_in_bank(bank);
    for (int k = 1; k < STARVE_KEYS; k++) begin
      logic [32:0] line;
      bit found;
      new_instruction(4, instrs[k], warps[k], tags[k]);
      found = 0;
      for (int attempt = 0; attempt < STARVE_ATTEMPTS && !found; attempt++) begin
        bit solved;
        solved = alias_line(key_lines[0], warps[0], tags[0], warps[k], tags[k], '0, '0, line);
        found = solved && key_folds(line, warps[k], tags[k]) == key_folds(key_lines[0], warps[0], tags[0]);
      end
      if (!found) begin
        fail($sformatf("no line tag found with the bank, bucket and signature of line %h in %0d attempts",
                       key_lines[0], STARVE_ATTEMPTS));
        finish_test();
      end
      key_lines[k] = line;
    end

    // first beats back to back, then younger lines of another bank
    for (int k = 0; k < STARVE_KEYS; k++) begin
      lines = '{key_lines[k]};
      foreach (lane_line[i]) lane_line[i] = (i == k % 8) ? 0 : -1;
      beat_of_lines(lines, lane_line, 0, instrs[k], warps[k], tags[k], b);
      push_beat(b);
      if (k == 0) w_beat = b;
    end
    for (int n = 0; n < STARVE_YOUNGER; n++) begin
      int unsigned instr;
      logic [5:0] warp;
      logic [7:0] tag;
      new_instruction(1, instr, warp, tag);
      lines = '{line_in_bank((bank + 1 + n % 3) % 4)};
      foreach (lane_line[i]) lane_line[i] = (i == n) ? 0 : -1;
      beat_of_lines(lines, lane_line, 0, instr, warp, tag, b);
      push_beat(b);
    end
    wait_accepted(w_beat);
    start = accept_cycle_of[instrs[0] * 4];

    // beats 1 to 3 of keys 2 to 26 and then W's key, one per cycle
    while (cycle < start + STARVE_START) @(posedge core_clk);
    for (int beat_index = 1; beat_index < 4; beat_index++) begin
      for (int n = 1; n <= STARVE_KEYS; n++) begin
        int k;
        k = n % STARVE_KEYS;
        lines = '{key_lines[k]};
        foreach (lane_line[i]) lane_line[i] = (i == k % 8) ? 0 : -1;
        beat_of_lines(lines, lane_line, beat_index, instrs[k], warps[k], tags[k], b);
        push_beat(b);
      end
    end
    wait_drained(4000);

    // An isolated line is offered HOLD + 8 cycles after acceptance. The drain wins the read after four
    // refused cycles, and we allow four more.
    bound = STARVE_HOLD + 8 + 4 + 4;
    offered = model.first_taken(instrs[0], key_lines[0]);
    if (offered < 0) begin
      fail($sformatf("line %h of bank %0d was never requested", key_lines[0], bank));
      offered = cycle;
    end
    $display("FIGURE starved_drain_offer_cycles %0d", offered - start);
    if (offered - start > bound)
      fail($sformatf("the way drain of line %h was offered %0d cycles after acceptance beside inserts of its bucket and signature, expected %0d at most",
                     key_lines[0], offered - start, bound));
    set_hold(hold_before);
  endtask

  // Insert and drain of one way in both orders, and a way reused by a new key at once
  task automatic run_same_way();
    int joined, split;
    joined = 0;
    split = 0;
    drain_wait_trials();
    starved_drain();
    set_hold(30);
    l1_mode = 0;
    for (int trial = 0; trial < 36; trial++) begin
      int bank, bucket;
      int unsigned a, c;
      logic [5:0] wa, wc;
      logic [7:0] ta, tc;
      logic [32:0] x_line, y_line, w_line;
      logic [32:0] lines[$];
      int lane_line[8];
      beat_item b;
      longint start;
      int offset;
      bank = trial % 4;
      bucket = $urandom_range(63);
      offset = 30 - 10 + trial / 2;
      new_instruction(2, a, wa, ta, bank, bucket);
      bucket_line(bank, bucket, wa, ta, x_line);
      do bucket_line(bank, bucket, wa, ta, y_line); while (y_line == x_line);
      lines = '{x_line, y_line};
      lane_line = '{0, 1, 0, 1, -1, -1, -1, -1};
      beat_of_lines(lines, lane_line, 0, a, wa, ta, b);
      push_beat(b);
      wait_accepted(b);
      start = accept_cycle_of[a * 4];
      while (cycle < start + offset) @(posedge core_clk);
      if (trial % 2 == 0) begin
        // the same key again, merged before the drain or a new line after it
        lane_line = '{-1, -1, -1, -1, 0, 0, 1, -1};
        beat_of_lines(lines, lane_line, 1, a, wa, ta, b);
        push_beat(b);
      end else begin
        // a new key of the same bucket takes the way that the drain frees
        lane_line = '{-1, -1, -1, -1, -1, -1, -1, -1};
        beat_of_lines(lines, lane_line, 1, a, wa, ta, b);
        push_beat(b);
        new_instruction(1, c, wc, tc, bank, bucket);
        bucket_line(bank, bucket, wc, tc, w_line);
        lines = '{w_line};
        lane_line = '{-1, -1, -1, 0, -1, 0, -1, -1};
        beat_of_lines(lines, lane_line, 0, c, wc, tc, b);
        push_beat(b);
      end
      wait_drained(1000);
      if (trial % 2 == 0) begin
        if (model.requests_of(a, x_line) == 1) joined++;
        else split++;
      end
    end

    // both orders of insert and drain on one way were reached
    $display("FIGURE same_way_insert_first %0d", joined);
    $display("FIGURE same_way_drain_first %0d", split);
    if (joined == 0 || split == 0) fail("the sweep did not reach both orders of insert and drain on one way");

    fill_every_way();

    // no hold window, so every later beat of a key races the drain of its line
    set_hold(0);
    l1_mode = 1;
    l1_ready_pct = 75;
    for (int n = 0; n < 300; n++) begin
      logic [32:0] lines[$];
      pick_lines($urandom_range(3, 1), int'($urandom_range(4)) - 1, lines);
      random_instruction(lines, $urandom_range(4, 2), 20);
      while (intake_q.size() > 6) @(posedge core_clk);
      wait_cycles($urandom_range(3));
    end
    set_hold(64);
    complete(1'b0);
  endtask

  // Every way of every bucket allocated, merged from the signature flops, drained and allocated again
  task automatic fill_every_way();
    int occupancy[4][64];
    int unsigned key_instr[$];
    logic [32:0] key_line[$];
    int unsigned instrs[$];
    logic [5:0] warps[$];
    logic [7:0] tags[$];
    int line_count[$];
    logic [32:0] all_lines[$];
    beat_item held;
    logic [31:0] live, victims_before, victims;
    int idle;
    foreach (occupancy[b, k]) occupancy[b][k] = 0;

    // a line waits at the stalled L1, so the stamp counter advances only with passes
    set_hold(0);
    l1_mode = 2;
    begin
      logic [32:0] lines[$];
      int lane_line[8];
      int unsigned instr;
      logic [5:0] warp;
      logic [7:0] tag;
      pick_lines(1, 0, lines);
      foreach (lane_line[i]) lane_line[i] = (i == 0) ? 0 : -1;
      new_instruction(1, instr, warp, tag);
      beat_of_lines(lines, lane_line, 0, instr, warp, tag, held);
      push_beat(held);
    end
    while (!l1_valid) @(posedge core_clk);
    set_hold(255);
    reg_read(VICTIMS, victims_before);

    // first beats, up to two new lines per bank in buckets with a free way
    idle = 0;
    while (all_lines.size() < 512 && idle < 400) begin
      int unsigned instr;
      logic [5:0] warp;
      logic [7:0] tag;
      logic [32:0] lines[$];
      int lane_line[8];
      beat_item b;
      new_instruction(3, instr, warp, tag);
      for (int bank = 0; bank < 4; bank++) begin
        int room;
        room = 0;
        for (int k = 0; k < 64; k++) room += 2 - occupancy[bank][k];
        for (int n = 0; n < 2 && room > 0; n++) begin
          for (int tries = 0; tries < 3000; tries++) begin
            logic [32:0] line;
            int bucket;
            bit seen;
            line = line_in_bank(bank);
            bucket = int'(bucket_fold(line, warp, tag));
            seen = 0;
            foreach (lines[m]) if (lines[m] == line) seen = 1;
            if (occupancy[bank][bucket] < 2 && !seen) begin
              occupancy[bank][bucket]++;
              lines.push_back(line);
              room--;
              break;
            end
          end
        end
      end
      if (lines.size() == 0) begin
        pair_reserved.delete(pair_of(warp, tag));
        instr_left.delete(instr);
        idle++;
        continue;
      end
      foreach (lane_line[i]) lane_line[i] = (i < lines.size()) ? i : -1;
      beat_of_lines(lines, lane_line, 0, instr, warp, tag, b);
      push_beat(b);
      instrs.push_back(instr);
      warps.push_back(warp);
      tags.push_back(tag);
      line_count.push_back(lines.size());
      foreach (lines[k]) all_lines.push_back(lines[k]);
    end
    $display("FIGURE ways_filled %0d", all_lines.size());
    if (all_lines.size() < 500) fail($sformatf("only %0d of 512 ways were filled", all_lines.size()));

    // second beats merge long after the allocation
    begin
      int first;
      first = 0;
      foreach (instrs[n]) begin
        logic [32:0] lines[$];
        int lane_line[8];
        beat_item b;
        for (int k = 0; k < line_count[n]; k++) lines.push_back(all_lines[first + k]);
        foreach (lane_line[i]) lane_line[i] = (i < line_count[n]) ? line_count[n] - 1 - i : -1;
        beat_of_lines(lines, lane_line, 1, instrs[n], warps[n], tags[n], b);
        push_beat(b);
        first += line_count[n];
      end
    end
    wait_intake_empty(3000);
    wait_cycles(40);
    reg_read(LIVE, live);
    reg_read(VICTIMS, victims);
    if (live != all_lines.size()) fail($sformatf("LIVE is %0d with %0d ways held", live, all_lines.size()));
    if (victims != victims_before) fail($sformatf("VICTIMS rose by %0d with every line in a way", victims - victims_before));

    // each key leaves once
    set_control(1'b1, 1'b1);
    l1_mode = 0;
    wait_drained(3000);
    set_control(1'b1, 1'b0);
    begin
      int first;
      first = 0;
      foreach (instrs[n]) begin
        for (int k = 0; k < line_count[n]; k++) begin
          if (model.requests_of(instrs[n], all_lines[first + k]) != 1)
            fail($sformatf("line %h of a full table left in %0d requests", all_lines[first + k],
                           model.requests_of(instrs[n], all_lines[first + k])));
        end
        first += line_count[n];
      end
    end

    // third beats start new lines for the same keys
    begin
      int first;
      first = 0;
      foreach (instrs[n]) begin
        logic [32:0] lines[$];
        int lane_line[8];
        beat_item b;
        for (int k = 0; k < line_count[n]; k++) lines.push_back(all_lines[first + k]);
        foreach (lane_line[i]) lane_line[i] = (i < line_count[n]) ? i : -1;
        beat_of_lines(lines, lane_line, 2, instrs[n], warps[n], tags[n], b);
        push_beat(b);
        first += line_count[n];
      end
    end
    wait_intake_empty(3000);
    set_control(1'b1, 1'b1);
    wait_drained(3000);
    set_control(1'b1, 1'b0);
    set_hold(30);
  endtask

  // Broadcast load of one line by 24 warps, three times
  task automatic run_broadcast();
    logic [31:0] overflows;
    real rate;
    longint start;
    l1_mode = 0;
    for (int rep = 0; rep < 3; rep++) begin
      logic [32:0] line;
      logic [7:0] tag;
      line = random_line();
      tag = 8'($urandom_range(255));
      start = cycle;
      stat_accepted = 0;
      stat_valid = 0;
      stat_on = 1'b1;
      for (int warp = 0; warp < 24; warp++) begin
        int unsigned instr;
        instr = instr_next++;
        pair_reserved[pair_of(6'(warp), tag)] = instr;
        instr_left[instr] = 4;
        for (int beat = 0; beat < 4; beat++) begin
          beat_item b;
          b = new_beat(instr, 6'(warp), tag, beat);
          b.lane_valid = 8'hFF;
          for (int i = 0; i < 8; i++) b.addr[i] = word_address(line, (rep == 0) ? 5 : $urandom_range(31));
          push_beat(b);
        end
      end
      wait_intake_empty(2000);
      stat_on = 1'b0;
      rate = real'(stat_accepted) / real'(stat_valid);
      if (rep == 0) $display("FIGURE broadcast_beats_per_cycle %0.4f", rate);
      wait_drained(2000);
      reg_read(OVERFLOWS, overflows);
      if (overflows != 0) fail($sformatf("OVERFLOWS is %0d after a broadcast load of 24 warps", overflows));
    end
    complete(1'b1);
  endtask

  // Flush of one bank at a line per cycle, and FLUSH cleared while lines leave
  task automatic load_flush_lines(input int count, input int bank, inout int bucket_use[4][64]);
    int loaded;
    loaded = 0;
    while (loaded < count) begin
      logic [32:0] lines[$];
      int lane_line[8];
      int unsigned instr;
      logic [5:0] warp;
      logic [7:0] tag;
      beat_item b;
      int tries;
      new_instruction(1, instr, warp, tag);
      lines.delete();
      tries = 0;
      while (lines.size() < 8 && loaded + lines.size() < count && tries < 4000) begin
        logic [32:0] line;
        int bucket;
        bit seen;
        tries++;
        line = line_in_bank(bank);
        bucket = int'(bucket_fold(line, warp, tag));
        seen = 0;
        foreach (lines[k]) if (lines[k] == line) seen = 1;
        if (!seen && bucket_use[bank][bucket] < 2) begin
          bucket_use[bank][bucket]++;
          lines.push_back(line);
        end
      end
      // the search may find no bucket with a free way
      if (lines.size() == 0) begin
        pair_reserved.delete(pair_of(warp, tag));
        instr_left.delete(instr);
        continue;
      end
      foreach (lane_line[i]) lane_line[i] = (i < lines.size()) ? i : -1;
      beat_of_lines(lines, lane_line, 0, instr, warp, tag, b);
      push_beat(b);
      loaded += lines.size();
    end
  endtask

  task automatic run_flush();
    int bucket_use[4][64];
    logic [31:0] live;
    longint first_take, last_take, taken_before;
    longint during;
    real rate;
    l1_mode = 0;
    set_hold(255);

    // 96 lines in bank 0, then younger ones in bank 1
    foreach (bucket_use[b, k]) bucket_use[b][k] = 0;
    load_flush_lines(96, 0, bucket_use);
    load_flush_lines(8, 1, bucket_use);
    wait_intake_empty(500);
    wait_cycles(20);
    reg_read(LIVE, live);
    if (live != 104) fail($sformatf("LIVE is %0d with 104 lines held", live));
    taken_before = taken_by_bank[0];
    first_take = -1;
    last_take = -1;
    fork
      set_control(1'b1, 1'b1);
      begin
        while (taken_by_bank[0] < taken_before + 96) begin
          @(posedge core_clk);
          if (first_take < 0 && taken_by_bank[0] > taken_before) first_take = cycle;
        end
        last_take = cycle;
      end
    join
    wait_drained(2000);
    rate = 96.0 / real'(last_take - first_take + 1);
    $display("FIGURE flush_lines_per_cycle %0.3f", rate);
    if (rate < 0.95) fail($sformatf("bank 0 drained 96 lines in %0d cycles", last_take - first_take + 1));
    set_control(1'b1, 1'b0);

    // FLUSH set and cleared again at once, while bank 0 is leaving
    foreach (bucket_use[b, k]) bucket_use[b][k] = 0;
    load_flush_lines(96, 0, bucket_use);
    load_flush_lines(8, 1, bucket_use);
    load_flush_lines(8, 2, bucket_use);
    wait_intake_empty(500);
    wait_cycles(20);
    taken_before = model.requests;
    set_control(1'b1, 1'b1);
    set_control(1'b1, 1'b0);
    wait_cycles(20);
    during = model.requests - taken_before;
    $display("FIGURE lines_left_during_flush %0d", during);
    if (during == 0 || during >= 112) fail($sformatf("%0d of 112 lines left while FLUSH was set", during));
    wait_drained(3000);
    set_hold(64);
    complete(1'b0);
  endtask

  // Reset values, access, unmapped addresses, counters, ENABLE and LIVE
  task automatic run_registers();
    logic [31:0] value, beats_read;
    longint count_before, count_after;
    int bucket_use[4][64];
    int keys;
    l1_mode = 0;

    expect_reg(CONTROL, 32'h1, "CONTROL reset value");
    expect_reg(HOLD, 32'h40, "HOLD reset value");
    for (int addr = 2; addr <= 8; addr++) expect_reg(8'(addr), 32'h0, "counter reset value");

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[k]) begin
      reg_write_plain(unmapped[k], 32'hFFFF_FFFF);
      expect_reg(unmapped[k], 32'h0, "unmapped address");
    end
    expect_reg(CONTROL, 32'h1, "CONTROL after unmapped writes");
    expect_reg(HOLD, 32'h40, "HOLD after unmapped writes");

    // read and write
    set_control(1'b1, 1'b1);
    reg_write_plain(CONTROL, 32'hFFFF_FFFF);
    expect_reg(CONTROL, 32'h3, "CONTROL written with ones");
    set_control(1'b1, 1'b0);
    expect_reg(CONTROL, 32'h1, "CONTROL written with ENABLE");
    set_hold(255);
    reg_write_plain(HOLD, 32'hFFFF_FFFF);
    expect_reg(HOLD, 32'hFF, "HOLD written with ones");
    set_hold(8'h78);
    reg_write_plain(HOLD, 32'h1234_5678);
    expect_reg(HOLD, 32'h78, "HOLD written with 12345678");
    set_hold(64);
    expect_reg(HOLD, 32'h40, "HOLD written back");
    reg_write_plain(LIVE, 32'h3FF);
    expect_reg(LIVE, 32'h0, "LIVE is read only");

    // counters against the model
    l1_mode = 3;
    start_traffic(2);
    wait_cycles(800);
    stop_traffic();
    l1_mode = 0;
    wait_drained(3000);
    check_counters();

    // each counter clears on a write
    for (int addr = 3; addr <= 8; addr++) begin
      reg_write_plain(8'(addr), $urandom);
      expect_reg(8'(addr), 32'h0, "counter after a clearing write");
    end
    model.beats = 0;
    model.requests = 0;
    model.inserts_total = 0;

    // a clear while beats flow
    start_traffic(0);
    wait_cycles(300);
    count_before = model.beats;
    reg_write_plain(BEATS, 32'h0);
    count_after = model.beats;
    stop_traffic();
    wait_drained(3000);
    reg_read(BEATS, beats_read);
    if (longint'(beats_read) > model.beats - count_before || longint'(beats_read) < model.beats - count_after)
      fail($sformatf("BEATS reads %0d after a clear in traffic, expected %0d to %0d", beats_read,
                     model.beats - count_after, model.beats - count_before));
    model.beats = longint'(beats_read);

    // ENABLE cleared stops intake while held lines still leave
    start_traffic(0);
    wait_cycles(200);
    set_control(1'b0, 1'b0);
    wait_cycles(40);
    wait_drained(3000);
    if (intake_q.size() == 0) fail("nothing was waiting at intake while ENABLE was clear");
    expect_reg(LIVE, 32'h0, "LIVE with ENABLE clear and every line gone");
    wait_cycles(100);
    count_before = model.beats;
    set_control(1'b1, 1'b0);
    wait_cycles(50);
    if (model.beats == count_before) fail("no beat accepted after ENABLE was set again");
    stop_traffic();
    wait_drained(3000);

    // LIVE counts held lines
    set_hold(255);
    foreach (bucket_use[b, k]) bucket_use[b][k] = 0;
    keys = 0;
    for (int bank = 0; bank < 4; bank++) begin
      load_flush_lines(10 + bank, bank, bucket_use);
      keys += 10 + bank;
    end
    wait_intake_empty(500);
    wait_cycles(20);
    expect_reg(LIVE, 32'(keys), "LIVE with lines held");
    set_control(1'b1, 1'b1);
    wait_drained(1000);
    set_control(1'b1, 1'b0);

    // unmapped addresses again, with the counters not zero
    foreach (unmapped[k]) expect_reg(unmapped[k], 32'h0, "unmapped address after traffic");

    // a short hold window in traffic
    set_hold(16);
    l1_mode = 1;
    l1_ready_pct = 90;
    start_traffic(1);
    wait_cycles(500);
    set_hold(64);
    complete(1'b0);
  endtask

  // each differs from CONTROL, HOLD or a counter in one address bit
  logic [7:0] unmapped[14] = '{8'h09, 8'h0B, 8'h0C, 8'h10, 8'h11, 8'h20, 8'h21, 8'h40, 8'h41, 8'h80, 8'h81, 8'h83,
                               8'h3F, 8'hFF};

  task automatic check_counters();
    logic [31:0] beats, requests, allocations, merges;
    reg_read(BEATS, beats);
    reg_read(REQUESTS, requests);
    reg_read(ALLOCATIONS, allocations);
    reg_read(MERGES, merges);
    if (longint'(beats) != model.beats) fail($sformatf("BEATS is %0d, the model counts %0d", beats, model.beats));
    if (longint'(requests) != model.requests)
      fail($sformatf("REQUESTS is %0d, the model counts %0d", requests, model.requests));
    if (longint'(allocations) + longint'(merges) != model.inserts_total)
      fail($sformatf("ALLOCATIONS %0d plus MERGES %0d is not the model's %0d inserts", allocations, merges,
                     model.inserts_total));
  endtask

  // Random mix with L1 stalls, intake gaps, few warp and tag pairs and register changes
  task automatic run_random();
    l1_mode = 3;
    intake_gap_pct = 15;
    pool_warps = 6;
    pool_tags = 10;
    start_traffic(1);
    for (int n = 0; n < 11; n++) begin
      int choice;
      wait_cycles($urandom_range(500, 200));
      choice = $urandom_range(5);
      case (choice)
        0: set_hold(0);
        1: set_hold($urandom_range(100));
        2: begin
          set_control(1'b1, 1'b1);
          wait_cycles($urandom_range(100));
          set_control(1'b1, 1'b0);
        end
        3: begin
          set_control(1'b0, 1'b0);
          wait_cycles($urandom_range(100));
          set_control(1'b1, 1'b0);
        end
        4: begin
          beat_item b;
          int unsigned instr;
          logic [5:0] warp;
          logic [7:0] tag;
          new_instruction(1, instr, warp, tag);
          b = new_beat(instr, warp, tag, $urandom_range(3));
          push_beat(b);
        end
        default: traffic_kind = 3 - traffic_kind;
      endcase
    end
    set_hold(64);
    complete(1'b0);
  endtask

  // Main

  initial begin
    real limit_us;
    limit_us = 60.0;
    power_up();
    fork
      begin
        #(limit_us * 1000.0);
        fail("watchdog: the run did not finish in time");
        finish_test();
      end
    join_none
    wait_cycles(8);

    // a comma-separated list runs its tests in turn, on one table and one reset
    begin
      string names[$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[n]) begin
        case (names[n])
          "workload": run_workload();
          "multipass": run_multipass();
          "core_reset": run_core_reset();
          "reg_reset": run_reg_reset();
          "l1_stall": run_l1_stall();
          "overflow": run_overflow();
          "victim": run_victim();
          "same_way": run_same_way();
          "broadcast": run_broadcast();
          "flush": run_flush();
          "registers": run_registers();
          "random": run_random();
          "divergent": run_divergent();
          "interleaved": run_interleaved();
          "interleave_two_small": interleave_sweep(2, 2, 5);
          "interleave_two_large": interleave_sweep(2, 6, 8);
          "interleave_four_small": interleave_sweep(4, 2, 5);
          "interleave_four_large": interleave_sweep(4, 6, 8);
          default: fail($sformatf("no run named %s", names[n]));
        endcase
      end
    end
    finish_test();
  end

endmodule
