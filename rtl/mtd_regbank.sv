// Registers in the core domain and the core side of the register handshake.
// The bridge's request is synchronized, the access is performed in the first
// cycle that shows it, and ack follows the synchronized request one cycle
// later. Address, direction and write data come from the bridge's own flops,
// which hold still while the request is high. Every stored register sits
// behind its own clock gate, opened by the write of its address.
module mtd_regbank #(
  parameter int PM_WIDTH = 10
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // register bridge
  input  logic          request,
  input  logic          access_write,
  input  logic [7:0]    access_addr,
  input  logic [7:0]    access_wdata,
  output logic          ack,
  output logic [31:0]   read_data,

  // engine events
  input  logic [1:0]    busy,
  input  logic [1:0]    pair_done,
  input  logic [1:0]    rule_error,

  // settings
  output logic [127:0]  offsets,
  output logic [95:0]   levels,
  output logic [2:0]    scale,
  output logic          enable
);

  localparam logic [31:0] ID = 32'h4D54_0000 + 32'(PM_WIDTH);

  // level table of 14 x[n] + 10 x[n-1] + 4 x[n-2] + 3 p[n], index 15 first
  localparam logic [95:0] LEVEL_RESET = {
    6'sd31,  6'sd25,  6'sd23,  6'sd17,  6'sd11,  6'sd5,   6'sd3,   -6'sd3,
    6'sd3,   -6'sd3,  -6'sd5,  -6'sd11, -6'sd17, -6'sd23, -6'sd25, -6'sd31
  };

  localparam logic [7:0] ADDR_CONTROL = 8'h20;
  localparam logic [7:0] ADDR_SCALE = 8'h21;
  localparam logic [7:0] ADDR_STATUS = 8'h22;
  localparam logic [7:0] ADDR_ID = 8'h23;
  localparam logic [7:0] ADDR_PAIRS0 = 8'h24;
  localparam logic [7:0] ADDR_PAIRS1 = 8'h25;
  localparam logic [7:0] ADDR_ERRORS0 = 8'h26;
  localparam logic [7:0] ADDR_ERRORS1 = 8'h27;

  logic        request_seen;
  logic        access;
  logic        write_strobe;
  logic        read_strobe;
  logic [31:0] read_value;

  logic [1:0][15:0] pairs;
  logic [1:0][15:0] errors;

  // handshake
  mtd_sync #(
    .HAS_RESET   (1'b1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_seen;
    end
  end

  assign access = request_seen & ~ack;
  assign write_strobe = access & access_write;
  assign read_strobe = access & ~access_write;

  // offsets
  for (genvar t = 0; t < 16; t++) begin : g_offset
    logic       gated_clk;
    logic [7:0] value;

    mtd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_strobe & (access_addr == 8'(t))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 8'd0;
      end else begin
        value <= access_wdata[7:0];
      end
    end

    assign offsets[8*t +: 8] = value;
  end

  // levels
  for (genvar i = 0; i < 16; i++) begin : g_level
    logic       gated_clk;
    logic [5:0] value;

    mtd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_strobe & (access_addr == 8'(16 + i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= LEVEL_RESET[6*i +: 6];
      end else begin
        value <= access_wdata[5:0];
      end
    end

    assign levels[6*i +: 6] = value;
  end

  // control
  logic control_clk;

  mtd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_strobe & (access_addr == ADDR_CONTROL)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= access_wdata[0];
    end
  end

  // scale
  logic scale_clk;

  mtd_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (write_strobe & (access_addr == ADDR_SCALE)),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 3'd4;
    end else begin
      scale <= access_wdata[2:0];
    end
  end

  // event counters
  for (genvar e = 0; e < 2; e++) begin : g_counter
    logic clear_pairs;
    logic clear_errors;

    assign clear_pairs = write_strobe & (access_addr == ADDR_PAIRS0 + 8'(e));
    assign clear_errors = write_strobe & (access_addr == ADDR_ERRORS0 + 8'(e));

    // A write in the cycle of an event clears, and the event is lost.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pairs[e] <= 16'd0;
      end else if (clear_pairs) begin
        pairs[e] <= 16'd0;
      end else if (pair_done[e]) begin
        pairs[e] <= pairs[e] + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        errors[e] <= 16'd0;
      end else if (clear_errors) begin
        errors[e] <= 16'd0;
      end else if (rule_error[e] & ~&errors[e]) begin
        errors[e] <= errors[e] + 16'd1;
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_value = 32'd0;
    case (access_addr[7:4])
      4'h0: read_value[7:0] = offsets[8*access_addr[3:0] +: 8];
      4'h1: read_value[5:0] = levels[6*access_addr[3:0] +: 6];
      4'h2: begin
        case (access_addr)
          ADDR_CONTROL: read_value[0] = enable;
          ADDR_SCALE:   read_value[2:0] = scale;
          ADDR_STATUS:  read_value[1:0] = busy;
          ADDR_ID:      read_value = ID;
          ADDR_PAIRS0:  read_value[15:0] = pairs[0];
          ADDR_PAIRS1:  read_value[15:0] = pairs[1];
          ADDR_ERRORS0: read_value[15:0] = errors[0];
          ADDR_ERRORS1: read_value[15:0] = errors[1];
          default:      read_value = 32'd0;
        endcase
      end
      default: read_value = 32'd0;
    endcase
  end

  // Read data holding register, gated like the storage. It has no reset, so
  // the bridge may still fetch a value read just before a core reset.
  logic read_clk;

  mtd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
