// Self-checking top-level testbench of mtd_top
`timescale 1ns/1ps

`define FAIL(message) begin $display("BENCH FAIL %s", $sformatf message); $fatal(1, "BENCH FAIL"); end

module mtd_tb;

  // Ports
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [47:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tid = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire  [3:0]  m_axis_tid;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  mtd_top dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tid(s_axis_tid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tid(m_axis_tid), .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Register map
  localparam int ADDR_OFFSET  = 8'h00;
  localparam int ADDR_LEVEL   = 8'h10;
  localparam int ADDR_CONTROL = 8'h20;
  localparam int ADDR_SCALE   = 8'h21;
  localparam int ADDR_STATUS  = 8'h22;
  localparam int ADDR_ID      = 8'h23;
  localparam int ADDR_PAIRS   = 8'h24;
  localparam int ADDR_ERRORS  = 8'h26;
  localparam int LEAD_LIMIT   = 4088;
  localparam int BANK_STEPS   = 512;

  // Sender and output policies
  localparam int PICK_ALTERNATE = 0;
  localparam int PICK_RANDOM    = 1;
  localparam int PICK_LEADER    = 2;

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  real   clk_period = 6.944;
  real   reg_period = 20.0;
  real   core_reset_ns = 60.0;
  real   reg_reset_ns = 80.0;
  int    pm_width = 0;
  longint unsigned random_state;

  // Pseudo-random numbers of the run
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random32() % 100000) / 100000.0;
  endfunction

  // Case data
  int          pair_engine[$], pair_number[$], pair_offset_a[$], pair_offset_b[$];
  int          pair_length_a[$], pair_length_b[$], pair_beat_a[$], pair_beat_b[$];
  int          pair_out_first[$], pair_out_count[$], pair_set[$];
  logic [47:0] beat_data[$];
  logic [3:0]  out_tid[$];
  logic        out_last[$];
  logic [31:0] out_data[$];
  int          out_step[$];
  string       set_name[$];
  int          set_pm_width[$], set_scale[$], set_first[$], set_count[$];
  logic [5:0]  set_level[$];

  function automatic int pair_shift(int p, int slot);
    int low;
    low = pair_offset_a[p] < pair_offset_b[p] ? pair_offset_a[p] : pair_offset_b[p];
    return (slot ? pair_offset_b[p] : pair_offset_a[p]) - low;
  endfunction

  function automatic int pair_span(int p);
    int span_a, span_b;
    span_a = pair_length_a[p] + pair_shift(p, 0);
    span_b = pair_length_b[p] + pair_shift(p, 1);
    return span_a > span_b ? span_a : span_b;
  endfunction

  function automatic int pair_rule_errors(int p);
    return int'(pair_length_a[p] % 32 != 0) + int'(pair_length_b[p] % 32 != 0)
         + int'(pair_length_a[p] != pair_length_b[p]);
  endfunction

  task automatic load_case(input string name, output int set);
    int          file, code, engine, number, offset_a, offset_b, length_a, length_b, depth;
    int          index, value, tid, last, open, counts[2];
    string       line, word;
    logic [47:0] beat;
    logic [31:0] bits;
    logic [47:0] beats_a[$], beats_b[$];

    file = $fopen({"tests/cases/", name}, "r");
    if (file == 0) `FAIL(("cannot read tests/cases/%s", name))
    set = set_name.size();
    set_name.push_back(name);
    set_first.push_back(pair_engine.size());
    set_pm_width.push_back(0);
    set_scale.push_back(4);
    for (int i = 0; i < 16; i++) set_level.push_back('0);
    open = 0;
    while (!$feof(file)) begin
      line = "";
      code = $fgets(line, file);
      if (code == 0) break;
      if (line.len() < 2 || line[0] == "#") continue;
      code = $sscanf(line, "%s", word);
      case (word)
        "config": begin
          code = $sscanf(line, "%s %d %d", word, engine, number);
          set_pm_width[set] = engine;
          set_scale[set] = number;
        end
        "level": begin
          code = $sscanf(line, "%s %d %d", word, index, value);
          set_level[16 * set + index] = value[5:0];
        end
        "pair": begin
          code = $sscanf(line, "%s %d %d %d %d %d %d %d", word, engine, number, offset_a,
                         offset_b, length_a, length_b, depth);
          if (code != 8) `FAIL(("%s: bad pair line %s", name, line))
          pair_engine.push_back(engine);
          pair_number.push_back(number);
          pair_offset_a.push_back(offset_a);
          pair_offset_b.push_back(offset_b);
          pair_length_a.push_back(length_a);
          pair_length_b.push_back(length_b);
          pair_set.push_back(set);
          pair_out_first.push_back(out_tid.size());
          beats_a.delete();
          beats_b.delete();
          counts[0] = 0;
          counts[1] = 0;
          open = 1;
        end
        "a", "b": begin
          code = $sscanf(line, "%s %h", word, beat);
          if (word == "a") beats_a.push_back(beat);
          else beats_b.push_back(beat);
        end
        "o": begin
          code = $sscanf(line, "%s %d %d %h", word, tid, last, bits);
          if (code != 4) `FAIL(("%s: bad output line %s", name, line))
          out_tid.push_back(tid[3:0]);
          out_last.push_back(last[0]);
          out_data.push_back(bits);
          begin
            int p, slot, sample, length;
            p = pair_engine.size() - 1;
            slot = tid & 1;
            length = slot ? pair_length_b[p] : pair_length_a[p];
            sample = 32 * counts[slot] + 31;
            if (sample > length - 1) sample = length - 1;
            out_step.push_back(sample + pair_shift(p, slot));
            counts[slot]++;
          end
        end
        "end": begin
          if (!open) `FAIL(("%s: end without pair", name))
          pair_beat_a.push_back(beat_data.size());
          foreach (beats_a[i]) beat_data.push_back(beats_a[i]);
          pair_beat_b.push_back(beat_data.size());
          foreach (beats_b[i]) beat_data.push_back(beats_b[i]);
          if (beats_a.size() != pair_length_a[$] / 8 || beats_b.size() != pair_length_b[$] / 8)
            `FAIL(("%s: pair %0d has %0d and %0d beats", name, pair_engine.size() - 1,
                   beats_a.size(), beats_b.size()))
          pair_out_count.push_back(out_tid.size() - pair_out_first[$]);
          open = 0;
        end
        default: `FAIL(("%s: unknown line %s", name, line))
      endcase
    end
    $fclose(file);
    set_count.push_back(pair_engine.size() - set_first[set]);
    $display("case %s: %0d pairs, PM_WIDTH %0d, SCALE %0d", name, set_count[set],
             set_pm_width[set], set_scale[set]);
  endtask

  // Clocks
  longint cycle = 0;
  longint reg_cycle_count = 0;

  initial begin
    real clk_phase, reg_phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0) random_state = 1;
    for (int i = 0; i < 8; i++) void'(random32());
    clk_phase = random_real(0.1, clk_period);
    reg_phase = random_real(0.1, reg_period);
    $display("test %s seed %0d clk %.3f ns phase %.3f ns, reg_clk %.1f ns phase %.3f ns",
             test_name, seed, clk_period, clk_phase, reg_period, reg_phase);
    fork
      begin
        #(clk_phase);
        forever #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle_count <= reg_cycle_count + 1;

  // Reset tracking
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  reg_low_edges = 0;
  int  reg_high_edges = 100;
  bit  core_reset_handled = 0;
  bit  monitor_on = 0;
  int  reset_events = 0;
  real last_reset_rise = 0.0;
  real last_core_fall = -1.0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (core_low_edges < 1000) core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_high_edges < 1000) core_high_edges <= core_high_edges + 1;
      if (core_high_edges >= 3) core_low_edges <= 0;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (reg_low_edges < 1000) reg_low_edges <= reg_low_edges + 1;
      reg_high_edges <= 0;
    end else begin
      if (reg_high_edges < 1000) reg_high_edges <= reg_high_edges + 1;
      if (reg_high_edges >= 3) reg_low_edges <= 0;
    end
  end

  always @(rst_n or reg_rst_n) begin
    reset_events++;
    if (rst_n === 1'b1 && reg_rst_n === 1'b1) last_reset_rise = $realtime;
    if (rst_n === 1'b0) last_core_fall = $realtime;
  end

  int pulses_pending = 0;

  task automatic pulse_core_reset(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    pulses_pending--;
  endtask

  task automatic pulse_reg_reset(real length);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
    pulses_pending--;
  endtask

  task automatic wait_pulses();
    while (pulses_pending > 0) @(negedge reg_clk);
  endtask

  // Register shadow
  logic [31:0] shadow[256];
  logic [5:0]  default_level[16] = '{6'h21, 6'h27, 6'h29, 6'h2F, 6'h35, 6'h3B, 6'h3D, 6'h03,
                                     6'h3D, 6'h03, 6'h05, 6'h0B, 6'h11, 6'h17, 6'h19, 6'h1F};

  function automatic logic [31:0] register_mask(int address);
    if (address < 16) return 32'hFF;
    if (address < 32) return 32'h3F;
    if (address == ADDR_CONTROL) return 32'h1;
    if (address == ADDR_SCALE) return 32'h7;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(int address);
    if (address >= ADDR_LEVEL && address < ADDR_LEVEL + 16) return {26'd0, default_level[address - ADDR_LEVEL]};
    if (address == ADDR_SCALE) return 32'd4;
    if (address == ADDR_ID) return 32'h4D54_0000 + pm_width;
    return 32'd0;
  endfunction

  function automatic bit is_listed(int address);
    return address <= 8'h27;
  endfunction

  function automatic bit is_read_write(int address);
    return address <= ADDR_SCALE;
  endfunction

  task automatic shadow_reset();
    for (int i = 0; i < 256; i++) shadow[i] = reset_value(i);
  endtask

  // Stream bookkeeping
  int  plan [2][$];
  int  plan_head[2] = '{0, 0};
  int  plan_opened[2] = '{0, 0};
  int  plan_written[2] = '{0, 0};
  int  plan_generation = 0;
  int  current[2] = '{-1, -1};
  int  sent[2][2];
  int  corrupt_beats[2][2][$];
  int  corrupt_target[2] = '{-1, -1};
  bit  sender_hold = 0;
  int  pick_engine_mode = PICK_ALTERNATE;
  int  pick_slot_mode = PICK_ALTERNATE;
  int  leader_slot = 0;
  int  lead_limit = LEAD_LIMIT;
  int  idle_percent = 0;
  int  broken_per_pair = 0;
  bit  sender_flush = 0;
  int  send_engine = 0, send_slot = 0;
  int  last_engine = 1;
  int  last_slot[2] = '{1, 1};
  int  sender_lead_max[2] = '{-100000, -100000};
  int  pair_lead [2][$];
  bit  s_ready_seen = 0;
  bit  hold_tready_low = 1;
  bit  hold_mvalid_low = 1;
  longint last_accept_cycle = 0;
  int  beats_accepted = 0;

  int  expected [2][$];
  int  expected_seq [2][$];
  int  pairs_count[2] = '{0, 0};
  int  errors_count[2] = '{0, 0};
  int  opened_total[2] = '{0, 0};
  int  done_total[2] = '{0, 0};
  int  dropped_beats = 0;
  int  dropped_pairs = 0;
  int  withdrawn_beats = 0;
  int  reset_transfers = 0;
  int  beats_checked = 0;
  int  seq_pair [2][$];
  longint seq_first_out [2][$];
  longint seq_open [2][$];
  int  seq_ideal_start [2][$];
  int  next_ideal_start[2] = '{0, 0};
  bit  collect_fit = 0;
  real fit_x [2][$];
  real fit_y [2][$];

  // m_axis policy
  int  ready_percent = 100;
  bit  ready_forced_low = 0;
  int  ready_interval = 0;
  bit  merge_record = 0;
  int  merge_engine[$];
  bit  m_valid_seen = 0, m_ready_seen = 0;
  logic [31:0] m_data_seen;
  logic [3:0]  m_tid_seen;
  logic        m_last_seen;
  longint last_transfer_cycle = 0;
  longint stall_low_run = 0, stall_low_longest = 0;
  bit  valid_without_ready = 0;
  longint timeout_cycles = 200000;

  function automatic bit pair_sent(int e);
    int p;
    p = plan[e][current[e]];
    return sent[e][0] == pair_length_a[p] / 8 && sent[e][1] == pair_length_b[p] / 8;
  endfunction

  // Lead of the next beat of a slot over the partner's next sample, in aligned positions
  function automatic int slot_lead(int e, int slot);
    int p, own_offset, partner_offset;
    p = plan[e][current[e]];
    own_offset = slot ? pair_offset_b[p] : pair_offset_a[p];
    partner_offset = slot ? pair_offset_a[p] : pair_offset_b[p];
    return (8 * sent[e][slot] + 8 + own_offset) - (8 * sent[e][1 - slot] + partner_offset);
  endfunction

  function automatic bit slot_allowed(int e, int slot);
    int p, own_beats, partner_beats;
    p = plan[e][current[e]];
    own_beats = slot ? pair_length_b[p] / 8 : pair_length_a[p] / 8;
    partner_beats = slot ? pair_length_a[p] / 8 : pair_length_b[p] / 8;
    if (sent[e][slot] >= own_beats) return 0;
    if (sent[e][1 - slot] >= partner_beats) return 1;
    return slot_lead(e, slot) <= lead_limit;
  endfunction

  function automatic bit engine_can_send(int e);
    if (current[e] >= 0) return 1;
    return plan_head[e] < plan[e].size() && plan_written[e] > plan_head[e];
  endfunction

  function automatic bit work_pending();
    return s_axis_tvalid || expected[0].size() != 0 || expected[1].size() != 0
        || plan_head[0] < plan[0].size() || plan_head[1] < plan[1].size()
        || current[0] >= 0 || current[1] >= 0;
  endfunction

  task automatic open_pair(int e);
    int p, span, start;
    p = plan[e][current[e]];
    plan_opened[e]++;
    opened_total[e]++;
    seq_pair[e].push_back(p);
    seq_first_out[e].push_back(-1);
    seq_open[e].push_back(cycle);
    start = next_ideal_start[e];
    seq_ideal_start[e].push_back(start);
    span = pair_span(p);
    next_ideal_start[e] = ((start + (span > BANK_STEPS ? span : BANK_STEPS) + 7) / 8) * 8;
    for (int i = 0; i < pair_out_count[p]; i++) begin
      expected[e].push_back(pair_out_first[p] + i);
      expected_seq[e].push_back(seq_pair[e].size() - 1);
    end
  endtask

  // Sender, the buffer manager's role
  always @(negedge clk) begin
    int e, slot, p, k, count, candidates[4][2];

    if (monitor_on && s_axis_tvalid && s_ready_seen) begin
      e = send_engine;
      slot = send_slot;
      if (current[e] < 0) `FAIL(("sender lost its pair at cycle %0d", cycle))
      if (sent[e][0] + sent[e][1] == 0) open_pair(e);
      sent[e][slot]++;
      beats_accepted++;
      if (core_low_edges > 0) reset_transfers++;
      last_accept_cycle = cycle;
      last_transfer_cycle = cycle;
      if (core_low_edges == 0) hold_mvalid_low = 0;
      s_axis_tvalid = 1'b0;
      if (pair_sent(e)) begin
        errors_count[e] += pair_rule_errors(plan[e][current[e]]);
        if (corrupt_target[e] == plan[e][current[e]]) corrupt_target[e] = -1;
        pair_lead[e].push_back(sender_lead_max[e]);
        sender_lead_max[e] = -100000;
        current[e] = -1;
        sent[e] = '{0, 0};
      end
    end

    if (sender_flush) begin
      s_axis_tvalid = 1'b0;
      current = '{-1, -1};
      sent = '{'{0, 0}, '{0, 0}};
      plan[0].delete();
      plan[1].delete();
      plan_head = '{0, 0};
      plan_opened = '{0, 0};
      plan_written = '{0, 0};
      plan_generation++;
      corrupt_target = '{-1, -1};
      sender_hold = 0;
      sender_flush = 0;
    end

    if (monitor_on && !sender_hold && !s_axis_tvalid && random_range(0, 99) >= idle_percent) begin
      count = 0;
      for (int i = 0; i < 2; i++) begin
        e = (last_engine + 1 + i) % 2;
        if (!engine_can_send(e)) continue;
        for (int j = 0; j < 2; j++) begin
          slot = (last_slot[e] + 1 + j) % 2;
          if (current[e] >= 0 && !slot_allowed(e, slot)) continue;
          candidates[count] = '{e, slot};
          count++;
        end
      end
      if (count > 0) begin
        k = 0;
        if (pick_engine_mode == PICK_RANDOM) k = random_range(0, count - 1);
        e = candidates[k][0];
        slot = candidates[k][1];
        if (pick_slot_mode == PICK_RANDOM) begin
          if (random_range(0, 1) == 1 && k + 1 < count && candidates[k + 1][0] == e)
            slot = candidates[k + 1][1];
        end else if (pick_slot_mode == PICK_LEADER) begin
          for (int i = 0; i < count; i++)
            if (candidates[i][0] == e && candidates[i][1] == leader_slot) slot = leader_slot;
        end
        if (current[e] < 0) begin
          current[e] = plan_head[e];
          plan_head[e]++;
        end
        p = plan[e][current[e]];
        k = sent[e][slot];
        if (sent[e][1 - slot] < (slot ? pair_length_a[p] : pair_length_b[p]) / 8
            && slot_lead(e, slot) > sender_lead_max[e])
          sender_lead_max[e] = slot_lead(e, slot);
        s_axis_tdata = beat_data[(slot ? pair_beat_b[p] : pair_beat_a[p]) + k];
        s_axis_tid = {e[0], pair_number[p][1:0], slot[0]};
        s_axis_tlast = k == (slot ? pair_length_b[p] : pair_length_a[p]) / 8 - 1;
        if (corrupt_target[e] == p) foreach (corrupt_beats[e][slot][i])
          if (corrupt_beats[e][slot][i] == k && k > 0) begin
            s_axis_tid[2:1] = s_axis_tid[2:1] + 2'd1 + 2'(random_range(0, 2));
            errors_count[e]++;
          end
        s_axis_tvalid = 1'b1;
        send_engine = e;
        send_slot = slot;
        last_engine = e;
        last_slot[e] = slot;
      end
    end

    s_ready_seen = s_axis_tready === 1'b1;
  end

  // Broken pair numbers on a few beats of the next pair
  task automatic corrupt_next(int e, int count);
    int p;
    p = plan[e][plan_head[e]];
    corrupt_target[e] = p;
    corrupt_beats[e][0].delete();
    corrupt_beats[e][1].delete();
    for (int i = 0; i < count; i++) begin
      int slot, beat;
      bit taken;
      slot = i % 2;
      do begin
        beat = random_range(1, (slot ? pair_length_b[p] : pair_length_a[p]) / 8 - 1);
        taken = 0;
        foreach (corrupt_beats[e][slot][j]) if (corrupt_beats[e][slot][j] == beat) taken = 1;
      end while (taken);
      corrupt_beats[e][slot].push_back(beat);
    end
  endtask

  // Output monitor and stream assertions
  task automatic core_reset_seen();
    for (int e = 0; e < 2; e++) begin
      if (expected[e].size() != 0) begin
        dropped_beats += expected[e].size();
        dropped_pairs += opened_total[e] - done_total[e];
      end
      expected[e].delete();
      expected_seq[e].delete();
      opened_total[e] = done_total[e];
      pairs_count[e] = 0;
      errors_count[e] = 0;
    end
    sender_hold = 1;
    hold_tready_low = 1;
    hold_mvalid_low = 1;
    shadow_reset();
  endtask

  always @(negedge clk) begin
    int e, index, seq;
    bit fresh;

    if (monitor_on && m_valid_seen && m_ready_seen) begin
      e = m_tid_seen[3];
      if (expected[e].size() == 0)
        `FAIL(("cycle %0d: beat tid %0d data %h taken with nothing expected", cycle, m_tid_seen, m_data_seen))
      index = expected[e].pop_front();
      seq = expected_seq[e].pop_front();
      beats_checked++;
      if (merge_record) merge_engine.push_back(e);
      if (core_low_edges > 0) reset_transfers++;
      last_transfer_cycle = cycle;
      if (index == pair_out_first[seq_pair[e][seq]]) seq_first_out[e][seq] = cycle;
      if (collect_fit) begin
        fit_x[e].push_back(real'(seq_ideal_start[e][seq] + out_step[index]));
        fit_y[e].push_back(real'(cycle));
      end
      if (index == pair_out_first[seq_pair[e][seq]] + pair_out_count[seq_pair[e][seq]] - 1) begin
        pairs_count[e]++;
        done_total[e]++;
      end
    end

    if (!core_reset_handled && core_low_edges >= 2) begin
      core_reset_handled = 1;
      if (monitor_on)
        $display("core reset at %.3f ns: %0d expected beats dropped", $realtime,
                 expected[0].size() + expected[1].size());
      core_reset_seen();
      monitor_on = 1;
    end
    if (core_reset_handled && rst_n === 1'b1 && core_high_edges >= 3) core_reset_handled = 0;

    if (monitor_on) begin
      assert (s_axis_tready === 1'b0 || s_axis_tready === 1'b1)
        else `FAIL(("cycle %0d: s_axis_tready is %b", cycle, s_axis_tready))
      assert (m_axis_tvalid === 1'b0 || m_axis_tvalid === 1'b1)
        else `FAIL(("cycle %0d: m_axis_tvalid is %b", cycle, m_axis_tvalid))
      assert (!(core_low_edges >= 2 && s_axis_tready))
        else `FAIL(("%.3f ns: s_axis_tready high while the core is in reset", $realtime))
      assert (!(core_low_edges >= 2 && m_axis_tvalid))
        else `FAIL(("%.3f ns: m_axis_tvalid high while the core is in reset", $realtime))
      assert (!(hold_tready_low && s_axis_tready))
        else `FAIL(("%.3f ns: s_axis_tready high before CONTROL.ENABLE is written", $realtime))
      assert (!(hold_mvalid_low && m_axis_tvalid))
        else `FAIL(("%.3f ns: m_axis_tvalid high after a core reset with no new input", $realtime))

      // A valid beat stays until taken, and leaves whole at a core reset
      fresh = 1;
      if (m_valid_seen && !m_ready_seen) begin
        fresh = 0;
        if (m_axis_tvalid === 1'b1) begin
          assert (m_axis_tdata === m_data_seen && m_axis_tid === m_tid_seen && m_axis_tlast === m_last_seen)
            else `FAIL(("%.3f ns: beat changed while waiting, tid %0d data %h last %b became tid %0d data %h last %b",
                        $realtime, m_tid_seen, m_data_seen, m_last_seen, m_axis_tid, m_axis_tdata, m_axis_tlast))
        end else begin
          assert (core_low_edges >= 1)
            else `FAIL(("%.3f ns: beat tid %0d data %h withdrawn before it was taken", $realtime, m_tid_seen, m_data_seen))
          withdrawn_beats++;
        end
      end
      if (m_axis_tvalid === 1'b1 && fresh) begin
        e = m_axis_tid[3];
        if (expected[e].size() == 0)
          `FAIL(("%.3f ns: unexpected beat tid %0d data %h last %b", $realtime, m_axis_tid, m_axis_tdata, m_axis_tlast))
        index = expected[e][0];
        seq = expected_seq[e][0];
        assert (m_axis_tid === out_tid[index] && m_axis_tlast === out_last[index] && m_axis_tdata === out_data[index])
          else `FAIL(("%.3f ns cycle %0d: %s pair %0d (engine %0d, %0d of the run) beat %0d: expected tid %0d last %b data %h, seen tid %0d last %b data %h",
                      $realtime, cycle, set_name[pair_set[seq_pair[e][seq]]],
                      seq_pair[e][seq] - set_first[pair_set[seq_pair[e][seq]]], e, seq,
                      index - pair_out_first[seq_pair[e][seq]], out_tid[index], out_last[index], out_data[index],
                      m_axis_tid, m_axis_tlast, m_axis_tdata))
      end
      if (m_axis_tvalid === 1'b1 && !m_axis_tready) valid_without_ready = 1;

      if (s_axis_tvalid && !s_axis_tready) stall_low_run++;
      else stall_low_run = 0;
      if (stall_low_run > stall_low_longest) stall_low_longest = stall_low_run;

      if (cycle > timeout_cycles) `FAIL(("watchdog: %0d cycles in test %s", cycle, test_name))
      if (work_pending() && !ready_forced_low && cycle - last_transfer_cycle > 12000)
        `FAIL(("watchdog: no stream transfer for %0d cycles at %.3f ns", cycle - last_transfer_cycle, $realtime))
    end

    m_valid_seen = m_axis_tvalid === 1'b1;
    m_data_seen = m_axis_tdata;
    m_tid_seen = m_axis_tid;
    m_last_seen = m_axis_tlast;
    m_axis_tready = monitor_on && !ready_forced_low && random_range(0, 99) < ready_percent;
    if (ready_interval > 0 && cycle % ready_interval != 0) m_axis_tready = 1'b0;
    if (!work_pending() || ready_forced_low) last_transfer_cycle = cycle;
    m_ready_seen = m_axis_tready;
  end

  // Register host
  bit  register_lock = 0;
  bit  read_pending = 0, read_pending_seen = 0;
  bit  rdata_defined = 0;
  logic [31:0] rdata_seen;
  bit  ack_seen = 0, req_seen = 0;
  real access_ack_time = 0.0;
  real access_span = 0.0;
  int  accesses = 0, latency_low = 1000, latency_high = 0, latency_exempt = 0;

  always @(negedge reg_clk) begin
    if (monitor_on) begin
      assert (!(reg_low_edges >= 2 && reg_ack !== 1'b0))
        else `FAIL(("%.3f ns: reg_ack not low during the register-port reset", $realtime))
      assert (!(reg_rst_n === 1'b1 && reg_low_edges > 0 && reg_high_edges < 3 && reg_ack === 1'b1))
        else `FAIL(("%.3f ns: reg_ack high before the register port has left reset", $realtime))
      if (reg_ack === 1'b1 && !ack_seen && reg_low_edges == 0)
        assert (req_seen || reg_req)
          else `FAIL(("%.3f ns: reg_ack rose with no request", $realtime))
      if (rdata_defined && reg_low_edges == 0 && !read_pending && !read_pending_seen)
        assert (reg_rdata === rdata_seen)
          else `FAIL(("%.3f ns: reg_rdata changed from %h to %h outside a read", $realtime, rdata_seen, reg_rdata))
    end
    if (reg_low_edges != 0) rdata_defined = 0;
    ack_seen = reg_ack === 1'b1;
    req_seen = reg_req;
    rdata_seen = reg_rdata;
    read_pending_seen = read_pending;
  end

  real last_ack_fall = -1000.0;

  task automatic register_take();
    while (register_lock) @(negedge reg_clk);
    register_lock = 1;
  endtask

  task automatic register_give();
    register_lock = 0;
  endtask

  // One four-phase access. With abandon set, the host drops the request at a register-port reset.
  task automatic register_cycle(input bit write, input int address, input logic [31:0] data,
                                output logic [31:0] rdata, output bit abandoned, input bit abandon = 0);
    int  rise, fall, events, rise_limit;
    real start, quiet;
    abandoned = 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0) @(negedge reg_clk);
    // a request that follows the previous reg_ack at once may take 8 cycles
    rise_limit = ($realtime - last_ack_fall < 60.0) ? 8 : 6;
    events = reset_events;
    quiet = $realtime - last_reset_rise;
    if (write && address == ADDR_CONTROL && data[0]) hold_tready_low = 0;
    reg_addr = address[7:0];
    reg_write = write;
    reg_wdata = write ? data : random32();
    reg_req = 1'b1;
    read_pending = !write;
    start = $realtime;
    rise = 0;
    do begin
      @(negedge reg_clk);
      rise++;
      if (abandon && reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        read_pending = 0;
        abandoned = 1;
        return;
      end
      if (rise > 2000) `FAIL(("register access to %02h got no reg_ack after %0d reg_clk cycles", address, rise))
    end while (reg_ack !== 1'b1);
    access_ack_time = $realtime;
    rdata = reg_rdata;
    read_pending = 0;
    if (!write) rdata_defined = 1;
    repeat (random_range(0, 2)) begin
      @(negedge reg_clk);
      if (!write) assert (reg_rdata === rdata)
        else `FAIL(("%.3f ns: reg_rdata changed while reg_ack is high", $realtime));
    end
    reg_req = 1'b0;
    fall = 0;
    do begin
      @(negedge reg_clk);
      fall++;
      if (fall > 2000) `FAIL(("register access to %02h: reg_ack stays high", address))
    end while (reg_ack !== 1'b0);
    access_span = $realtime - start;
    last_ack_fall = $realtime;
    accesses++;
    if (events == reset_events && quiet > 1000.0) begin
      if (rise < latency_low) latency_low = rise;
      if (rise > latency_high) latency_high = rise;
      assert (rise >= 4 && rise <= rise_limit)
        else `FAIL(("%.3f ns: reg_ack rose %0d reg_clk cycles after reg_req (address %02h, write %0d)", $realtime, rise, address, write))
      assert (fall <= 1)
        else `FAIL(("%.3f ns: reg_ack fell %0d reg_clk cycles after reg_req fell", $realtime, fall))
    end else begin
      latency_exempt++;
    end
    if (write && address == ADDR_CONTROL && !data[0]) hold_tready_low = 1;
  endtask

  task automatic write_register(int address, logic [31:0] data);
    logic [31:0] rdata;
    bit abandoned;
    register_take();
    register_cycle(1, address, data, rdata, abandoned);
    if (is_read_write(address)) shadow[address] = data & register_mask(address);
    register_give();
  endtask

  task automatic read_register(int address, output logic [31:0] data);
    bit abandoned;
    register_take();
    register_cycle(0, address, 32'd0, data, abandoned);
    register_give();
  endtask

  task automatic expect_register(int address, logic [31:0] value, string what = "");
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      `FAIL(("%.3f ns: register %02h %s reads %h, expected %h", $realtime, address, what, data, value))
  endtask

  task automatic check_shadow(int address);
    expect_register(address, shadow[address], "against its written value");
  endtask

  // Offset writers, one per engine
  task automatic offset_writer(int e);
    forever begin
      int i, p, track, generation;
      bit ready;
      @(negedge reg_clk);
      i = plan_written[e];
      if (sender_hold || i >= plan[e].size()) continue;
      p = plan[e][i];
      ready = 1;
      for (int j = plan_opened[e]; j < i; j++)
        if (pair_number[plan[e][j]] == pair_number[p]) ready = 0;
      if (!ready) continue;
      generation = plan_generation;
      register_take();
      if (generation == plan_generation && i == plan_written[e] && !sender_hold) begin
        track = 8 * e + 2 * pair_number[p];
        if (shadow[track] != pair_offset_a[p]) begin
          logic [31:0] rdata;
          bit abandoned;
          register_cycle(1, track, pair_offset_a[p], rdata, abandoned);
          shadow[track] = pair_offset_a[p];
        end
        if (shadow[track + 1] != pair_offset_b[p]) begin
          logic [31:0] rdata;
          bit abandoned;
          register_cycle(1, track + 1, pair_offset_b[p], rdata, abandoned);
          shadow[track + 1] = pair_offset_b[p];
        end
        if (generation == plan_generation) plan_written[e] = i + 1;
      end
      register_give();
    end
  endtask

  // Common steps
  task automatic startup();
    logic [31:0] id;
    // Both resets start high for a few edges of each clock, so that the
    // synchronized resets fall even where every flop starts at zero.
    #(random_real(90.0, 110.0));
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    shadow_reset();
    #(random_real(100.0, 140.0));
    reg_rst_n = 1'b1;
    #(random_real(0.0, 30.0));
    rst_n = 1'b1;
    while (!monitor_on) @(negedge clk);
    sender_hold = 0;
    id = 0;
    read_register(ADDR_ID, id);
    if (id[31:16] !== 16'h4D54 || id[15:0] < 9 || id[15:0] > 12)
      `FAIL(("ID reads %h", id))
    pm_width = id[15:0];
    read_register(ADDR_ID, id);
    $display("register access from reg_req to the fall of reg_ack: %.1f ns", access_span);
    shadow_reset();
    $display("ID %h, PM_WIDTH %0d", id, pm_width);
    fork
      offset_writer(0);
      offset_writer(1);
    join_none
  endtask

  task automatic program_set(int set);
    for (int i = 0; i < 16; i++)
      if (shadow[ADDR_LEVEL + i] != {26'd0, set_level[16 * set + i]}) write_register(ADDR_LEVEL + i, {26'd0, set_level[16 * set + i]});
    if (shadow[ADDR_SCALE] != set_scale[set]) write_register(ADDR_SCALE, set_scale[set]);
  endtask

  task automatic plan_pair(int p);
    plan[pair_engine[p]].push_back(p);
  endtask

  task automatic plan_set(int set);
    for (int i = 0; i < set_count[set]; i++) plan_pair(set_first[set] + i);
  endtask

  task automatic flush_sender();
    sender_flush = 1;
    @(negedge clk);
    @(negedge clk);
  endtask

  function automatic bit sender_done();
    return !s_axis_tvalid && current[0] < 0 && current[1] < 0
        && plan_head[0] >= plan[0].size() && plan_head[1] >= plan[1].size();
  endfunction

  task automatic drain();
    while (!(sender_done() && expected[0].size() == 0 && expected[1].size() == 0)) @(negedge clk);
    repeat (200) begin
      @(negedge clk);
      if (m_axis_tvalid === 1'b1) `FAIL(("%.3f ns: beat tid %0d after the last expected beat", $realtime, m_axis_tid))
    end
  endtask

  task automatic check_counters(string where);
    logic [31:0] data;
    for (int e = 0; e < 2; e++) begin
      expect_register(ADDR_PAIRS + e, pairs_count[e] & 32'hFFFF, $sformatf("PAIRS%0d %s", e, where));
      expect_register(ADDR_ERRORS + e, errors_count[e] > 32'hFFFF ? 32'hFFFF : errors_count[e], $sformatf("ERRORS%0d %s", e, where));
    end
    expect_register(ADDR_STATUS, 0, $sformatf("STATUS %s", where));
  endtask

  task automatic clear_counters();
    for (int e = 0; e < 2; e++) begin
      write_register(ADDR_PAIRS + e, random32());
      write_register(ADDR_ERRORS + e, random32());
      pairs_count[e] = 0;
      errors_count[e] = 0;
    end
  endtask

  task automatic run_set(int set);
    program_set(set);
    plan_set(set);
    if (shadow[ADDR_CONTROL] != 1) write_register(ADDR_CONTROL, 1);
    drain();
  endtask

  function automatic real fit_slope(int e);
    real mean_x, mean_y, sxx, sxy;
    int n;
    n = fit_x[e].size();
    if (n < 2) return 0.0;
    mean_x = 0;
    mean_y = 0;
    foreach (fit_x[e][i]) begin
      mean_x += fit_x[e][i];
      mean_y += fit_y[e][i];
    end
    mean_x /= n;
    mean_y /= n;
    sxx = 0;
    sxy = 0;
    foreach (fit_x[e][i]) begin
      sxx += (fit_x[e][i] - mean_x) * (fit_x[e][i] - mean_x);
      sxy += (fit_x[e][i] - mean_x) * (fit_y[e][i] - mean_y);
    end
    return sxy / sxx;
  endfunction

  // Intervals between the first output beats of consecutive pairs
  task automatic report_intervals(string label, bit check_total);
    for (int e = 0; e < 2; e++) begin
      longint measured;
      int ideal, count;
      count = seq_pair[e].size();
      for (int s = 1; s < count; s++)
        $display("%s engine %0d: pair %0d to %0d, %0d cycles between first output beats, L + d = %0d",
                 label, e, s - 1, s, seq_first_out[e][s] - seq_first_out[e][s - 1], pair_span(seq_pair[e][s - 1]));
      if (check_total && count >= 3) begin
        measured = seq_first_out[e][count - 1] - seq_first_out[e][1];
        ideal = seq_ideal_start[e][count - 1] - seq_ideal_start[e][1];
        $display("%s engine %0d: %0d cycles from pair 1 to pair %0d, %0d steps back to back",
                 label, e, measured, count - 1, ideal);
        assert (measured <= ideal + BANK_STEPS + 64 && measured >= ideal - BANK_STEPS - 64)
          else `FAIL(("%s engine %0d: %0d cycles for %0d steps of back-to-back pairs", label, e, measured, ideal))
      end
    end
  endtask

  // Tests
  task automatic test_workload();
    int set;
    real figure, bits;
    longint span;
    load_case("workload.txt", set);
    startup();
    pick_engine_mode = PICK_ALTERNATE;
    pick_slot_mode = PICK_ALTERNATE;
    run_set(set);
    check_counters("after the workload");
    report_intervals("workload", 1);
    figure = 0.0;
    for (int e = 0; e < 2; e++) begin
      if (seq_pair[e].size() < 4) `FAIL(("workload: engine %0d has %0d pairs", e, seq_pair[e].size()))
      bits = 0.0;
      for (int s = 1; s <= 2; s++) bits += pair_length_a[seq_pair[e][s]] + pair_length_b[seq_pair[e][s]];
      span = seq_first_out[e][3] - seq_first_out[e][1];
      $display("workload engine %0d: %0.0f bits of pairs 1 and 2 in %0d cycles", e, bits, span);
      figure += bits / real'(span);
    end
    $display("FIGURE decided_bits_per_cycle %.2f", figure);
  endtask

  task automatic test_registers();
    int set;
    logic [31:0] data, value;
    int unlisted[$];
    load_case("short.txt", set);
    startup();

    // reset values of every listed register
    for (int a = 0; a <= 8'h27; a++) expect_register(a, reset_value(a), "after reset");

    // read/write registers and their reserved bits
    for (int a = 0; a <= ADDR_SCALE; a++) begin
      write_register(a, 32'hFFFF_FFFF);
      check_shadow(a);
      value = random32();
      if (a == ADDR_CONTROL) value[0] = 1'b0;
      write_register(a, value);
      check_shadow(a);
    end

    // read-only registers and unlisted addresses ignore writes
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_ID, 32'h0000_0000);
    expect_register(ADDR_STATUS, 0, "after a write");
    expect_register(ADDR_ID, reset_value(ADDR_ID), "after a write");
    for (int a = 8'h28; a <= 8'h3F; a++) unlisted.push_back(a);
    for (int a = 8'h40; a <= 8'hFF; a += 8) unlisted.push_back(a + random_range(0, 7));
    unlisted.push_back(8'hFF);
    unlisted.push_back(8'h80 | ADDR_CONTROL);
    unlisted.push_back(8'h40 | ADDR_SCALE);
    foreach (unlisted[i]) write_register(unlisted[i], random32() | 32'h1);
    foreach (unlisted[i]) expect_register(unlisted[i], 0, "unlisted");
    for (int a = 0; a <= ADDR_SCALE; a++) check_shadow(a);
    expect_register(ADDR_STATUS, 0, "after unlisted writes");
    expect_register(ADDR_ID, reset_value(ADDR_ID), "after unlisted writes");

    // the stream waits for CONTROL.ENABLE
    for (int a = 0; a < 16; a++) write_register(a, 0);
    program_set(set);
    pick_engine_mode = PICK_RANDOM;
    pick_slot_mode = PICK_RANDOM;
    idle_percent = 20;
    plan_set(set);
    repeat (300) @(negedge clk);
    if (beats_accepted != 0) `FAIL(("beats accepted before CONTROL.ENABLE was written"))
    write_register(ADDR_CONTROL, 1);

    // STATUS while a pair is held, then pause the stream mid-traffic
    while (opened_total[0] == 0 && opened_total[1] == 0) @(negedge clk);
    begin
      int held[2], beats_left[2];
      for (int e = 0; e < 2; e++) held[e] = opened_total[e] - done_total[e];
      read_register(ADDR_STATUS, data);
      for (int e = 0; e < 2; e++) begin
        beats_left[e] = expected[e].size();
        if (held[e] > 0 && beats_left[e] >= 4 && data[e] !== 1'b1)
          `FAIL(("STATUS reads %h while engine %0d holds a pair", data, e))
      end
      if (data[31:2] !== 0) `FAIL(("STATUS reads %h", data))
    end
    repeat (random_range(50, 400)) @(negedge clk);
    write_register(ADDR_CONTROL, 0);
    repeat (400) @(negedge clk);
    write_register(ADDR_CONTROL, 1);
    drain();
    check_counters("after the first pairs");

    // counters are not cleared by a read, and each clears on its own write
    for (int e = 0; e < 2; e++) begin
      expect_register(ADDR_PAIRS + e, pairs_count[e], "read a second time");
      if (pairs_count[e] == 0) `FAIL(("no pairs counted on engine %0d", e))
    end
    write_register(ADDR_PAIRS, random32());
    pairs_count[0] = 0;
    expect_register(ADDR_PAIRS, 0, "PAIRS0 after a write");
    expect_register(ADDR_PAIRS + 1, pairs_count[1], "PAIRS1 after PAIRS0 was written");
    write_register(ADDR_PAIRS + 1, 0);
    pairs_count[1] = 0;

    // broken pair numbers count as errors, cleared by a write
    for (int i = 0; i < 2; i++) plan_pair(set_first[set] + set_count[set] - 2 + i);
    corrupt_next(0, 2);
    corrupt_next(1, 1);
    drain();
    check_counters("after broken beats");
    expect_register(ADDR_ERRORS, errors_count[0], "ERRORS0 read a second time");
    write_register(ADDR_ERRORS + 1, 32'hFFFF_FFFF);
    errors_count[1] = 0;
    expect_register(ADDR_ERRORS + 1, 0, "ERRORS1 after a write");
    expect_register(ADDR_ERRORS, errors_count[0], "ERRORS0 after ERRORS1 was written");
    write_register(ADDR_ERRORS, 32'h0);
    errors_count[0] = 0;
    check_counters("after the clears");
    $display("registers: %0d accesses, reg_ack after %0d to %0d reg_clk cycles", accesses, latency_low, latency_high);
  endtask

  // Free offset registers, on tracks that the reset tests leave without traffic
  function automatic int free_offset();
    int e, slot, number;
    e = random_range(0, 1);
    number = random_range(2, 3);
    slot = random_range(0, 1);
    return 8 * e + 2 * number + slot;
  endfunction

  task automatic randomize_free_offsets();
    for (int e = 0; e < 2; e++)
      for (int t = 4; t < 8; t++) write_register(8 * e + t, random_range(1, 255));
  endtask

  task automatic plan_traffic(ref int traffic[$], ref int next, input int count);
    for (int i = 0; i < count; i++) begin
      plan_pair(traffic[next % traffic.size()]);
      next++;
    end
  endtask

  task automatic test_reset_core();
    int set, next, iterations, address, kind;
    int traffic[$];
    logic [31:0] previous, written, result;
    bit abandoned;
    real delay, fall_time;
    load_case("workload.txt", set);
    for (int i = 0; i < set_count[set]; i++)
      if (pair_number[set_first[set] + i] < 2) traffic.push_back(set_first[set] + i);
    startup();
    pick_engine_mode = PICK_RANDOM;
    pick_slot_mode = PICK_RANDOM;
    idle_percent = 10;
    ready_percent = 50;
    next = 0;
    iterations = 12;
    for (int it = 0; it < iterations; it++) begin
      program_set(set);
      randomize_free_offsets();
      plan_traffic(traffic, next, 4);
      write_register(ADDR_CONTROL, 1);
      repeat (random_range(100, 2300)) @(negedge clk);

      // the access in flight, its target and the reset phase
      kind = it % 4 == 3 ? (it / 4) % 2 : it % 4;
      register_take();
      if (kind == 0) begin
        address = random_range(0, 3) == 0 ? ADDR_ID : free_offset();
        previous = shadow[address];
      end else begin
        address = free_offset();
        previous = shadow[address];
        written = random_range(1, 255);
        if (written == previous) written = written ^ 8'h80;
      end
      delay = -10.0 + (real'(it) + random_real(0.0, 1.0)) * (access_span + 50.0) / iterations;
      @(negedge reg_clk);
      fall_time = $realtime + delay;
      pulses_pending = 1;
      if (kind == 2) begin
        // land on a beat held at m_axis where there is one
        ready_forced_low = 1;
        for (int i = 0; i < 3000 && m_axis_tvalid !== 1'b1; i++) @(negedge clk);
        repeat (random_range(0, 3)) @(negedge clk);
        #(random_real(0.0, clk_period));
        pulse_core_reset(core_reset_ns);
        ready_forced_low = 0;
      end else begin
        fork
          begin
            if (delay > 0.0) #(delay);
            pulse_core_reset(core_reset_ns);
          end
        join_none
        if (delay < 0.0) #(-delay);
        register_cycle(kind == 1, address, written, result, abandoned);
        if (kind == 0) begin
          if (access_ack_time < fall_time && result !== previous)
            `FAIL(("read of %02h completed before a core reset returned %h, expected %h", address, result, previous))
          if (delay < 0.0 && result !== reset_value(address))
            `FAIL(("read of %02h raised during a core reset returned %h, expected %h", address, result, reset_value(address)))
          if (result !== previous && result !== reset_value(address))
            `FAIL(("read of %02h across a core reset returned %h, expected %h or %h", address, result, previous, reset_value(address)))
        end
      end
      wait_pulses();

      // an access in the first cycle after the reset
      if (kind == 2) begin
        if (random_range(0, 1) == 0) begin
          register_cycle(0, ADDR_SCALE, 0, result, abandoned);
          if (result !== 4) `FAIL(("SCALE read first after a core reset returns %h", result))
        end else begin
          address = free_offset();
          register_cycle(1, address, 8'h5A, result, abandoned);
          register_cycle(0, address, 0, result, abandoned);
          if (result !== 8'h5A) `FAIL(("offset written first after a core reset reads %h", result))
          register_cycle(1, address, 0, result, abandoned);
        end
      end else if (kind == 1) begin
        register_cycle(0, address, 0, result, abandoned);
        if (access_ack_time < fall_time && result !== 0)
          `FAIL(("write completed before a core reset survived it: %02h reads %h", address, result))
        if (delay < 0.0 && result !== written)
          `FAIL(("write raised during a core reset was not performed: %02h reads %h, expected %h", address, result, written))
        if (result !== 0 && result !== written)
          `FAIL(("write across a core reset left %02h at %h, expected 0 or %h", address, result, written))
        if (result !== 0) register_cycle(1, address, 0, result, abandoned);
      end
      register_give();
      if (kind == 2) $display("core reset %0d: no access in flight, then an access in the first cycle after it", it);
      else $display("core reset %0d: %s of %02h in flight, rst_n falls %.1f ns after reg_req", it, kind ? "write" : "read", address, delay);

      // every other register holds its reset value
      expect_register(ADDR_CONTROL, 0, "after a core reset");
      expect_register(ADDR_SCALE, 4, "after a core reset");
      for (int i = 0; i < 3; i++) begin
        int a;
        a = random_range(0, 31);
        expect_register(a, reset_value(a), "after a core reset");
      end
      for (int e = 0; e < 2; e++) begin
        expect_register(ADDR_PAIRS + e, 0, "after a core reset");
        expect_register(ADDR_ERRORS + e, 0, "after a core reset");
      end
      expect_register(ADDR_STATUS, 0, "after a core reset");
      flush_sender();
    end

    // the last restart runs to the end
    ready_percent = 100;
    program_set(set);
    plan_traffic(traffic, next, 2);
    write_register(ADDR_CONTROL, 1);
    drain();
    check_counters("after the restart");
    $display("reset_core: %0d expected beats of %0d pairs dropped by resets, %0d beats withdrawn, %0d transfers after rst_n fell",
             dropped_beats, dropped_pairs, withdrawn_beats, reset_transfers);
  endtask

  task automatic test_reset_reg();
    int set, next, iterations, address, target, kind;
    int traffic[$];
    logic [31:0] previous, written, result, second;
    bit abandoned, abandon, dropped;
    real delay;
    load_case("workload.txt", set);
    for (int i = 0; i < set_count[set]; i++)
      if (pair_number[set_first[set] + i] < 2) traffic.push_back(set_first[set] + i);
    startup();
    pick_engine_mode = PICK_RANDOM;
    pick_slot_mode = PICK_RANDOM;
    idle_percent = 5;
    program_set(set);
    randomize_free_offsets();
    next = 0;
    plan_traffic(traffic, next, traffic.size());
    write_register(ADDR_CONTROL, 1);
    iterations = 10;
    for (int it = 0; it < iterations; it++) begin
      repeat (random_range(50, 300)) @(negedge clk);
      register_take();
      kind = it % 2;
      abandon = (it / 2) % 2 == 0;
      case (random_range(0, 5))
        0: address = ADDR_ID;
        1: address = 8'h40 + random_range(0, 8'hBF);
        2: address = ADDR_CONTROL;
        default: address = free_offset();
      endcase
      previous = address == ADDR_ID ? reset_value(ADDR_ID) : shadow[address];
      written = address == ADDR_CONTROL ? 32'h1 : random32();
      delay = -10.0 + (real'(it) + random_real(0.0, 1.0)) * (access_span + 50.0) / iterations;
      @(negedge reg_clk);
      pulses_pending = 1;
      fork
        begin
          if (delay > 0.0) #(delay);
          pulse_reg_reset(reg_reset_ns);
        end
      join_none
      if (delay < 0.0) #(-delay);
      register_cycle(kind, address, written, result, dropped, abandon);
      if (dropped) while (reg_rst_n !== 1'b1) @(negedge reg_clk);
      else wait_pulses();
      if (dropped) begin
        // the first cycle after the reset, to another free offset
        target = free_offset();
        if (target == address) target = target ^ 1;
        second = random_range(1, 255);
        register_cycle(1, target, second, result, abandoned);
        shadow[target] = second;
      end else if (kind == 0 && result !== previous) begin
        `FAIL(("read of %02h held through a register-port reset returns %h, expected %h", address, result, previous))
      end
      register_cycle(0, address, 0, result, abandoned);
      if (is_read_write(address)) begin
        if (kind == 1 && !dropped) begin
          if (result !== (written & register_mask(address)))
            `FAIL(("write completed across a register-port reset left %02h at %h, expected %h", address, result, written & register_mask(address)))
        end else if (kind == 1) begin
          if (result !== previous && result !== (written & register_mask(address)))
            `FAIL(("abandoned write left %02h at %h, expected %h or %h", address, result, previous, written & register_mask(address)))
        end else if (result !== previous) begin
          `FAIL(("register %02h reads %h after an abandoned read, expected %h", address, result, previous))
        end
        shadow[address] = result;
      end else if (result !== previous && address != ADDR_STATUS) begin
        `FAIL(("register %02h reads %h after a register-port reset, expected %h", address, result, previous))
      end
      register_give();
      $display("register-port reset %0d: %s %s of %02h, reg_rst_n falls %.1f ns after reg_req",
               it, dropped ? "abandoned" : "completed", kind ? "write" : "read", address, delay);

      // no other register changed
      for (int a = 0; a < 16; a++) check_shadow(a);
      check_shadow(ADDR_CONTROL);
      check_shadow(ADDR_SCALE);
      for (int i = 0; i < 2; i++) check_shadow(ADDR_LEVEL + random_range(0, 15));
      expect_register(ADDR_ID, reset_value(ADDR_ID), "after a register-port reset");
    end
    drain();
    check_counters("after the register-port resets");
  endtask

  task automatic test_reset_both();
    int set, address;
    logic [31:0] result;
    bit abandoned;
    real offset;
    load_case("short.txt", set);
    startup();
    pick_engine_mode = PICK_RANDOM;
    pick_slot_mode = PICK_RANDOM;
    idle_percent = 10;
    ready_percent = 50;
    for (int it = 0; it < 3; it++) begin
      program_set(set);
      randomize_free_offsets();
      plan_set(set);
      write_register(ADDR_CONTROL, 1);
      repeat (random_range(100, 1800)) @(negedge clk);
      register_take();
      address = free_offset();
      offset = random_real(-90.0, 70.0);
      #(random_real(0.0, 40.0));
      pulses_pending = 2;
      fork
        begin
          if (offset < 0.0) #(-offset);
          pulse_core_reset(core_reset_ns);
        end
        begin
          if (offset > 0.0) #(offset);
          pulse_reg_reset(reg_reset_ns);
        end
      join
      register_cycle(0, address, 0, result, abandoned);
      if (result !== 0) `FAIL(("first read after both resets: offset %02h reads %h", address, result))
      register_give();
      $display("both resets %0d: register-port reset %.1f ns after the core reset", it, offset);
      expect_register(ADDR_SCALE, 4, "after both resets");
      expect_register(ADDR_CONTROL, 0, "after both resets");
      expect_register(ADDR_PAIRS, 0, "after both resets");
      flush_sender();
    end
    ready_percent = 100;
    run_set(set);
    check_counters("after both resets and a short workload");

    // test_mode passes rst_n straight to the flops, so the port idles before the next edge
    test_mode = 1'b1;
    write_register(ADDR_CONTROL, 1);
    while (s_axis_tready !== 1'b1) @(negedge clk);
    #(clk_period / 8.0);
    pulses_pending = 1;
    fork
      pulse_core_reset(core_reset_ns);
    join_none
    #(clk_period / 8.0);
    if (s_axis_tready !== 1'b0) `FAIL(("s_axis_tready stays high with rst_n low in test mode"))
    wait_pulses();
    repeat (4) @(negedge clk);
    test_mode = 1'b0;
    expect_register(ADDR_CONTROL, 0, "after a core reset in test mode");
    expect_register(ADDR_SCALE, 4, "after a core reset in test mode");
    $display("reset_both: %0d expected beats dropped by resets, %0d beats withdrawn", dropped_beats, withdrawn_beats);
  endtask

  task automatic test_r1();
    int set;
    startup();
    load_case($sformatf("r1_pm%0d.txt", pm_width), set);
    if (set_pm_width[set] != pm_width) `FAIL(("r1 case is for PM_WIDTH %0d, ID reads %0d", set_pm_width[set], pm_width))
    pick_engine_mode = PICK_RANDOM;
    pick_slot_mode = PICK_RANDOM;
    run_set(set);
    for (int p = set_first[set]; p < set_first[set] + set_count[set]; p++)
      for (int i = 0; i < pair_out_count[p]; i++)
        if (out_data[pair_out_first[p] + i] != 0) `FAIL(("r1 case expects nonzero bits"))
    check_counters("after R1");

    // heavy noise with the default levels, written once both engines are idle
    load_case("noisy.txt", set);
    run_set(set);
    check_counters("after the noisy pairs");

    // every transition metric bit and every saturation edge decides some bits
    load_case("metrics.txt", set);
    run_set(set);
    check_counters("after the metric-bit pairs");
    load_case("saturation.txt", set);
    run_set(set);
    check_counters("after the saturation-edge pairs");
  endtask

  task automatic report_fit(string label, output real figure, output real bound);
    figure = 0.0;
    bound = 0.0;
    for (int e = 0; e < 2; e++) begin
      real slope, bits, steps;
      slope = fit_slope(e);
      bits = 0.0;
      steps = 0.0;
      foreach (seq_pair[e][s]) begin
        bits += pair_length_a[seq_pair[e][s]] + pair_length_b[seq_pair[e][s]];
        steps += pair_span(seq_pair[e][s]);
      end
      $display("%s engine %0d: %.4f cycles a step over %0d beats, %.0f bits in %.0f steps",
               label, e, slope, fit_x[e].size(), bits, steps);
      assert (slope > 0.97 && slope < 1.03)
        else `FAIL(("%s engine %0d: %.4f cycles a step between output beats, pairs do not follow back to back", label, e, slope))
      figure += bits / steps / slope;
      bound += bits / steps;
    end
  endtask

  task automatic test_r2();
    int set;
    real figure, bound;
    load_case("r2_length.txt", set);
    startup();
    collect_fit = 1;
    run_set(set);
    check_counters("after R2");
    report_intervals("r2", 1);
    report_fit("r2", figure, bound);
    $display("r2: %.2f bits a cycle, %.2f with no idle cycle", figure, bound);

    // pair ends on the last steps of a survivor bank, from idle engines
    collect_fit = 0;
    load_case("banks.txt", set);
    run_set(set);
    check_counters("after the bank-edge pairs");
  endtask

  task automatic test_r3();
    int set;
    real figure, bound;
    load_case("r3_skew.txt", set);
    startup();
    collect_fit = 1;
    run_set(set);
    check_counters("after R3");
    report_intervals("r3", 1);
    report_fit("r3", figure, bound);
    $display("FIGURE skew_bits_per_cycle %.2f", figure);
    $display("FIGURE skew_bound_bits_per_cycle %.2f", bound);
  endtask

  task automatic test_r4();
    int set, recovery_set;
    load_case("r4_lead.txt", set);
    startup();
    pick_engine_mode = PICK_ALTERNATE;
    pick_slot_mode = PICK_LEADER;
    leader_slot = 0;
    timeout_cycles = 120000;
    run_set(set);
    check_counters("after R4");
    for (int e = 0; e < 2; e++)
      foreach (pair_lead[e][s]) begin
        int p;
        p = seq_pair[e][s];
        $display("r4 engine %0d pair %0d: offsets %0d and %0d, slot A led by up to %0d aligned positions",
                 e, s, pair_offset_a[p], pair_offset_b[p], pair_lead[e][s]);
        if (pair_lead[e][s] <= LEAD_LIMIT - 8) `FAIL(("r4: the sender stopped short of the partner-lead limit"))
      end

    // past the limit, where only a core reset frees the stream
    load_case("short.txt", recovery_set);
    blocked_reset_phase(set, recovery_set);
  endtask

  task automatic test_stalls();
    int set;
    bit done;
    load_case("stalls.txt", set);
    startup();
    pick_engine_mode = PICK_RANDOM;
    pick_slot_mode = PICK_RANDOM;
    program_set(set);
    plan_set(set);
    write_register(ADDR_CONTROL, 1);
    done = 0;
    fork
      begin
        drain();
        done = 1;
      end
      begin
        int round;
        round = 0;
        while (!done) begin
          case (round % 4)
            0: ready_percent = random_range(10, 90);
            1: begin
              ready_forced_low = 1;
              repeat (random_range(20, 400)) @(negedge clk);
              ready_forced_low = 0;
            end
            2: ready_percent = random_range(50, 100);
            3: if (round / 4 < 2) begin
              ready_forced_low = 1;
              repeat (round / 4 == 0 ? 3000 : 5000) @(negedge clk);
              ready_forced_low = 0;
            end
          endcase
          repeat (random_range(200, 1200)) @(negedge clk);
          round++;
        end
        ready_percent = 100;
      end
    join
    check_counters("after the stalls");
    $display("stalls: s_axis_tready held a beat back for at most %0d cycles", stall_low_longest);
    if (!valid_without_ready) `FAIL(("m_axis_tvalid never rose while m_axis_tready was low"))
    if (stall_low_longest < 200) `FAIL(("output stalls never reached s_axis_tready"))

    // a long stall, then one transfer at a time
    load_case("workload.txt", set);
    merge_phase(set);
  endtask

  task automatic test_short();
    int set, errors_set;
    load_case("short.txt", set);
    load_case("errors.txt", errors_set);
    startup();
    pick_engine_mode = PICK_RANDOM;
    pick_slot_mode = PICK_RANDOM;
    idle_percent = 30;
    run_set(set);
    check_counters("after the short pairs");
    program_set(errors_set);
    plan_set(errors_set);

    // the last pair of each engine in the errors case is a normal one, given broken pair numbers
    for (int e = 0; e < 2; e++) begin
      automatic int engine = e;
      fork
        begin
          while (plan_head[engine] != plan[engine].size() - 1) @(negedge clk);
          corrupt_next(engine, 2 + engine);
        end
      join_none
    end
    drain();
    check_counters("after the errors case");
  endtask

  function automatic int first_pair(int set, int e);
    for (int i = set_first[set]; i < set_first[set] + set_count[set]; i++)
      if (pair_engine[i] == e) return i;
    return -1;
  endfunction

  // Round-robin merge of two engines with decided beats waiting
  task automatic merge_phase(int set);
    int paced_beats;
    string order;
    pick_engine_mode = PICK_ALTERNATE;
    pick_slot_mode = PICK_ALTERNATE;
    for (int e = 0; e < 2; e++) plan_pair(first_pair(set, e));

    // both engines decode into a stalled output
    ready_forced_low = 1;
    program_set(set);
    if (shadow[ADDR_CONTROL] != 1) write_register(ADDR_CONTROL, 1);
    while (!sender_done()) @(negedge clk);
    repeat (4000) @(negedge clk);

    // An engine packs the two beats of a 32-step word in the 32 cycles that
    // the word takes to decide, so one transfer every 32 cycles leaves both
    // engines a beat on offer at every choice of the merge.
    paced_beats = 48;
    merge_engine.delete();
    merge_record = 1;
    ready_interval = 32;
    ready_forced_low = 0;
    while (merge_engine.size() < paced_beats) @(negedge clk);
    merge_record = 0;
    ready_interval = 0;
    order = "";
    foreach (merge_engine[i]) order = {order, merge_engine[i] ? "1" : "0"};
    $display("merge: engines of %0d paced beats %s", paced_beats, order);

    // The first two beats were chosen while the output stalled, possibly
    // before the other engine had one, so alternation is checked after them.
    for (int i = 2; i < paced_beats; i++)
      if (merge_engine[i] == merge_engine[i - 1])
        `FAIL(("merge: paced beats %0d and %0d both come from engine %0d while both engines hold beats (%s)",
               i - 1, i, merge_engine[i], order))
    drain();
    check_counters("after the paced merge");
  endtask

  // Core reset while a broken partner-lead rule blocks the sample stream
  task automatic blocked_reset_phase(int lead_set, int set);
    int waited;
    pick_engine_mode = PICK_ALTERNATE;
    pick_slot_mode = PICK_LEADER;
    leader_slot = 0;

    // The sender drops the partner-lead rule, so that the leading tracks'
    // rings fill and the stream blocks.
    lead_limit = 1 << 20;
    program_set(lead_set);
    for (int e = 0; e < 2; e++) plan_pair(first_pair(lead_set, e));
    if (shadow[ADDR_CONTROL] != 1) write_register(ADDR_CONTROL, 1);

    // slot A alone fills its ring, and s_axis_tready stays low for good
    waited = 0;
    while (stall_low_run < 500) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) `FAIL(("blocked reset: s_axis_tready never stayed low past the partner-lead limit"))
    end
    $display("blocked reset: stream blocked after %0d beats, lead up to %0d and %0d aligned positions",
             beats_accepted, sender_lead_max[0], sender_lead_max[1]);

    // the input register and both queue entries hold beats at the reset
    pulses_pending = 1;
    pulse_core_reset(core_reset_ns);
    wait_pulses();
    lead_limit = LEAD_LIMIT;
    pick_engine_mode = PICK_RANDOM;
    pick_slot_mode = PICK_RANDOM;
    flush_sender();

    // nothing of the blocked stream is left
    repeat (300) @(negedge clk);
    expect_register(ADDR_STATUS, 0, "after a core reset of the blocked stream");
    for (int e = 0; e < 2; e++) begin
      expect_register(ADDR_PAIRS + e, 0, "after a core reset of the blocked stream");
      expect_register(ADDR_ERRORS + e, 0, "after a core reset of the blocked stream");
    end

    // the next data sets decode from their first beat
    run_set(set);
    check_counters("after the blocked stream was reset");
    $display("blocked reset: %0d expected beats dropped by the reset, %0d beats withdrawn", dropped_beats, withdrawn_beats);
  endtask

  task automatic test_merge_order();
    int set;
    load_case("workload.txt", set);
    startup();
    merge_phase(set);
  endtask

  task automatic test_reset_blocked();
    int lead_set, set;
    load_case("r4_lead.txt", lead_set);
    load_case("short.txt", set);
    startup();
    blocked_reset_phase(lead_set, set);
  endtask

  // Run as the extra bench of the sign-off configuration
  task automatic test_offset_capture();
    int set;
    load_case("capture.txt", set);
    startup();
    run_set(set);
    check_counters("after the capture pairs");
  endtask

  // Main
  // Each test runs in a fork branch of its own, which Verilator compiles as a
  // separate C++ function. With every test's tasks inlined into this one process,
  // its function took over seven minutes to compile. The flag stands in for
  // wait fork, whose generated C++ does not compile in Verilator 5.046.
  bit test_done;

  initial begin
    #0.1;
    case (test_name)
      "workload":       fork begin test_workload(); test_done = 1; end join_none
      "registers":      fork begin test_registers(); test_done = 1; end join_none
      "reset_core":     fork begin test_reset_core(); test_done = 1; end join_none
      "reset_reg":      fork begin test_reset_reg(); test_done = 1; end join_none
      "reset_both":     fork begin test_reset_both(); test_done = 1; end join_none
      "r1":             fork begin test_r1(); test_done = 1; end join_none
      "r2":             fork begin test_r2(); test_done = 1; end join_none
      "r3":             fork begin test_r3(); test_done = 1; end join_none
      "r4":             fork begin test_r4(); test_done = 1; end join_none
      "stalls":         fork begin test_stalls(); test_done = 1; end join_none
      "short":          fork begin test_short(); test_done = 1; end join_none
      "merge_order":    fork begin test_merge_order(); test_done = 1; end join_none
      "reset_blocked":  fork begin test_reset_blocked(); test_done = 1; end join_none
      "offset_capture": fork begin test_offset_capture(); test_done = 1; end join_none
      default:          `FAIL(("unknown test %s", test_name))
    endcase
    wait (test_done);
    $display("test %s: %0d cycles, %0d beats in, %0d beats checked, %0d register accesses",
             test_name, cycle, beats_accepted, beats_checked, accesses);
    $display("BENCH PASS");
    $finish;
  end

endmodule
