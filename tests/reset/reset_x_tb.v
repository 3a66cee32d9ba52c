// Four-state reset check of mtd_top, for the RTL or a gate-level netlist
`timescale 1ns/1ps

module reset_x_tb;

  // settings
  real    core_reset_ns;
  real    reg_reset_ns;
  integer run_cycles;
  integer limit_ns;
  reg [31:0] expected_id;

  // m_axis_tlast sits in the output data register, which has no reset, so by
  // default it is only required to be known while m_axis_tvalid is high (the
  // AXI4-Stream rule). With +strict_last any unknown value after the core
  // reset is a failure.
  reg        strict_last;

  initial begin
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = 60.0;
    if (!$value$plusargs("reg_reset_ns=%f", reg_reset_ns)) reg_reset_ns = 80.0;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 40;
    if (!$value$plusargs("limit_ns=%d", limit_ns)) limit_ns = 20000;
    if (!$value$plusargs("id=%h", expected_id)) expected_id = 32'h4D54_0009;
    strict_last = $test$plusargs("strict_last");
  end

  // clocks
  // reg_clk starts 7 ns late, so that neither reset release nor the
  // register accesses line up with an edge of the other clock.
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always #3.472 clk = ~clk;

  initial begin
    #7.0;
    forever begin
      reg_clk = 1'b1;
      #10.0;
      reg_clk = 1'b0;
      #10.0;
    end
  end

  // ports
  reg         rst_n = 1'b0;
  reg         reg_rst_n = 1'b0;
  reg  [47:0] s_axis_tdata = 48'bx;
  reg  [3:0]  s_axis_tid = 4'bx;
  reg         s_axis_tlast = 1'bx;
  reg         s_axis_tvalid = 1'bx;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [3:0]  m_axis_tid;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  reg         m_axis_tready = 1'bx;
  reg         reg_req = 1'bx;
  reg         reg_write = 1'bx;
  reg  [7:0]  reg_addr = 8'bx;
  reg  [31:0] reg_wdata = 32'bx;
  wire [31:0] reg_rdata;
  wire        reg_ack;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  mtd_top dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // reset edges
  // The resets are low from time 0. A port flop must be at its reset value
  // from the second edge of its own clock on (Siguniang-MTD interface,
  // Resets), and we sample in the middle of each cycle.
  integer core_edges = 0;
  integer reg_edges = 0;
  reg     core_released = 1'b0;
  reg     enable_requested = 1'b0;

  always @(posedge clk) core_edges = core_edges + 1;
  always @(posedge reg_clk) reg_edges = reg_edges + 1;

  // control output checks
  integer ready_samples = 0, ready_unknown = 0, ready_wrong = 0, ready_last_x = 0;
  integer valid_samples = 0, valid_unknown = 0, valid_wrong = 0, valid_last_x = 0;
  integer last_samples = 0, last_unknown = 0, last_wrong = 0, last_last_x = 0;
  integer ack_samples = 0, ack_unknown = 0, ack_wrong = 0, ack_last_x = 0;
  integer errors = 0;
  reg     access_open = 1'b0;

  always @(negedge clk) begin
    if (core_edges >= 2) begin
      ready_samples = ready_samples + 1;
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
        ready_unknown = ready_unknown + 1;
        ready_last_x = core_edges;
      end else if (s_axis_tready !== 1'b0 && !enable_requested) ready_wrong = ready_wrong + 1;

      valid_samples = valid_samples + 1;
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        valid_unknown = valid_unknown + 1;
        valid_last_x = core_edges;
      end else if (m_axis_tvalid !== 1'b0) valid_wrong = valid_wrong + 1;
    end
    if (core_released) begin
      last_samples = last_samples + 1;
      if (m_axis_tlast !== 1'b0 && m_axis_tlast !== 1'b1) begin
        last_unknown = last_unknown + 1;
        last_last_x = core_edges;
        if (m_axis_tvalid !== 1'b0 || strict_last) last_wrong = last_wrong + 1;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= 2) begin
      ack_samples = ack_samples + 1;
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        ack_unknown = ack_unknown + 1;
        ack_last_x = reg_edges;
      end else if (reg_ack !== 1'b0 && !access_open) ack_wrong = ack_wrong + 1;
    end
  end

  // register access
  // The host side follows the four-phase handshake. We drive on the falling
  // edge of reg_clk and give up after 16 cycles in either phase.
  integer wait_cycles;
  integer rise_cycles;
  reg     handshake_ok;
  reg [31:0] access_rdata;

  task register_access(input write, input [7:0] addr, input [31:0] data);
    begin
      @(negedge reg_clk);
      reg_write = write;
      reg_addr = addr;
      reg_wdata = data;
      reg_req = 1'b1;
      access_open = 1'b1;

      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < 16) begin
        @(negedge reg_clk);
        wait_cycles = wait_cycles + 1;
      end
      rise_cycles = wait_cycles;
      handshake_ok = (reg_ack === 1'b1);
      access_rdata = reg_rdata;

      reg_req = 1'b0;
      reg_write = 1'bx;
      reg_addr = 8'bx;
      reg_wdata = 32'bx;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < 16) begin
        @(negedge reg_clk);
        wait_cycles = wait_cycles + 1;
      end
      handshake_ok = handshake_ok && (reg_ack === 1'b0);
      access_open = 1'b0;
    end
  endtask

  // X bits of a data output
  function integer unknown_bits(input [31:0] value);
    integer i;
    begin
      unknown_bits = 0;
      for (i = 0; i < 32; i = i + 1)
        if (value[i] !== 1'b0 && value[i] !== 1'b1) unknown_bits = unknown_bits + 1;
    end
  endfunction

  // watchdog
  initial begin
    #1;
    #(limit_ns);
    $display("time-out at %0d ns", $time);
    $display("FAIL");
    $finish;
  end

  // sequence
  reg [31:0] tdata_at_release;
  reg [3:0]  tid_at_release;
  reg [31:0] rdata_at_release;
  reg [7:0]  scan_at_release;
  reg [31:0] id_read;
  integer    write_rise, read_rise, enable_rise;
  reg        write_ok, read_ok, enable_ok;
  integer    ready_wait;

  initial begin
    fork
      begin
        #(core_reset_ns);
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b1;
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(reg_reset_ns);
        reg_req = 1'b0;
        reg_rst_n = 1'b1;
      end
    join

    tdata_at_release = m_axis_tdata;
    tid_at_release = m_axis_tid;
    rdata_at_release = reg_rdata;
    scan_at_release = scan_out;

    repeat (run_cycles) @(posedge reg_clk);

    register_access(1'b1, 8'h23, 32'hFFFF_FFFF);
    write_ok = handshake_ok;
    write_rise = rise_cycles;

    register_access(1'b0, 8'h23, 32'bx);
    read_ok = handshake_ok;
    read_rise = rise_cycles;
    id_read = access_rdata;

    // CONTROL.ENABLE must bring s_axis_tready up within a few clk cycles
    enable_requested = 1'b1;
    register_access(1'b1, 8'h20, 32'h0000_0001);
    enable_ok = handshake_ok;
    enable_rise = rise_cycles;
    ready_wait = 0;
    while (s_axis_tready !== 1'b1 && ready_wait < 8) begin
      @(negedge clk);
      ready_wait = ready_wait + 1;
    end

    repeat (8) @(posedge reg_clk);

    report;
    $finish;
  end

  // report
  task report;
    begin
      $display("");
      $display("resets: rst_n low %0.1f ns, reg_rst_n low %0.1f ns, then %0d reg_clk cycles",
               core_reset_ns, reg_reset_ns, run_cycles);
      $display("");
      $display("%-14s %-20s %7s %7s %9s %5s %5s", "output", "expected", "samples", "unknown", "last X at", "fails", "final");
      $display("%-14s %-20s %7d %7d %9d %5d %5b", "s_axis_tready", "0 until ENABLE", ready_samples, ready_unknown,
               ready_last_x, ready_unknown + ready_wrong, s_axis_tready);
      $display("%-14s %-20s %7d %7d %9d %5d %5b", "m_axis_tvalid", "0", valid_samples, valid_unknown,
               valid_last_x, valid_unknown + valid_wrong, m_axis_tvalid);
      $display("%-14s %-20s %7d %7d %9d %5d %5b", "m_axis_tlast", strict_last ? "known after reset" : "known while valid",
               last_samples, last_unknown, last_last_x, last_wrong, m_axis_tlast);
      $display("%-14s %-20s %7d %7d %9d %5d %5b", "reg_ack", "0 outside accesses", ack_samples, ack_unknown,
               ack_last_x, ack_unknown + ack_wrong, reg_ack);
      $display("");
      $display("%-14s %-20s %7s  %s", "data output", "sampled", "X bits", "value");
      $display("%-14s %-20s %7d  %h", "m_axis_tdata", "at release", unknown_bits(tdata_at_release), tdata_at_release);
      $display("%-14s %-20s %7d  %h", "m_axis_tdata", "at end", unknown_bits(m_axis_tdata), m_axis_tdata);
      $display("%-14s %-20s %7d  %h", "m_axis_tid", "at release", unknown_bits({28'd0, tid_at_release}), tid_at_release);
      $display("%-14s %-20s %7d  %h", "m_axis_tid", "at end", unknown_bits({28'd0, m_axis_tid}), m_axis_tid);
      $display("%-14s %-20s %7d  %h", "reg_rdata", "at release", unknown_bits(rdata_at_release), rdata_at_release);
      $display("%-14s %-20s %7d  %h", "reg_rdata", "after ID read", unknown_bits(id_read), id_read);
      $display("%-14s %-20s %7d  %h", "scan_out", "at release", unknown_bits({24'd0, scan_at_release}), scan_at_release);
      $display("%-14s %-20s %7d  %h", "scan_out", "at end", unknown_bits({24'd0, scan_out}), scan_out);
      $display("");
      $display("%-22s %-10s %s", "access", "handshake", "reg_ack after");
      $display("%-22s %-10s %0d reg_clk cycles", "write ID", write_ok ? "ok" : "FAIL", write_rise);
      $display("%-22s %-10s %0d reg_clk cycles, read %h, expected %h", "read ID", read_ok ? "ok" : "FAIL",
               read_rise, id_read, expected_id);
      $display("%-22s %-10s %0d reg_clk cycles, s_axis_tready %b after %0d clk cycles", "write CONTROL.ENABLE",
               enable_ok ? "ok" : "FAIL", enable_rise, s_axis_tready, ready_wait);
      $display("");

      if (ready_unknown + ready_wrong + valid_unknown + valid_wrong + last_wrong + ack_unknown + ack_wrong > 0)
        errors = errors + 1;
      if (!write_ok || !read_ok || !enable_ok) errors = errors + 1;
      if (id_read !== expected_id) errors = errors + 1;
      if (s_axis_tready !== 1'b1) errors = errors + 1;
      if (errors == 0) $display("PASS");
      else $display("FAIL");
    end
  endtask

endmodule
