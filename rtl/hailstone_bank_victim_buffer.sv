// Victim buffer
//
// Lines that find their bucket full are held here in flops, each entry with its full key, sector mask
// and lane list. P0 searches every valid entry by key, P1 writes one entry per cycle (a new line into a
// free entry, or a merge into a hit), and a victim drain reads one entry in P1 and clears it. A new line
// is written into the lowest free entry whenever P1 may need it, and its valid bit is set only when the
// insert is really placed there.
module hailstone_bank_victim_buffer #(
  parameter  int ENTRIES = 16,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_enable,

  // P0 search
  input  logic [46:0]            search_key,
  output logic [ENTRIES-1:0]     search_match,

  // free entry for P1
  output logic                   free_any,
  output logic [INDEX_WIDTH-1:0] free_index,

  // P1 write
  input  logic                   write,
  input  logic                   write_merge,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  logic [46:0]            write_key,
  input  logic [3:0]             write_sector,
  input  logic [31:0]            write_lanes,
  input  logic                   valid_set,

  // drain read and clear
  input  logic                   clear,
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [46:0]            read_key,
  output logic [3:0]             read_sector,
  output logic [31:0]            read_lanes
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

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0][46:0] keys;
  logic [ENTRIES-1:0][3:0]  sectors;
  logic [ENTRIES-1:0][31:0] lanes;

  // valid bits
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reset) begin
        valid[entry] <= 1'b0;
      end else if (valid_set && free_index == INDEX_WIDTH'(entry)) begin
        valid[entry] <= 1'b1;
      end else if (clear && read_index == INDEX_WIDTH'(entry)) begin
        valid[entry] <= 1'b0;
      end
    end
  end

  // entries, gated per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_write;
    logic        gated_clock;
    logic [46:0] key;
    logic [3:0]  sector;
    logic [31:0] lane_list;

    assign entry_write = write && write_index == INDEX_WIDTH'(entry);

    hailstone_clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_write),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    // a merge keeps the key, which is equal, and ORs sector and lanes
    always_ff @(posedge gated_clock) begin
      key <= write_key;
      sector <= (write_merge ? sector : 4'b0) | write_sector;
      lane_list <= (write_merge ? lane_list : 32'b0) | write_lanes;
    end

    assign keys[entry] = key;
    assign sectors[entry] = sector;
    assign lanes[entry] = lane_list;

    assign search_match[entry] = valid[entry] && keys[entry] == search_key;
  end

  // lowest free entry
  always_comb begin
    free_any = 1'b0;
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_any = 1'b1;
        free_index = INDEX_WIDTH'(entry);
      end
    end
  end

  // drain read, by decode so that an index past the last entry reads zero
  always_comb begin
    read_key = '0;
    read_sector = '0;
    read_lanes = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_index == INDEX_WIDTH'(entry)) begin
        read_key = keys[entry];
        read_sector = sectors[entry];
        read_lanes = lanes[entry];
      end
    end
  end

  // no key in two entries
  for (genvar first = 0; first < ENTRIES; first++) begin : g_unique
    for (genvar second = first + 1; second < ENTRIES; second++) begin : g_pair
      unique_key : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
        !(valid[first] && valid[second] && keys[first] == keys[second]));
    end
  end

  // a new line only into a free entry, a merge only into a valid one
  write_free : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    valid_set |-> write && !write_merge && write_index == free_index && free_any);
  merge_valid : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    write && write_merge |-> valid[write_index]);
  clear_valid : assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
    clear |-> valid[read_index]);

endmodule
