// Pair descriptors and step issue of one engine.
// The first beat of a pair opens a descriptor and places the pair's first step
// behind the previous pair, and the following beats of the pair record the
// track lengths. Steps are issued in order, one a cycle at most, whenever the
// sample words are held and the traceback can take decisions. Between pairs
// we issue filler steps until the bank after the last pair end is complete.
module mtd_engine_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_slot,
  input  logic [1:0]  in_pair,
  input  logic        in_last,
  input  logic [7:0]  in_offset_a,
  input  logic [7:0]  in_offset_b,

  output logic        beat_valid,
  output logic        beat_open,
  output logic [12:0] open_word_a,
  output logic [12:0] open_word_b,
  output logic [2:0]  open_lane_a,
  output logic [2:0]  open_lane_b,
  input  logic [1:0]  slot_ready,
  input  logic        write_idle,
  input  logic [12:0] fetch_word,

  input  logic        word_valid,
  output logic        step_issue,
  output logic [2:0]  step_lane,
  output logic        issue_present_a,
  output logic        issue_present_b,

  input  logic        tb_ready,
  output logic        step_valid,
  output logic        step_first,
  output logic        step_last,
  output logic        present_a,
  output logic        present_b,

  output logic        desc0_valid,
  output logic [15:0] desc0_first_step,
  output logic [7:0]  desc0_ra,
  output logic [7:0]  desc0_rb,
  output logic [15:0] desc0_la,
  output logic        desc0_la_valid,
  output logic [15:0] desc0_lb,
  output logic        desc0_lb_valid,
  output logic [1:0]  desc0_pair,
  output logic        desc1_valid,
  output logic [15:0] desc1_first_step,
  output logic [7:0]  desc1_ra,
  output logic [7:0]  desc1_rb,
  output logic [15:0] desc1_la,
  output logic        desc1_la_valid,
  output logic [15:0] desc1_lb,
  output logic        desc1_lb_valid,
  output logic [1:0]  desc1_pair,
  input  logic        desc_pop,

  output logic        busy,
  output logic        rule_error
);

  // Descriptor queue, pointers with a wrap bit
  logic [3:0]       head;
  logic [3:0]       issue_index;
  logic [3:0]       tail;
  logic [7:0][15:0] entry_first;
  logic [7:0][7:0]  entry_ra;
  logic [7:0][7:0]  entry_rb;
  logic [7:0][12:0] entry_beats_a;
  logic [7:0][12:0] entry_beats_b;
  logic [7:0]       entry_end_a;
  logic [7:0]       entry_end_b;
  logic [7:0][1:0]  entry_pair;

  // Open pair
  logic             pair_open;
  logic [1:0]       open_pair;
  logic [15:0]      open_first;
  logic [1:0][7:0]  open_offset;
  logic [1:0][12:0] beats;
  logic [1:0]       track_done;

  // Placement of the next pair
  logic [4:0]       closing;
  logic [1:0][15:0] close_end;
  logic [15:0]      close_span;
  logic [15:0]      close_spacing;
  logic [15:0]      base;
  logic [15:0]      candidate;
  logic [2:0]       errors_pending;

  // Step issue
  logic [15:0]      step;
  logic [15:0]      pair_step;
  logic             active;
  logic [6:0]       stop_bank;
  logic             context_valid;
  logic [15:0]      context_first;
  logic [7:0]       context_ra;
  logic [7:0]       context_rb;
  logic [12:0]      context_beats_a;
  logic [12:0]      context_beats_b;
  logic             context_end_a;
  logic             context_end_b;
  logic [15:0]      limit_a;
  logic [15:0]      limit_b;
  logic             limit_valid_a;
  logic             limit_valid_b;
  logic [15:0]      last_pair_step;
  logic             last_valid;

  // Offsets of a new pair
  logic [8:0]  lead_a;
  logic [8:0]  lead_b;
  logic [7:0]  ra_new;
  logic [7:0]  rb_new;

  assign lead_a = {1'b0, in_offset_a} - {1'b0, in_offset_b};
  assign lead_b = {1'b0, in_offset_b} - {1'b0, in_offset_a};
  assign ra_new = lead_a[8] ? 8'd0 : lead_a[7:0];
  assign rb_new = lead_b[8] ? 8'd0 : lead_b[7:0];
  assign open_word_a = candidate[15:3] + {8'd0, ra_new[7:3]};
  assign open_word_b = candidate[15:3] + {8'd0, rb_new[7:3]};
  assign open_lane_a = ra_new[2:0];
  assign open_lane_b = rb_new[2:0];

  // Beat acceptance
  logic [3:0]  queue_count;
  logic        queue_full;
  logic [12:0] open_room;
  logic        open_gate;
  logic        beat_take;
  logic        beat_extra;
  logic        wrong_pair;
  logic [12:0] count_next;
  logic        track_end;
  logic        bad_length;
  logic        close;
  logic [2:0]  write_index;

  assign queue_count = tail - head;
  assign queue_full = queue_count[3];

  // in_ready cannot wait for the offsets of a first beat, so we assume the
  // largest lane offset of 255: the beat then touches at most 32 words past
  // the pair's first step.
  assign open_room = candidate[15:3] + 13'd32 - fetch_word;
  assign open_gate = ~(|closing) & write_idle & ~queue_full & (open_room[12:9] == 4'd0);

  assign in_ready = pair_open ? (track_done[in_slot] | slot_ready[in_slot]) : open_gate;
  assign beat_take = in_valid & in_ready;
  assign beat_open = ~pair_open;

  // Beats past a track's last beat are dropped until the pair closes.
  assign beat_extra = pair_open & track_done[in_slot];
  assign beat_valid = beat_take & ~beat_extra;
  assign wrong_pair = beat_take & pair_open & ~beat_extra & (in_pair != open_pair);

  assign count_next = (beat_open ? 13'd0 : beats[in_slot]) + 13'd1;
  assign track_end = beat_valid & in_last;
  assign bad_length = track_end & (count_next[1:0] != 2'd0);
  assign close = track_end & pair_open & track_done[~in_slot];
  assign write_index = beat_open ? tail[2:0] : (tail[2:0] - 3'd1);

  // Queue and open pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      pair_open <= 1'b0;
    end else begin
      if (desc_pop) begin
        head <= head + 4'd1;
      end
      if (beat_valid & beat_open) begin
        tail <= tail + 4'd1;
        pair_open <= 1'b1;
      end else if (close) begin
        pair_open <= 1'b0;
      end
    end
  end

  // While no pair is open, the free entry follows the offered beat, so that it
  // holds the beat's values when the beat is accepted. This keeps the wide
  // load enables off the in_ready path.
  logic entry_free;

  assign entry_free = ~pair_open & ~queue_full;

  always_ff @(posedge clk) begin
    if (beat_valid & beat_open) begin
      open_pair <= in_pair;
      open_first <= candidate;
      open_offset[0] <= ra_new;
      open_offset[1] <= rb_new;
    end
    for (int s = 0; s < 2; s++) begin
      if (beat_valid & (in_slot == s[0])) begin
        beats[s] <= count_next;
        track_done[s] <= in_last;
      end else if (beat_valid & beat_open) begin
        beats[s] <= 13'd0;
        track_done[s] <= 1'b0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (entry_free & (tail[2:0] == i[2:0])) begin
        entry_first[i] <= candidate;
        entry_ra[i] <= ra_new;
        entry_rb[i] <= rb_new;
        entry_pair[i] <= in_pair;
      end
      if (track_end & ~in_slot & (write_index == i[2:0])) begin
        entry_beats_a[i] <= count_next;
        entry_end_a[i] <= 1'b1;
      end else if (entry_free & (tail[2:0] == i[2:0])) begin
        entry_end_a[i] <= 1'b0;
      end
      if (track_end & in_slot & (write_index == i[2:0])) begin
        entry_beats_b[i] <= count_next;
        entry_end_b[i] <= 1'b1;
      end else if (entry_free & (tail[2:0] == i[2:0])) begin
        entry_end_b[i] <= 1'b0;
      end
    end
  end

  // Next first step: behind the pair end, 512 steps after the pair's first
  // step, and two words past the fetch pointer so that no stale read of the
  // ring can fall into the new pair.
  logic        mismatch;
  logic [15:0] fetch_bound;
  logic [15:0] base_lead;

  assign mismatch = closing[0] & (beats[0] != beats[1]);
  assign fetch_bound = {fetch_word + 13'd2, 3'd0};
  assign base_lead = base - fetch_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= '0;
      base <= '0;
      candidate <= '0;
      errors_pending <= '0;
    end else begin
      closing <= {closing[3:0], close};
      if (closing[3]) begin
        base <= open_first + close_spacing;
      end
      candidate <= base_lead[15] ? fetch_bound : base;
      errors_pending <= errors_pending - {2'd0, |errors_pending} + {2'd0, wrong_pair | (beat_take & beat_extra)} + {2'd0, bad_length} + {2'd0, mismatch};
    end
  end

  always_ff @(posedge clk) begin
    if (closing[0]) begin
      close_end[0] <= {8'd0, open_offset[0]} + {beats[0], 3'd0};
      close_end[1] <= {8'd0, open_offset[1]} + {beats[1], 3'd0};
    end
    if (closing[1]) begin
      close_span <= (close_end[0] < close_end[1]) ? close_end[1] : close_end[0];
    end
    if (closing[2]) begin
      close_spacing <= (close_span > 16'd504) ? {close_span[15:3] + {12'd0, |close_span[2:0]}, 3'd0} : 16'd512;
    end
  end

  assign rule_error = |errors_pending;

  // Step issue
  logic       fill;
  logic       need;
  logic       issue;
  logic       first_hit;
  logic       last_hit;
  logic       inside_a;
  logic       inside_b;
  logic [3:0] issue_next;
  logic [2:0] context_index;

  assign fill = step[15:9] != stop_bank;
  assign need = active | context_valid | fill;
  assign issue = word_valid & tb_ready & need;
  assign first_hit = ~active & context_valid & (step == context_first);
  assign last_hit = active & last_valid & (pair_step == last_pair_step);

  // A track's limit is known before its last word can be read. The limits
  // and the last pair step trail a change of descriptor by up to two cycles,
  // which is harmless because every track spans at least 8 pair steps.
  assign inside_a = active ? ((pair_step >= {8'd0, context_ra}) & (~limit_valid_a | (pair_step < limit_a))) : (first_hit & (context_ra == 8'd0));
  assign inside_b = active ? ((pair_step >= {8'd0, context_rb}) & (~limit_valid_b | (pair_step < limit_b))) : (first_hit & (context_rb == 8'd0));

  assign step_issue = issue;
  assign step_lane = step[2:0];
  assign issue_present_a = inside_a;
  assign issue_present_b = inside_b;

  assign issue_next = issue_index + {3'd0, issue & last_hit};
  assign context_index = issue_next[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      active <= 1'b0;
      stop_bank <= '0;
      issue_index <= '0;
      context_valid <= 1'b0;
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      present_a <= 1'b0;
      present_b <= 1'b0;
    end else begin
      if (issue) begin
        step <= step + 16'd1;
      end
      if (issue & first_hit) begin
        active <= 1'b1;
      end else if (issue & last_hit) begin
        active <= 1'b0;
      end
      if (issue & last_hit) begin
        stop_bank <= step[15:9] + 7'd2;
      end
      issue_index <= issue_next;
      context_valid <= issue_next != tail;
      step_valid <= issue;
      step_first <= issue & first_hit;
      step_last <= issue & last_hit;
      present_a <= issue & inside_a;
      present_b <= issue & inside_b;
    end
  end

  always_ff @(posedge clk) begin
    if (issue & first_hit) begin
      pair_step <= 16'd1;
    end else if (issue) begin
      pair_step <= pair_step + 16'd1;
    end
    context_first <= entry_first[context_index];
    context_ra <= entry_ra[context_index];
    context_rb <= entry_rb[context_index];
    context_beats_a <= entry_beats_a[context_index];
    context_beats_b <= entry_beats_b[context_index];
    context_end_a <= entry_end_a[context_index];
    context_end_b <= entry_end_b[context_index];
    limit_a <= {8'd0, context_ra} + {context_beats_a, 3'd0};
    limit_b <= {8'd0, context_rb} + {context_beats_b, 3'd0};
    limit_valid_a <= context_end_a;
    limit_valid_b <= context_end_b;
    last_pair_step <= ((limit_a < limit_b) ? limit_b : limit_a) - 16'd1;
    last_valid <= limit_valid_a & limit_valid_b;
  end

  // Oldest two descriptors
  logic [2:0] head_next;

  assign head_next = head[2:0] + 3'd1;
  assign busy = queue_count != 4'd0;

  assign desc0_valid = busy;
  assign desc0_first_step = entry_first[head[2:0]];
  assign desc0_ra = entry_ra[head[2:0]];
  assign desc0_rb = entry_rb[head[2:0]];
  assign desc0_la = {entry_beats_a[head[2:0]], 3'd0};
  assign desc0_la_valid = entry_end_a[head[2:0]];
  assign desc0_lb = {entry_beats_b[head[2:0]], 3'd0};
  assign desc0_lb_valid = entry_end_b[head[2:0]];
  assign desc0_pair = entry_pair[head[2:0]];

  assign desc1_valid = queue_count > 4'd1;
  assign desc1_first_step = entry_first[head_next];
  assign desc1_ra = entry_ra[head_next];
  assign desc1_rb = entry_rb[head_next];
  assign desc1_la = {entry_beats_a[head_next], 3'd0};
  assign desc1_la_valid = entry_end_a[head_next];
  assign desc1_lb = {entry_beats_b[head_next], 3'd0};
  assign desc1_lb_valid = entry_end_b[head_next];
  assign desc1_pair = entry_pair[head_next];

endmodule
