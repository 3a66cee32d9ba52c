// Input register, skid buffer and steering of the sample stream.
// Every beat is captured in the input register, then passes through a
// two-entry queue whose head is offered to the engine named by tid[3]. The
// head waits until that engine takes it, which holds the stream for both
// engines. s_axis_tready is a flop, so it is computed one cycle ahead on the
// assumption that a beat arrives whenever it is high; the input register
// and the two queue entries absorb the beats in flight when an engine stalls.
module mtd_ingest (
  input  logic          clk,
  input  logic          port_rst_n,
  input  logic          rst_n,

  // settings
  input  logic          enable,
  input  logic [127:0]  offsets,

  // sample stream
  input  logic [47:0]   s_axis_tdata,
  input  logic [3:0]    s_axis_tid,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,

  // engines
  output logic [1:0]    in_valid,
  input  logic [1:0]    in_ready,
  output logic          in_slot,
  output logic [1:0]    in_pair,
  output logic [47:0]   in_data,
  output logic          in_last,
  output logic [7:0]    in_offset_a,
  output logic [7:0]    in_offset_b
);

  // beat layout {last, tid, data}
  localparam int BEAT_WIDTH = 53;
  localparam int TID_LSB = 48;
  localparam int LAST_BIT = 52;

  logic [BEAT_WIDTH-1:0] input_beat;
  logic                  input_valid;
  logic [BEAT_WIDTH-1:0] head_beat;
  logic                  head_valid;
  logic [BEAT_WIDTH-1:0] second_beat;
  logic                  second_valid;

  logic       head_engine;
  logic       take;
  logic       head_stays;
  logic       second_stays;
  logic [1:0] remaining;
  logic [2:0] worst_load;

  // queue accounting
  assign head_engine = head_beat[TID_LSB+3];
  assign take = head_valid & in_ready[head_engine];
  assign head_stays = head_valid & ~take;
  assign second_stays = head_stays & second_valid;
  assign remaining = 2'(head_stays) + 2'(second_valid) + 2'(input_valid);
  assign worst_load = 3'(remaining) + 3'(s_axis_tready);

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (s_axis_tready) begin
      input_valid <= s_axis_tvalid;
    end else begin
      input_valid <= input_valid & second_stays;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      input_beat <= {s_axis_tlast, s_axis_tid, s_axis_tdata};
    end
  end

  // The offsets of a beat's pair are read in the cycle after s_axis accepts
  // the beat and travel with it through the queue, so an offset written
  // while the beat waits for its engine does not reach it.
  logic        input_fresh;
  logic [15:0] input_offsets;
  logic [15:0] input_lookup;
  logic [15:0] second_offsets;
  logic [15:0] head_offsets;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_fresh <= 1'b0;
    end else begin
      input_fresh <= s_axis_tready & s_axis_tvalid;
    end
  end

  assign input_lookup = input_fresh ? offsets[{input_beat[TID_LSB+3:TID_LSB+1], 4'b0000} +: 16] : input_offsets;

  // Ready for the next cycle only if the queue could still take one more
  // beat after the one that may arrive in this cycle.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= enable & (worst_load <= 3'd2);
    end
  end

  // skid queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= |remaining;
      second_valid <= remaining[1];
    end
  end

  always_ff @(posedge clk) begin
    input_offsets <= input_lookup;
    if (!head_stays) begin
      head_beat <= second_valid ? second_beat : input_beat;
      head_offsets <= second_valid ? second_offsets : input_lookup;
    end
    if (!second_stays) begin
      second_beat <= input_beat;
      second_offsets <= input_lookup;
    end
  end

  // engine side
  assign in_valid[0] = head_valid & ~head_engine;
  assign in_valid[1] = head_valid & head_engine;
  assign in_data = head_beat[47:0];
  assign in_slot = head_beat[TID_LSB];
  assign in_pair = head_beat[TID_LSB+2:TID_LSB+1];
  assign in_last = head_beat[LAST_BIT];

  // offsets of the pair's even and odd track
  assign in_offset_a = head_offsets[7:0];
  assign in_offset_b = head_offsets[15:8];

endmodule
