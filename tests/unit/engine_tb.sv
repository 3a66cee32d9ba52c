// Two engines fed from a case file, with random input gaps and output stalls
`timescale 1ns/1ps

module engine_tb #(
  parameter int PM_WIDTH = 10
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.472 clk = !clk;

  // Settings
  string case_path;
  int    seed = 1;
  int    gap_percent = 30;
  int    stall_percent = 30;
  int    lead_mode = 1;
  int    rate_run = 0;
  int    timeout = 4000000;
  int    wrong_percent = 0;
  int    extra_percent = 0;

  // Case contents
  typedef struct {
    int engine;
    int pair;
    int offset_a;
    int offset_b;
    int length_a;
    int length_b;
    int a_start;
    int b_start;
    int o_start;
    int o_count;
  } pair_t;

  pair_t        pairs[$];
  logic [47:0]  beats[$];
  logic [36:0]  expected[$];
  int           case_width;
  int           case_scale;
  logic [95:0]  levels;
  logic [2:0]   scale;
  int           engine_pairs[2][$];

  task automatic read_case(input string path);
    int    handle;
    int    count;
    string line;
    string key;
    int    a;
    int    b;
    int    c;
    int    d;
    int    e;
    int    f;
    int    g;
    logic [63:0] hex;
    pair_t current;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(handle)) begin
      line = "";
      count = $fgets(line, handle);
      if (count <= 0 || line.len() < 2 || line[0] == "#") begin
        continue;
      end
      count = $sscanf(line, "%s", key);
      if (key == "config") begin
        count = $sscanf(line, "config %d %d", case_width, case_scale);
      end else if (key == "level") begin
        count = $sscanf(line, "level %d %d", a, b);
        levels[6*a +: 6] = 6'(b);
      end else if (key == "pair") begin
        count = $sscanf(line, "pair %d %d %d %d %d %d %d", a, b, c, d, e, f, g);
        current.engine = a;
        current.pair = b;
        current.offset_a = c;
        current.offset_b = d;
        current.length_a = e;
        current.length_b = f;
        current.a_start = -1;
        current.b_start = -1;
        current.o_start = expected.size();
        current.o_count = 0;
      end else if (key == "a") begin
        count = $sscanf(line, "a %h", hex);
        if (current.a_start < 0) begin
          current.a_start = beats.size();
        end
        beats.push_back(hex[47:0]);
      end else if (key == "b") begin
        count = $sscanf(line, "b %h", hex);
        if (current.b_start < 0) begin
          current.b_start = beats.size();
        end
        beats.push_back(hex[47:0]);
      end else if (key == "o") begin
        count = $sscanf(line, "o %d %d %h", a, b, hex);
        expected.push_back({4'(a), 1'(b), hex[31:0]});
        current.o_count++;
      end else if (key == "end") begin
        engine_pairs[current.engine].push_back(pairs.size());
        pairs.push_back(current);
      end
    end
    $fclose(handle);
    scale = 3'(case_scale);
  endtask

  // Engines
  logic [1:0]       in_valid;
  logic [1:0]       in_ready;
  logic [1:0]       in_slot;
  logic [1:0][1:0]  in_pair;
  logic [1:0][47:0] in_data;
  logic [1:0]       in_last;
  logic [1:0][7:0]  in_offset_a;
  logic [1:0][7:0]  in_offset_b;
  logic [1:0]       out_valid;
  logic [1:0]       out_ready;
  logic [1:0][2:0]  out_track;
  logic [1:0][31:0] out_data;
  logic [1:0]       out_last;
  logic [1:0]       busy;
  logic [1:0]       pair_done;
  logic [1:0]       rule_error;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    mtd_engine #(
      .PM_WIDTH (PM_WIDTH)
    ) u_engine (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .in_valid    (in_valid[e]),
      .in_ready    (in_ready[e]),
      .in_slot     (in_slot[e]),
      .in_pair     (in_pair[e]),
      .in_data     (in_data[e]),
      .in_last     (in_last[e]),
      .in_offset_a (in_offset_a[e]),
      .in_offset_b (in_offset_b[e]),
      .levels      (levels),
      .scale       (scale),
      .out_valid   (out_valid[e]),
      .out_ready   (out_ready[e]),
      .out_track   (out_track[e]),
      .out_data    (out_data[e]),
      .out_last    (out_last[e]),
      .busy        (busy[e]),
      .pair_done   (pair_done[e]),
      .rule_error  (rule_error[e])
    );
  end

  // Results
  int   cycle = 0;
  int   received[2];
  int   mismatches = 0;
  int   errors_seen[2];
  int   errors_expected[2];
  int   pairs_done[2];
  int   sent_pairs[2];
  int   first_out_cycle[2][$];
  int   last_out_cycle[2][$];
  int   in_flight_max[2];
  int   lead_max[2];
  int   held_cycles[2];
  int   wrong_sent[2];
  int   extra_sent[2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sender, one pair at a time per engine, tracks interleaved at random
  // within the partner-lead rule of the sample stream.
  for (genvar e = 0; e < 2; e++) begin : g_send
    int pair_index = 0;
    int sent_a = 0;
    int sent_b = 0;
    int bias = 50;
    int extra_offered = 0;

    initial begin
      bias = $urandom_range(0, 2) * 50;
    end

    function automatic int lead(input int k, input int own, input int j, input int partner);
      return (8 * k + 8 + own) - (8 * j + partner);
    endfunction

    always @(posedge clk) begin
      automatic pair_t p;
      automatic bit    can_a;
      automatic bit    can_b;
      automatic bit    pick_b;
      automatic int    na;
      automatic int    nb;
      if (!rst_n) begin
        in_valid[e] <= 1'b0;
      end else begin
        if (in_valid[e] && in_ready[e] && extra_offered) begin
          extra_offered = 0;
        end else if (in_valid[e] && in_ready[e]) begin
          p = pairs[engine_pairs[e][pair_index]];
          if (in_slot[e]) begin
            sent_b++;
          end else begin
            sent_a++;
          end
          if (sent_a * 8 == p.length_a && sent_b * 8 == p.length_b) begin
            pair_index++;
            sent_a = 0;
            sent_b = 0;
            bias = $urandom_range(0, 2) * 50;
            sent_pairs[e]++;
          end
        end
        if (!(in_valid[e] && !in_ready[e])) begin
          in_valid[e] <= 1'b0;
          if (pair_index < engine_pairs[e].size() && $urandom_range(0, 99) >= gap_percent) begin
            p = pairs[engine_pairs[e][pair_index]];
            na = p.length_a / 8;
            nb = p.length_b / 8;
            can_a = sent_a < na && (sent_b == nb || lead(sent_a, p.offset_a, sent_b, p.offset_b) <= 4088);
            can_b = sent_b < nb && (sent_a == na || lead(sent_b, p.offset_b, sent_a, p.offset_a) <= 4088);
            if (lead_mode == 0) begin
              pick_b = can_b && (!can_a || $urandom_range(0, 99) < 50);
            end else begin
              pick_b = can_b && (!can_a || $urandom_range(0, 99) < bias);
            end
            // a beat past the end of a finished track, dropped and counted
            if ((sent_a == na) != (sent_b == nb) && $urandom_range(0, 99) < extra_percent) begin
              extra_offered = 1;
              extra_sent[e]++;
              in_valid[e] <= 1'b1;
              in_slot[e] <= sent_b == nb;
              in_pair[e] <= 2'(p.pair);
              in_data[e] <= 48'(~0);
              in_last[e] <= 1'($urandom_range(0, 1));
            end else if (can_a || can_b) begin
              in_valid[e] <= 1'b1;
              in_slot[e] <= pick_b;
              // a later beat may name another pair, which is counted and
              // taken as a beat of the open pair
              if (sent_a + sent_b > 0 && $urandom_range(0, 99) < wrong_percent) begin
                in_pair[e] <= 2'(p.pair) ^ 2'(1 + $urandom_range(0, 2));
                wrong_sent[e]++;
              end else begin
                in_pair[e] <= 2'(p.pair);
              end
              in_offset_a[e] <= 8'(p.offset_a);
              in_offset_b[e] <= 8'(p.offset_b);
              if (pick_b) begin
                in_data[e] <= beats[p.b_start + sent_b];
                in_last[e] <= sent_b == nb - 1;
                if (sent_a < na && lead(sent_b, p.offset_b, sent_a, p.offset_a) > lead_max[e]) begin
                  lead_max[e] <= lead(sent_b, p.offset_b, sent_a, p.offset_a);
                end
              end else begin
                in_data[e] <= beats[p.a_start + sent_a];
                in_last[e] <= sent_a == na - 1;
                if (sent_b < nb && lead(sent_a, p.offset_a, sent_b, p.offset_b) > lead_max[e]) begin
                  lead_max[e] <= lead(sent_a, p.offset_a, sent_b, p.offset_b);
                end
              end
            end
          end
        end
      end
    end
  end

  // Receiver and checker, the beats of each engine in the listed order
  for (genvar e = 0; e < 2; e++) begin : g_receive
    int pair_index = 0;
    int beat_index = 0;
    int issued = 0;
    int decided = 0;

    always @(posedge clk) begin
      automatic pair_t p;
      automatic logic [36:0] want;
      if (!rst_n) begin
        out_ready[e] <= 1'b0;
      end else begin
        out_ready[e] <= $urandom_range(0, 99) >= stall_percent;
        if (rule_error[e]) begin
          errors_seen[e]++;
        end
        if (pair_done[e]) begin
          pairs_done[e]++;
        end
        if (out_valid[e] && out_ready[e]) begin
          if (pair_index >= engine_pairs[e].size()) begin
            $display("engine %0d: extra beat track %0d data %08h", e, out_track[e], out_data[e]);
            mismatches++;
          end else begin
            p = pairs[engine_pairs[e][pair_index]];
            want = expected[p.o_start + beat_index];
            if (beat_index == 0) begin
              first_out_cycle[e].push_back(cycle);
            end
            if ({out_track[e], out_last[e], out_data[e]} != {want[35:33], want[32], want[31:0]}) begin
              if (mismatches < 20) begin
                $display("engine %0d pair %0d beat %0d: got track %0d last %0d data %08h, expected track %0d last %0d data %08h",
                         e, pair_index, beat_index, out_track[e], out_last[e], out_data[e], want[35:33], want[32], want[31:0]);
              end
              mismatches++;
            end
            if (beat_index == p.o_count - 1) begin
              last_out_cycle[e].push_back(cycle);
            end
            received[e]++;
            beat_index++;
            if (beat_index == p.o_count) begin
              pair_index++;
              beat_index = 0;
            end
          end
        end

        // backpressure reaching the step issue
        if (!g_engine[e].u_engine.tb_ready) begin
          held_cycles[e]++;
        end

        // steps between issue and decision
        issued = issued + int'(g_engine[e].u_engine.u_control.step_issue);
        decided = decided + int'(g_engine[e].u_engine.dec_valid);
        if (issued - decided > in_flight_max[e]) begin
          in_flight_max[e] <= issued - decided;
        end
      end
    end
  end

  // Issued steps of engine 1 for debugging
  int trace_steps = 0;

  always @(posedge clk) begin
    if (trace_steps != 0 && g_engine[1].u_engine.u_control.step_valid) begin
      $display("step %0d first %0d last %0d a %0d %0d b %0d %0d", cycle,
               g_engine[1].u_engine.u_control.step_first, g_engine[1].u_engine.u_control.step_last,
               g_engine[1].u_engine.u_control.present_a, $signed(g_engine[1].u_engine.sample_a),
               g_engine[1].u_engine.u_control.present_b, $signed(g_engine[1].u_engine.sample_b));
    end
  end

  // Step issue profile of engine 0 for the rate run
  int first_step_cycle[$];
  int last_step_cycle[$];
  int idle_cycles = 0;
  int in_pairs = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (g_engine[0].u_engine.u_control.step_valid && g_engine[0].u_engine.u_control.step_first) begin
        first_step_cycle.push_back(cycle);
        in_pairs = 1;
      end
      if (g_engine[0].u_engine.u_control.step_valid && g_engine[0].u_engine.u_control.step_last) begin
        last_step_cycle.push_back(cycle);
      end
      if (first_step_cycle.size() > 0 && last_step_cycle.size() < engine_pairs[0].size() && !g_engine[0].u_engine.u_control.step_valid) begin
        idle_cycles++;
      end
    end
  end

  // Latency of a beat to the step that uses its first sample
  int accept_cycle[2][8192];
  int beat_latency_min = 1000000;
  int pair_step_count = 0;
  int current_ra = 0;
  int current_rb = 0;
  int use_pair = 0;

  always @(posedge clk) begin
    automatic int index;
    if (rst_n) begin
      if (in_valid[0] && in_ready[0]) begin
        accept_cycle[in_slot[0]][g_send[0].sent_a * int'(!in_slot[0]) + g_send[0].sent_b * int'(in_slot[0])] = cycle;
      end
      if (g_engine[0].u_engine.u_control.step_valid) begin
        if (g_engine[0].u_engine.u_control.step_first) begin
          pair_step_count = 0;
          current_ra = g_engine[0].u_engine.u_control.context_ra;
          current_rb = g_engine[0].u_engine.u_control.context_rb;
        end
        if (g_engine[0].u_engine.u_control.present_a && g_send[0].pair_index == use_pair) begin
          index = pair_step_count - current_ra;
          if (index % 8 == 0 && cycle - accept_cycle[0][index / 8] < beat_latency_min) begin
            beat_latency_min = cycle - accept_cycle[0][index / 8];
          end
        end
        if (g_engine[0].u_engine.u_control.present_b && g_send[0].pair_index == use_pair) begin
          index = pair_step_count - current_rb;
          if (index % 8 == 0 && cycle - accept_cycle[1][index / 8] < beat_latency_min) begin
            beat_latency_min = cycle - accept_cycle[1][index / 8];
          end
        end
        pair_step_count++;
      end
    end
  end

  // Run
  initial begin
    int total[2];
    int failed;
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("lead=%d", lead_mode));
    void'($value$plusargs("rate=%d", rate_run));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("trace=%d", trace_steps));
    void'($value$plusargs("wrong=%d", wrong_percent));
    void'($value$plusargs("extra=%d", extra_percent));
    void'($urandom(seed));
    read_case(case_path);
    if (case_width != PM_WIDTH) begin
      $display("SKIP %s: written for PM_WIDTH %0d", case_path, case_width);
      $finish;
    end
    for (int e = 0; e < 2; e++) begin
      total[e] = 0;
      errors_expected[e] = 0;
      foreach (engine_pairs[e][i]) begin
        total[e] += pairs[engine_pairs[e][i]].o_count;
        errors_expected[e] += int'(pairs[engine_pairs[e][i]].length_a % 32 != 0);
        errors_expected[e] += int'(pairs[engine_pairs[e][i]].length_b % 32 != 0);
        errors_expected[e] += int'(pairs[engine_pairs[e][i]].length_a != pairs[engine_pairs[e][i]].length_b);
      end
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    while (cycle < timeout && !(received[0] == total[0] && received[1] == total[1] && busy == 2'b00)) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    failed = mismatches;
    for (int e = 0; e < 2; e++) begin
      errors_expected[e] += wrong_sent[e] + extra_sent[e];
      $display("engine %0d: %0d of %0d beats, %0d pairs done of %0d, rule errors %0d (expected %0d), steps in flight at most %0d, largest lead %0d, tb_ready low %0d cycles",
               e, received[e], total[e], pairs_done[e], engine_pairs[e].size(), errors_seen[e], errors_expected[e], in_flight_max[e], lead_max[e], held_cycles[e]);
      failed += int'(received[e] != total[e]) + int'(errors_seen[e] != errors_expected[e]);
      failed += int'(pairs_done[e] != engine_pairs[e].size()) + int'(in_flight_max[e] > 12);
    end
    if (rate_run != 0) begin
      for (int i = 1; i < first_out_cycle[0].size(); i++) begin
        $display("rate: pair %0d first output beat %0d cycles after the previous pair's", i, first_out_cycle[0][i] - first_out_cycle[0][i-1]);
      end
      for (int i = 1; i < first_step_cycle.size(); i++) begin
        $display("rate: pair %0d first step %0d cycles after the previous pair's", i, first_step_cycle[i] - first_step_cycle[i-1]);
      end
      for (int i = 0; i < last_step_cycle.size() && i < last_out_cycle[0].size(); i++) begin
        $display("latency: pair %0d last step to last output beat %0d cycles", i, last_out_cycle[0][i] - last_step_cycle[i]);
      end
      $display("rate: %0d cycles without a step from the first pair's first step to the last pair's last step", idle_cycles);
    end
    $display("latency: beat accepted to first use of its samples at least %0d cycles", beat_latency_min);
    $display("%s %s seed %0d cycles %0d", failed == 0 ? "PASS" : "FAIL", case_path, seed, cycle);
    $finish;
  end

endmodule
