`timescale 1ns/1ps

// Top-level testbench of the pulse compressor, checked beat by beat against the transaction model
module pcu_top_tb;

  import pcu_pkg::*;
  import pcu_model_pkg::*;

  typedef struct packed {
    logic [127:0] data;
    logic first;
  } bf_beat_t;

  typedef struct packed {
    env_beat_t beat;
    longint cycle;
  } expect_t;

  localparam int LATENCY_LIMIT = 50;

  // Sampled edges with a reset pin low after which a port must show the reset: two synchronizer
  // flops and the port register. The envelope output gets two more cycles for its output register.
  localparam int RESET_SEEN = 4;
  localparam int ENV_RESET_SEEN = 6;

  // Samples that may sit past the credit counter, in the gather register and the output register
  localparam int OUTSTANDING_LIMIT = FIFO_DEPTH + 2;

  // reg_ack rises within eight reg_clk edges of the edge that registers the request, outside
  // resets, and falls within three of the edge that registers reg_req low
  localparam int ACK_RISE_EDGES = 8;
  localparam int ACK_FALL_EDGES = 3;

  localparam int REG_TIMEOUT = 300;
  localparam real RESET_MIN_NS = 40.0;

  // clocks and resets
  real period_ns = 1.0;
  real reg_phase_ns = 3.137;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // ports
  logic [127:0] bf_data = '0;
  logic bf_first = 1'b0;
  logic bf_valid = 1'b0;
  logic bf_ready;
  logic [63:0] env_data;
  logic [1:0] env_pair;
  logic env_first;
  logic env_last;
  logic env_valid;
  logic env_ready = 1'b1;
  logic [135:0] cap_in = '0;
  logic [135:0] cap_out;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic [67:0] scan_out;

  // With scan_en low the scan inputs must reach no register, which is what lets
  // the SDC give them ten cycles in func. They carry noise in every run.
  logic [67:0] scan_noise = '0;

  pcu_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .bf_data   (bf_data),
    .bf_first  (bf_first),
    .bf_valid  (bf_valid),
    .bf_ready  (bf_ready),
    .env_data  (env_data),
    .env_pair  (env_pair),
    .env_first (env_first),
    .env_last  (env_last),
    .env_valid (env_valid),
    .env_ready (env_ready),
    .cap_in    (cap_in),
    .cap_out   (cap_out),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (scan_noise),
    .scan_out  (scan_out)
  );

  // run state
  string test_name = "workload";
  int unsigned seed = 1;
  real watchdog_us = 100.0;
  pcu_top_model model;
  int errors = 0;
  longint cycle = 0;

  // reset tracking
  bit judge_core = 1'b0;
  bit judge_reg = 1'b0;
  int core_low = 0;
  int core_low_reg = 0;
  int reg_low = 0;
  int core_flushes = 0;
  bit enable_allowed = 1'b0;
  bit enable_confirmed = 1'b0;
  logic [31:0] pre_reset_regs[8];

  // beamformer driver
  bf_beat_t bf_queue[$];
  bit bf_gaps = 1'b0;
  bit bf_withdraw = 1'b0;
  int bf_gap = 0;
  int accepted = 0;
  longint last_accept = -1000;
  longint last_ready = -1;
  int line_count = 0;
  int line_beat = 0;
  longint line_start = 0;
  logic [127:0] a_store[$];
  bit feeding = 1'b0;
  int feed_length = 64;

  // envelope sink
  expect_t expected[$];
  bit env_stalls = 1'b0;
  int stall_percent = 0;
  int stall_burst = 0;
  longint last_stall = -1;
  bit stall_q = 1'b0;
  logic [67:0] env_q = '0;
  int env_beats = 0;
  int env_samples = 0;
  int env_firsts = 0;
  int env_lasts = 0;
  int max_latency = -1;

  // output rate over pulse-B lines
  bit rate_open = 1'b0;
  real rate_start = 0.0;
  int rate_count = 0;
  longint rate_samples = 0;
  real rate_ns = 0.0;

  // capture bus
  logic [135:0] cap_q1 = '0;
  logic [135:0] cap_q2 = '0;
  int cap_edges = 0;

  // coefficients as loaded, and output kept for a check of our own
  int coef_taps[2][4][TAPS * LANES];
  bit keep_output = 1'b0;
  env_beat_t kept[$];

  // register host
  bit host_busy = 1'b0;
  int transfer_edges = 0;
  bit host_write = 1'b0;
  logic [15:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  int ack_rises = 0;
  bit ack_q = 1'b0;
  bit req_q = 1'b0;
  int req_edges = 0;
  int low_edges = 0;
  int calm_edges = 0;
  bit req_calm = 1'b0;
  logic [31:0] rdata_q = '0;
  longint request_cycle = 0;

  // Failures stop the run at the first $error, so print the detail first
  task automatic fail(input string message);
    errors++;
    $display("[%0t] cycle %0d test %s: %s", $time, cycle, test_name, message);
    $error("%s", message);
  endtask

  function automatic logic [31:0] random32();
    return $urandom();
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic int random_sample(int amplitude);
    return int'($urandom_range(0, 2 * amplitude)) - amplitude;
  endfunction

  function automatic logic [15:0] clip16(int value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic int lane_of(logic [127:0] data, int lane);
    return int'($signed(data[16 * lane +: 16]));
  endfunction

  function automatic bit is_ctrl(logic [15:0] addr);
    return addr[15:2] == ADDR_CTRL[15:2];
  endfunction

  // core clock side

  always @(posedge clk) begin
    watch_core_reset();
    check_capture();
    sink_envelope();
    drive_beamformer();
    cycle <= cycle + 1;
  end

  // Snapshot for reads that complete while the core reset is being taken in
  always @(negedge rst_n) begin
    for (int i = 0; i < 8; i++)
      pre_reset_regs[i] = model.reg_read(16'(4 * i));
  end

  task automatic watch_core_reset();
    if (!rst_n)
      core_low++;
    else
      core_low = 0;

    if (core_low == RESET_SEEN)
      enable_allowed = 1'b0;
    if (!rst_n)
      enable_confirmed = 1'b0;

    // Outputs in flight are lost with the reset, so the model starts over here
    if (core_low == ENV_RESET_SEEN) begin
      judge_core = 1'b1;
      expected.delete();
      model.reset();
      bf_queue.delete();
      bf_gap = 0;
      a_store.delete();
      rate_open = 1'b0;
      core_flushes++;
    end

    if (judge_core) begin
      if (bf_ready && core_low >= RESET_SEEN)
        fail("bf_ready high during core reset");
      if (bf_ready && !enable_allowed && !host_enabling())
        fail("bf_ready high while the block is not enabled");
      if (bf_ready && cycle - last_accept < PERIOD)
        fail($sformatf("bf_ready high %0d cycles after an acceptance", cycle - last_accept));

      // Without backpressure at most two credits are in use, so the input runs at exactly 40 MS/s
      if (!bf_ready && core_low == 0 && enable_confirmed && cycle - last_stall > 200 &&
          cycle - last_accept == PERIOD)
        fail("bf_ready low 25 cycles after an acceptance, with no backpressure");
      if (env_valid && core_low >= ENV_RESET_SEEN)
        fail("env_valid high during core reset");
    end
  endtask

  function automatic bit host_enabling();
    return host_busy && host_write && is_ctrl(host_addr) && host_wdata[0];
  endfunction

  // cap_out must be cap_in of exactly two edges before
  task automatic check_capture();
    if (cap_edges >= 2 && cap_out !== cap_q2)
      fail($sformatf("cap_out %h, expected %h", cap_out, cap_q2));
    cap_q2 = cap_q1;
    cap_q1 = cap_in;
    cap_edges++;
    cap_in <= {8'($urandom()), random128()};
    scan_noise <= {4'($urandom()), 32'($urandom()), 32'($urandom())};
  endtask

  task automatic sink_envelope();
    expect_t want;
    logic [67:0] got;
    int latency;

    got = {env_data, env_pair, env_first, env_last};
    if (!env_ready)
      last_stall = cycle;

    if (judge_core && env_valid && env_ready) begin
      env_beats++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected env beat data %h pair %0d first %0d last %0d",
                       env_data, env_pair, env_first, env_last));
      end else begin
        want = expected.pop_front();
        if (got !== want.beat)
          fail($sformatf("env beat %0d: got data %h pair %0d first %0d last %0d, expected data %h pair %0d first %0d last %0d",
                         env_beats, env_data, env_pair, env_first, env_last,
                         want.beat.data, want.beat.pair, want.beat.first, want.beat.last));
        if (env_pair == 2'd0)
          count_sample();
        if (keep_output)
          kept.push_back(got);
        if (env_pair == 2'd3 && want.cycle > last_stall) begin
          latency = int'(cycle - want.cycle);
          if (latency > max_latency)
            max_latency = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("latency %0d cycles from acceptance to the pair-3 beat", latency));
        end
      end
    end

    // valid/ready hold rule
    if (judge_core && stall_q && core_low == 0 && (!env_valid || got !== env_q))
      fail("env_* changed while env_valid was held off by env_ready");
    stall_q = env_valid && !env_ready;
    env_q = got;

    env_ready <= next_ready();
  endtask

  task automatic count_sample();
    env_samples++;
    if (env_first)
      env_firsts++;
    if (env_last)
      env_lasts++;

    if (env_first) begin
      rate_open = 1'b1;
      rate_start = $realtime;
      rate_count = 1;
    end else if (rate_open) begin
      rate_count++;
    end
    if (env_last && rate_open) begin
      rate_samples += rate_count - 1;
      rate_ns += $realtime - rate_start;
      rate_open = 1'b0;
    end
  endtask

  function automatic bit next_ready();
    if (!env_stalls)
      return 1'b1;
    if (stall_burst > 0) begin
      stall_burst--;
      return 1'b0;
    end
    if ($urandom_range(0, 999) < 3) begin
      stall_burst = $urandom_range(20, 400);
      return 1'b0;
    end
    return $urandom_range(0, 99) >= stall_percent;
  endfunction

  task automatic drive_beamformer();
    bit presenting;
    bf_beat_t next;

    presenting = bf_valid;
    if (bf_ready)
      last_ready = cycle;
    if (bf_valid && bf_ready) begin
      accept_beat(bf_data, bf_first);
      presenting = 1'b0;
    end

    // The core reset ended this handshake, so the held beat becomes a stray one without bf_first
    if (core_low == ENV_RESET_SEEN && presenting) begin
      bf_data <= random128();
      bf_first <= 1'b0;
    end

    // Only while the block is disabled, so that no handshake is broken
    if (bf_withdraw && presenting) begin
      presenting = 1'b0;
      bf_valid <= 1'b0;
      bf_queue.delete();
      bf_withdraw = 1'b0;
    end

    if (!presenting) begin
      if (bf_gap > 0) begin
        bf_gap--;
        bf_valid <= 1'b0;
      end else if (bf_queue.size() != 0) begin
        next = bf_queue.pop_front();
        bf_data <= next.data;
        bf_first <= next.first;
        bf_valid <= 1'b1;
        if (bf_gaps && $urandom_range(0, 2) == 0)
          bf_gap = $urandom_range(1, 40);
      end else begin
        bf_valid <= 1'b0;
      end
    end
  endtask

  task automatic accept_beat(logic [127:0] data, logic first);
    env_beat_t beats[$];
    int outstanding;

    if (judge_core && core_low >= RESET_SEEN)
      fail("bf_* beat accepted during core reset");
    if (cycle - last_accept < PERIOD)
      fail($sformatf("bf_* beats accepted %0d cycles apart", cycle - last_accept));

    outstanding = (expected.size() + 3) / 4;
    model.bf_beat(data, first, beats);
    if (beats.size() != 0 && outstanding >= OUTSTANDING_LIMIT)
      fail($sformatf("pulse-B beat accepted with %0d samples not yet delivered", outstanding));
    foreach (beats[i])
      expected.push_back('{beats[i], cycle});

    last_accept = cycle;
    accepted++;
    if (first) begin
      line_count++;
      line_beat = 0;
      line_start = cycle;
    end else begin
      line_beat++;
    end
  endtask

  // register clock side

  always @(posedge reg_clk) begin
    if (!rst_n)
      core_low_reg++;
    else
      core_low_reg = 0;
    if (!reg_rst_n)
      reg_low++;
    else
      reg_low = 0;
    if (reg_low == RESET_SEEN)
      judge_reg = 1'b1;

    if (judge_reg) begin
      if (reg_ack && core_low_reg >= RESET_SEEN)
        fail("reg_ack high while the register side sees the core reset");
      if (reg_low >= RESET_SEEN && (reg_ack || reg_rdata !== 32'd0))
        fail("reg_ack or reg_rdata not cleared by the register reset");
      // The request is registered, then crosses to clk and the acknowledge crosses back, so an
      // acknowledge seen within two edges of the request cannot belong to it
      if (reg_ack && !ack_q) begin
        if (req_edges < 2)
          fail("reg_ack rose without reg_req");
        if (ack_rises != 0)
          fail("reg_ack rose twice for one request");
        if (req_calm && req_edges - 1 > ACK_RISE_EDGES)
          fail($sformatf("reg_ack rose %0d reg_clk edges after the request was registered", req_edges - 1));
        ack_rises++;
      end
      if (reg_ack && low_edges > ACK_FALL_EDGES)
        fail("reg_ack still high three reg_clk edges after reg_req was registered low");

      // read data is loaded one cycle before reg_ack rises and holds while it is high
      if (reg_ack && host_busy && !host_write && reg_rdata !== rdata_q)
        fail($sformatf("reg_rdata changed from %h to %h around reg_ack", rdata_q, reg_rdata));
    end

    if ((reg_req && !req_q) || reg_low != 0)
      ack_rises = 0;
    if (reg_req && !req_q)
      req_calm = calm_edges >= 8;
    if (!rst_n || !reg_rst_n)
      req_calm = 1'b0;
    req_edges = reg_req ? req_edges + 1 : 0;
    low_edges = reg_req ? 0 : low_edges + 1;
    calm_edges = (rst_n && reg_rst_n) ? calm_edges + 1 : 0;
    ack_q = reg_ack;
    req_q = reg_req;
    rdata_q = reg_rdata;
  end

  // Four-phase transfer. A read is checked against the model when check is set. A write acknowledged
  // while rst_n is low was done before the core reset took it away, so the model skips it.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int hold = 0, input bit now = 1'b0,
                            input bit check = 1'b1);
    int waited;
    logic [31:0] want;

    if (now)
      #0.013;
    else
      @(negedge reg_clk);
    reg_addr = addr;
    reg_write = write;
    reg_wdata = wdata;
    reg_req = 1'b1;
    request_cycle = cycle;
    host_busy = 1'b1;
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    if (write && is_ctrl(addr) && wdata[0])
      enable_allowed = 1'b1;
    if (write && is_ctrl(addr) && !wdata[0])
      enable_confirmed = 1'b0;

    waited = 0;
    transfer_edges = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      transfer_edges++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", addr));
    end while (!reg_ack);
    rdata = reg_rdata;

    if (write) begin
      if (rst_n) begin
        model.reg_write(addr, wdata);
        if (is_ctrl(addr)) begin
          enable_allowed = wdata[0];
          enable_confirmed = wdata[0];
        end
      end
    end else if (check) begin
      if (!rst_n)
        want = (addr < 16'h0020) ? pre_reset_regs[addr[4:2]] : 32'd0;
      else
        want = model.reg_read(addr);
      if (rdata !== want)
        fail($sformatf("read of %h gave %h, expected %h", addr, rdata, want));
    end

    repeat (hold)
      @(posedge reg_clk);
    transfer_edges += hold;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_addr = 16'($urandom());
    reg_wdata = random32();
    reg_write = 1'($urandom());

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      transfer_edges++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("reg_ack stuck high after the request for %h", addr));
    end while (reg_ack);
    host_busy = 1'b0;
  endtask

  task automatic reg_wr(input logic [15:0] addr, input logic [31:0] data, input int hold = 0);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, hold);
  endtask

  task automatic reg_rd(input logic [15:0] addr, input int hold = 0);
    logic [31:0] unused;
    reg_access(1'b0, addr, 32'd0, unused, hold);
  endtask

  task automatic read_all_registers();
    for (int i = 0; i < 8; i++)
      reg_rd(16'(4 * i));
  endtask

  // setup and traffic

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(60.0 + 0.1 * $urandom_range(0, 99));
    reg_rst_n = 1'b1;
    #(0.1 * $urandom_range(1, 99));
    rst_n = 1'b1;
    repeat (3)
      @(posedge reg_clk);
  endtask

  task automatic configure(input int length, input int zone_log2, input logic [15:0] zone_set,
                           input int shift_fund, input int shift_harm);
    reg_wr(ADDR_LINE_LENGTH, length);
    reg_wr(ADDR_ZONE_LOG2, zone_log2);
    reg_wr(ADDR_ZONE_SET, {16'd0, zone_set});
    reg_wr(ADDR_SHIFT, {19'd0, 5'(shift_harm), 3'd0, 5'(shift_fund)});
  endtask

  // Both streams of sets first_set .. first_set+sets-1, random coefficients within amplitude
  function automatic logic [15:0] coefficient(int amplitude);
    if (amplitude > 32767)
      return $urandom_range(0, 1) ? 16'h7fff : 16'h8000;
    return clip16(random_sample(amplitude));
  endfunction

  task automatic load_coefficients(input int first_set, input int sets, input int amplitude);
    logic [15:0] low;
    logic [15:0] high;
    int set;
    int row;
    int word;

    for (int stream = 0; stream < 2; stream++) begin
      reg_wr(ADDR_COEF_ADDR, (stream << 9) | (first_set << 7));
      for (int i = 0; i < sets * TAPS * 6; i++) begin
        set = first_set + i / (TAPS * 6);
        row = (i / 6) % TAPS;
        word = i % 6;
        low = coefficient(amplitude);
        high = coefficient(amplitude);
        if (2 * word < LANES)
          coef_taps[stream][set][TAPS * 2 * word + row] = int'($signed(low));
        if (2 * word + 1 < LANES)
          coef_taps[stream][set][TAPS * (2 * word + 1) + row] = int'($signed(high));
        reg_wr(ADDR_COEF_DATA, {high, low});
      end
    end
  endtask

  task automatic enable();
    reg_wr(ADDR_CTRL, 32'd1);
  endtask

  function automatic void push_beat(logic [127:0] data, logic first);
    bf_queue.push_back('{data, first});
  endfunction

  function automatic logic [127:0] random_beat(int amplitude);
    logic [127:0] data;
    for (int lane = 0; lane < SLICES; lane++)
      data[16 * lane +: 16] = clip16(random_sample(amplitude));
    return data;
  endfunction

  function automatic void push_a(int length, int amplitude);
    logic [127:0] data;
    a_store.delete();
    for (int i = 0; i < length; i++) begin
      data = random_beat(amplitude);
      a_store.push_back(data);
      push_beat(data, i == 0);
    end
  endfunction

  // Pulse B is the inverted pulse A with a leak of (leak + 2*lane + 3*(i/16 mod 8))/256, so that
  // every lane and zone fits its own scale, plus uncorrelated noise.
  function automatic void push_b(int length, int leak, int noise);
    logic [127:0] data;
    int a;
    int gain;
    for (int i = 0; i < length; i++) begin
      for (int lane = 0; lane < SLICES; lane++) begin
        a = (i < a_store.size()) ? lane_of(a_store[i], lane) : random_sample(4000);
        gain = leak + 2 * lane + 3 * ((i >> 4) & 7);
        data[16 * lane +: 16] = clip16(-a + ((a * gain) >>> 8) + random_sample(noise));
      end
      push_beat(data, i == 0);
    end
  endfunction

  function automatic void push_pair(int length, int amplitude = 6000, int leak = 20, int noise = 400);
    push_a(length, amplitude);
    push_b(length, leak, noise);
  endfunction

  function automatic void push_stray(int beats);
    for (int i = 0; i < beats; i++)
      push_beat(random_beat(3000), 1'b0);
  endfunction

  // Keeps whole pairs queued while feeding is set
  task automatic feeder();
    while (feeding) begin
      if (bf_queue.size() < 2 * feed_length)
        push_pair(feed_length, 5000 + random_sample(2000), 16 + random_sample(8), 300);
      repeat (16)
        @(posedge clk);
    end
  endtask

  task automatic wait_line_beat(input int line, input int beat);
    while (line_count < line || (line_count == line && line_beat < beat))
      @(posedge clk);
  endtask

  task automatic drain(input int limit = 100000);
    int waited;
    waited = 0;
    while (bf_queue.size() != 0 || bf_valid || expected.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d beats queued, %0d env beats expected",
                       bf_queue.size(), expected.size()));
        break;
      end
    end
    // Scale fits of the last zone may still be in the divider
    repeat (400)
      @(posedge clk);
  endtask

  task automatic pulse_core_reset(input real length_ns);
    #0.011;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length_ns);
    #0.011;
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(input real length_ns, input real skew_ns);
    #0.011;
    if (skew_ns == 0.0) begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      #(length_ns);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end else if (skew_ns > 0.0) begin
      rst_n = 1'b0;
      #(skew_ns);
      reg_rst_n = 1'b0;
      #(length_ns - skew_ns);
      rst_n = 1'b1;
      #(skew_ns);
      reg_rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b0;
      #(-skew_ns);
      rst_n = 1'b0;
      #(length_ns + skew_ns);
      reg_rst_n = 1'b1;
      #(-skew_ns);
      rst_n = 1'b1;
    end
  endtask

  task automatic wait_req_seen();
    while (!reg_req)
      @(posedge reg_clk);
  endtask

  // runs

  // Sustained traffic with bf_valid and env_ready high, for throughput, latency and power
  task automatic test_workload();
    int lengths[4] = '{64, 100, 128, 77};
    int first_line;
    real traffic_start;

    power_up();
    configure(lengths[0], 4, 16'h4444, 12, 13);
    load_coefficients(0, 2, 2500);
    enable();

    traffic_start = $realtime;
    first_line = line_count;
    foreach (lengths[p])
      push_pair(lengths[p], 7000, 20 + 4 * p, 400);

    // Settings for the next pair go in early in the pulse-B line, far from any line start
    for (int p = 1; p < 4; p++) begin
      wait_line_beat(first_line + 2 * p, 4);
      reg_wr(ADDR_LINE_LENGTH, lengths[p]);
      reg_wr(ADDR_ZONE_LOG2, 4 + p % 3);
      reg_wr(ADDR_SHIFT, {19'd0, 5'(12 + p), 3'd0, 5'(11 + p)});
    end
    drain();

    $display("FIGURE traffic_start_ns %0d", longint'(traffic_start));
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    if (rate_ns <= 0.0)
      fail("no complete pulse-B line to measure the output rate");
    else
      $display("FIGURE output_msps %0.1f", 16.0 * rate_samples * 1000.0 / rate_ns);
    if (max_latency < 0)
      fail("no latency measured");
    else
      $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // One pair at the reset settings: 8,192 samples, zones of 1,024 and all four coefficient sets
  task automatic test_full_line();
    power_up();
    load_coefficients(0, 4, 3000);
    enable();
    push_pair(8192, 8000, 24, 300);
    drain(600000);
    reg_rd(ADDR_STATUS);
  endtask

  // bf_valid held high against random and bursty env_ready stalls
  task automatic test_backpressure();
    power_up();
    configure(64, 4, 16'h0000, 12, 12);
    load_coefficients(0, 1, 2500);
    enable();
    env_stalls = 1'b1;
    stall_percent = 50;
    push_pair(64);
    push_pair(64);
    wait_line_beat(line_count + 3, 10);
    stall_percent = 90;
    drain();
    stall_percent = 20;
    push_pair(72, 7000, 30, 500);
    drain();
  endtask

  // Bad line lengths, and sample counts after them, checked against the framing rules as well
  task automatic test_framing();
    int length = 64;
    int samples;
    int lasts;
    int firsts;

    power_up();
    configure(length, 4, 16'h0000, 12, 12);
    load_coefficients(0, 1, 2500);
    enable();
    samples = env_samples;
    lasts = env_lasts;
    firsts = env_firsts;

    // stray beats before the first line, then a good pair
    push_stray(3);
    push_pair(length);
    drain();
    reg_rd(ADDR_STATUS);

    // one-beat pulse A: the next line is discarded, then pairing restarts
    push_a(1, 3000);
    push_a(12, 3000);
    push_pair(length);
    drain();
    reg_rd(ADDR_STATUS);
    reg_wr(ADDR_STATUS, 32'hffff_fffe);
    reg_rd(ADDR_STATUS);
    reg_wr(ADDR_STATUS, 32'h0000_0001);
    reg_rd(ADDR_STATUS);

    // short pulse A
    push_a(20, 3000);
    push_a(10, 3000);
    push_pair(length);
    drain();
    reg_rd(ADDR_STATUS);
    reg_wr(ADDR_STATUS, 32'h0000_0001);

    // long pulse A: cut at L and the next line discarded
    push_a(length + 1, 3000);
    push_a(length, 3000);
    push_pair(length);
    // short pulse B
    push_a(length, 5000);
    push_b(40, 20, 300);
    push_pair(length);
    // long pulse B, then four more in a row, back to back
    for (int i = 0; i < 5; i++) begin
      push_a(length, 5000);
      push_b(length + 1, 20, 300);
    end
    push_pair(length);
    drain();
    reg_rd(ADDR_STATUS);
    reg_wr(ADDR_STATUS, 32'h0000_0001);
    reg_rd(ADDR_STATUS);

    samples = env_samples - samples;
    lasts = env_lasts - lasts;
    firsts = env_firsts - firsts;
    if (samples != 11 * length + 40 || lasts != 11 || firsts != 12)
      fail($sformatf("framing gave %0d samples, %0d first and %0d last; expected %0d, 12 and 11",
                     samples, firsts, lasts, 11 * length + 40));

    // ENABLE cleared in a pulse-B line: samples taken come out, the line is abandoned without a
    // judgement, and after the next enable the sequencer waits for bf_first
    push_pair(length);
    wait_line_beat(line_count + 2, 20);
    reg_wr(ADDR_CTRL, 32'd0);
    repeat (100)
      @(posedge clk);
    bf_withdraw = 1'b1;
    repeat (300)
      @(posedge clk);
    if (expected.size() != 0)
      fail("samples taken before ENABLE was cleared did not all come out");
    reg_rd(ADDR_STATUS);
    enable();
    push_b(10, 20, 300);
    push_pair(length);
    drain();
    reg_rd(ADDR_STATUS);
  endtask

  function automatic string offset_name(int offset);
    if (offset == 0)
      return "W";
    return $sformatf("W%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  // CTRL.ENABLE cleared in a pulse-B line at full rate, with the next acceptance swept over the
  // cycles around the edge W at which the write takes effect. Beats taken up to W + 1 come out, the
  // line is abandoned after them without a judgement, and nothing else comes out.
  task automatic test_disable_sweep();
    int offsets[6] = '{3, 2, 1, 0, -1, -2};
    int swept_beat = 15;
    longint reg_cycles;
    longint lag;
    longint beat_62;
    longint start;
    longint planned_request;
    longint planned_line;
    longint effect;
    int steps;
    int gap;
    int taken;
    int a_line;
    int samples;
    int firsts;
    int lasts;
    logic [31:0] status;
    logic [31:0] unused;

    // Coefficient set 0 of both streams stays loaded through the resets
    power_up();
    configure(64, 4, 16'h0000, 12, 12);

    // reg_clk period in clk cycles
    @(negedge reg_clk);
    start = cycle;
    @(negedge reg_clk);
    reg_cycles = cycle - start;

    // With no beat offered bf_ready stays high, so its last high edge is W + 1 of a write of 0
    enable();
    repeat (2 * PERIOD)
      @(posedge clk);
    if (!bf_ready)
      fail("bf_ready did not rise after ENABLE was set");
    reg_access(1'b1, ADDR_CTRL, 32'd0, unused);
    lag = last_ready - 1 - request_cycle;
    if (lag < 1)
      fail("bf_ready fell before the write of CTRL was requested");
    $display("a write of CTRL takes effect %0d cycles after the request is raised", lag);

    // Beat swept_beat of pulse B closes zone 0, so whether it was processed also shows in the
    // scale that the next pair uses
    foreach (offsets[p]) begin
      enable();
      samples = env_samples;
      firsts = env_firsts;
      lasts = env_lasts;
      a_line = line_count + 1;
      push_a(64, 6000);
      push_b(swept_beat + 2, 12 + 5 * p, 300);

      // Pulse-A beat 63 is taken 25 cycles after beat 62, and pulse B gap + 1 cycles after that.
      // We pick the reg_clk cycle of the write and the gap so that bf_ready would rise for beat
      // swept_beat of pulse B at W + offset.
      wait_line_beat(a_line, 62);
      beat_62 = last_accept;
      @(negedge reg_clk);
      start = cycle;
      steps = 0;
      do begin
        steps++;
        gap = int'(start + steps * reg_cycles + lag + offsets[p] - beat_62 - PERIOD - 1 -
                  PERIOD * swept_beat);
      end while (gap < PERIOD - 1);
      bf_gap = gap;
      planned_line = beat_62 + PERIOD + 1 + gap;
      planned_request = start + steps * reg_cycles;

      repeat (steps - 1)
        @(negedge reg_clk);
      reg_wr(ADDR_CTRL, 32'd0);
      effect = request_cycle + lag;
      if (request_cycle != planned_request || line_start != planned_line)
        fail($sformatf("sweep point %s: pulse B began at cycle %0d and the request at %0d, planned %0d and %0d",
                       offset_name(offsets[p]), line_start, request_cycle, planned_line, planned_request));

      // Only a beat offered by W + 1 is taken
      taken = (offsets[p] <= 1) ? swept_beat + 1 : swept_beat;
      repeat (2 * LATENCY_LIMIT)
        @(posedge clk);
      if (line_count != a_line + 1 || line_beat != taken - 1 ||
          last_accept != planned_line + PERIOD * (taken - 1))
        fail($sformatf("next beat at %s: pulse-B beats 0 to %0d taken, the last at cycle %0d; expected 0 to %0d, the last at %0d",
                       offset_name(offsets[p]), line_beat, last_accept, taken - 1,
                       planned_line + PERIOD * (taken - 1)));
      if (last_ready > effect + 1)
        fail($sformatf("bf_ready high at %s", offset_name(int'(last_ready - effect))));

      // every taken sample out, and nothing more
      if (expected.size() != 0)
        fail($sformatf("next beat at %s: %0d env beats of taken samples never came out",
                       offset_name(offsets[p]), expected.size()));
      samples = env_samples - samples;
      firsts = env_firsts - firsts;
      lasts = env_lasts - lasts;
      if (samples != taken || firsts != 1 || lasts != 0)
        fail($sformatf("next beat at %s: %0d samples out, %0d first and %0d last; expected %0d, 1 first and no last",
                       offset_name(offsets[p]), samples, firsts, lasts, taken));

      $display("next beat at %s: %0d pulse-B beats taken, %0d samples out", offset_name(offsets[p]),
               line_beat + 1, samples);

      if (!bf_valid)
        fail("no beat left on offer after the write");
      bf_withdraw = 1'b1;
      repeat (2)
        @(posedge clk);
      reg_access(1'b0, ADDR_STATUS, 32'd0, status);
      if (status[0])
        fail($sformatf("next beat at %s: the abandoned line set FRAME_ERROR", offset_name(offsets[p])));
    end
  endtask

  // Zones held at 7, a line that ends inside a zone and a one-sample last zone, with sets 0 and 3
  // taking turns by zone
  task automatic test_zones();
    power_up();
    configure(300, 4, 16'hcccc, 12, 13);
    load_coefficients(0, 1, 2500);
    load_coefficients(3, 1, 2500);
    enable();
    push_pair(300, 6000, 10, 300);
    push_pair(300, 6000, 30, 300);
    drain();
    reg_rd(ADDR_STATUS);

    configure(100, 4, 16'h3333, 13, 12);
    push_pair(100, 6000, 40, 300);
    push_pair(100, 6000, 12, 300);
    drain();
    reg_rd(ADDR_STATUS);

    // zone ends one sample apart: index 63 closes zone 3 and index 64 is a zone of its own
    configure(65, 4, 16'h3030, 12, 12);
    push_pair(65, 6000, 20, 300);
    push_pair(65, 6000, 28, 300);
    drain();
    reg_rd(ADDR_STATUS);
  endtask

  // Reload an unused set while traffic flows, then switch zones onto it
  task automatic test_coef_reload();
    power_up();
    configure(64, 4, 16'h0000, 12, 12);
    load_coefficients(0, 1, 2500);
    enable();

    feed_length = 64;
    feeding = 1'b1;
    fork
      feeder();
    join_none
    load_coefficients(1, 1, 4000);

    // The new table applies from the next pulse-A line
    wait_line_beat(line_count + 1, 3);
    reg_wr(ADDR_ZONE_SET, 32'h0000_4444);
    wait_line_beat(line_count + 4, 3);
    reg_wr(ADDR_ZONE_SET, 32'h0000_5555);
    wait_line_beat(line_count + 4, 3);
    feeding = 1'b0;
    drain();
  endtask

  // Every register, clamps, write-one-to-clear, unmapped addresses and COEF_ADDR stepping
  task automatic test_registers();
    logic [31:0] patterns[4] = '{32'hffff_ffff, 32'h0000_0000, 32'h5555_aaaa, 32'haaaa_5555};
    int length_values[13] = '{0, 1, 63, 64, 65, 4095, 8191, 8192, 8193, 16383, 32'h4000, 32'h10000, -1};
    logic [9:0] coef_starts[14] = '{10'h000, 10'h001, 10'h004, 10'h005, 10'h006, 10'h007, 10'h055,
                                    10'h05d, 10'h07d, 10'h0fd, 10'h1fd, 10'h3fd, 10'h07e, 10'h3ff};
    logic [15:0] unmapped[5] = '{16'h0020, 16'h003c, 16'h0100, 16'h8000, 16'hfffc};

    power_up();

    // Stray beats wait on bf_valid while the block is disabled, and are never taken
    push_stray(2);
    read_all_registers();
    reg_rd(16'h0020);

    for (int i = 0; i < 8; i++) begin
      if (16'(4 * i) == ADDR_COEF_DATA || 16'(4 * i) == ADDR_CTRL)
        continue;
      foreach (patterns[p]) begin
        reg_wr(16'(4 * i), patterns[p]);
        reg_rd(16'(4 * i));
      end
    end

    // clamps
    foreach (length_values[i]) begin
      reg_wr(ADDR_LINE_LENGTH, length_values[i]);
      reg_rd(ADDR_LINE_LENGTH);
    end
    for (int g = 0; g < 16; g++) begin
      reg_wr(ADDR_ZONE_LOG2, g);
      reg_rd(ADDR_ZONE_LOG2);
    end

    // byte address bits are ignored, unmapped addresses read 0 and ignore writes
    reg_wr(ADDR_ZONE_SET | 16'h3, 32'h0000_1234);
    reg_rd(ADDR_ZONE_SET | 16'h1);
    reg_wr(ADDR_SHIFT | 16'h2, 32'h0000_0a05);
    reg_rd(ADDR_SHIFT | 16'h3);
    foreach (unmapped[i]) begin
      reg_wr(unmapped[i], random32());
      reg_rd(unmapped[i]);
    end
    read_all_registers();

    // COEF_ADDR steps over words, rows and {stream, set}, with wrap
    foreach (coef_starts[i]) begin
      reg_wr(ADDR_COEF_ADDR, {22'd0, coef_starts[i]});
      reg_wr(ADDR_COEF_DATA, random32());
      reg_rd(ADDR_COEF_DATA);
      reg_rd(ADDR_COEF_ADDR);
    end

    // slow host
    reg_wr(ADDR_LINE_LENGTH, 64, 25);
    reg_rd(ADDR_LINE_LENGTH, 25);

    // FRAME_ERROR from a short pulse-A line, then cleared by writing one
    reg_wr(ADDR_ZONE_LOG2, 4);
    enable();
    reg_rd(ADDR_CTRL);
    push_a(20, 3000);
    push_a(6, 3000);
    push_a(3, 3000);
    drain();
    reg_rd(ADDR_STATUS);
    reg_wr(ADDR_STATUS, 32'h0000_0000);
    reg_rd(ADDR_STATUS);
    reg_wr(ADDR_STATUS, 32'hffff_fffe);
    reg_rd(ADDR_STATUS);
    reg_wr(ADDR_STATUS, 32'h0000_0001);
    reg_rd(ADDR_STATUS);

    // disable: held beats are not taken again
    reg_wr(ADDR_CTRL, 32'hffff_fffe);
    reg_rd(ADDR_CTRL);
    push_stray(2);
    repeat (200)
      @(posedge clk);
    if (bf_queue.size() + bf_valid != 2)
      fail("beats were taken while the block was disabled");
    bf_withdraw = 1'b1;
    repeat (2)
      @(posedge clk);
    read_all_registers();
  endtask

  // Restores settings after a core reset and restarts traffic
  task automatic restart_after_core_reset(input int length);
    configure(length, 4, 16'h0000, 12, 12);
    enable();
  endtask

  // One register transfer with a reset pulse starting at the given reg_clk edge after the
  // request is first seen; a transfer after the reset follows in its first reg_clk cycle
  task automatic transfer_with_reset(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                     input int edge_index, input real phase_ns, input int which,
                                     input int hold = 0);
    logic [31:0] unused;
    fork
      reg_access(write, addr, data, unused, hold);
      begin
        wait_req_seen();
        repeat (edge_index)
          @(posedge reg_clk);
        #(phase_ns);
        case (which)
          0: pulse_core_reset(RESET_MIN_NS);
          1: pulse_reg_reset(RESET_MIN_NS);
          default: pulse_both_resets(RESET_MIN_NS, 0.0);
        endcase
      end
    join
    reg_access(1'b0, addr, 32'd0, unused, 0, 1'b1);
  endtask

  // Core reset alone: in mid-traffic, in each reg_clk cycle of a transfer, and while a slow host
  // holds an acknowledged request
  task automatic test_reset_core();
    logic [31:0] unused;
    int span;

    power_up();
    load_coefficients(0, 1, 2500);
    restart_after_core_reset(64);

    // mid pulse-B line, then mid pulse-A line, with bf_valid held high throughout
    push_pair(64);
    push_pair(64);
    wait_line_beat(line_count + 4, 30);
    pulse_core_reset(53.3);
    reg_access(1'b0, ADDR_LINE_LENGTH, 32'd0, unused, 0, 1'b1);
    push_stray(3);
    restart_after_core_reset(64);
    push_pair(64);
    push_pair(64);
    wait_line_beat(line_count + 3, 20);
    pulse_core_reset(RESET_MIN_NS);
    reg_access(1'b0, ADDR_CTRL, 32'd0, unused, 0, 1'b1);
    restart_after_core_reset(64);
    push_pair(64);
    drain();

    // reset swept over a write and over a read, from the request to the acknowledge falling
    reg_wr(ADDR_SHIFT, 32'h0000_0a0b);
    span = transfer_edges;
    $display("a register transfer takes %0d reg_clk edges", span);
    for (int k = 0; k <= span; k++) begin
      transfer_with_reset(1'b1, ADDR_LINE_LENGTH, 100 + 7 * k, k, 0.3 + 0.9 * (k % 10), 0);
      reg_wr(ADDR_SHIFT, 32'h0000_0a0b + k);
      transfer_with_reset(1'b0, ADDR_SHIFT, 32'd0, k, 9.1 - 0.9 * (k % 10), 0);
    end

    // An acknowledged write must not be done again after the reset, and the host holding
    // reg_req high must see no second acknowledge
    reg_wr(ADDR_ZONE_SET, 32'h0000_1111);
    fork
      reg_wr(ADDR_LINE_LENGTH, 200, 40);
      begin
        wait (reg_ack);
        repeat (2)
          @(posedge reg_clk);
        pulse_core_reset(RESET_MIN_NS);
      end
    join
    reg_rd(ADDR_LINE_LENGTH);
    reg_rd(ADDR_ZONE_SET);
    fork
      reg_wr(ADDR_COEF_DATA, random32(), 40);
      begin
        wait (reg_ack);
        repeat (1)
          @(posedge reg_clk);
        pulse_core_reset(RESET_MIN_NS);
      end
    join
    reg_rd(ADDR_COEF_ADDR);

    // traffic again afterwards
    restart_after_core_reset(64);
    push_pair(64);
    drain();
  endtask

  // Register reset alone, swept over transfers while traffic keeps flowing untouched
  task automatic test_reset_reg();
    int span;

    power_up();
    configure(64, 4, 16'h0000, 12, 12);
    load_coefficients(0, 1, 2500);
    enable();

    feed_length = 64;
    feeding = 1'b1;
    fork
      feeder();
    join_none

    // COEF_ADDR writes are repeatable and leave the traffic alone
    reg_rd(ADDR_COEF_ADDR);
    span = transfer_edges;
    $display("a register transfer takes %0d reg_clk edges", span);
    for (int k = 0; k <= span; k++) begin
      transfer_with_reset(1'b1, ADDR_COEF_ADDR, 17 * k + 5, k, 0.3 + 0.9 * (k % 10), 1);
      transfer_with_reset(1'b0, ADDR_LINE_LENGTH, 32'd0, k, 9.1 - 0.9 * (k % 10), 1);
    end

    // slow host holding an acknowledged request through the register reset
    fork
      reg_wr(ADDR_COEF_ADDR, 32'h0000_02a3, 30);
      begin
        wait (reg_ack);
        repeat (3)
          @(posedge reg_clk);
        pulse_reg_reset(RESET_MIN_NS);
      end
    join
    reg_rd(ADDR_COEF_ADDR);

    feeding = 1'b0;
    drain();
    read_all_registers();
  endtask

  // Both resets at minimum length, alone and together, from random settings with traffic and a
  // transfer in flight
  task automatic test_reset_both();
    int length;
    int span;
    logic [31:0] unused;

    power_up();
    load_coefficients(0, 1, 2500);

    for (int round = 0; round < 5; round++) begin
      length = 64 + 8 * $urandom_range(0, 6);
      configure(length, 4 + $urandom_range(0, 2), 16'h0000, $urandom_range(9, 14), $urandom_range(9, 14));
      reg_wr(ADDR_COEF_ADDR, random32());
      enable();
      push_pair(length, 6000, 16, 300);
      push_pair(length, 6000, 24, 300);
      wait_line_beat(line_count + 2 + round % 2, 5 + 7 * round);

      fork
        reg_wr(ADDR_ZONE_SET, 32'h0000_0000);
        begin
          wait_req_seen();
          repeat (round)
            @(posedge reg_clk);
          #(1.3 * round + 0.4);
          case (round)
            0: pulse_core_reset(RESET_MIN_NS);
            1: pulse_reg_reset(RESET_MIN_NS);
            2: pulse_both_resets(RESET_MIN_NS, 0.0);
            3: pulse_both_resets(RESET_MIN_NS, 7.7);
            default: pulse_both_resets(RESET_MIN_NS, -12.3);
          endcase
        end
      join
      reg_access(1'b0, ADDR_CTRL, 32'd0, unused, 0, 1'b1);
      if (round == 1)
        drain();
      read_all_registers();
    end

    // both together in each reg_clk cycle of a write and of a read
    span = transfer_edges;
    for (int k = 0; k <= span; k++) begin
      transfer_with_reset(1'b1, ADDR_ZONE_LOG2, 4 + k % 7, k, 0.7 + 0.9 * (k % 10), 2);
      reg_wr(ADDR_LINE_LENGTH, 70 + k);
      transfer_with_reset(1'b0, ADDR_LINE_LENGTH, 32'd0, k, 8.8 - 0.9 * (k % 10), 2);
    end

    restart_after_core_reset(64);
    push_pair(64);
    drain();
  endtask

  // Full-scale inputs of both signs, clamped scales and saturated outputs
  task automatic test_saturation();
    logic [127:0] data;
    int a;
    int b;
    int zone;

    power_up();
    configure(64, 4, 16'h0000, 0, 0);
    load_coefficients(0, 1, 32768);
    enable();

    // Zone 0: extremes. Zone 1 of the first pair: a quiet zone whose fit clamps, positive on lanes
    // 0-2, negative on 3-5, no fit on 6-7; later pairs put full-scale d through those clamped
    // scales. Zone 2: a = b, so the zone keeps its scale. Zone 3: ordinary leakage.
    for (int pair = 0; pair < 3; pair++) begin
      a_store.delete();
      for (int phase = 0; phase < 2; phase++) begin
        for (int i = 0; i < 64; i++) begin
          zone = i >> 4;
          for (int lane = 0; lane < SLICES; lane++) begin
            if (phase == 0) begin
              case (zone)
                0: a = $urandom_range(0, 1) ? 32767 : -32768;
                1: a = (pair != 0) ? ($urandom_range(0, 1) ? 32767 : -32768) :
                       (lane < 3) ? 2 : (lane < 6) ? 1 : 5;
                2: a = random_sample(32767);
                default: a = random_sample(20000);
              endcase
              data[16 * lane +: 16] = clip16(a);
            end else begin
              a = lane_of(a_store[i], lane);
              case (zone)
                0: b = $urandom_range(0, 1) ? 32767 : -32768;
                1: b = (pair == 0) ? ((lane < 3) ? 1 : (lane < 6) ? 2 : 5) : -a;
                2: b = a;
                default: b = -a + a / 10;
              endcase
              data[16 * lane +: 16] = clip16(b);
            end
          end
          if (phase == 0)
            a_store.push_back(data);
          push_beat(data, i == 0);
        end
      end
      drain();
      reg_rd(ADDR_STATUS);
      if (pair == 0) begin
        reg_wr(ADDR_STATUS, 32'h0000_0700);
        reg_rd(ADDR_STATUS);
        reg_wr(ADDR_SHIFT, 32'h0000_141f);
      end else begin
        reg_wr(ADDR_STATUS, 32'h0000_ff01);
        reg_rd(ADDR_STATUS);
        reg_wr(ADDR_SHIFT, 32'h0000_0808);
      end
    end
  endtask

  function automatic int filter_output(int stream, int set, int history[$], int index, int shift);
    longint sum;
    sum = 0;
    for (int t = 0; t < TAPS * LANES && t <= index; t++)
      sum += longint'(coef_taps[stream][set][t]) * longint'(history[index - t]);
    if (shift > 0)
      sum += longint'(1) << (shift - 1);
    return int'($signed(clip16(int'(sum >>> shift))));
  endfunction

  // Output of the first pair after a core reset worked out here from the interface rules, apart
  // from the model: with all scales at 0 the cancel term is 0, so h = sat16((s + 1) >>> 1) and
  // f = sat16((d + 1) >>> 1), each filtered by its own taps of one set.
  task automatic check_first_pair(input logic [127:0] a_line[$], input logic [127:0] b_line[$],
                                  input int set, input int shift_fund, input int shift_harm);
    int fund[$];
    int harm[$];
    int a;
    int b;
    logic [31:0] worked;
    logic [31:0] seen;
    env_beat_t beat;

    if (kept.size() != 4 * b_line.size())
      fail($sformatf("first pair gave %0d env beats, expected %0d", kept.size(), 4 * b_line.size()));
    for (int lane = 0; lane < SLICES; lane++) begin
      fund.delete();
      harm.delete();
      for (int n = 0; n < b_line.size(); n++) begin
        a = lane_of(a_line[n], lane);
        b = lane_of(b_line[n], lane);
        fund.push_back(int'($signed(clip16((a - b + 1) >>> 1))));
        harm.push_back(int'($signed(clip16((a + b + 1) >>> 1))));
      end
      for (int n = 0; n < b_line.size() && 4 * n + 3 < kept.size(); n++) begin
        worked = {16'(filter_output(1, set, harm, n, shift_harm)), 16'(filter_output(0, set, fund, n, shift_fund))};
        beat = kept[4 * n + lane / 2];
        seen = (lane % 2 == 0) ? beat.data[31:0] : beat.data[63:32];
        if (seen !== worked || beat.pair != 2'(lane / 2) || beat.first != (n == 0) ||
            beat.last != (n == b_line.size() - 1))
          fail($sformatf("line %0d sample %0d: %h pair %0d first %0d last %0d, worked out %h", lane, n,
                         seen, beat.pair, beat.first, beat.last, worked));
      end
    end
  endtask

  // Taps at n = 0, 1, 11, 12, 13 and 64, then pairs back to back with different data
  task automatic test_history();
    int impulses[6] = '{0, 1, 11, 12, 13, 64};
    logic [127:0] data;
    logic [127:0] a_line[$];
    logic [127:0] b_line[$];
    int a;

    power_up();
    configure(80, 4, 16'h0000, 10, 11);
    load_coefficients(0, 1, 3000);
    enable();

    a_store.delete();
    for (int i = 0; i < 80; i++) begin
      data = '0;
      foreach (impulses[j])
        if (impulses[j] == i)
          for (int lane = 0; lane < SLICES; lane++)
            data[16 * lane +: 16] = 16'(1000 * (lane + 1) + 37 * j);
      a_store.push_back(data);
      push_beat(data, i == 0);
    end
    b_line.delete();
    for (int i = 0; i < 80; i++) begin
      for (int lane = 0; lane < SLICES; lane++) begin
        a = lane_of(a_store[i], lane);
        data[16 * lane +: 16] = clip16(-a + a / 8 + ((i == 79) ? 9000 : 0));
      end
      b_line.push_back(data);
      push_beat(data, i == 0);
    end
    a_line = a_store;
    keep_output = 1'b1;
    drain();
    keep_output = 1'b0;
    check_first_pair(a_line, b_line, 0, 10, 11);

    push_pair(80, 9000, 30, 800);
    drain();

    bf_gaps = 1'b1;
    push_pair(80, 3000, 10, 200);
    push_pair(80, 12000, 40, 100);
    drain();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "full_line": test_full_line();
      "backpressure": test_backpressure();
      "framing": begin
        test_framing();
        test_disable_sweep();
      end
      "zones": test_zones();
      "coef_reload": test_coef_reload();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "saturation": test_saturation();
      "history": test_history();
      default: fail({"unknown test ", test_name});
    endcase

    drain();
    if (expected.size() != 0)
      fail($sformatf("%0d env beats never delivered", expected.size()));
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d beats in, %0d env beats out, %0d core resets", test_name, accepted, env_beats,
             core_flushes - 1);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic real test_limit_us(string name);
    case (name)
      "full_line": return 900.0;
      "workload", "zones", "coef_reload", "framing", "reset_core", "reset_both": return 250.0;
      default: return 150.0;
    endcase
  endfunction

  bit setup_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++)
        seed = seed * 31 + test_name[i];
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    reg_phase_ns = 0.137 + 0.1 * $urandom_range(0, 98);
    watchdog_us = test_limit_us(test_name) * ((period_ns > 1.0) ? period_ns : 1.0);
    model = new();
    $display("test %s seed %0d clk %0.3f ns reg_clk phase %0.3f ns", test_name, seed, period_ns, reg_phase_ns);
    setup_done = 1'b1;
    run_test();
  end

  initial begin
    wait (setup_done);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (setup_done);
    #(reg_phase_ns);
    forever begin
      reg_clk = ~reg_clk;
      #5.0;
    end
  end

  initial begin
    wait (setup_done);
    #(watchdog_us * 1000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
