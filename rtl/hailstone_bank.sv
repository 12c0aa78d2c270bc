// Hailstone-CT bank partition
//
// Inserts from the top are registered at the boundary and written into the input queue. The read-merge-
// write pipeline takes them one per cycle, merges each into its line or places a new line in a way or
// victim entry, and pushes a drain ticket for every new line. Tickets leave in allocation order once
// their hold time has passed, and the pipeline sends their lines up to the top.
module hailstone_bank #(
  parameter int VICTIM_ENTRIES = 24
) (
  input  logic        core_clk,
  input  logic        core_reset,

  // inserts
  input  logic [1:0]  ins_valid,
  input  logic [65:0] ins_line,
  input  logic [11:0] ins_bucket,
  input  logic [15:0] ins_signature,
  input  logic [7:0]  ins_sector,
  input  logic [15:0] ins_lanes,
  input  logic [3:0]  ins_beat,
  input  logic [11:0] ins_warp,
  input  logic [15:0] ins_tag,
  input  logic [23:0] ins_stamp,
  output logic        ins_credit,

  // hold and flush
  input  logic [11:0] stamp_now,
  input  logic [7:0]  cfg_hold,
  input  logic        cfg_flush,

  // drains
  output logic        drn_valid,
  output logic [32:0] drn_line,
  output logic [3:0]  drn_sector,
  output logic [31:0] drn_lanes,
  output logic [5:0]  drn_warp,
  output logic [7:0]  drn_tag,
  output logic [11:0] drn_stamp,
  output logic [11:0] drn_oldest_stamp,
  output logic        drn_oldest_valid,
  input  logic        drn_credit,

  // status
  output logic [7:0]  sts_live,
  output logic        sts_alloc,
  output logic        sts_merge,
  output logic        sts_victim,
  output logic        sts_overflow,

  // scan, stitched in the layout
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // spares, bits 1:0 beside the inserts and 3:2 beside the drains
  input  logic [3:0]  spare_in,
  output logic [3:0]  spare_out
);

  localparam int ENTRY_WIDTH = 87;
  localparam int TICKET_DEPTH = 127 + VICTIM_ENTRIES;

  logic reset;

  // boundary registers
  logic [1:0]                        slot_valid;
  logic [1:0][ENTRY_WIDTH-1:0]       slot_data;
  logic [11:0]                       stamp_now_q;
  logic [7:0]                        hold_q;
  logic                              flush_q;
  logic                              credit_q;

  // queues and pipeline
  logic                   issue_available;
  logic [ENTRY_WIDTH-1:0] issue_data;
  logic                   issue;
  logic                   commit;
  logic                   rewind;
  logic                   queue_oldest_valid;
  logic [11:0]            queue_oldest_stamp;
  logic                   head_valid;
  logic [7:0]             head_location;
  logic [11:0]            head_stamp;
  logic                   head_eligible;
  logic                   pop;
  logic                   push_write;
  logic                   push_commit;
  logic [7:0]             push_location;
  logic [11:0]            push_stamp;

  // oldest unsent line
  logic        insert_oldest_valid;
  logic [11:0] insert_oldest_stamp;
  logic [11:0] stamp_difference;
  logic        head_older;

  assign scan_out = '0;

  // Spare pins serve later metal-only fixes. The inputs are read by nothing, and the outputs stay low
  // until such a fix drives them from spare cells.
  assign spare_out = '0;

  // reset register
  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // boundary registers
  always_ff @(posedge core_clk) begin
    if (reset) begin
      slot_valid <= '0;
      credit_q <= 1'b0;
    end else begin
      slot_valid <= ins_valid;
      credit_q <= drn_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    stamp_now_q <= stamp_now;
    hold_q <= cfg_hold;
    flush_q <= cfg_flush;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                   gated_clock;
    logic [ENTRY_WIDTH-1:0] data;

    hailstone_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (ins_valid[slot]),
      .reset       (reset),
      .scan_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      data <= {
        ins_stamp[12*slot +: 12],
        ins_tag[8*slot +: 8],
        ins_warp[6*slot +: 6],
        ins_beat[2*slot +: 2],
        ins_lanes[8*slot +: 8],
        ins_sector[4*slot +: 4],
        ins_signature[8*slot +: 8],
        ins_bucket[6*slot +: 6],
        ins_line[33*slot +: 33]
      };
    end

    assign slot_data[slot] = data;
  end

  hailstone_bank_input_queue #(
    .WIDTH     (ENTRY_WIDTH),
    .STAMP_LSB (75)
  ) u_input_queue (
    .clock           (core_clk),
    .reset           (reset),
    .scan_enable     (scan_en),
    .write_valid     (slot_valid),
    .write_data0     (slot_data[0]),
    .write_data1     (slot_data[1]),
    .issue_available (issue_available),
    .issue_data      (issue_data),
    .issue           (issue),
    .commit          (commit),
    .rewind          (rewind),
    .oldest_valid    (queue_oldest_valid),
    .oldest_stamp    (queue_oldest_stamp)
  );

  hailstone_bank_pipeline #(
    .VICTIM_ENTRIES (VICTIM_ENTRIES)
  ) u_pipeline (
    .clock            (core_clk),
    .reset            (reset),
    .scan_enable      (scan_en),
    .issue_available  (issue_available),
    .issue_data       (issue_data),
    .issue            (issue),
    .commit           (commit),
    .rewind           (rewind),
    .head_valid       (head_valid),
    .head_location    (head_location),
    .head_stamp       (head_stamp),
    .head_eligible    (head_eligible),
    .pop              (pop),
    .push_write       (push_write),
    .push_commit      (push_commit),
    .push_location    (push_location),
    .push_stamp       (push_stamp),
    .credit_return    (credit_q),
    .drain_valid      (drn_valid),
    .drain_line       (drn_line),
    .drain_sector     (drn_sector),
    .drain_lanes      (drn_lanes),
    .drain_warp       (drn_warp),
    .drain_tag        (drn_tag),
    .drain_stamp      (drn_stamp),
    .insert_credit    (ins_credit),
    .live             (sts_live),
    .allocated        (sts_alloc),
    .merged           (sts_merge),
    .victim_allocated (sts_victim),
    .overflowed       (sts_overflow)
  );

  hailstone_bank_drain_queue #(
    .DEPTH (TICKET_DEPTH)
  ) u_drain_queue (
    .clock         (core_clk),
    .reset         (reset),
    .scan_enable   (scan_en),
    .push_write    (push_write),
    .push_commit   (push_commit),
    .push_location (push_location),
    .push_stamp    (push_stamp),
    .head_valid    (head_valid),
    .head_location (head_location),
    .head_stamp    (head_stamp),
    .head_eligible (head_eligible),
    .pop           (pop),
    .stamp_now     (stamp_now_q),
    .hold          (hold_q),
    .flush         (flush_q)
  );

  // Inserts not yet committed count as unsent lines, because one of them may still allocate a line
  // older than a line that another bank holds.
  assign insert_oldest_valid = queue_oldest_valid || slot_valid[0];
  assign insert_oldest_stamp = queue_oldest_valid ? queue_oldest_stamp : slot_data[0][75 +: 12];
  assign stamp_difference = head_stamp - insert_oldest_stamp;
  assign head_older = stamp_difference[11];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      drn_oldest_valid <= 1'b0;
    end else begin
      drn_oldest_valid <= head_valid || insert_oldest_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_valid && (!insert_oldest_valid || head_older)) begin
      drn_oldest_stamp <= head_stamp;
    end else begin
      drn_oldest_stamp <= insert_oldest_stamp;
    end
  end

endmodule
