// Siguniang-MTD block: two detection engines between the sample and decided-bit streams
module mtd_top #(
  parameter int PM_WIDTH = 9
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  // sample stream
  input  logic [47:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // decided-bit stream
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tid,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_port_rst_n;
  logic core_rst_n;
  logic reg_port_rst_n;
  logic reg_logic_rst_n;

  logic [127:0] offsets;
  logic [95:0]  levels;
  logic [2:0]   scale;
  logic         enable;

  logic [1:0]   in_valid;
  logic [1:0]   in_ready;
  logic         in_slot;
  logic [1:0]   in_pair;
  logic [47:0]  in_data;
  logic         in_last;
  logic [7:0]   in_offset_a;
  logic [7:0]   in_offset_b;

  logic [1:0]       out_valid;
  logic [1:0]       out_ready;
  logic [1:0][2:0]  out_track;
  logic [1:0][31:0] out_data;
  logic [1:0]       out_last;

  logic [1:0]   busy;
  logic [1:0]   pair_done;
  logic [1:0]   rule_error;

  logic         request;
  logic         access_write;
  logic [7:0]   access_addr;
  logic [7:0]   access_wdata;
  logic         ack;
  logic [31:0]  read_data;

  // Scan chains are stitched in the flow, so the chain ports only stand in here.
  assign scan_out = 8'd0;

  // resets
  mtd_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_rst_n)
  );

  mtd_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (reg_port_rst_n),
    .logic_rst_n (reg_logic_rst_n)
  );

  // sample stream
  mtd_ingest u_ingest (
    .clk           (clk),
    .port_rst_n    (core_port_rst_n),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .offsets       (offsets),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_slot       (in_slot),
    .in_pair       (in_pair),
    .in_data       (in_data),
    .in_last       (in_last),
    .in_offset_a   (in_offset_a),
    .in_offset_b   (in_offset_b)
  );

  // engines
  mtd_engine #(
    .PM_WIDTH (PM_WIDTH)
  ) u_engine0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid[0]),
    .in_ready    (in_ready[0]),
    .in_slot     (in_slot),
    .in_pair     (in_pair),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_offset_a (in_offset_a),
    .in_offset_b (in_offset_b),
    .levels      (levels),
    .scale       (scale),
    .out_valid   (out_valid[0]),
    .out_ready   (out_ready[0]),
    .out_track   (out_track[0]),
    .out_data    (out_data[0]),
    .out_last    (out_last[0]),
    .busy        (busy[0]),
    .pair_done   (pair_done[0]),
    .rule_error  (rule_error[0])
  );

  mtd_engine #(
    .PM_WIDTH (PM_WIDTH)
  ) u_engine1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid[1]),
    .in_ready    (in_ready[1]),
    .in_slot     (in_slot),
    .in_pair     (in_pair),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_offset_a (in_offset_a),
    .in_offset_b (in_offset_b),
    .levels      (levels),
    .scale       (scale),
    .out_valid   (out_valid[1]),
    .out_ready   (out_ready[1]),
    .out_track   (out_track[1]),
    .out_data    (out_data[1]),
    .out_last    (out_last[1]),
    .busy        (busy[1]),
    .pair_done   (pair_done[1]),
    .rule_error  (rule_error[1])
  );

  // decided-bit stream
  mtd_output u_output (
    .clk           (clk),
    .port_rst_n    (core_port_rst_n),
    .rst_n         (core_rst_n),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_track     (out_track),
    .out_data      (out_data),
    .out_last      (out_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // register port
  mtd_reg_bridge u_reg_bridge (
    .reg_clk      (reg_clk),
    .port_rst_n   (reg_port_rst_n),
    .rst_n        (reg_logic_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .ack          (ack),
    .read_data    (read_data)
  );

  mtd_regbank #(
    .PM_WIDTH (PM_WIDTH)
  ) u_regbank (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .ack          (ack),
    .read_data    (read_data),
    .busy         (busy),
    .pair_done    (pair_done),
    .rule_error   (rule_error),
    .offsets      (offsets),
    .levels       (levels),
    .scale        (scale),
    .enable       (enable)
  );

endmodule
