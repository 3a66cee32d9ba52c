// Add-compare-select over the 16 joint states, one step a cycle.
// Each state forms its four candidates, compares them in all six pairs at
// once and picks the winner with a one-hot select, so the recursion is one
// add, one compare and a four-way select deep. The decisions leave one cycle
// after the step. At the last step of a pair the new metrics go to a
// two-stage best-state finder behind the recursion.
module mtd_acs #(
  parameter int PM_WIDTH = 10
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         tm_valid,
  input  logic                         tm_first,
  input  logic                         tm_last,
  input  logic [64*(PM_WIDTH-3)-1:0]   tm,
  output logic                         dec_valid,
  output logic [31:0]                  dec,
  output logic                         dec_last,
  output logic                         best_valid,
  output logic [3:0]                   best_state
);

  localparam int TW = PM_WIDTH - 3;

  // Modulo order of two metrics
  function automatic logic metric_below(
    input logic [PM_WIDTH-1:0] metric_a,
    input logic [PM_WIDTH-1:0] metric_b
  );
    logic [PM_WIDTH-1:0] difference;
    difference = metric_a - metric_b;
    return difference[PM_WIDTH-1];
  endfunction

  // Winner of four ordered values, the lowest index on a tie
  function automatic logic [3:0] select_lowest(
    input logic below_1_0,
    input logic below_2_0,
    input logic below_3_0,
    input logic below_2_1,
    input logic below_3_1,
    input logic below_3_2
  );
    logic [3:0] select;
    select[0] = !below_1_0 && !below_2_0 && !below_3_0;
    select[1] = below_1_0 && !below_2_1 && !below_3_1;
    select[2] = below_2_0 && below_2_1 && !below_3_2;
    select[3] = below_3_0 && below_3_1 && below_3_2;
    return select;
  endfunction

  function automatic logic [1:0] index_of(input logic [3:1] select);
    return {select[2] || select[3], select[1] || select[3]};
  endfunction

  // Step flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_last  <= 1'b0;
    end else begin
      dec_valid <= tm_valid;
      dec_last  <= tm_valid && tm_last;
    end
  end

  // Clock gates
  logic step_clk;
  logic final_clk;

  mtd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (tm_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  mtd_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (dec_last),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  // State units
  // Packed, so that synthesis names each metric bit as the RTL does
  logic [15:0][PM_WIDTH-1:0] metric;

  for (genvar state = 0; state < 16; state++) begin : g_state
    logic [PM_WIDTH-1:0] candidate [4];
    logic [3:0]          select;
    logic [PM_WIDTH-1:0] survivor;

    for (genvar decision = 0; decision < 4; decision++) begin : g_candidate
      localparam int PREDECESSOR = ((state & 4) << 1) | ((decision & 2) << 1) | ((state & 1) << 1) | (decision & 1);
      localparam int TRANSITION = 8 * (2 * (state >> 2) + (decision >> 1)) + 2 * (state & 3) + (decision & 1);

      logic [PM_WIDTH-1:0] base;

      assign base                = tm_first ? '0 : metric[PREDECESSOR];
      assign candidate[decision] = base + PM_WIDTH'(tm[TW*TRANSITION +: TW]);
    end

    assign select = select_lowest(
      metric_below(candidate[1], candidate[0]),
      metric_below(candidate[2], candidate[0]),
      metric_below(candidate[3], candidate[0]),
      metric_below(candidate[2], candidate[1]),
      metric_below(candidate[3], candidate[1]),
      metric_below(candidate[3], candidate[2])
    );

    always_comb begin
      survivor = '0;
      for (int decision = 0; decision < 4; decision++) begin
        survivor = survivor | (candidate[decision] & {PM_WIDTH{select[decision]}});
      end
    end

    always_ff @(posedge step_clk) begin
      metric[state]     <= survivor;
      dec[2*state +: 2] <= index_of(select[3:1]);
    end
  end

  // Best state, first stage: winner of each group of four states
  logic [3:0][PM_WIDTH-1:0] group_metric;
  logic [3:0][1:0]          group_member;
  logic                group_valid;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [3:0]          select;
    logic [PM_WIDTH-1:0] winner;

    // The members are read from metric directly: an alias net would give
    // synthesis another name to call the metric registers by
    assign select = select_lowest(
      metric_below(metric[4*group+1], metric[4*group]),
      metric_below(metric[4*group+2], metric[4*group]),
      metric_below(metric[4*group+3], metric[4*group]),
      metric_below(metric[4*group+2], metric[4*group+1]),
      metric_below(metric[4*group+3], metric[4*group+1]),
      metric_below(metric[4*group+3], metric[4*group+2])
    );

    always_comb begin
      winner = '0;
      for (int index = 0; index < 4; index++) begin
        winner = winner | (metric[4*group+index] & {PM_WIDTH{select[index]}});
      end
    end

    always_ff @(posedge final_clk) begin
      group_metric[group] <= winner;
      group_member[group] <= index_of(select[3:1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      best_valid  <= 1'b0;
    end else begin
      group_valid <= dec_last;
      best_valid  <= group_valid;
    end
  end

  // Best state, second stage: winner of the four groups
  logic       group_below_1_0;
  logic       group_below_2_0;
  logic       group_below_3_0;
  logic       group_below_2_1;
  logic       group_below_3_1;
  logic       group_below_3_2;
  logic [3:1] group_select;
  logic [1:0] best_group;

  assign group_below_1_0 = metric_below(group_metric[1], group_metric[0]);
  assign group_below_2_0 = metric_below(group_metric[2], group_metric[0]);
  assign group_below_3_0 = metric_below(group_metric[3], group_metric[0]);
  assign group_below_2_1 = metric_below(group_metric[2], group_metric[1]);
  assign group_below_3_1 = metric_below(group_metric[3], group_metric[1]);
  assign group_below_3_2 = metric_below(group_metric[3], group_metric[2]);

  assign group_select[1] = group_below_1_0 && !group_below_2_1 && !group_below_3_1;
  assign group_select[2] = group_below_2_0 && group_below_2_1 && !group_below_3_2;
  assign group_select[3] = group_below_3_0 && group_below_3_1 && group_below_3_2;
  assign best_group      = index_of(group_select);

  // The group registers change only at a pair end, so this register needs
  // no enable and holds the result until the next one.
  always_ff @(posedge clk) begin
    best_state <= {best_group, group_member[best_group]};
  end

endmodule
