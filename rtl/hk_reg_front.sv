// Register port front end

module hk_reg_front
  import hakone_pkg::*;
(
  input  logic        reg_clk,
  input  logic        rst_n,

  // register port pins
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // handshake with the core half
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic [2:0] req_history;
  logic       low_seen;
  logic       armed;
  logic       start;
  logic       ack_seen;

  // Sample the request also while the reset synchronizer holds the front end,
  // so that a request raised in the first cycle after reg_rst_n rises is
  // known to be new. A request held high through the reset is never armed.
  always_ff @(posedge reg_clk) begin
    req_history <= {req_history[1:0], reg_req};
  end

  assign low_seen = ~(&req_history);
  assign start    = reg_req & armed & ~request;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      request <= 1'b0;
    end else begin
      armed   <= (armed | low_seen) & ~start;
      request <= start | (request & reg_req);
    end
  end

  // hold the access for the core
  always_ff @(posedge reg_clk) begin
    if (start) begin
      write   <= reg_wr;
      address <= reg_addr;
      wdata   <= reg_wdata;
    end
  end

  // acknowledge from the core
  hk_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= ack_seen;
      if (ack_seen && !reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

endmodule
