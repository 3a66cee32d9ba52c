// Two-flop synchronizer for a level signal
module mtd_sync #(
  parameter bit   HAS_RESET = 1'b1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;

  // Without a reset the output always shows the source as it is, which a
  // handshake needs when only the receiving side has been reset.
  if (HAS_RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        stage1 <= d;
        q <= stage1;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
