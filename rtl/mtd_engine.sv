// One detection engine: sample rings, step issue, trellis and output packing
module mtd_engine #(
  parameter int PM_WIDTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_slot,
  input  logic [1:0]  in_pair,
  input  logic [47:0] in_data,
  input  logic        in_last,
  input  logic [7:0]  in_offset_a,
  input  logic [7:0]  in_offset_b,

  input  logic [95:0] levels,
  input  logic [2:0]  scale,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [2:0]  out_track,
  output logic [31:0] out_data,
  output logic        out_last,

  output logic        busy,
  output logic        pair_done,
  output logic        rule_error
);

  localparam int TW = PM_WIDTH - 3;

  // Beats into the rings
  logic        beat_valid;
  logic        beat_open;
  logic [12:0] open_word_a;
  logic [12:0] open_word_b;
  logic [2:0]  open_lane_a;
  logic [2:0]  open_lane_b;
  logic [1:0]  slot_ready;
  logic        write_idle;
  logic [12:0] fetch_word;

  // Step issue
  logic        word_valid;
  logic        step_issue;
  logic [2:0]  step_lane;
  logic        issue_present_a;
  logic        issue_present_b;
  logic        step_valid;
  logic        step_first;
  logic        step_last;
  logic        present_a;
  logic        present_b;
  logic [5:0]  sample_a;
  logic [5:0]  sample_b;

  // Trellis
  logic            tm_valid;
  logic            tm_first;
  logic            tm_last;
  logic [64*TW-1:0] tm;
  logic            dec_valid;
  logic [31:0]     dec;
  logic            dec_last;
  logic            best_valid;
  logic [3:0]      best_state;
  logic            tb_ready;

  // Traceback to reversal
  logic        bits_write;
  logic [5:0]  bits_address;
  logic [63:0] bits_data;
  logic        bits_block_end;
  logic        block_release;

  // Descriptors
  logic        desc0_valid;
  logic [15:0] desc0_first_step;
  logic [7:0]  desc0_ra;
  logic [7:0]  desc0_rb;
  logic [15:0] desc0_la;
  logic        desc0_la_valid;
  logic [15:0] desc0_lb;
  logic        desc0_lb_valid;
  logic [1:0]  desc0_pair;
  logic        desc1_valid;
  logic [15:0] desc1_first_step;
  logic [7:0]  desc1_ra;
  logic [7:0]  desc1_rb;
  logic [15:0] desc1_la;
  logic        desc1_la_valid;
  logic [15:0] desc1_lb;
  logic        desc1_lb_valid;
  logic [1:0]  desc1_pair;
  logic        desc_pop;

  mtd_engine_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_slot          (in_slot),
    .in_pair          (in_pair),
    .in_last          (in_last),
    .in_offset_a      (in_offset_a),
    .in_offset_b      (in_offset_b),
    .beat_valid       (beat_valid),
    .beat_open        (beat_open),
    .open_word_a      (open_word_a),
    .open_word_b      (open_word_b),
    .open_lane_a      (open_lane_a),
    .open_lane_b      (open_lane_b),
    .slot_ready       (slot_ready),
    .write_idle       (write_idle),
    .fetch_word       (fetch_word),
    .word_valid       (word_valid),
    .step_issue       (step_issue),
    .step_lane        (step_lane),
    .issue_present_a  (issue_present_a),
    .issue_present_b  (issue_present_b),
    .tb_ready         (tb_ready),
    .step_valid       (step_valid),
    .step_first       (step_first),
    .step_last        (step_last),
    .present_a        (present_a),
    .present_b        (present_b),
    .desc0_valid      (desc0_valid),
    .desc0_first_step (desc0_first_step),
    .desc0_ra         (desc0_ra),
    .desc0_rb         (desc0_rb),
    .desc0_la         (desc0_la),
    .desc0_la_valid   (desc0_la_valid),
    .desc0_lb         (desc0_lb),
    .desc0_lb_valid   (desc0_lb_valid),
    .desc0_pair       (desc0_pair),
    .desc1_valid      (desc1_valid),
    .desc1_first_step (desc1_first_step),
    .desc1_ra         (desc1_ra),
    .desc1_rb         (desc1_rb),
    .desc1_la         (desc1_la),
    .desc1_la_valid   (desc1_la_valid),
    .desc1_lb         (desc1_lb),
    .desc1_lb_valid   (desc1_lb_valid),
    .desc1_pair       (desc1_pair),
    .desc_pop         (desc_pop),
    .busy             (busy),
    .rule_error       (rule_error)
  );

  mtd_sample_buffer u_samples (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_slot      (in_slot),
    .beat_data      (in_data),
    .beat_last      (in_last),
    .beat_open      (beat_open),
    .open_word_a    (open_word_a),
    .open_word_b    (open_word_b),
    .open_lane_a    (open_lane_a),
    .open_lane_b    (open_lane_b),
    .slot_ready     (slot_ready),
    .write_idle     (write_idle),
    .fetch_word     (fetch_word),
    .word_valid     (word_valid),
    .step_issue     (step_issue),
    .step_lane      (step_lane),
    .step_present_a (issue_present_a),
    .step_present_b (issue_present_b),
    .sample_a       (sample_a),
    .sample_b       (sample_b)
  );

  mtd_branch_metric #(
    .PM_WIDTH (PM_WIDTH)
  ) u_branch_metric (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .step_valid (step_valid),
    .step_first (step_first),
    .step_last  (step_last),
    .sample_a   (sample_a),
    .present_a  (present_a),
    .sample_b   (sample_b),
    .present_b  (present_b),
    .levels     (levels),
    .scale      (scale),
    .tm_valid   (tm_valid),
    .tm_first   (tm_first),
    .tm_last    (tm_last),
    .tm         (tm)
  );

  mtd_acs #(
    .PM_WIDTH (PM_WIDTH)
  ) u_acs (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tm_valid   (tm_valid),
    .tm_first   (tm_first),
    .tm_last    (tm_last),
    .tm         (tm),
    .dec_valid  (dec_valid),
    .dec        (dec),
    .dec_last   (dec_last),
    .best_valid (best_valid),
    .best_state (best_state)
  );

  // The step count that mtd_traceback reports is not needed here, because
  // the filler steps end at a bank boundary derived from the issued steps.
  mtd_traceback u_traceback (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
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
    .scan_en          (scan_en),
    .bits_write       (bits_write),
    .bits_address     (bits_address),
    .bits_data        (bits_data),
    .bits_block_end   (bits_block_end),
    .block_release    (block_release),
    .desc0_valid      (desc0_valid),
    .desc0_first_step (desc0_first_step),
    .desc0_ra         (desc0_ra),
    .desc0_rb         (desc0_rb),
    .desc0_la         (desc0_la),
    .desc0_la_valid   (desc0_la_valid),
    .desc0_lb         (desc0_lb),
    .desc0_lb_valid   (desc0_lb_valid),
    .desc0_pair       (desc0_pair),
    .desc1_valid      (desc1_valid),
    .desc1_first_step (desc1_first_step),
    .desc1_ra         (desc1_ra),
    .desc1_rb         (desc1_rb),
    .desc1_la         (desc1_la),
    .desc1_la_valid   (desc1_la_valid),
    .desc1_lb         (desc1_lb),
    .desc1_lb_valid   (desc1_lb_valid),
    .desc1_pair       (desc1_pair),
    .desc_pop         (desc_pop),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_track        (out_track),
    .out_data         (out_data),
    .out_last         (out_last)
  );

  assign pair_done = desc_pop;

endmodule
