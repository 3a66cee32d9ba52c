// Sample rings of one engine, one 512-word ring of 8 samples per slot.
// Each accepted beat is rotated to its lane offset, completed with the lanes
// held from the previous beat and parked in a one-word write stage, which
// writes the ring whenever the slot's macro is not being read. Both rings are
// read in step with one word per eight steps: the macro output holds the next
// word and a capture flop per macro holds the word of the steps being issued.
module mtd_sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_slot,
  input  logic [47:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_open,
  input  logic [12:0] open_word_a,
  input  logic [12:0] open_word_b,
  input  logic [2:0]  open_lane_a,
  input  logic [2:0]  open_lane_b,
  output logic [1:0]  slot_ready,
  output logic        write_idle,
  output logic [12:0] fetch_word,

  output logic        word_valid,
  input  logic        step_issue,
  input  logic [2:0]  step_lane,
  input  logic        step_present_a,
  input  logic        step_present_b,
  output logic [5:0]  sample_a,
  output logic [5:0]  sample_b
);

  logic [1:0][12:0] open_word;
  logic [1:0][2:0]  open_lane;

  assign open_word = {open_word_b, open_word_a};
  assign open_lane = {open_lane_b, open_lane_a};

  // Write side state
  logic [1:0][12:0] write_word;
  logic [1:0][2:0]  lane_shift;
  logic [1:0][41:0] hold;
  logic [1:0]       stage_valid;
  logic [1:0]       stage_final;
  logic [1:0][8:0]  stage_word;
  logic [1:0][47:0] stage_data;
  logic [1:0]       flush;
  logic [1:0][12:0] done_word;
  logic [1:0]       ended;

  // Read side state
  logic             read;
  logic [8:0]       read_word;
  logic             next_valid;
  logic             next_macro;
  logic             current_valid;
  logic             current_macro;
  logic [1:0][1:0][47:0] capture_word;

  // Write side decisions
  logic [1:0]       take;
  logic [1:0][2:0]  shift_now;
  logic [1:0][47:0] rotated;
  logic [1:0][47:0] composed;
  logic [1:0]       stage_write;
  logic [1:0]       stage_free;
  logic [1:0]       flush_load;
  logic [1:0]       stage_load;
  logic [1:0][12:0] ring_gap;
  logic [1:0]       ring_ok;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      take[s] = beat_valid & (beat_slot == s[0]);
      // beat_open is high whenever no pair is open, also in a flush cycle
      shift_now[s] = (beat_open & ~flush[s]) ? open_lane[s] : lane_shift[s];

      // rotate left by the lane offset, three stages
      rotated[s] = beat_data;
      if (shift_now[s][0]) begin
        rotated[s] = {rotated[s][41:0], rotated[s][47:42]};
      end
      if (shift_now[s][1]) begin
        rotated[s] = {rotated[s][35:0], rotated[s][47:36]};
      end
      if (shift_now[s][2]) begin
        rotated[s] = {rotated[s][23:0], rotated[s][47:24]};
      end

      // lanes below the offset come from the held part of the last beat
      composed[s] = rotated[s];
      for (int j = 0; j < 7; j++) begin
        if (j < shift_now[s]) begin
          composed[s][6*j +: 6] = hold[s][6*j +: 6];
        end
      end

      stage_write[s] = stage_valid[s] & ~(read & (read_word[8] == stage_word[s][8]));
      stage_free[s] = ~stage_valid[s] | stage_write[s];
      flush_load[s] = flush[s] & stage_free[s];
      stage_load[s] = take[s] | flush_load[s];

      // Ring-full rule: the highest word a beat touches (write_word, or the
      // word after it when lanes are held) stays below fetch_word + 512.
      ring_gap[s] = write_word[s] - fetch_word;
      ring_ok[s] = (ring_gap[s][12:9] == 4'd0) & ~((lane_shift[s] != 3'd0) & (&ring_gap[s][8:0]));
      slot_ready[s] = stage_free[s] & ~flush[s] & ring_ok[s];
    end
  end

  assign write_idle = ~(|stage_valid) & ~(|flush);

  // Write side registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      flush <= '0;
      // with no pair every ring word may be read as filler
      ended <= '1;
    end else begin
      for (int s = 0; s < 2; s++) begin
        stage_valid[s] <= stage_load[s] | (stage_valid[s] & ~stage_write[s]);
        flush[s] <= (take[s] & beat_last & (shift_now[s] != 3'd0)) | (flush[s] & ~flush_load[s]);
        if (beat_valid & beat_open) begin
          ended[s] <= 1'b0;
        end else if (stage_write[s] & stage_final[s]) begin
          ended[s] <= 1'b1;
        end
      end
    end
  end

  // Before a pair opens, the slot registers follow the offered first beat
  // while no write is left, which keeps them off the in_ready path.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (beat_open & write_idle) begin
        lane_shift[s] <= open_lane[s];
        done_word[s] <= open_word[s];
        write_word[s] <= open_word[s] + {12'd0, take[s]};
      end else begin
        if (take[s]) begin
          write_word[s] <= write_word[s] + 13'd1;
        end
        if (stage_write[s]) begin
          done_word[s] <= done_word[s] + 13'd1;
        end
      end
      if (stage_load[s]) begin
        stage_word[s] <= (beat_open & ~flush[s]) ? open_word[s][8:0] : write_word[s][8:0];
        stage_final[s] <= flush_load[s] | (beat_last & (shift_now[s] == 3'd0));
      end
    end
  end

  // Gated data registers
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic hold_clk;
    logic stage_clk;

    mtd_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (take[s]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    mtd_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [41:0] hold_part;
    logic [47:0] stage_part;

    always_ff @(posedge hold_clk) begin
      hold_part <= rotated[s][41:0];
    end

    always_ff @(posedge stage_clk) begin
      stage_part <= composed[s];
    end

    assign hold[s] = hold_part;
    assign stage_data[s] = stage_part;
  end

  // Read side
  logic [1:0] readable;
  logic       consume;
  logic       capture;
  logic       next_busy;
  logic       fetch;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      readable[s] = ended[s] | (fetch_word != done_word[s]);
    end
  end

  assign consume = step_issue & (&step_lane);
  assign capture = next_valid & (~current_valid | consume);
  assign next_busy = read | (next_valid & ~capture);
  assign fetch = (&readable) & ~next_busy;
  assign word_valid = current_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
      fetch_word <= '0;
    end else begin
      read <= fetch;
      next_valid <= next_busy;
      current_valid <= capture | (current_valid & ~consume);
      if (fetch) begin
        fetch_word <= fetch_word + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_word <= fetch_word[8:0];
    end
    if (read) begin
      next_macro <= read_word[8];
    end
    if (capture) begin
      current_macro <= next_macro;
    end
  end

  // Ring macros, words 0 to 255 in macro 0 and 256 to 511 in macro 1
  logic [1:0][1:0][47:0] read_data;

  for (genvar s = 0; s < 2; s++) begin : g_ring
    for (genvar m = 0; m < 2; m++) begin : g_macro
      logic read_here;
      logic write_here;

      assign read_here = read & (read_word[8] == m[0]);
      assign write_here = stage_write[s] & (stage_word[s][8] == m[0]);

      mtd_sram_256x48 u_ram (
        .clk    (clk),
        .enable (read_here | write_here),
        .write  (write_here),
        .addr   (read_here ? read_word[7:0] : stage_word[s][7:0]),
        .wdata  (stage_data[s]),
        .wmask  ({48{1'b1}}),
        .rdata  (read_data[s][m])
      );
    end
  end

  // The macro output is slow, so it goes straight into a gated flop.
  for (genvar m = 0; m < 2; m++) begin : g_capture
    logic capture_clk;

    mtd_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture & (next_macro == m[0])),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    logic [47:0] capture_a;
    logic [47:0] capture_b;

    always_ff @(posedge capture_clk) begin
      capture_a <= read_data[0][m];
      capture_b <= read_data[1][m];
    end

    assign capture_word[0][m] = capture_a;
    assign capture_word[1][m] = capture_b;
  end

  // Step samples
  logic [47:0] word_a;
  logic [47:0] word_b;

  assign word_a = capture_word[0][current_macro];
  assign word_b = capture_word[1][current_macro];

  always_ff @(posedge clk) begin
    sample_a <= (step_issue & step_present_a) ? word_a[6*step_lane +: 6] : 6'd0;
    sample_b <= (step_issue & step_present_b) ? word_b[6*step_lane +: 6] : 6'd0;
  end

endmodule
