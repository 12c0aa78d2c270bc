// Reset edge check of hailstone_ct, RTL only
`timescale 1ns/1ps

module reset_edge_check_tb;

  // Pin moves, in ps after a core_clk rising edge. The register clock rises 800 ps after a core edge, so
  // 799 and 801 after the tenth core edge past a register edge fall 1 ps either side of the next one.
  localparam int MOVES = 10;
  localparam int MOVE_PS [MOVES] = '{1, 130, 260, 499, 501, 640, 799, 801, 870, 999};
  localparam int MOVE_CORE_EDGES [MOVES] = '{3, 7, 1, 5, 9, 2, 10, 10, 4, 6};

  // pulse kinds
  localparam int CORE = 0;
  localparam int REGISTER = 1;
  localparam int BOTH = 2;
  localparam int PULSES_PER_PIN = 2 * MOVES;

  // Each pin is held low across at least three rising edges of its own clock.
  localparam int LOW_EDGES = 3;

  // register cycles an access may wait, resets included
  localparam int ACCESS_LIMIT = 40;

  // within this of a clock edge, in ns
  localparam real NEAR = 0.002;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic reg_clk = 1'b0;
  logic reg_rst_n;

  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic in_ready;
  logic l1_valid;
  logic [32:0] l1_line;
  logic [3:0] l1_sector;
  logic [31:0] l1_lanes;
  logic [5:0] l1_warp;
  logic [7:0] l1_tag;
  logic [8:0] scan_out;

  // 1.0 GHz and 100 MHz, with the register clock at an odd phase
  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5 reg_clk = ~reg_clk;
  end

  // intake idle, register port busy
  hailstone_ct dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .in_valid      (1'b0),
    .in_lane_valid (8'h00),
    .in_addr       (320'd0),
    .in_warp       (6'd0),
    .in_beat       (2'd0),
    .in_tag        (8'd0),
    .in_ready      (in_ready),
    .l1_valid      (l1_valid),
    .l1_line       (l1_line),
    .l1_sector     (l1_sector),
    .l1_lanes      (l1_lanes),
    .l1_warp       (l1_warp),
    .l1_tag        (l1_tag),
    .l1_ready      (1'b1),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // latest rising edge of each clock
  realtime core_edge = -1.0;
  realtime register_edge = -1.0;

  always @(posedge core_clk) begin
    core_edge = $realtime;
  end

  always @(posedge reg_clk) begin
    register_edge = $realtime;
  end

  // Resets on core_clk: the core reset, the core-clock copy of the register reset, the spine's bank reset
  // registers and the banks' own reset registers
  localparam int CORE_RESETS = 10;

  logic [CORE_RESETS-1:0] core_resets;
  logic [CORE_RESETS-1:0] core_resets_before = 'x;
  logic register_reset_before = 1'bx;

  assign core_resets = {dut.u_bank3.reset, dut.u_bank2.reset, dut.u_bank1.reset, dut.u_bank0.reset,
                        dut.bank_reset, dut.handshake_reset, dut.core_reset};

  function automatic string core_reset_name(int index);
    if (index == 0) begin
      return "core_reset";
    end
    if (index == 1) begin
      return "handshake_reset";
    end
    if (index < 6) begin
      return $sformatf("bank_reset[%0d]", index - 2);
    end
    return $sformatf("u_bank%0d.reset", index - 6);
  endfunction

  // changes off a rising edge, and rises and falls once counting has begun
  int off_edge = 0;
  int core_off_edge [CORE_RESETS];
  int register_off_edge = 0;
  logic counting = 1'b0;
  int core_rises [CORE_RESETS];
  int core_falls [CORE_RESETS];
  int register_rises = 0;
  int register_falls = 0;

  initial begin
    for (int index = 0; index < CORE_RESETS; index++) begin
      core_rises[index] = 0;
      core_falls[index] = 0;
      core_off_edge[index] = 0;
    end
  end

  // A reset may change only in the time step of a rising edge of its own clock. The power-up change from x
  // is left out.
  always @(core_resets) begin
    for (int index = 0; index < CORE_RESETS; index++) begin
      if (core_resets[index] !== core_resets_before[index] && core_resets_before[index] !== 1'bx) begin
        if ($realtime != core_edge) begin
          off_edge++;
          core_off_edge[index]++;
          if (off_edge <= 10) begin
            $error("%t: %s changed to %b, %0.3f ns after the last core_clk rising edge", $realtime,
                   core_reset_name(index), core_resets[index], $realtime - core_edge);
          end
        end
        if (counting && core_resets[index] === 1'b1) begin
          core_rises[index]++;
        end
        if (counting && core_resets[index] === 1'b0) begin
          core_falls[index]++;
        end
      end
    end
    core_resets_before = core_resets;
  end

  always @(dut.register_reset) begin
    if (register_reset_before !== 1'bx) begin
      if ($realtime != register_edge) begin
        off_edge++;
        register_off_edge++;
        if (off_edge <= 10) begin
          $error("%t: register_reset changed to %b, %0.3f ns after the last reg_clk rising edge", $realtime,
                 dut.register_reset, $realtime - register_edge);
        end
      end
      if (counting && dut.register_reset === 1'b1) begin
        register_rises++;
      end
      if (counting && dut.register_reset === 1'b0) begin
        register_falls++;
      end
    end
    register_reset_before = dut.register_reset;
  end

  // Where each pin move falls: in each half of the core cycle, and within 2 ps of a core or register edge
  int first_half = 0;
  int second_half = 0;
  int near_core_edge = 0;
  int near_register_edge = 0;
  int at_edge = 0;

  task automatic note_move();
    realtime core_phase;
    realtime register_phase;
    core_phase = $realtime - core_edge;
    register_phase = $realtime - register_edge;
    if (core_phase == 0.0 || core_phase == 1.0 || register_phase == 0.0 || register_phase == 10.0) begin
      at_edge++;
    end
    if (core_phase < 0.5) begin
      first_half++;
    end else begin
      second_half++;
    end
    if (core_phase < NEAR || core_phase > 1.0 - NEAR) begin
      near_core_edge++;
    end
    if (register_phase < NEAR || register_phase > 10.0 - NEAR) begin
      near_register_edge++;
    end
  endtask

  always @(core_rst_n or reg_rst_n) begin
    if (counting) begin
      note_move();
    end
  end

  // edges of each clock while its pin is low, least over the pulses
  int core_low_edges = 0;
  int register_low_edges = 0;
  int core_least = 1000000;
  int register_least = 1000000;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      register_low_edges++;
    end
  end

  always @(posedge core_rst_n) begin
    if (counting && core_low_edges < core_least) begin
      core_least = core_low_edges;
    end
    core_low_edges = 0;
  end

  always @(posedge reg_rst_n) begin
    if (counting && register_low_edges < register_least) begin
      register_least = register_low_edges;
    end
    register_low_edges = 0;
  end

  // Register traffic: reads and writes of every address in turn, 0x09 being unlisted. A reset can drop an
  // access, and the request stays up until it is answered again.
  logic traffic = 1'b0;
  int accesses = 0;
  int unanswered = 0;
  int open_at_pulse = 0;

  initial begin
    int waited;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    wait (traffic);
    forever begin
      @(negedge reg_clk);
      reg_write = accesses[1];
      reg_addr = 8'(accesses % 10);
      reg_wdata = {4{8'(accesses * 37)}};
      reg_req = 1'b1;

      waited = 0;
      while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
        @(negedge reg_clk);
        waited++;
      end
      if (reg_ack !== 1'b1) begin
        unanswered++;
        $error("%t: no reg_ack in %0d register cycles for address %h", $realtime, ACCESS_LIMIT, reg_addr);
      end
      reg_req = 1'b0;

      waited = 0;
      while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
        @(negedge reg_clk);
        waited++;
      end
      accesses++;
    end
  end

  // pulse stimulus
  int pulses [3] = '{0, 0, 0};

  task automatic to_move(int index);
    repeat (MOVE_CORE_EDGES[index]) @(posedge core_clk);
    #(MOVE_PS[index] / 1000.0);
  endtask

  task automatic pulse(int kind, int index);
    int release_index;
    release_index = (index + 3 + kind) % MOVES;

    // assertion, one to four register edges into an access
    wait (reg_req === 1'b1);
    repeat (1 + (index + kind) % 4) @(posedge reg_clk);
    to_move(index);
    if ({reg_req, reg_ack, dut.request, dut.acknowledge} !== 4'b0000) begin
      open_at_pulse++;
    end
    if (kind != REGISTER) begin
      core_rst_n = 1'b0;
    end
    if (kind != CORE) begin
      reg_rst_n = 1'b0;
    end

    // hold and release
    if (kind == CORE) begin
      repeat (LOW_EDGES + index % 3) @(posedge core_clk);
      #(MOVE_PS[release_index] / 1000.0);
      core_rst_n = 1'b1;
    end else begin
      repeat (LOW_EDGES) @(posedge reg_clk);
      to_move(release_index);
      // both pins together, or the core or the register pin first
      if (kind == REGISTER || index % 2 == 0) begin
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end else begin
        if (index % 4 == 1) begin
          core_rst_n = 1'b1;
        end else begin
          reg_rst_n = 1'b1;
        end
        to_move((release_index + 5) % MOVES);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
    end
    pulses[kind]++;

    // traffic resumes
    repeat (6) @(posedge reg_clk);
  endtask

  initial begin
    int core_pulses;
    int register_pulses;
    int count_misses;
    $timeformat(-9, 3, " ns", 0);

    // power-up reset
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (LOW_EDGES + 1) @(posedge reg_clk);
    #1.7;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    traffic = 1'b1;
    repeat (4) @(posedge reg_clk);

    counting = 1'b1;
    for (int kind = CORE; kind <= BOTH; kind++) begin
      for (int index = 0; index < MOVES; index++) begin
        pulse(kind, index);
      end
    end
    repeat (2) @(posedge reg_clk);
    counting = 1'b0;

    // each reset rises and falls once for each pulse of its pin
    core_pulses = pulses[CORE] + pulses[BOTH];
    register_pulses = pulses[REGISTER] + pulses[BOTH];
    count_misses = 0;
    for (int index = 0; index < CORE_RESETS; index++) begin
      int wanted;
      wanted = (index == 1) ? register_pulses : core_pulses;
      if (core_rises[index] != wanted || core_falls[index] != wanted) begin
        count_misses++;
        $error("%s rose %0d and fell %0d times in %0d pulses of its pin", core_reset_name(index),
               core_rises[index], core_falls[index], wanted);
      end
    end
    if (register_rises != register_pulses || register_falls != register_pulses) begin
      count_misses++;
      $error("register_reset rose %0d and fell %0d times in %0d pulses of its pin", register_rises,
             register_falls, register_pulses);
    end

    // the stimulus did what it claims
    if (core_pulses != PULSES_PER_PIN || register_pulses != PULSES_PER_PIN || core_least < LOW_EDGES
        || register_least < LOW_EDGES || at_edge != 0 || first_half == 0 || second_half == 0
        || near_core_edge == 0 || near_register_edge == 0 || accesses < 3 * MOVES || unanswered != 0
        || open_at_pulse < 2 * MOVES) begin
      count_misses++;
      $error("stimulus: %0d and %0d pulses, least %0d core and %0d register edges low, %0d moves at an edge, %0d and %0d in the halves, %0d and %0d near an edge, %0d accesses, %0d unanswered, %0d pulses during an access",
             core_pulses, register_pulses, core_least, register_least, at_edge, first_half, second_half,
             near_core_edge, near_register_edge, accesses, unanswered, open_at_pulse);
    end

    if (off_edge == 0 && count_misses == 0) begin
      $display("PASS reset edge check: %0d pulses (%0d core, %0d register, %0d both), every reset changed only at its clock's rising edge, each of the %0d resets rose and fell once per pulse of its pin (%0d changes), %0d pin moves (%0d and %0d in the halves of the core cycle, %0d and %0d within 2 ps of a core or register edge), %0d register accesses, %0d pulses during an access",
               pulses[CORE] + pulses[REGISTER] + pulses[BOTH], pulses[CORE], pulses[REGISTER], pulses[BOTH],
               CORE_RESETS + 1, changes_seen(), first_half + second_half, first_half, second_half, near_core_edge,
               near_register_edge, accesses, open_at_pulse);
    end else begin
      string tally;
      tally = "";
      for (int index = 0; index < CORE_RESETS; index++) begin
        if (core_off_edge[index] != 0) begin
          tally = {tally, tally == "" ? "" : ", ", $sformatf("%s %0d", core_reset_name(index), core_off_edge[index])};
        end
      end
      if (register_off_edge != 0) begin
        tally = {tally, tally == "" ? "" : ", ", $sformatf("register_reset %0d", register_off_edge)};
      end
      $display("FAIL reset edge check: %0d reset changes off their clock's rising edge (%s), %0d count misses, %0d changes seen in %0d pulses",
               off_edge, tally, count_misses, changes_seen(), pulses[CORE] + pulses[REGISTER] + pulses[BOTH]);
    end
    $finish;
  end

  function automatic int changes_seen();
    int total;
    total = register_rises + register_falls;
    for (int index = 0; index < CORE_RESETS; index++) begin
      total += core_rises[index] + core_falls[index];
    end
    return total;
  endfunction

endmodule
