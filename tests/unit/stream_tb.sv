// Ingest and output handshakes: stalls on every side, ordering, core resets
`timescale 1ns/1ps

module stream_tb;

  logic clk = 1'b0;
  always #3.472 clk = !clk;

  int unsigned seed;

  // block under test
  logic rst_n = 1'b1;
  logic port_rst_n;
  logic logic_rst_n;
  logic enable = 1'b0;
  logic [127:0] offsets;

  logic [47:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tid = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;

  logic [1:0]  in_valid;
  logic [1:0]  in_ready;
  logic        in_slot;
  logic [1:0]  in_pair;
  logic [47:0] in_data;
  logic        in_last;
  logic [7:0]  in_offset_a;
  logic [7:0]  in_offset_b;

  logic [1:0]       out_valid;
  logic [1:0]       out_ready;
  logic [1:0][2:0]  out_track;
  logic [1:0][31:0] out_data;
  logic [1:0]       out_last;

  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tid;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  mtd_reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (logic_rst_n)
  );

  mtd_ingest u_ingest (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .rst_n         (logic_rst_n),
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

  mtd_output u_output (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .rst_n         (logic_rst_n),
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

  for (genvar t = 0; t < 16; t++) begin : g_offset
    assign offsets[8*t +: 8] = 8'(t * 7 + 3);
  end

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) $display("ERROR %0t: %s", $realtime, text);
  endtask

  // Each engine model turns an input beat into one output beat after a
  // random delay. The output beat carries a checksum of everything the engine
  // saw, so a wrong offset or a mixed beat shows at the output.
  function automatic logic [36:0] engine_beat(input logic [52:0] beat, input logic [7:0] offset_a,
                                              input logic [7:0] offset_b);
    logic [31:0] data;
    data = beat[31:0] ^ {beat[47:32], offset_a, offset_b};
    return {beat[52], beat[51:48], data};
  endfunction

  function automatic logic [36:0] expected_beat(input logic [52:0] beat);
    logic [3:0] track_a;
    logic [3:0] track_b;
    track_a = {beat[51:49], 1'b0};
    track_b = {beat[51:49], 1'b1};
    return engine_beat(beat, offsets[8*track_a +: 8], offsets[8*track_b +: 8]);
  endfunction

  logic [36:0] engine_queue [2][$];
  int          engine_delay [2][$];
  logic [36:0] expected [2][$];

  // stall settings, changed between phases of the test
  int in_stall = 0;
  int out_stall = 0;
  int port_stall = 0;
  int send_gap = 0;

  logic [1:0] model_valid = 2'b00;
  logic [1:0][36:0] model_beat;

  // engine models, sampling in the middle of the cycle and changing just
  // after the rising edge
  int engine_lag = 0;

  initial begin
    in_ready = 2'b00;
    forever begin
      logic [1:0]       took_in;
      logic [1:0]       took_out;
      logic [1:0][36:0] taken;
      @(negedge clk);
      took_in = in_valid & in_ready;
      took_out = out_valid & out_ready;
      for (int e = 0; e < 2; e++) begin
        taken[e] = engine_beat({in_last, e[0], in_pair, in_slot, in_data}, in_offset_a, in_offset_b);
      end
      @(posedge clk);
      #0.5;
      if (logic_rst_n !== 1'b1) begin
        for (int e = 0; e < 2; e++) begin
          engine_queue[e].delete();
          engine_delay[e].delete();
        end
        model_valid = 2'b00;
        in_ready = 2'b00;
      end else begin
        for (int e = 0; e < 2; e++) begin
          if (took_in[e]) begin
            engine_queue[e].push_back(taken[e]);
            engine_delay[e].push_back($urandom_range(engine_lag));
          end
          in_ready[e] = $urandom_range(99) >= in_stall;

          // out_valid never depends on out_ready
          if (took_out[e]) model_valid[e] = 1'b0;
          if (!model_valid[e] && engine_queue[e].size() > 0 && $urandom_range(99) >= out_stall) begin
            if (engine_delay[e][0] == 0) begin
              model_beat[e] = engine_queue[e].pop_front();
              void'(engine_delay[e].pop_front());
              model_valid[e] = 1'b1;
            end else begin
              engine_delay[e][0]--;
            end
          end
        end
      end
    end
  end

  // CONTROL.ENABLE returns to 0 with the core's logic
  always @(negedge logic_rst_n) enable = 1'b0;

  assign out_valid = model_valid;
  for (genvar e = 0; e < 2; e++) begin : g_engine
    assign out_last[e] = model_beat[e][36];
    assign out_track[e] = model_beat[e][34:32];
    assign out_data[e] = model_beat[e][31:0];
  end

  // round-robin check at the engine handshake
  int last_served = -1;

  always @(negedge clk) begin
    if (logic_rst_n === 1'b1) begin
      if (out_valid == 2'b11 && |(out_valid & out_ready) && last_served >= 0) begin
        if (out_ready[last_served]) fail("output served the same engine twice while both offered");
      end
      if (out_valid[0] && out_ready[0]) last_served = 0;
      if (out_valid[1] && out_ready[1]) last_served = 1;
    end else begin
      last_served = -1;
    end
  end

  // output port checks
  logic [36:0] held_beat;
  bit          held = 1'b0;
  int          received = 0;
  int          sent = 0;
  bit          in_reset = 1'b0;
  bit          was_enabled = 1'b0;

  always @(negedge clk) begin
    logic [36:0] beat;
    beat = {m_axis_tlast, m_axis_tid, m_axis_tdata};
    if (held && (m_axis_tvalid !== 1'b1 || beat !== held_beat) && port_rst_n === 1'b1) begin
      fail("output beat changed or was withdrawn before it was taken");
    end
    held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_beat = beat;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (in_reset) fail("output transfer during reset");
      if (expected[m_axis_tid[3]].size() == 0) begin
        fail($sformatf("unexpected output beat %h", beat));
      end else begin
        logic [36:0] want;
        want = expected[m_axis_tid[3]].pop_front();
        if (want !== beat) fail($sformatf("output beat %h, expected %h", beat, want));
      end
      received++;
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && in_reset) fail("input transfer during reset");

    // s_axis_tready follows ENABLE one edge later
    if (!was_enabled && s_axis_tready === 1'b1) fail("s_axis_tready high while disabled");
    was_enabled = enable === 1'b1;
  end

  // m_axis_tready stalls
  always @(posedge clk) begin
    #0.5;
    m_axis_tready = $urandom_range(99) >= port_stall;
  end

  // sender, holding each beat until it is taken
  bit sending = 1'b0;

  task automatic send_beats(input int count);
    sending = 1'b1;
    for (int n = 0; n < count; n++) begin
      logic [52:0] beat;
      repeat ($urandom_range(send_gap)) @(posedge clk);
      beat = {1'($urandom), 4'($urandom), 48'({$urandom, $urandom})};
      #0.5;
      {s_axis_tlast, s_axis_tid, s_axis_tdata} = beat;
      s_axis_tvalid = 1'b1;
      expected[beat[51]].push_back(expected_beat(beat));
      do @(negedge clk); while (s_axis_tready !== 1'b1 && sending);
      @(posedge clk);
      if (!sending) break;
      sent++;
      #0.5;
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 'X;
    end
    #0.5;
    s_axis_tvalid = 1'b0;
    sending = 1'b0;
  endtask

  task automatic drain();
    int quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1 || |in_valid || |out_valid) quiet = 0;
      else quiet++;
    end
    for (int e = 0; e < 2; e++) begin
      if (expected[e].size() != 0) fail($sformatf("%0d beats of engine %0d lost", expected[e].size(), e));
    end
  endtask

  task automatic start_block();
    @(posedge clk);
    #0.5;
    enable = 1'b1;
  endtask

  // A core reset at a random moment: ports idle from the second edge, nothing
  // transferred until the logic is out of reset.
  task automatic core_reset();
    int edges;
    #($urandom_range(6943) * 1ps);
    rst_n = 1'b0;
    fork
      begin
        edges = 0;
        while (edges < 2) begin
          @(posedge clk);
          edges++;
        end
        #0.5;
        in_reset = 1'b1;
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) fail("ports not idle on the second edge of reset");
      end
    join
    sending = 1'b0;
    repeat ($urandom_range(12, 4)) @(posedge clk);
    #($urandom_range(6943) * 1ps);
    rst_n = 1'b1;
    while (logic_rst_n !== 1'b1) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) fail("ports active during reset");
    end
    @(negedge clk);
    in_reset = 1'b0;
    enable = 1'b0;
    expected[0].delete();
    expected[1].delete();
    held = 1'b0;
  endtask

  int cycles_full = 0;
  int beats_full = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("seed %0d", seed);

    // reset, starting high so that the synchronized resets fall in a two-state simulator
    #50;
    rst_n = 1'b0;
    #60;
    rst_n = 1'b1;
    while (logic_rst_n !== 1'b1) @(posedge clk);
    repeat (5) @(posedge clk);
    if (s_axis_tready !== 1'b0) fail("s_axis_tready high before ENABLE");

    // full rate, no stalls
    start_block();
    fork
      send_beats(400);
      begin
        int start_count;
        repeat (40) @(posedge clk);
        start_count = received;
        repeat (200) @(posedge clk);
        beats_full = received - start_count;
      end
    join
    drain();
    $display("full rate: %0d beats in 200 cycles", beats_full);
    if (beats_full < 199) fail("ingest and output do not keep one beat a cycle");

    // stalls on every side
    engine_lag = 3;
    for (int round = 0; round < 24; round++) begin
      in_stall = $urandom_range(3) * 20;
      out_stall = $urandom_range(3) * 20;
      port_stall = (round % 4 == 3) ? 95 : $urandom_range(4) * 20;
      send_gap = $urandom_range(2);
      send_beats(300);
      drain();
      if (round % 6 == 5) begin
        #0.5;
        enable = 1'b0;
        repeat (20) @(posedge clk);
        #0.5;
        enable = 1'b1;
      end
    end
    in_stall = 0;
    out_stall = 0;
    port_stall = 0;
    send_gap = 0;

    // ENABLE falling in the middle of the stream
    fork
      send_beats(200);
      begin
        repeat ($urandom_range(150, 20)) @(posedge clk);
        #0.5;
        enable = 1'b0;
        repeat (50) @(posedge clk);
        #0.5;
        enable = 1'b1;
      end
    join
    drain();

    // core resets during traffic
    for (int round = 0; round < 40; round++) begin
      in_stall = $urandom_range(3) * 20;
      out_stall = $urandom_range(3) * 20;
      port_stall = $urandom_range(4) * 20;
      fork
        send_beats(100000);
        begin
          repeat ($urandom_range(300, 5)) @(posedge clk);
          core_reset();
        end
      join
      repeat (10) @(posedge clk);
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high after a core reset before ENABLE");
      start_block();
      send_beats(100);
      drain();
    end

    $display("beats sent %0d, received %0d", sent, received);
    if (failures == 0) $display("PASS");
    else $display("FAIL: %0d errors", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
