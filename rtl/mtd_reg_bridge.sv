// reg_clk side of the register port.
// An access starts when the host requests and the core's acknowledge, seen
// through a synchronizer, is low. We capture the access, hold our request to
// the core until the host lets go, and raise reg_ack once the core's
// acknowledge comes back. After the request falls we ignore the host for two
// cycles, because an acknowledge the core raised just before it saw the
// request fall reaches our synchronizer that late and must not be taken for
// the next access.
module mtd_reg_bridge (
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // core side
  output logic        request,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [7:0]  access_wdata,
  input  logic        ack,
  input  logic [31:0] read_data
);

  logic       ack_seen;
  logic [1:0] settle;
  logic       start;
  logic       done;

  // No reset here, so that after a register-port reset the core's
  // acknowledge of an abandoned access is still seen.
  mtd_sync #(
    .HAS_RESET (1'b0)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  // handshake
  assign start = reg_req & ~request & ~|settle & ~ack_seen;
  assign done = request & ack_seen & ~reg_ack;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      settle <= 2'b00;
    end else begin
      request <= start | (request & reg_req);
      settle <= {settle[0], request & ~reg_req};
    end
  end

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request & reg_req & (ack_seen | reg_ack);
    end
  end

  // access capture
  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata[7:0];
    end
  end

  // read data
  always_ff @(posedge reg_clk) begin
    if (done & ~access_write) begin
      reg_rdata <= read_data;
    end
  end

endmodule
