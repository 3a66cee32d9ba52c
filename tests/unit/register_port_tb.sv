// Register bridge and register bank: handshake, register map, resets in every phase
`timescale 1ns/1ps

module register_port_tb;

  localparam int PM_WIDTH = 10;
  localparam real REG_PERIOD = 20.0;

  // clocks, with a random phase between them
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int unsigned seed;
  int unsigned rounds;

  always #3.472 clk = !clk;

  initial begin
    int unsigned phase_ps;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 4;
    void'($urandom(seed));
    phase_ps = $urandom_range(19999);
    #(phase_ps * 1ps);
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // block under test
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic core_port_rst_n;
  logic core_rst_n;
  logic reg_port_rst_n;
  logic reg_logic_rst_n;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  logic        request;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [7:0]  access_wdata;
  logic        ack;
  logic [31:0] read_data;

  logic [1:0]   busy = 2'b00;
  logic [1:0]   pair_done;
  logic [1:0]   rule_error;
  logic [1:0]   random_pair_done = 2'b00;
  logic [1:0]   random_rule_error = 2'b00;
  logic         lose_event = 1'b0;
  logic [127:0] offsets;
  logic [95:0]  levels;
  logic [2:0]   scale;
  logic         enable;

  mtd_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_rst_n)
  );

  mtd_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .test_mode   (1'b0),
    .port_rst_n  (reg_port_rst_n),
    .logic_rst_n (reg_logic_rst_n)
  );

  mtd_reg_bridge u_bridge (
    .reg_clk      (reg_clk),
    .port_rst_n   (reg_port_rst_n),
    .rst_n        (reg_logic_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .ack          (ack),
    .read_data    (read_data)
  );

  mtd_regbank #(
    .PM_WIDTH (PM_WIDTH)
  ) u_bank (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .ack          (ack),
    .read_data    (read_data),
    .busy         (busy),
    .pair_done    (pair_done),
    .rule_error   (rule_error),
    .offsets      (offsets),
    .levels       (levels),
    .scale        (scale),
    .enable       (enable)
  );

  // A lost event is raised exactly in the cycle of the counter write.
  assign pair_done = lose_event ? {1'b0, u_bank.write_strobe} : random_pair_done;
  assign rule_error = lose_event ? {1'b0, u_bank.write_strobe} : random_rule_error;

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) $display("ERROR %0t: %s", $realtime, text);
  endtask

  // register model, updated from the accesses the core performs
  logic [7:0]  model_offset [16];
  logic [5:0]  model_level [16];
  logic        model_enable;
  logic [2:0]  model_scale;
  logic [15:0] model_pairs [2];
  logic [15:0] model_errors [2];

  localparam logic [5:0] LEVEL_RESET [16] = '{
    6'h21, 6'h27, 6'h29, 6'h2F, 6'h35, 6'h3B, 6'h3D, 6'h03,
    6'h3D, 6'h03, 6'h05, 6'h0B, 6'h11, 6'h17, 6'h19, 6'h1F
  };

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    if (addr < 8'h10) return 32'd0;
    if (addr < 8'h20) return {26'd0, LEVEL_RESET[addr[3:0]]};
    if (addr == 8'h21) return 32'd4;
    if (addr == 8'h23) return 32'h4D54_0000 + 32'(PM_WIDTH);
    return 32'd0;
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 16; i++) begin
      model_offset[i] = 8'd0;
      model_level[i] = LEVEL_RESET[i];
    end
    model_enable = 1'b0;
    model_scale = 3'd4;
    model_pairs = '{16'd0, 16'd0};
    model_errors = '{16'd0, 16'd0};
  endtask

  function automatic logic [31:0] model_read(input logic [7:0] addr);
    if (addr < 8'h10) return {24'd0, model_offset[addr[3:0]]};
    if (addr < 8'h20) return {26'd0, model_level[addr[3:0]]};
    case (addr)
      8'h20: return {31'd0, model_enable};
      8'h21: return {29'd0, model_scale};
      8'h22: return {30'd0, busy};
      8'h23: return 32'h4D54_0000 + 32'(PM_WIDTH);
      8'h24: return {16'd0, model_pairs[0]};
      8'h25: return {16'd0, model_pairs[1]};
      8'h26: return {16'd0, model_errors[0]};
      8'h27: return {16'd0, model_errors[1]};
      default: return 32'd0;
    endcase
  endfunction

  // what the core performed for the access in flight
  typedef struct packed {
    logic       write;
    logic [7:0] addr;
    logic [7:0] wdata;
  } access_t;

  access_t     performed [$];
  logic [31:0] read_values [$];

  initial model_reset();

  always @(negedge core_rst_n) model_reset();

  // Monitors sample in the middle of the cycle, which shows what the next
  // rising edge will act on.
  always @(negedge clk) begin
    if (core_rst_n === 1'b1) begin
      logic [1:0] cleared_pairs;
      logic [1:0] cleared_errors;
      cleared_pairs = 2'b00;
      cleared_errors = 2'b00;
      if (u_bank.access === 1'b1) begin
        access_t item;
        item = access_t'{write: access_write, addr: access_addr, wdata: access_wdata};
        performed.push_back(item);
        if (!access_write) begin
          read_values.push_back(model_read(access_addr));
        end else begin
          if (access_addr < 8'h10) model_offset[access_addr[3:0]] = access_wdata;
          else if (access_addr < 8'h20) model_level[access_addr[3:0]] = access_wdata[5:0];
          else if (access_addr == 8'h20) model_enable = access_wdata[0];
          else if (access_addr == 8'h21) model_scale = access_wdata[2:0];
          else if (access_addr == 8'h24) cleared_pairs[0] = 1'b1;
          else if (access_addr == 8'h25) cleared_pairs[1] = 1'b1;
          else if (access_addr == 8'h26) cleared_errors[0] = 1'b1;
          else if (access_addr == 8'h27) cleared_errors[1] = 1'b1;
        end
      end
      for (int e = 0; e < 2; e++) begin
        if (cleared_pairs[e]) model_pairs[e] = 16'd0;
        else if (pair_done[e]) model_pairs[e] = model_pairs[e] + 16'd1;
        if (cleared_errors[e]) model_errors[e] = 16'd0;
        else if (rule_error[e] && model_errors[e] != 16'hFFFF) model_errors[e] = model_errors[e] + 16'd1;
      end
    end
  end

  // The bridge may start an access only while the core is idle.
  always @(negedge reg_clk) begin
    if (reg_logic_rst_n === 1'b1 && u_bridge.start === 1'b1 && (u_bank.u_request_sync.stage1 !== 1'b0 ||
        u_bank.request_seen !== 1'b0 || ack !== 1'b0)) begin
      fail("bridge started an access while the core still handled the previous one");
    end
  end

  // reg_ack falls only after reg_req, except at a register-port reset
  logic reg_reset_window = 1'b0;

  bit ack_high = 1'b0;
  bit req_at_edge = 1'b0;

  always @(posedge reg_clk) req_at_edge = reg_req === 1'b1;

  always @(negedge reg_clk) begin
    if (ack_high && req_at_edge && reg_ack !== 1'b1 && reg_port_rst_n === 1'b1) begin
      fail("reg_ack fell while reg_req was high");
    end
    ack_high = reg_ack === 1'b1 && reg_port_rst_n === 1'b1;
  end

  // reg_ack low from the second edge after reg_rst_n falls until the bridge leaves reset
  always @(negedge reg_rst_n) begin
    reg_reset_window = 1'b1;
    repeat (2) @(posedge reg_clk);
    #0.5;
    while (reg_rst_n !== 1'b1 || reg_port_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0) fail("reg_ack high during the register-port reset");
      @(posedge reg_clk);
      #0.5;
    end
    reg_reset_window = 1'b0;
  end

  // latency records, in reg_clk cycles counted as the falling edges that
  // the host sees after it changes reg_req
  int  rise_min = 1000;
  int  rise_max = 0;
  int  fall_min = 1000;
  int  fall_max = 0;
  int  back_rise_min = 1000;
  int  back_rise_max = 0;
  bit  measure = 1'b0;
  bit  back_to_back = 1'b0;

  // host
  bit abandon = 1'b0;
  int host_delay = 0;

  // One four-phase access. The host changes reg_req just after a falling
  // edge of reg_clk and samples reg_ack on falling edges, so the next access
  // can start in the cycle that shows reg_ack low. It returns done = 0 if it
  // gave up on a reset.
  task automatic host_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit done);
    int rise;
    int fall;
    done = 1'b0;
    rdata = 32'hX;
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    rise = 0;
    forever begin
      @(negedge reg_clk);
      rise++;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        done = 1'b1;
        break;
      end
      if (abandon) break;
    end
    repeat (host_delay) @(negedge reg_clk);
    #1;
    reg_req = 1'b0;
    reg_write = 1'bX;
    reg_addr = 8'hXX;
    reg_wdata = 32'hX;
    fall = 0;
    do begin
      @(negedge reg_clk);
      fall++;
    end while (reg_ack !== 1'b0);
    if (measure && done) begin
      if (back_to_back) begin
        if (rise < back_rise_min) back_rise_min = rise;
        if (rise > back_rise_max) back_rise_max = rise;
      end else begin
        if (rise < rise_min) rise_min = rise;
        if (rise > rise_max) rise_max = rise;
      end
      if (fall < fall_min) fall_min = fall;
      if (fall > fall_max) fall_max = fall;
    end
  endtask

  // plain access with the exact-once and read-data checks
  task automatic checked_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata);
    bit done;

    // Accesses that the core performs before this one starts belong to the
    // previous one.
    fork
      begin
        @(posedge request);
        performed.delete();
        read_values.delete();
      end
    join_none
    host_access(write, addr, wdata, rdata, done);
    if (performed.size() != 1) begin
      fail($sformatf("access to 0x%02h performed %0d times", addr, performed.size()));
    end else if (performed[0] != access_t'{write: write, addr: addr, wdata: wdata[7:0]}) begin
      fail($sformatf("access to 0x%02h arrived as %p", addr, performed[0]));
    end
    if (!write && (read_values.size() != 1 || read_values[0] !== rdata)) begin
      fail($sformatf("read of 0x%02h returned 0x%08h", addr, rdata));
    end
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    checked_access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] rdata);
    checked_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  // map checks
  task automatic check_reset_map();
    logic [31:0] value;
    for (int a = 0; a < 256; a++) begin
      read_register(8'(a), value);
      if (value !== reset_value(8'(a))) fail($sformatf("reset value of 0x%02h is 0x%08h", a, value));
    end
  endtask

  task automatic check_map_against_model();
    logic [31:0] value;
    for (int a = 0; a < 8'h2A; a++) begin
      read_register(8'(a), value);
    end
  endtask

  task automatic random_accesses(input int count);
    logic [31:0] value;
    logic [7:0]  addr;
    for (int n = 0; n < count; n++) begin
      addr = ($urandom_range(7) == 0) ? 8'($urandom) : 8'($urandom_range(8'h29));
      back_to_back = $urandom_range(1);
      if (!back_to_back) idle($urandom_range(10, 6));
      if ($urandom_range(1)) write_register(addr, $urandom);
      else read_register(addr, value);
    end
    back_to_back = 1'b0;
  endtask

  task automatic counter_checks();
    logic [31:0] value;

    // events at random, cleared by writes
    for (int n = 0; n < 60; n++) begin
      @(posedge clk);
      #0.5;
      random_pair_done = 2'($urandom);
      random_rule_error = 2'($urandom);
      if (n % 6 == 0) begin
        fork
          begin
            if ($urandom_range(1)) write_register(8'($urandom_range(8'h27, 8'h24)), $urandom);
            else read_register(8'($urandom_range(8'h27, 8'h24)), value);
          end
          repeat (40) begin
            @(posedge clk);
            #0.5;
            random_pair_done = 2'($urandom);
            random_rule_error = 2'($urandom);
          end
        join
      end
    end
    random_pair_done = 2'b00;
    random_rule_error = 2'b00;
    check_map_against_model();

    // an event in the cycle of the clearing write is lost
    for (int a = 8'h24; a <= 8'h27; a += 2) begin
      lose_event = 1'b1;
      write_register(8'(a), $urandom);
      lose_event = 1'b0;
      read_register(8'(a), value);
      if (value !== 32'd0) fail($sformatf("counter 0x%02h counted the event of its clearing write", a));
    end

    // ERRORS saturates, PAIRS wraps
    write_register(8'h25, 32'd0);
    write_register(8'h27, 32'd0);
    @(posedge clk);
    #0.5;
    random_rule_error = 2'b10;
    random_pair_done = 2'b10;
    repeat (65536 + 20) @(posedge clk);
    #0.5;
    random_rule_error = 2'b00;
    random_pair_done = 2'b00;
    read_register(8'h27, value);
    if (value !== 32'h0000_FFFF) fail($sformatf("ERRORS1 reads 0x%08h after saturation", value));
    read_register(8'h25, value);
    if (value !== 32'd20) fail($sformatf("PAIRS1 reads 0x%08h after wrapping", value));
  endtask

  task automatic status_checks();
    logic [31:0] value;
    for (int n = 0; n < 4; n++) begin
      busy = 2'(n);
      idle(2);
      read_register(8'h22, value);
      if (value !== 32'(n)) fail($sformatf("STATUS reads 0x%08h for busy %0d", value, n));
    end
    busy = 2'b00;
  endtask

  // Every register holds a distinct value, so a read from the wrong address shows.
  task automatic fill_registers();
    for (int a = 0; a < 16; a++) write_register(8'(a), 8'(8'h40 + a * 3));
    for (int a = 0; a < 16; a++) write_register(8'(8'h10 + a), {26'd0, 6'(a * 5 + 1)});
    write_register(8'h21, 32'd6);
    write_register(8'h20, 32'd1);
  endtask

  task automatic snapshot(output logic [31:0] values [8'h28]);
    for (int a = 0; a < 8'h28; a++) values[a] = model_read(8'(a));
  endtask

  // reset in one phase of one access
  typedef enum int {
    PHASE_REQ,
    PHASE_REQUEST,
    PHASE_SEEN,
    PHASE_CORE_ACK,
    PHASE_ACK_SEEN,
    PHASE_REG_ACK,
    PHASE_RELEASE,
    PHASE_CORE_RELEASE,
    PHASE_ACK_CLEAR,
    PHASE_COUNT
  } phase_t;

  task automatic wait_phase(input phase_t phase);
    case (phase)
      PHASE_REQ:          @(posedge reg_req);
      PHASE_REQUEST:      @(posedge request);
      PHASE_SEEN:         @(posedge u_bank.request_seen);
      PHASE_CORE_ACK:     @(posedge ack);
      PHASE_ACK_SEEN:     @(posedge u_bridge.ack_seen);
      PHASE_REG_ACK:      @(posedge reg_ack);
      PHASE_RELEASE:      @(negedge reg_req);
      PHASE_CORE_RELEASE: @(negedge ack);
      default:            @(negedge u_bridge.ack_seen);
    endcase
  endtask

  int reset_tests = 0;

  task automatic reset_test(input bit core, input bit write, input phase_t phase);
    logic [31:0] previous [8'h28];
    logic [31:0] value;
    logic [31:0] new_value;
    logic [7:0]  addr;
    logic [31:0] rdata;
    bit          done;
    bit          hold;
    int          delay_ps;
    int          length_ps;
    access_t     expected;

    addr = ($urandom_range(1)) ? 8'($urandom_range(15)) : 8'($urandom_range(8'h1F, 8'h10));
    new_value = (addr < 8'h10) ? 32'($urandom_range(255)) : 32'($urandom_range(63));
    if (new_value == model_read(addr)) new_value = new_value ^ 32'h1;
    hold = $urandom_range(1);
    host_delay = $urandom_range(6);
    delay_ps = $urandom_range(30000);
    length_ps = core ? $urandom_range(200000, 60000) : $urandom_range(200000, 80000);
    snapshot(previous);
    expected = access_t'{write: write, addr: addr, wdata: new_value[7:0]};
    performed.delete();
    read_values.delete();
    abandon = 1'b0;

    fork
      host_access(write, addr, new_value, rdata, done);
      begin
        wait_phase(phase);
        #(delay_ps * 1ps);
        if (core) rst_n = 1'b0;
        else reg_rst_n = 1'b0;
        if (!core && !hold) abandon = 1'b1;
        #(length_ps * 1ps);
        if (core) rst_n = 1'b1;
        else reg_rst_n = 1'b1;
      end
    join
    abandon = 1'b0;
    host_delay = 0;

    // let both domains settle
    while (reg_rst_n !== 1'b1 || reg_logic_rst_n !== 1'b1 || core_rst_n !== 1'b1) @(posedge reg_clk);
    idle(12);

    foreach (performed[i]) begin
      if (performed[i] != expected) fail($sformatf("reset test: core saw %p, expected %p", performed[i], expected));
    end
    if (!core && write && !(hold && done) && performed.size() > 1) begin
      fail($sformatf("abandoned write performed %0d times", performed.size()));
    end
    if (core && !done) fail("access not completed across a core reset");
    if (done && !write && read_values.size() > 0) begin
      bit found = 1'b0;
      foreach (read_values[i]) if (read_values[i] === rdata) found = 1'b1;
      if (!found) fail($sformatf("read across reset returned 0x%08h", rdata));
    end
    if (done && !write) begin
      if (core && rdata !== previous[addr] && rdata !== reset_value(addr)) begin
        fail($sformatf("read across a core reset returned 0x%08h", rdata));
      end
      if (!core && rdata !== previous[addr]) fail($sformatf("read across a port reset returned 0x%08h", rdata));
    end

    // register contents
    for (int a = 0; a < 8'h24; a++) begin
      logic [31:0] old_value;
      read_register(8'(a), value);
      old_value = core ? reset_value(8'(a)) : previous[a];
      if (a == 8'h22) continue;
      if (a == addr && write) begin
        if (value !== old_value && value !== new_value) fail($sformatf("0x%02h holds 0x%08h after reset test", a, value));
        if (!core && hold && done && value !== new_value) fail("write held through a port reset not performed");
      end else if (value !== old_value) begin
        fail($sformatf("0x%02h changed to 0x%08h in a reset test", a, value));
      end
    end
    reset_tests++;
    if ($test$plusargs("verbose")) begin
      $display("%0t reset test core %0d write %0d phase %0d hold %0d: done %0d, performed %0d",
               $realtime, core, write, phase, hold, done, performed.size());
    end
    if (core) fill_registers();
  endtask


  // A core reset around the end of a read, followed at once by a read of
  // another register. An acknowledge of the read performed again after the
  // reset must not complete the second read.
  task automatic race_test();
    logic [31:0] rdata;
    logic [31:0] value;
    bit          done;
    logic [7:0]  first;
    logic [7:0]  second;
    first = 8'($urandom_range(15));
    second = 8'(16 + $urandom_range(15));
    host_delay = $urandom_range(8);
    fork
      host_access(1'b0, first, 32'd0, rdata, done);
      begin
        @(posedge reg_ack);
        #($urandom_range(60000) * 1ps);
        rst_n = 1'b0;
        #($urandom_range(140000, 60000) * 1ps);
        rst_n = 1'b1;
      end
    join
    host_delay = 0;
    read_register(second, value);
    if (value !== reset_value(second) && value !== model_read(second)) begin
      fail($sformatf("read after a core reset returned 0x%08h", value));
    end
    while (core_rst_n !== 1'b1) @(posedge reg_clk);
    idle(10);
    fill_registers();
  endtask

  initial begin
    logic [31:0] value;
    $display("seed %0d", seed);

    // Both resets start high, so that the synchronized resets fall as well
    // in a two-state simulator.
    #100;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    while (reg_logic_rst_n !== 1'b1 || core_rst_n !== 1'b1) @(posedge reg_clk);
    idle(4);

    check_reset_map();
    measure = 1'b1;
    random_accesses(400);
    measure = 1'b0;
    status_checks();
    counter_checks();
    fill_registers();
    check_map_against_model();

    for (int round = 0; round < rounds; round++) begin
      for (int core = 0; core < 2; core++) begin
        for (int write = 0; write < 2; write++) begin
          for (int phase = 0; phase < PHASE_COUNT; phase++) begin
            reset_test(core[0], write[0], phase_t'(phase));
            random_accesses(3);
          end
        end
      end
    end

    for (int n = 0; n < 20 * rounds; n++) race_test();

    // both resets together
    rst_n = 1'b0;
    #20ns;
    reg_rst_n = 1'b0;
    #100ns;
    reg_rst_n = 1'b1;
    #30ns;
    rst_n = 1'b1;
    while (reg_logic_rst_n !== 1'b1 || core_rst_n !== 1'b1) @(posedge reg_clk);
    check_reset_map();

    $display("reset tests: %0d", reset_tests);
    $display("reg_ack rise, idle bridge: %0d to %0d reg_clk cycles", rise_min, rise_max);
    $display("reg_ack rise, request raised as reg_ack falls: %0d to %0d reg_clk cycles", back_rise_min, back_rise_max);
    $display("reg_ack fall: %0d to %0d reg_clk cycles", fall_min, fall_max);
    if (failures == 0) $display("PASS");
    else $display("FAIL: %0d errors", failures);
    $finish;
  end

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("register_port.vcd");
      $dumpvars(0, register_port_tb);
    end
    #50ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
