// Round-robin merge of the two engines' beats onto m_axis.
// The merged beat goes straight into the output register when it is free,
// otherwise into the skid register, and the engines see ready only while the
// skid register is empty. m_axis_tready reaches nothing but the load enable of
// the output register and the next state of the two valid flops, because its
// input budget is the tightest of the block.
module mtd_output (
  input  logic            clk,
  input  logic            port_rst_n,
  input  logic            rst_n,

  // engines
  input  logic [1:0]      out_valid,
  output logic [1:0]      out_ready,
  input  logic [1:0][2:0] out_track,
  input  logic [1:0][31:0] out_data,
  input  logic [1:0]      out_last,

  // decided-bit stream
  output logic [31:0]     m_axis_tdata,
  output logic [3:0]      m_axis_tid,
  output logic            m_axis_tlast,
  output logic            m_axis_tvalid,
  input  logic            m_axis_tready
);

  // beat layout {last, tid, data}
  localparam int BEAT_WIDTH = 37;

  logic                  prefer;
  logic                  pick;
  logic                  merge_valid;
  logic [BEAT_WIDTH-1:0] merge_beat;
  logic                  skid_valid;
  logic [BEAT_WIDTH-1:0] skid_beat;
  logic                  load_output;

  // merge
  assign pick = out_valid[1] & (~out_valid[0] | prefer);
  assign merge_valid = |out_valid;
  assign merge_beat = {out_last[pick], pick, out_track[pick], out_data[pick]};
  assign out_ready[0] = ~skid_valid & ~pick;
  assign out_ready[1] = ~skid_valid & pick;

  // The engine not served last goes first when both offer a beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer <= 1'b0;
    end else if (merge_valid & ~skid_valid) begin
      prefer <= ~pick;
    end
  end

  // skid register
  assign load_output = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~load_output & (skid_valid | merge_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat <= merge_beat;
    end
  end

  // output register
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (load_output) begin
      m_axis_tvalid <= skid_valid | merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      {m_axis_tlast, m_axis_tid, m_axis_tdata} <= skid_valid ? skid_beat : merge_beat;
    end
  end

endmodule
