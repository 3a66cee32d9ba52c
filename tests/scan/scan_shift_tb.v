// Scan shift through the eight chains of the mtd_top gate-level netlist
`timescale 1ns/10ps
module scan_shift_tb;

  localparam CHAINS = 8;
  localparam PERIOD = 40;
  parameter CYCLES = 1800;
  localparam BALANCE = 4;

  reg clk = 0;
  reg reg_clk = 0;
  reg rst_n = 0;
  reg reg_rst_n = 0;
  reg scan_en = 1;
  reg test_mode = 1;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  mtd_top dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0), .s_axis_tdata(48'b0), .s_axis_tid(4'b0),
    .s_axis_tready(), .m_axis_tready(1'b0), .m_axis_tvalid(), .m_axis_tlast(),
    .m_axis_tdata(), .m_axis_tid(),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(8'b0), .reg_wdata(32'b0),
    .reg_ack(), .reg_rdata()
  );

  always #(PERIOD/2) clk = ~clk;
  always #(PERIOD/2) reg_clk = ~reg_clk;

  // Patterns and captured outputs
  reg [CYCLES-1:0] pattern [0:CHAINS-1];
  reg [CYCLES-1:0] seen [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg [CHAINS-1:0] failed;
  integer seed, chain, cycle, errors, flops, reg_clk_flops, shortest, longest, total;

  // Every pattern starts with a 1. Flops with a reset hold 0 and flops without
  // one hold X until the pattern reaches them, so the first 1 seen at scan_out
  // marks the chain length.
  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      seed = 17 + 101 * chain;
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
        pattern[chain][cycle] = $random(seed);
      pattern[chain][0] = 1'b1;
    end
  end

  // Reset, then shift
  // Inputs change 10 ns after the rising edge and outputs are strobed 10 ns
  // before the next one, as on the tester.
  initial begin
    errors = 0;
    failed = 0;
    if (!$value$plusargs("flops=%d", flops) || !$value$plusargs("reg_clk_flops=%d", reg_clk_flops)) begin
      $display("FAIL: +flops and +reg_clk_flops must give the netlist's flop counts");
      $finish;
    end

    repeat (4) @(posedge clk);
    #10 rst_n = 1;
    reg_rst_n = 1;
    repeat (2) @(posedge clk);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #10 for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][cycle];
      #20 for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain];
      @(posedge clk);
    end

    // Length and bit check per chain
    $display("chain  length  bits compared  result");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      for (cycle = CYCLES - 1; cycle >= 0; cycle = cycle - 1)
        if (seen[chain][cycle] === 1'b1)
          length[chain] = cycle;
      if (length[chain] < 0) begin
        $display("%5d  %6s  %13d  never delivered the pattern", chain, "-", 0);
        failed[chain] = 1;
      end else begin
        total = 0;
        for (cycle = length[chain]; cycle < CYCLES; cycle = cycle + 1)
          if (seen[chain][cycle] !== pattern[chain][cycle - length[chain]]) begin
            if (total == 0)
              $display("%5d  %6d  %13d  %b at cycle %0d, expected %b", chain, length[chain],
                       CYCLES - length[chain], seen[chain][cycle], cycle,
                       pattern[chain][cycle - length[chain]]);
            total = total + 1;
          end
        if (total == 0)
          $display("%5d  %6d  %13d  ok", chain, length[chain], CYCLES - length[chain]);
        else begin
          $display("       %0d wrong bits on chain %0d", total, chain);
          failed[chain] = 1;
        end
      end
    end

    // Balance and flop counts
    // These are judged only once every chain has delivered its pattern.
    shortest = CYCLES;
    longest = 0;
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain < CHAINS - 1 && length[chain] < shortest) shortest = length[chain];
      if (chain < CHAINS - 1 && length[chain] > longest) longest = length[chain];
      total = total + length[chain];
    end
    if (failed == 0 && longest - shortest > BALANCE) begin
      $display("chains 0 to 6 differ by %0d flops, more than %0d", longest - shortest, BALANCE);
      errors = errors + 1;
    end
    if (failed == 0 && total != flops) begin
      $display("chains hold %0d flops in all, the netlist has %0d scan flops", total, flops);
      errors = errors + 1;
    end
    if (failed == 0 && length[CHAINS-1] != reg_clk_flops) begin
      $display("chain 7 holds %0d flops, the netlist has %0d on reg_clk", length[CHAINS-1], reg_clk_flops);
      failed[CHAINS-1] = 1;
    end

    if (errors == 0 && failed == 0)
      $display("PASS: %0d flops shifted through %0d chains", total, CHAINS);
    else begin
      $write("FAIL:");
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (failed[chain])
          $write(" chain %0d", chain);
      if (errors != 0)
        $write(" chain lengths");
      $display("");
    end
    $finish;
  end

endmodule
