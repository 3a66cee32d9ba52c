// Reset synchronizer that asserts and releases on clock edges.
// The port handshake flops take port_rst_n, one edge ahead of the logic, so a
// port is idle before anything behind it is reset. In test mode the raw reset
// drives both outputs so that the tester controls them.
module mtd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign port_rst_n = test_mode ? rst_n : stage2;
  assign logic_rst_n = test_mode ? rst_n : stage3;

endmodule
