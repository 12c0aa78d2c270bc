// Register port front end (reg_clk)
//
// A request is captured into local flops and passed on as a level, which the core side answers
// with an acknowledge level. Once the synchronized acknowledge is seen the read data is captured
// and reg_ack rises. A new request is taken only while the core side's acknowledge is low, which
// also holds off the first request after a register reset until the core side is idle.
module hailstone_reg_front (
  input  logic        clock,
  input  logic        reset,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // to and from the core side
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [7:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic acknowledge_synced;
  logic start;
  logic done;
  logic release_request;

  hailstone_sync u_acknowledge_sync (
    .clock  (clock),
    .data   (acknowledge),
    .synced (acknowledge_synced)
  );

  assign start = reg_req & ~request & ~reg_ack & ~acknowledge_synced;
  assign done = request & acknowledge_synced & ~reg_ack;
  assign release_request = reg_ack & ~reg_req;

  // handshake
  always_ff @(posedge clock) begin
    if (reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (release_request) begin
        request <= 1'b0;
      end
      if (done) begin
        reg_ack <= 1'b1;
      end else if (release_request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // request fields, held for the core side
  always_ff @(posedge clock) begin
    if (start) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata[7:0];
    end
  end

  // read data, stable on the core side while its acknowledge is high
  always_ff @(posedge clock) begin
    if (done) begin
      reg_rdata <= read_data;
    end
  end

endmodule
