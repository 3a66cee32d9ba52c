// Branch metric and ACS against the reference results of acs_reference.py
`timescale 1ns/1ps

module acs_tb #(
  parameter int PM_WIDTH = 10
);

  localparam int TW = PM_WIDTH - 3;
  localparam int LATENCY = 4;
  localparam int BEST_LATENCY = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.472 clk = !clk;

  // Stimulus
  logic         step_valid;
  logic         step_first;
  logic         step_last;
  logic [5:0]   sample_a;
  logic         present_a;
  logic [5:0]   sample_b;
  logic         present_b;
  logic [95:0]  levels;
  logic [2:0]   scale;

  logic                 tm_valid;
  logic                 tm_first;
  logic                 tm_last;
  logic [64*TW-1:0]     tm;
  logic                 dec_valid;
  logic [31:0]          dec;
  logic                 dec_last;
  logic                 best_valid;
  logic [3:0]           best_state;

  mtd_branch_metric #(.PM_WIDTH(PM_WIDTH)) u_branch_metric (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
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

  mtd_acs #(.PM_WIDTH(PM_WIDTH)) u_acs (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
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

  // Expected results
  logic [115:0] stimulus [$];
  logic [31:0]  decisions [$];
  logic [3:0]   bests [$];
  string        directory;

  task automatic read_file(input string name, output logic [127:0] words [$]);
    int          file;
    logic [127:0] word;
    file = $fopen({directory, "/", name}, "r");
    if (file == 0) $fatal(1, "cannot open %s/%s", directory, name);
    while ($fscanf(file, "%h\n", word) == 1) words.push_back(word);
    $fclose(file);
  endtask

  // Checks
  logic [LATENCY-1:0] valid_history;
  logic [LATENCY-1:0] last_history;
  int                 steps;
  int                 pair_ends;
  int                 cycle;
  int                 last_cycles [$];
  int                 errors;

  always @(posedge clk) begin
    if (rst_n) begin
      valid_history <= {valid_history[LATENCY-2:0], step_valid};
      last_history  <= {last_history[LATENCY-2:0], step_valid && step_last};

      if (dec_valid !== valid_history[LATENCY-1]) begin
        $error("dec_valid %b, expected %b", dec_valid, valid_history[LATENCY-1]);
        errors++;
      end

      if (dec_valid) begin
        if (steps >= decisions.size()) begin
          $error("more steps than expected");
          errors++;
        end else if (dec !== decisions[steps]) begin
          $error("step %0d: dec %h, expected %h", steps, dec, decisions[steps]);
          errors++;
        end
        if (dec_last !== last_history[LATENCY-1]) begin
          $error("step %0d: dec_last %b, expected %b", steps, dec_last, last_history[LATENCY-1]);
          errors++;
        end
        steps++;
      end

      if (dec_valid && dec_last) begin
        last_cycles.push_back(cycle);
      end

      if (best_valid) begin
        if (last_cycles.size() == 0 || cycle - last_cycles[0] != BEST_LATENCY) begin
          $error("best_valid not %0d cycles after dec_last", BEST_LATENCY);
          errors++;
        end
        if (last_cycles.size() != 0) void'(last_cycles.pop_front());
        if (pair_ends >= bests.size()) begin
          $error("more pair ends than expected");
          errors++;
        end else if (best_state !== bests[pair_ends]) begin
          $error("pair end %0d: best_state %0d, expected %0d", pair_ends, best_state, bests[pair_ends]);
          errors++;
        end
        pair_ends++;
      end
      cycle++;
    end
  end

  initial begin
    logic [127:0] words [$];

    if (!$value$plusargs("data=%s", directory)) directory = ".";
    read_file("stimulus.hex", words);
    foreach (words[i]) stimulus.push_back(words[i][115:0]);
    words.delete();
    read_file("decisions.hex", words);
    foreach (words[i]) decisions.push_back(words[i][31:0]);
    words.delete();
    read_file("bests.hex", words);
    foreach (words[i]) bests.push_back(words[i][3:0]);

    steps = 0;
    pair_ends = 0;
    cycle = 0;
    errors = 0;
    valid_history = '0;
    last_history = '0;
    step_valid = 1'b0;
    step_first = 1'b0;
    step_last = 1'b0;
    sample_a = '0;
    sample_b = '0;
    present_a = 1'b0;
    present_b = 1'b0;
    levels = stimulus[0][95:0];
    scale = stimulus[0][115:113];

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    foreach (stimulus[i]) begin
      @(negedge clk);
      levels     = stimulus[i][95:0];
      sample_a   = stimulus[i][101:96];
      sample_b   = stimulus[i][107:102];
      present_a  = stimulus[i][108];
      present_b  = stimulus[i][109];
      step_valid = stimulus[i][110];
      step_first = stimulus[i][111];
      step_last  = stimulus[i][112];
      scale      = stimulus[i][115:113];
    end

    @(negedge clk);
    step_valid = 1'b0;
    repeat (12) @(negedge clk);

    if (steps != decisions.size() || pair_ends != bests.size()) begin
      $error("%0d of %0d steps and %0d of %0d pair ends seen", steps, decisions.size(), pair_ends, bests.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS PM_WIDTH %0d: %0d steps, %0d pair ends", PM_WIDTH, steps, pair_ends);
    end else begin
      $display("FAIL PM_WIDTH %0d: %0d errors", PM_WIDTH, errors);
    end
    $finish;
  end

endmodule
