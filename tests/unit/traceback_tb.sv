// Unit testbench of mtd_traceback and mtd_reversal against traceback_ref.py
module traceback_tb;

  localparam int MaxSteps = 1 << 18;
  localparam int MaxPairs = 256;
  localparam int MaxBeats = 1 << 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Case files
  logic [51:0]  step_mem [MaxSteps];
  logic [127:0] pair_mem [MaxPairs];
  logic [39:0]  beat_mem [MaxBeats];
  logic [31:0]  meta_mem [6];
  string        dir;
  int           step_total;
  int           pair_total;
  int           beat_total;
  int           sustained;
  int           latency;
  int           seed;

  initial begin
    if (!$value$plusargs("case=%s", dir)) begin
      $fatal(1, "missing +case=DIR");
    end
    $readmemh({dir, "/meta.hex"}, meta_mem);
    $readmemh({dir, "/steps.hex"}, step_mem);
    $readmemh({dir, "/pairs.hex"}, pair_mem);
    $readmemh({dir, "/beats.hex"}, beat_mem);
    step_total = meta_mem[0];
    pair_total = meta_mem[1];
    beat_total = meta_mem[2];
    sustained  = meta_mem[3];
    latency    = meta_mem[4];
    seed       = meta_mem[5];
    void'($urandom(seed));
  end

  // Units under test
  logic        dec_valid;
  logic [31:0] dec;
  logic        dec_last;
  logic        best_valid;
  logic [3:0]  best_state;
  logic        tb_ready;
  logic        bits_write;
  logic [5:0]  bits_address;
  logic [63:0] bits_data;
  logic        bits_block_end;
  logic        block_release;
  logic        desc_valid [2];
  logic [15:0] desc_first [2];
  logic [7:0]  desc_ra [2];
  logic [7:0]  desc_rb [2];
  logic [15:0] desc_la [2];
  logic        desc_la_valid [2];
  logic [15:0] desc_lb [2];
  logic        desc_lb_valid [2];
  logic [1:0]  desc_pair [2];
  logic        desc_pop;
  logic        out_valid;
  logic        out_ready;
  logic [2:0]  out_track;
  logic [31:0] out_data;
  logic        out_last;

  mtd_traceback u_traceback (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .dec_valid      (dec_valid),
    .dec            (dec),
    .dec_last       (dec_last),
    .best_valid     (best_valid),
    .best_state     (best_state),
    .tb_ready       (tb_ready),
    .bits_write     (bits_write),
    .bits_address   (bits_address),
    .bits_data      (bits_data),
    .bits_block_end (bits_block_end),
    .block_release  (block_release)
  );

  mtd_reversal u_reversal (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .bits_write       (bits_write),
    .bits_address     (bits_address),
    .bits_data        (bits_data),
    .bits_block_end   (bits_block_end),
    .block_release    (block_release),
    .desc0_valid      (desc_valid[0]),
    .desc0_first_step (desc_first[0]),
    .desc0_ra         (desc_ra[0]),
    .desc0_rb         (desc_rb[0]),
    .desc0_la         (desc_la[0]),
    .desc0_la_valid   (desc_la_valid[0]),
    .desc0_lb         (desc_lb[0]),
    .desc0_lb_valid   (desc_lb_valid[0]),
    .desc0_pair       (desc_pair[0]),
    .desc1_valid      (desc_valid[1]),
    .desc1_first_step (desc_first[1]),
    .desc1_ra         (desc_ra[1]),
    .desc1_rb         (desc_rb[1]),
    .desc1_la         (desc_la[1]),
    .desc1_la_valid   (desc_la_valid[1]),
    .desc1_lb         (desc_lb[1]),
    .desc1_lb_valid   (desc_lb_valid[1]),
    .desc1_pair       (desc_pair[1]),
    .desc_pop         (desc_pop),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_track        (out_track),
    .out_data         (out_data),
    .out_last         (out_last)
  );

  // Stimulus and checks, all on the rising edge
  longint      cycle = 0;
  int          issued = 0;
  int          waited = 0;
  int          steps_in = 0;
  int          ends_in = 0;
  int          bests_out = 0;
  longint      best_due [MaxPairs];
  logic [32:0] pipe [16];
  logic        pipe_valid [16];
  int          popped = 0;
  int          beats_in = 0;
  int          blocks_written = 0;
  int          ready_stalls = 0;
  int          stall_left = 0;
  int          errors = 0;
  longint      last_progress = 0;
  longint      dec_cycle [MaxSteps];
  longint      lat_bits_min = 1 << 40;
  longint      lat_bits_max = 0;
  longint      lat_pair_min = 1 << 40;
  longint      lat_pair_max = 0;
  int          rfifo_peak = 0;
  int          dfifo_peak = 0;
  int          queue_peak = 0;
  logic        held_valid = 1'b0;
  logic [36:0] held_beat;

  function automatic logic [127:0] pair_at(int index);
    pair_at = (index < pair_total) ? pair_mem[index] : '0;
  endfunction

  function automatic logic pair_open(int index);
    longint first;
    first = pair_at(index)[127:96];
    pair_open = index < pair_total && (index == 0 || issued + 16 >= first);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      rst_n <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      logic [127:0] p;
      logic         issue;
      int           r;

      // step issue and the pipe to the decisions
      issue = 1'b0;
      if (issued < step_total) begin
        if (waited < int'(step_mem[issued][51:36])) begin
          waited++;
        end else if (tb_ready) begin
          issue = 1'b1;
        end else begin
          ready_stalls++;
        end
      end
      for (int i = 15; i > 0; i--) begin
        pipe[i]       = pipe[i - 1];
        pipe_valid[i] = pipe_valid[i - 1];
      end
      pipe_valid[0] = issue;
      pipe[0]       = step_mem[issued][32:0];
      if (issue) begin
        issued++;
        waited = 0;
      end
      dec_valid <= pipe_valid[latency - 1];
      dec       <= pipe[latency - 1][31:0];
      dec_last  <= pipe[latency - 1][32];
      if (pipe_valid[latency - 1]) begin
        dec_cycle[steps_in] = cycle + 1;
        steps_in++;
        if (pipe[latency - 1][32]) begin
          // best state at most two cycles after the last decision, as from the ACS
          r = (sustained != 0) ? 2 : $urandom_range(2, 1);
          best_due[ends_in] = cycle + 1 + r;
          if (ends_in > 0 && best_due[ends_in] <= best_due[ends_in - 1]) begin
            best_due[ends_in] = best_due[ends_in - 1] + 1;
          end
          ends_in++;
        end
      end
      best_valid <= 1'b0;
      if (bests_out < ends_in && best_due[bests_out] == cycle + 1) begin
        best_valid <= 1'b1;
        best_state <= pair_mem[bests_out][35:32];
        bests_out++;
      end

      // descriptors, popped the edge after desc_pop
      if (desc_pop) begin
        if (popped >= pair_total) begin
          $error("desc_pop with no pair left");
          errors++;
        end else if (beats_in != int'(pair_mem[popped][31:0])) begin
          $error("pair %0d popped after %0d beats, expected %0d", popped, beats_in, pair_mem[popped][31:0]);
          errors++;
        end
        popped++;
      end
      for (int d = 0; d < 2; d++) begin
        int index;
        index = popped + d;
        p = pair_at(index);
        desc_valid[d]    <= pair_open(index);
        desc_first[d]    <= p[111:96];
        desc_ra[d]       <= p[95:88];
        desc_rb[d]       <= p[87:80];
        desc_la[d]       <= p[79:64];
        desc_lb[d]       <= p[63:48];
        desc_pair[d]     <= p[41:40];
        desc_la_valid[d] <= issued >= int'(p[127:96]) + int'(p[95:88]) + int'(p[79:64]);
        desc_lb_valid[d] <= issued >= int'(p[127:96]) + int'(p[87:80]) + int'(p[63:48]);
      end

      // output beats
      if (out_valid && out_ready) begin
        logic [39:0] want;
        want = beat_mem[beats_in];
        if (beats_in >= beat_total) begin
          $error("extra beat %h", out_data);
          errors++;
        end else if (out_track != want[38:36] || out_last != want[32] || out_data != want[31:0]) begin
          $error("beat %0d: track %0d last %0d data %h, expected track %0d last %0d data %h",
                 beats_in, out_track, out_last, out_data, want[38:36], want[32], want[31:0]);
          errors++;
        end
        if (want[32]) begin
          int pair_index;
          pair_index = popped;
          while (pair_index < pair_total && int'(pair_mem[pair_index][31:0]) <= beats_in) begin
            pair_index++;
          end
          if (int'(pair_mem[pair_index][31:0]) == beats_in + 1) begin
            longint end_step;
            longint span;
            p = pair_mem[pair_index];
            span = (int'(p[95:88]) + int'(p[79:64]) > int'(p[87:80]) + int'(p[63:48]))
                 ? int'(p[95:88]) + int'(p[79:64]) : int'(p[87:80]) + int'(p[63:48]);
            end_step = longint'(p[127:96]) + span - 1;
            if (cycle - dec_cycle[end_step] < lat_pair_min) lat_pair_min = cycle - dec_cycle[end_step];
            if (cycle - dec_cycle[end_step] > lat_pair_max) lat_pair_max = cycle - dec_cycle[end_step];
          end
        end
        beats_in++;
        last_progress = cycle;
      end
      if (held_valid && (!out_valid || {out_track, out_last, out_data} != held_beat)) begin
        $error("beat changed or withdrawn while stalled");
        errors++;
      end
      held_valid = out_valid && !out_ready;
      held_beat  = {out_track, out_last, out_data};

      // output stalls
      if (sustained != 0) begin
        out_ready <= 1'b1;
      end else if (stall_left > 0) begin
        stall_left--;
        out_ready <= 1'b0;
      end else begin
        if ($urandom_range(999, 0) == 0) begin
          stall_left = $urandom_range(3000, 200);
        end
        out_ready <= $urandom_range(9, 0) < 7;
      end

      // decoded bits written to the reversal memory
      if (bits_write) begin
        int base;
        base = blocks_written * 512 + 32 * int'(bits_address[3:0]);
        if (cycle + 1 - dec_cycle[base + 31] < lat_bits_min) lat_bits_min = cycle + 1 - dec_cycle[base + 31];
        if (cycle + 1 - dec_cycle[base] > lat_bits_max) lat_bits_max = cycle + 1 - dec_cycle[base];
        if (bits_block_end) begin
          blocks_written++;
        end
      end

      // internal invariants
      if (u_traceback.write_fire && u_traceback.read_fire
          && u_traceback.write_bank == u_traceback.read_bank_now) begin
        $error("bank %0d written and read in one cycle", u_traceback.write_bank);
        errors++;
      end
      if (int'(u_traceback.rfifo_full) > rfifo_peak) rfifo_peak = int'(u_traceback.rfifo_full);
      if (int'(u_traceback.dfifo_count) > dfifo_peak) dfifo_peak = int'(u_traceback.dfifo_count);
      if (int'(4'(u_traceback.end_tail - u_traceback.end_head)) > queue_peak)
        queue_peak = int'(4'(u_traceback.end_tail - u_traceback.end_head));
      if (dfifo_peak > 6 || rfifo_peak > 1 || queue_peak > 8) begin
        $error("FIFO overflow");
        errors++;
      end

      // end of the case
      if (popped == pair_total && beats_in == beat_total && issued == step_total) begin
        $display("%s: %0d steps, %0d beats, %0d pairs, %0d errors, tb_ready low %0d cycles",
                 dir, step_total, beat_total, pair_total, errors, ready_stalls);
        $display("peaks: read FIFO %0d, decision FIFO %0d, pair ends %0d", rfifo_peak, dfifo_peak, queue_peak);
        $display("latency: decision to reversal memory %0d..%0d, pair end to last beat %0d..%0d cycles",
                 lat_bits_min, lat_bits_max, lat_pair_min, lat_pair_max);
        if (sustained != 0 && ready_stalls != 0) begin
          $error("sustained case lost %0d cycles", ready_stalls);
          errors++;
        end
        if (errors == 0) begin
          $display("PASS");
        end else begin
          $display("FAIL");
        end
        $finish;
      end
      if (cycle - last_progress > 40000 && issued == step_total) begin
        $display("%s: timeout with %0d of %0d beats, %0d of %0d pairs", dir, beats_in, beat_total, popped, pair_total);
        $display("FAIL");
        $finish;
      end
    end else begin
      dec_valid  <= 1'b0;
      best_valid <= 1'b0;
      out_ready  <= 1'b0;
      for (int d = 0; d < 2; d++) begin
        desc_valid[d] <= 1'b0;
      end
      for (int i = 0; i < 16; i++) begin
        pipe_valid[i] = 1'b0;
      end
    end
  end

endmodule
