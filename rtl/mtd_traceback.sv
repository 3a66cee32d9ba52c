// Survivor banks and traceback passes of one engine.
// Decisions are written to a ring of three 512-step banks, a half word a step.
// When a bank is complete, a pass reads it and the bank before it from the top,
// one word (two steps) a cycle, into a short FIFO. The state logic behind the
// FIFO starts in state 0, takes a pair's best final state at the pair's last
// step, and sends the decided bits of the older bank to the reversal memory,
// 32 steps a word.
module mtd_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic [31:0] dec,
  input  logic        dec_last,
  input  logic        best_valid,
  input  logic [3:0]  best_state,
  output logic        tb_ready,
  output logic        bits_write,
  output logic [5:0]  bits_address,
  output logic [63:0] bits_data,
  output logic        bits_block_end,
  input  logic        block_release
);

  function automatic logic [1:0] next_bank(input logic [1:0] bank);
    next_bank = (bank == 2'd2) ? 2'd0 : bank + 2'd1;
  endfunction

  function automatic logic [1:0] previous_bank(input logic [1:0] bank);
    previous_bank = (bank == 2'd0) ? 2'd2 : bank - 2'd1;
  endfunction

  // Decision FIFO

  // The writer takes the incoming decision directly while the FIFO is empty,
  // so the FIFO only fills while the writer waits for a bank. tb_ready is the
  // registered empty flag, and a step's decision arrives five cycles after
  // its issue, so at most six decisions enter after the FIFO was last empty.
  logic [2:0]  dfifo_write_ptr;
  logic [2:0]  dfifo_read_ptr;
  logic [2:0]  dfifo_count;
  logic [2:0]  dfifo_count_next;
  logic [32:0] dfifo_entry [6];
  logic [5:0]  dfifo_clk;
  logic        dfifo_empty;
  logic        dfifo_push;
  logic        dfifo_pop;

  assign dfifo_empty = tb_ready;

  for (genvar i = 0; i < 6; i++) begin : g_dfifo
    mtd_clock_gate u_gate (
      .clk         (clk),
      .enable      (dfifo_push && dfifo_write_ptr == i),
      .test_enable (scan_en),
      .gated_clk   (dfifo_clk[i])
    );

    logic [32:0] entry;

    always_ff @(posedge dfifo_clk[i]) begin
      entry <= {dec_last, dec};
    end

    assign dfifo_entry[i] = entry;
  end

  // Bank writer

  logic [8:0]  write_pos;
  logic [1:0]  write_bank;
  logic [2:0]  bank_held;
  logic        write_fire;
  logic        write_bank_end;
  logic [32:0] write_entry;

  assign write_entry    = dfifo_empty ? {dec_last, dec} : dfifo_entry[dfifo_read_ptr];
  assign write_fire     = (dec_valid || !dfifo_empty) && !(write_pos == 9'd0 && bank_held[write_bank]);
  assign write_bank_end = write_fire && write_pos == 9'd511;
  assign dfifo_push     = dec_valid && !(dfifo_empty && write_fire);
  assign dfifo_pop      = write_fire && !dfifo_empty;

  assign dfifo_count_next = dfifo_count + 3'(dfifo_push) - 3'(dfifo_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfifo_write_ptr <= '0;
      dfifo_read_ptr  <= '0;
      dfifo_count     <= '0;
      tb_ready        <= 1'b1;
      write_pos       <= '0;
      write_bank      <= '0;
    end else begin
      if (dfifo_push) begin
        dfifo_write_ptr <= (dfifo_write_ptr == 3'd5) ? 3'd0 : dfifo_write_ptr + 3'd1;
      end
      if (dfifo_pop) begin
        dfifo_read_ptr <= (dfifo_read_ptr == 3'd5) ? 3'd0 : dfifo_read_ptr + 3'd1;
      end
      dfifo_count <= dfifo_count_next;
      tb_ready    <= dfifo_count_next == 3'd0;
      if (write_fire) begin
        write_pos <= write_pos + 9'd1;
      end
      if (write_bank_end) begin
        write_bank <= next_bank(write_bank);
      end
    end
  end

  // Pair-end queue

  // An entry is allocated when dec_last arrives, since the best state can
  // come before the step leaves the decision FIFO. Entries are released
  // when the pass that decodes their bank ends. Eight entries cover the
  // worst case of seven live pair ends over three banks and the FIFO.
  logic [9:0] receive_step;
  logic [9:0] end_step [8];
  logic [3:0] end_best [8];
  logic [7:0] end_has_best;
  logic [3:0] end_tail;
  logic [3:0] end_fill;
  logic [3:0] end_written;
  logic [3:0] end_written_next;
  logic [3:0] end_head;
  logic [3:0] bank_tail [3];

  assign end_written_next = end_written + 4'(write_fire && write_entry[32]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_step <= '0;
      end_tail     <= '0;
      end_fill     <= '0;
      end_written  <= '0;
    end else begin
      receive_step <= receive_step + 10'(dec_valid);
      end_tail     <= end_tail + 4'(dec_valid && dec_last);
      end_fill     <= end_fill + 4'(best_valid);
      end_written  <= end_written_next;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid && dec_last) begin
      end_step[end_tail[2:0]]     <= receive_step;
      end_has_best[end_tail[2:0]] <= 1'b0;
    end
    if (best_valid) begin
      end_best[end_fill[2:0]]     <= best_state;
      end_has_best[end_fill[2:0]] <= 1'b1;
    end
    if (write_bank_end) begin
      bank_tail[write_bank] <= end_written_next;
    end
  end

  // Pass schedule

  // The first bank after reset has no bank before it, so it gets no pass.
  // A pass starts and issues its first read in the same cycle, the cycle
  // after the bank's last step was written, and releases the older bank
  // with its last read. Both margins are zero in sustained operation.
  logic       primed;
  logic [1:0] pass_pending;
  logic [2:0] block_credit;
  logic       read_active;
  logic       read_older;
  logic [7:0] read_word;
  logic [1:0] read_bank;
  logic [1:0] pass_bank;
  logic       pass_start;
  logic       read_fire;
  logic [1:0] read_bank_now;
  logic [7:0] read_word_now;
  logic       read_older_now;
  logic       read_pass_end;
  logic       bank_complete;
  logic       state_fire;

  assign bank_complete  = write_bank_end && primed;
  assign pass_start     = !read_active && pass_pending != 2'd0 && block_credit != 3'd0;
  assign read_fire      = read_active || pass_start;
  assign read_bank_now  = read_active ? read_bank : pass_bank;
  assign read_word_now  = read_active ? read_word : 8'hFF;
  assign read_older_now = read_active && read_older;
  assign read_pass_end  = read_fire && read_older_now && read_word_now == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed       <= 1'b0;
      pass_pending <= '0;
      block_credit <= 3'd4;
      read_active  <= 1'b0;
      pass_bank    <= 2'd1;
      bank_held    <= '0;
    end else begin
      if (write_bank_end) begin
        primed <= 1'b1;
      end
      pass_pending <= pass_pending + 2'(bank_complete) - 2'(pass_start);
      block_credit <= block_credit + 3'(block_release) - 3'(pass_start);
      if (read_fire) begin
        read_active <= !read_pass_end;
      end
      if (pass_start) begin
        pass_bank <= next_bank(pass_bank);
      end
      for (int b = 0; b < 3; b++) begin
        if (write_bank_end && write_bank == 2'(b)) begin
          bank_held[b] <= 1'b1;
        end else if (read_pass_end && read_bank_now == 2'(b)) begin
          bank_held[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_word <= read_word_now - 8'd1;
      if (read_word_now == 8'd0) begin
        read_older <= 1'b1;
        read_bank  <= previous_bank(read_bank_now);
      end else begin
        read_older <= read_older_now;
        read_bank  <= read_bank_now;
      end
    end
  end

  // Survivor banks

  logic [63:0] bank_rdata [3];
  logic [63:0] bank_capture [3];
  logic        capture_clk;
  logic        read_valid1;
  logic        read_valid2;
  logic [1:0]  read_tag1;
  logic [1:0]  read_tag2;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic bank_write;

    assign bank_write = write_fire && write_bank == b;

    mtd_sram_256x64 u_bank (
      .clk    (clk),
      .enable (bank_write || (read_fire && read_bank_now == b)),
      .write  (bank_write),
      .addr   (bank_write ? write_pos[8:1] : read_word_now),
      .wdata  ({write_entry[31:0], write_entry[31:0]}),
      .wmask  (write_pos[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF}),
      .rdata  (bank_rdata[b])
    );
  end

  // Read data capture

  // The macro output arrives late in the cycle, so each bank has its own
  // capture register with nothing in front of it.
  mtd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid1),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bank_capture <= bank_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      read_valid1 <= read_fire;
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge clk) begin
    read_tag1 <= read_bank_now;
    read_tag2 <= read_tag1;
  end

  // Read FIFO

  // The state logic takes each word in the cycle after it lands, because it
  // waits only for a best state, and a pair's best state is stored before the
  // pass that holds its last step gets there. One entry therefore holds every
  // word, and reads are never held back for space.
  logic        rfifo_clk;
  logic        rfifo_full;
  logic [63:0] rfifo_entry;

  mtd_clock_gate u_rfifo_gate (
    .clk         (clk),
    .enable      (read_valid2),
    .test_enable (scan_en),
    .gated_clk   (rfifo_clk)
  );

  always_ff @(posedge rfifo_clk) begin
    rfifo_entry <= bank_capture[read_tag2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rfifo_full <= 1'b0;
    end else begin
      rfifo_full <= read_valid2 || (rfifo_full && !state_fire);
    end
  end

  // State logic

  // trace_word holds step[9:1] of the next word. Pair ends are compared on
  // step[9:0], which is unique over the 1024 steps of a pass. During a pass
  // the first_* registers already follow the first candidate of the next
  // pass, whose bank is complete before its first word arrives.
  logic        trace_first;
  logic        older_odd;
  logic [8:0]  trace_word;
  logic [1:0]  trace_bank;
  logic [1:0]  trace_block;
  logic [3:0]  trace_state;
  logic [3:0]  trace_ptr;
  logic [3:0]  trace_keep;
  logic [9:0]  cand_step;
  logic [3:0]  cand_best;
  logic        cand_has_best;
  logic [9:0]  first_step;
  logic [3:0]  first_best;
  logic        first_has_best;
  logic [3:0]  first_tail;
  logic [2:0]  first_tail_next;
  logic [8:0]  word_now;
  logic [3:0]  ptr_now;
  logic [9:0]  cand_step_now;
  logic [3:0]  cand_best_now;
  logic        cand_has_best_now;
  logic        cand_live;
  logic        hit;
  logic        hit_high;
  logic        hit_low;
  logic        in_older;
  logic        pass_last;
  logic [3:0]  ptr_next;
  logic [2:0]  ptr_down;
  logic [3:0]  state_high;
  logic [1:0]  dec_high;
  logic [3:0]  state_low;
  logic [1:0]  dec_low;
  logic [31:0] bits_a;
  logic [31:0] bits_b;

  assign first_tail        = bank_tail[trace_bank];
  assign first_tail_next   = 3'(bank_tail[trace_first ? trace_bank : next_bank(trace_bank)] - 4'd1);
  assign word_now          = trace_first ? {~older_odd, 8'hFF} : trace_word;
  assign ptr_now           = trace_first ? first_tail - 4'd1 : trace_ptr;
  assign cand_step_now     = trace_first ? first_step : cand_step;
  assign cand_best_now     = trace_first ? first_best : cand_best;
  assign cand_has_best_now = trace_first ? first_has_best : cand_has_best;
  assign cand_live         = trace_first ? first_tail != end_head : trace_ptr + 4'd1 != end_head;
  assign hit               = cand_live && cand_step_now[9:1] == word_now;
  assign hit_high          = hit && cand_step_now[0];
  assign hit_low           = hit && !cand_step_now[0];
  assign state_fire        = rfifo_full && !(hit && !cand_has_best_now);
  assign in_older          = word_now[8] == older_odd;
  assign pass_last         = word_now == {older_odd, 8'h00};
  assign ptr_next          = (state_fire && hit) ? ptr_now - 4'd1 : ptr_now;
  assign ptr_down          = 3'(ptr_now - 4'd1);

  // Two trace steps
  assign state_high = hit_high ? cand_best_now : (trace_first ? 4'd0 : trace_state);
  assign dec_high   = rfifo_entry[32 + 2 * state_high +: 2];
  assign state_low  = hit_low ? cand_best_now : {state_high[2], dec_high[1], state_high[0], dec_high[0]};
  assign dec_low    = rfifo_entry[2 * state_low +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_first    <= 1'b1;
      older_odd      <= 1'b0;
      trace_bank     <= 2'd1;
      trace_block    <= '0;
      end_head       <= '0;
      bits_write     <= 1'b0;
      bits_block_end <= 1'b0;
    end else begin
      if (state_fire) begin
        trace_first <= pass_last;
      end
      if (state_fire && pass_last) begin
        older_odd   <= ~older_odd;
        trace_bank  <= next_bank(trace_bank);
        trace_block <= trace_block + 2'd1;
        end_head    <= trace_keep;
      end
      bits_write     <= state_fire && in_older && word_now[3:0] == 4'd0;
      bits_block_end <= state_fire && pass_last;
    end
  end

  // Both possible candidates are looked up, so the hit only drives the
  // final select and stays off the path through the entry multiplexers.
  always_ff @(posedge clk) begin
    if (state_fire && hit) begin
      cand_step     <= end_step[ptr_down];
      cand_best     <= end_best[ptr_down];
      cand_has_best <= end_has_best[ptr_down];
    end else begin
      cand_step     <= end_step[ptr_now[2:0]];
      cand_best     <= end_best[ptr_now[2:0]];
      cand_has_best <= end_has_best[ptr_now[2:0]];
    end
    first_step     <= end_step[first_tail_next];
    first_best     <= end_best[first_tail_next];
    first_has_best <= end_has_best[first_tail_next];
    if (state_fire) begin
      trace_state  <= {state_low[2], dec_low[1], state_low[0], dec_low[0]};
      trace_word   <= word_now - 9'd1;
      trace_ptr    <= ptr_next;
      bits_address <= {trace_block, word_now[7:4]};
    end
    if (state_fire && word_now == {older_odd, 8'hFF}) begin
      trace_keep <= ptr_now + 4'd1;
    end
    if (state_fire && in_older) begin
      bits_a <= {bits_a[29:0], state_high[3], state_low[3]};
      bits_b <= {bits_b[29:0], state_high[1], state_low[1]};
    end
  end

  // Reversal word: slot A in bits 31:0, slot B in bits 63:32, the step at
  // word base + i in bit i of each half.
  assign bits_data = {bits_b, bits_a};

  // Occupancy bounds
  dfifo_bound: assert property (@(posedge clk) disable iff (!rst_n)
    !(dfifo_push && !dfifo_pop && dfifo_count == 3'd6));
  rfifo_bound: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid2 && rfifo_full && !state_fire));

endmodule
