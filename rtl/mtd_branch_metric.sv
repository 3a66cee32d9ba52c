// Branch metrics of one trellis step.
// The step's two samples are registered, then each is compared with the 16
// levels in the next cycle, and the 64 transition metrics are summed from the
// 32 distances in the third. Every stage loads only behind a valid step and
// the step flags travel with the data, so the latency is exactly three cycles.
module mtd_branch_metric #(
  parameter int PM_WIDTH = 10
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         step_valid,
  input  logic                         step_first,
  input  logic                         step_last,
  input  logic [5:0]                   sample_a,
  input  logic                         present_a,
  input  logic [5:0]                   sample_b,
  input  logic                         present_b,
  input  logic [95:0]                  levels,
  input  logic [2:0]                   scale,
  output logic                         tm_valid,
  output logic                         tm_first,
  output logic                         tm_last,
  output logic [64*(PM_WIDTH-3)-1:0]   tm
);

  localparam int DW = PM_WIDTH - 4;
  localparam int TW = PM_WIDTH - 3;

  // Smallest magnitude whose square, shifted right by the scale, no longer
  // fits a distance. A value of 64 is never reached by a 6-bit magnitude.
  function automatic logic [6:0] saturation_threshold(input int shift);
    logic [6:0] threshold;
    threshold = 7'd64;
    for (int magnitude = 63; magnitude >= 0; magnitude--) begin
      if (magnitude * magnitude >= (1 << (DW + shift))) begin
        threshold = 7'(magnitude);
      end
    end
    return threshold;
  endfunction

  localparam logic [6:0] THRESHOLD [8] = '{
    saturation_threshold(0),
    saturation_threshold(1),
    saturation_threshold(2),
    saturation_threshold(3),
    saturation_threshold(4),
    saturation_threshold(5),
    saturation_threshold(6),
    saturation_threshold(7)
  };

  // Valid pipeline
  logic sample_valid;
  logic distance_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid   <= 1'b0;
      distance_valid <= 1'b0;
      tm_valid       <= 1'b0;
    end else begin
      sample_valid   <= step_valid;
      distance_valid <= sample_valid;
      tm_valid       <= distance_valid;
    end
  end

  // Clock gates
  logic sample_clk;
  logic distance_clk;
  logic tm_clk;

  mtd_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  mtd_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  mtd_clock_gate u_tm_gate (
    .clk         (clk),
    .enable      (distance_valid),
    .test_enable (scan_en),
    .gated_clk   (tm_clk)
  );

  // Input register
  logic [5:0] sample [2];
  logic [1:0] present;
  logic       sample_first;
  logic       sample_last;

  always_ff @(posedge sample_clk) begin
    sample[0]    <= sample_a;
    sample[1]    <= sample_b;
    present      <= {present_b, present_a};
    sample_first <= step_first;
    sample_last  <= step_last;
  end

  // Distances
  logic [6:0]    threshold;
  logic [DW-1:0] distance [2][16];
  logic          distance_first;
  logic          distance_last;

  assign threshold = THRESHOLD[scale];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar level = 0; level < 16; level++) begin : g_level
      logic [6:0]    difference;
      logic [5:0]    magnitude;
      logic [11:0]   square;
      logic [DW-1:0] shifted;
      logic          saturated;
      logic [DW-1:0] value;

      assign difference = {sample[slot][5], sample[slot]} - {levels[6*level+5], levels[6*level +: 6]};
      assign magnitude  = difference[6] ? 6'(-difference) : difference[5:0];

      // Squarer rows: bit i alone at weight 4^i, its products with the
      // higher bits above that
      logic [11:0] row [6];

      for (genvar i = 0; i < 6; i++) begin : g_row
        assign row[i] = magnitude[i] ? 12'({magnitude >> (i + 1), 2'b01}) << (2 * i) : '0;
      end

      assign square = row[0] + row[1] + row[2] + row[3] + row[4] + row[5];

      assign shifted   = DW'(square >> scale);
      assign saturated = {1'b0, magnitude} >= threshold;
      assign value     = saturated ? '1 : shifted;

      always_ff @(posedge distance_clk) begin
        distance[slot][level] <= present[slot] ? value : '0;
      end
    end
  end

  always_ff @(posedge distance_clk) begin
    distance_first <= sample_first;
    distance_last  <= sample_last;
  end

  // Transition metrics
  for (genvar bits_a = 0; bits_a < 8; bits_a++) begin : g_bits_a
    for (genvar bits_b = 0; bits_b < 8; bits_b++) begin : g_bits_b
      always_ff @(posedge tm_clk) begin
        tm[TW*(8*bits_a+bits_b) +: TW] <= TW'(distance[0][2*bits_a+bits_b/4]) + TW'(distance[1][2*bits_b+bits_a/4]);
      end
    end
  end

  always_ff @(posedge tm_clk) begin
    tm_first <= distance_first;
    tm_last  <= distance_last;
  end

endmodule
