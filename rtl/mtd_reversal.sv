// Reversal memory and output packer of one engine.
// The traceback fills a 16-word block of 32 steps a word from the top down.
// The packer reads complete blocks in time order and, for each word, sends
// the beats of both tracks of the oldest pair that end in the word, ordered
// by the step of their last bit. A serial schedule is enough, because a word
// stands for 32 cycles of decisions.
module mtd_reversal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bits_write,
  input  logic [5:0]  bits_address,
  input  logic [63:0] bits_data,
  input  logic        bits_block_end,
  output logic        block_release,
  input  logic        desc0_valid,
  input  logic [15:0] desc0_first_step,
  input  logic [7:0]  desc0_ra,
  input  logic [7:0]  desc0_rb,
  input  logic [15:0] desc0_la,
  input  logic        desc0_la_valid,
  input  logic [15:0] desc0_lb,
  input  logic        desc0_lb_valid,
  input  logic [1:0]  desc0_pair,
  input  logic        desc1_valid,
  input  logic [15:0] desc1_first_step,
  input  logic [7:0]  desc1_ra,
  input  logic [7:0]  desc1_rb,
  input  logic [15:0] desc1_la,
  input  logic        desc1_la_valid,
  input  logic [15:0] desc1_lb,
  input  logic        desc1_lb_valid,
  input  logic [1:0]  desc1_pair,
  output logic        desc_pop,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [2:0]  out_track,
  output logic [31:0] out_data,
  output logic        out_last
);

  function automatic logic [31:0] rotate_right(input logic [31:0] value, input logic [4:0] amount);
    rotate_right = (value >> amount) | (value << (6'd32 - {1'b0, amount}));
  endfunction

  // Word fetch

  logic [1:0]  read_block;
  logic [3:0]  read_word;
  logic [2:0]  blocks_ready;
  logic        have_word;
  logic        fetch;
  logic        fetch_done;
  logic        fetch_valid1;
  logic        capture_clk;
  logic [63:0] ram_rdata;
  logic [63:0] word;

  assign fetch      = !have_word && blocks_ready != 3'd0;
  assign fetch_done = fetch && !bits_write;

  mtd_sram_64x64 u_reversal_ram (
    .clk    (clk),
    .enable (bits_write || fetch),
    .write  (bits_write),
    .addr   (bits_write ? bits_address : {read_block, read_word}),
    .wdata  (bits_data),
    .wmask  ({64{1'b1}}),
    .rdata  (ram_rdata)
  );

  mtd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fetch_valid1),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word <= ram_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_block    <= '0;
      read_word     <= '0;
      blocks_ready  <= '0;
      fetch_valid1  <= 1'b0;
      block_release <= 1'b0;
    end else begin
      fetch_valid1  <= fetch_done;
      block_release <= fetch_done && read_word == 4'd15;
      blocks_ready  <= blocks_ready + 3'(bits_write && bits_block_end) - 3'(fetch_done && read_word == 4'd15);
      if (fetch_done) begin
        read_word <= read_word + 4'd1;
        if (read_word == 4'd15) begin
          read_block <= read_block + 2'd1;
        end
      end
    end
  end

  // Pair selection

  // Once the oldest pair has sent its final beat, the packer goes on with
  // the next descriptor until desc_pop has shifted the queue.
  logic        use_next;
  logic        sel_valid;
  logic [15:0] sel_first_step;
  logic [7:0]  sel_ra;
  logic [7:0]  sel_rb;
  logic [15:0] sel_la;
  logic        sel_la_valid;
  logic [15:0] sel_lb;
  logic        sel_lb_valid;
  logic [1:0]  sel_pair;

  assign sel_valid      = use_next ? desc1_valid : desc0_valid;
  assign sel_first_step = use_next ? desc1_first_step : desc0_first_step;
  assign sel_ra         = use_next ? desc1_ra : desc0_ra;
  assign sel_rb         = use_next ? desc1_rb : desc0_rb;
  assign sel_la         = use_next ? desc1_la : desc0_la;
  assign sel_la_valid   = use_next ? desc1_la_valid : desc0_la_valid;
  assign sel_lb         = use_next ? desc1_lb : desc0_lb;
  assign sel_lb_valid   = use_next ? desc1_lb_valid : desc0_lb_valid;
  assign sel_pair       = use_next ? desc1_pair : desc0_pair;

  // Stage 1, pair constants
  logic        pair_valid1;
  logic [1:0]  pair1;
  logic [15:0] start_a1;
  logic [15:0] start_b1;
  logic [15:0] tail_a1;
  logic [15:0] tail_b1;
  logic        known_a1;
  logic        known_b1;

  always_ff @(posedge clk) begin
    pair_valid1 <= sel_valid;
    pair1       <= sel_pair;
    start_a1    <= sel_first_step + 16'(sel_ra);
    start_b1    <= sel_first_step + 16'(sel_rb);
    tail_a1     <= sel_la - 16'd1;
    tail_b1     <= sel_lb - 16'd1;
    known_a1    <= sel_la_valid;
    known_b1    <= sel_lb_valid;
  end

  // Stage 2, next beat of each track

  // A beat ends at sample 32k + 31, or at sample L - 1 for the final beat.
  // rotate_right aligns the word so that bit j is the beat's bit j, with
  // the low part of a beat that starts in an earlier word kept in held_*.
  logic [10:0] beat_a;
  logic [10:0] beat_b;
  logic        final_a;
  logic        final_b;
  logic        pair_valid2;
  logic [1:0]  pair2;
  logic        final_a2;
  logic        final_b2;
  logic [15:0] end_a2;
  logic [15:0] end_b2;
  logic [10:0] begin_a2;
  logic [10:0] begin_b2;
  logic [31:0] rotated_a2;
  logic [31:0] rotated_b2;
  logic [31:0] early_a2;
  logic [31:0] early_b2;
  logic [31:0] keep_a2;
  logic [31:0] keep_b2;

  assign final_a = known_a1 && beat_a == tail_a1[15:5];
  assign final_b = known_b1 && beat_b == tail_b1[15:5];

  always_ff @(posedge clk) begin
    pair_valid2 <= pair_valid1;
    pair2       <= pair1;
    final_a2    <= final_a;
    final_b2    <= final_b;
    end_a2      <= start_a1 + {beat_a, final_a ? tail_a1[4:0] : 5'd31};
    end_b2      <= start_b1 + {beat_b, final_b ? tail_b1[4:0] : 5'd31};
    begin_a2    <= start_a1[15:5] + beat_a;
    begin_b2    <= start_b1[15:5] + beat_b;
    rotated_a2  <= rotate_right(word[31:0], start_a1[4:0]);
    rotated_b2  <= rotate_right(word[63:32], start_b1[4:0]);
    early_a2    <= (start_a1[4:0] == 5'd0) ? 32'h0 : ~(32'hFFFF_FFFF << (6'd32 - {1'b0, start_a1[4:0]}));
    early_b2    <= (start_b1[4:0] == 5'd0) ? 32'h0 : ~(32'hFFFF_FFFF << (6'd32 - {1'b0, start_b1[4:0]}));
    keep_a2     <= final_a ? ~(32'hFFFF_FFFE << tail_a1[4:0]) : 32'hFFFF_FFFF;
    keep_b2     <= final_b ? ~(32'hFFFF_FFFE << tail_b1[4:0]) : 32'hFFFF_FFFF;
  end

  // Beat choice

  logic [10:0] word_step;
  logic [1:0]  hold;
  logic        done_a;
  logic        done_b;
  logic [31:0] held_a;
  logic [31:0] held_b;
  logic        evaluate;
  logic        due_a;
  logic        due_b;
  logic        take_a;
  logic        emit;
  logic        word_done;
  logic        pair_end;
  logic [31:0] data_a;
  logic [31:0] data_b;
  logic        out_pair_end;

  assign evaluate  = have_word && hold == 2'd0;
  assign due_a     = evaluate && pair_valid2 && !done_a && end_a2[15:5] == word_step;
  assign due_b     = evaluate && pair_valid2 && !done_b && end_b2[15:5] == word_step;
  assign take_a    = due_a && (!due_b || end_a2[4:0] <= end_b2[4:0]);
  assign emit      = (due_a || due_b) && (!out_valid || out_ready);
  assign word_done = evaluate && !due_a && !due_b;
  assign pair_end  = take_a ? final_a2 && done_b : final_b2 && done_a;

  assign data_a = (begin_a2 == word_step ? rotated_a2 : (held_a & early_a2) | (rotated_a2 & ~early_a2)) & keep_a2;
  assign data_b = (begin_b2 == word_step ? rotated_b2 : (held_b & early_b2) | (rotated_b2 & ~early_b2)) & keep_b2;

  // After a change of beat, word or pair the stage registers need one or
  // two cycles to follow, so hold blocks the choice until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_word <= 1'b0;
      hold      <= '0;
      word_step <= '0;
      use_next  <= 1'b0;
      beat_a    <= '0;
      beat_b    <= '0;
      done_a    <= 1'b0;
      done_b    <= 1'b0;
      out_valid <= 1'b0;
      desc_pop  <= 1'b0;
    end else begin
      desc_pop <= out_valid && out_ready && out_pair_end;
      if (fetch_done) begin
        have_word <= 1'b1;
        hold      <= 2'd2;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end else if (word_done) begin
        have_word <= 1'b0;
        word_step <= word_step + 11'd1;
      end else if (emit) begin
        hold <= pair_end ? 2'd2 : 2'd1;
      end
      if (desc_pop) begin
        use_next <= 1'b0;
      end else if (emit && pair_end) begin
        use_next <= 1'b1;
      end
      if (emit && pair_end) begin
        beat_a <= '0;
        beat_b <= '0;
        done_a <= 1'b0;
        done_b <= 1'b0;
      end else if (emit && take_a) begin
        beat_a <= beat_a + 11'd1;
        done_a <= final_a2;
      end else if (emit) begin
        beat_b <= beat_b + 11'd1;
        done_b <= final_b2;
      end
      if (emit) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      held_a <= rotated_a2 & early_a2;
      held_b <= rotated_b2 & early_b2;
    end
    if (emit) begin
      out_data     <= take_a ? data_a : data_b;
      out_track    <= {pair2, !take_a};
      out_last     <= take_a ? final_a2 : final_b2;
      out_pair_end <= pair_end;
    end
  end

endmodule
