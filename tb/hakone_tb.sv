// Hakone-CORR top-level testbench

`timescale 1ns/1ps

module hakone_tb;

  import hakone_pkg::*;
  import hakone_model_pkg::*;

  // sample modes
  localparam int M_ZERO = 0;
  localparam int M_RANDOM = 1;
  localparam int M_CORRELATED = 2;
  localparam int M_CONST = 3;
  localparam int M_COLUMNS = 4;

  // readout ready modes
  localparam int R_LOW = 0;
  localparam int R_HIGH = 1;
  localparam int R_RANDOM = 2;

  localparam int FAR_BEFORE = 180;
  localparam int FAR_AFTER = 200;

  // offsets of reg_req from the noise-off pulse in the calibration write sweep
  localparam int CAL_SWEEP_LOW = -10;
  localparam int CAL_SWEEP_HIGH = 0;

  // clocks and resets
  real period_ns = 7.142;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  bit reg_clock_on = 0;

  // design ports
  logic [127:0] smp_data = 0;
  logic tim_dump = 0;
  logic [1:0] tim_state = 0;
  logic [63:0] ro_data;
  logic ro_valid;
  logic ro_last;
  logic ro_ready = 0;
  logic reg_req = 0;
  logic reg_wr = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [TOP_SCAN-1:0] scan_in = 0;
  logic [TOP_SCAN-1:0] scan_out;

  hakone_corr dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .smp_data(smp_data),
    .tim_dump(tim_dump),
    .tim_state(tim_state),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(ro_ready),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  hakone_model model;
  hakone_model model_alt;
  bit hold_alt = 0;
  bit held_done = 0;
  logic [7:0] held_addr;
  logic [31:0] held_data;
  int pulse_lead;
  string test_name;
  int errors = 0;
  longint cycle = 0;
  longint rng = 64'h2545_f491_4f6c_dd1d;

  int state_mode [4];
  int idle_mode = M_RANDOM;
  logic [7:0] const_sample = 8'h88;
  logic [127:0] pattern [longint];
  int pulse_at [longint];
  longint pulse_list [$];
  int pulse_index = 0;

  int ready_mode = R_HIGH;
  int word_index = 0;
  int frames_seen = 0;
  int dumps_seen = 0;
  longint fold_instants [$];
  hakone_frame received [$];
  hakone_frame incoming;
  bit prev_wait = 0;
  logic [63:0] prev_data;
  logic prev_last;

  // report a mismatch
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("MISMATCH at %0t, instant %0d: %s", $realtime, model.instant, text);
  endfunction

  // draw a 64-bit pseudo-random number; the bench keeps its own generator so runs repeat on any simulator
  function automatic longint next_random();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int random_range(int low, int high);
    longint value;
    value = next_random();
    if (value < 0)
      value = -value;
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic logic [3:0] clip4(int value);
    if (value > 7)
      return 4'(7);
    if (value < -8)
      return 4'(-8);
    return 4'(value);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // start reg_clk off the clk grid; its 50 ns against 7.142 ns keeps the phase drifting
  initial begin
    #(17.3);
    forever begin
      #(25.0) reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // planned pulses, kept in increasing order
  function automatic void plan_pulse(longint at, int state);
    if (pulse_list.size() > 0 && pulse_list[pulse_list.size()-1] >= at)
      $display("BENCH FAIL: pulse plan out of order at %0d", at);
    pulse_at[at] = state;
    pulse_list.push_back(at);
  endfunction

  function automatic void plan_regular(longint first, int states [$]);
    foreach (states[i])
      plan_pulse(first + longint'(i) * DUMP_PERIOD, states[i]);
  endfunction

  function automatic longint last_planned();
    if (pulse_list.size() == 0)
      return -1;
    return pulse_list[pulse_list.size()-1];
  endfunction

  function automatic void clear_plan();
    pulse_at.delete();
    pulse_list.delete();
    pattern.delete();
    pulse_index = 0;
  endfunction

  // state of the interval that a sample belongs to
  function automatic int upcoming_state(longint n);
    while (pulse_index < pulse_list.size() && pulse_list[pulse_index] <= n)
      pulse_index++;
    if (pulse_index < pulse_list.size())
      return pulse_at[pulse_list[pulse_index]];
    return -1;
  endfunction

  function automatic longint upcoming_pulse();
    if (pulse_index < pulse_list.size())
      return pulse_list[pulse_index];
    return -1;
  endfunction

  function automatic logic [127:0] make_sample(longint n);
    logic [127:0] sample;
    int state;
    int mode;
    int common_i;
    int common_q;
    if (pattern.exists(n))
      return pattern[n];
    state = upcoming_state(n);
    mode = (state < 0) ? idle_mode : state_mode[state];
    sample = 0;
    case (mode)
      M_RANDOM: sample = {next_random(), next_random()};
      M_CORRELATED: begin
        common_i = random_range(-8, 7);
        common_q = random_range(-8, 7);
        for (int e = 0; e < 16; e++)
          sample[8*e +: 8] = {clip4(common_i + random_range(-1, 1)), clip4(common_q + random_range(-1, 1))};
      end
      M_CONST: sample = {16{const_sample}};
      M_COLUMNS: sample = {{COLS{8'h10}}, {ROWS{8'h00}}};
      default: sample = 0;
    endcase
    return sample;
  endfunction

  // drive samples and pulses away from the active edge, and step the models
  always @(negedge clk) begin
    if (rst_n) begin
      logic [127:0] sample;
      bit pulse;
      int state;
      int folded_before;
      sample = make_sample(model.instant);
      pulse = pulse_at.exists(model.instant);
      state = pulse ? pulse_at[model.instant] : 0;
      smp_data <= sample;
      tim_dump <= pulse;
      tim_state <= 2'(state);
      folded_before = model.folded_dumps;
      if (model_alt != null)
        void'(model_alt.step(sample, pulse, state));
      void'(model.step(sample, pulse, state));
      if (model.folded_dumps != folded_before)
        fold_instants.push_back(model.instant - 1);
    end else begin
      smp_data <= 0;
      tim_dump <= 0;
      tim_state <= 0;
    end
    case (ready_mode)
      R_LOW: ro_ready <= 0;
      R_RANDOM: ro_ready <= next_random()[5];
      default: ro_ready <= 1;
    endcase
  end

  // count reset cycles, since a netlist's flops may start at any value before the reset acts
  int reset_cycles = 0;
  always @(posedge clk)
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;

  // readout checker
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles >= 2 && ro_valid !== 1'b0)
        fail("ro_valid is not 0 during a core reset");
      word_index = 0;
      prev_wait = 0;
    end else begin
      if (prev_wait && (ro_valid !== 1'b1 || ro_data !== prev_data || ro_last !== prev_last))
        fail("readout word changed or was withdrawn while it waited for ro_ready");
      if (ro_valid === 1'b1 && ro_ready === 1'b1) begin
        if (model.queue.size() == 0) begin
          fail($sformatf("readout word %0d with no frame expected: %016x", word_index, ro_data));
        end else begin
          logic [63:0] expected;
          expected = model.queue[0].words[word_index];
          if (ro_data !== expected)
            fail($sformatf("frame %0d word %0d: expected %016x, seen %016x",
                           frames_seen, word_index, expected, ro_data));
          if (ro_last !== (word_index == FRAME_WORDS - 1))
            fail($sformatf("frame %0d word %0d: ro_last is %b", frames_seen, word_index, ro_last));
          if (word_index == 0)
            incoming = new();
          incoming.words[word_index] = ro_data;
          if (word_index == 1)
            dumps_seen += int'(ro_data[15:0]) + int'(ro_data[31:16]) + int'(ro_data[47:32]) + int'(ro_data[63:48]);
          if (word_index == FRAME_WORDS - 1) begin
            word_index = 0;
            frames_seen++;
            received.push_back(incoming);
            model.frame_sent();
            if (model_alt != null)
              model_alt.frame_sent();
          end else begin
            word_index++;
          end
        end
      end else if (ro_valid !== 1'b0 && ro_valid !== 1'b1) begin
        fail("ro_valid is unknown");
      end
      prev_wait = (ro_valid === 1'b1) && (ro_ready !== 1'b1);
      prev_data = ro_data;
      prev_last = ro_last;
    end
  end

  // wait helpers
  task automatic wait_instant(longint n);
    while (model.instant < n)
      @(negedge clk);
  endtask

  // the bench itself must keep to its plan
  function automatic void require_before(longint deadline, string what);
    if (model.instant > deadline)
      fail($sformatf("bench ran late: %s at instant %0d, planned before %0d", what, model.instant, deadline));
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // a register access is far from every boundary, so its outcome does not depend on synchronizer latency
  function automatic bit far_from_boundaries();
    longint n;
    longint next;
    int to_next;
    n = model.instant;
    if (!rst_n)
      return 0;
    if (n - model.last_marker < FAR_AFTER)
      return 0;
    to_next = model.to_boundary();
    if (to_next >= 0 && to_next < FAR_BEFORE)
      return 0;
    void'(upcoming_state(n));
    next = upcoming_pulse();
    if (next >= 0 && next - n < FAR_BEFORE)
      return 0;
    return 1;
  endfunction

  // register port access, four-phase
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input bit check = 1, input bit anywhere = 0);
    logic [31:0] expected;
    logic [31:0] mask;
    int waited;
    expected = 0;
    mask = 0;
    if (!anywhere) begin
      while (!far_from_boundaries())
        @(negedge reg_clk);
    end
    @(negedge reg_clk);
    reg_addr = addr;
    reg_wr = write;
    reg_wdata = data;
    reg_req = 1;
    if (write) begin
      model.reg_write(addr, data);
      if (model_alt != null && !hold_alt)
        model_alt.reg_write(addr, data);
    end else begin
      expected = model.reg_read(addr, mask);
    end
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 4000);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the access to 0x%02x", addr));
    else if (!write && check && ((rdata ^ expected) & mask) != 0)
      fail($sformatf("register 0x%02x: expected %08x, seen %08x (mask %08x)", addr, expected, rdata, mask));
    @(negedge reg_clk);
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 4000);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the access to 0x%02x", addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input bit anywhere = 0);
    logic [31:0] read_data;
    reg_access(1, addr, data, read_data, 0, anywhere);
  endtask

  task automatic reg_check(input logic [7:0] addr, input bit anywhere = 0);
    logic [31:0] read_data;
    reg_access(0, addr, 0, read_data, 1, anywhere);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data, input bit anywhere = 0);
    reg_access(0, addr, 0, data, 0, anywhere);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] seen;
    reg_read(addr, seen);
    if (seen !== value)
      fail($sformatf("%s: register 0x%02x expected %08x, seen %08x", what, addr, value, seen));
  endtask

  // coefficient helpers
  function automatic logic [47:0] eq_word(int re0, int im0, int re1 = 0, int im1 = 0,
                                          int re2 = 0, int im2 = 0, int re3 = 0, int im3 = 0);
    logic [47:0] word;
    int re [4];
    int im [4];
    re = '{re0, re1, re2, re3};
    im = '{im0, im1, im2, im3};
    word = 0;
    for (int t = 0; t < EQ_TAPS; t++)
      word[10*t +: 10] = {5'(re[t]), 5'(im[t])};
    return word;
  endfunction

  function automatic logic [47:0] random_eq_word();
    return eq_word(random_range(5, 11), random_range(-3, 3), random_range(-4, 4), random_range(-4, 4),
                   random_range(-3, 3), random_range(-3, 3), random_range(-2, 2), random_range(-2, 2));
  endfunction

  task automatic write_eq(int addr, logic [47:0] word);
    reg_write(A_COEF_ADDR, 32'(addr));
    reg_write(A_EQ_DATA_LO, word[31:0]);
    reg_write(A_EQ_DATA_HI, {16'b0, word[47:32]});
  endtask

  task automatic write_corr(int addr, int re, int im);
    reg_write(A_COEF_ADDR, 32'(addr));
    reg_write(A_CORR_DATA, {4'b0, 12'(re), 4'b0, 12'(im)});
  endtask

  task automatic check_corr(int addr, input bit anywhere = 0);
    reg_write(A_COEF_ADDR, 32'(addr), anywhere);
    reg_check(A_CORR_DATA, anywhere);
  endtask

  task automatic write_random_eq_set(int set);
    for (int e = 0; e < 16; e++)
      write_eq(set * 16 + e, random_eq_word());
  endtask

  task automatic write_unit_eq_set(int set);
    for (int e = 0; e < 16; e++)
      write_eq(set * 16 + e, eq_word(8, 0));
  endtask

  task automatic write_random_corr_set(int set, int re_low, int re_high, int im_span);
    for (int b = 0; b < BASELINES; b++)
      write_corr(set * BASELINES + b, random_range(re_low, re_high), random_range(-im_span, im_span));
  endtask

  // resets
  task automatic start_up();
    rst_n = 0;
    reg_rst_n = 0;
    model.reset();
    wait_cycles(8);
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    #1;
    rst_n = 1;
    wait_cycles(8);
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    #1;
    rst_n = 0;
    #0.1;
    if (ro_valid !== 1'b0)
      fail("ro_valid did not fall with rst_n");
    model.reset();
    if (model_alt != null)
      model_alt = null;
    clear_plan();
    word_index = 0;
    wait_cycles(cycles);
    #1;
    rst_n = 1;
  endtask

  // close a run: drain the readout, then compare the counters
  task automatic finish_run(int drain_cycles = 3000);
    longint deadline;
    int fold_max;
    deadline = cycle + drain_cycles;
    while ((model.queue.size() > 0 || word_index != 0) && cycle < deadline)
      @(negedge clk);
    if (model.queue.size() > 0)
      fail($sformatf("%0d frames expected but not sent", model.queue.size()));
    reg_check(A_STATUS);
    reg_check(A_MISSED);
    reg_check(A_BROKEN);
    reg_check(A_SKIPPED);
    reg_check(A_FRAMES);
    if (model.folded_dumps > 0)
      check_fold_max(fold_max);
    errors += model.errors;
    if (model.errors > 0)
      $display("MISMATCH: the model flagged %0d bench errors", model.errors);
  endtask

  task automatic check_fold_max(output int fold_max);
    logic [31:0] value;
    reg_read(A_FOLD_MAX, value);
    fold_max = int'(value[7:0]);
    if (value[31:8] != 0)
      fail($sformatf("FOLD_MAX has bits above [7:0]: %08x", value));
    if (fold_max > 160 || fold_max < 128)
      fail($sformatf("FOLD_MAX is %0d, outside 128 to 160", fold_max));
  endtask

  // common set-up: one temperature set, correction set 0, and the first pulse
  task automatic set_up(bit unit_taps, int eq_set, int int_len);
    $display("PHASE set-up: coefficient memories, %s taps in set %0d, INT_LEN %0d",
             unit_taps ? "unit" : "random", eq_set, int_len);
    if (unit_taps)
      write_unit_eq_set(eq_set);
    else
      write_random_eq_set(eq_set);
    write_random_corr_set(0, 700, 1300, 300);
    reg_write(A_INT_LEN, 32'(int_len));
    reg_write(A_EQ_LOAD, 32'(eq_set));
  endtask

  // runs

  // sustained workload with calibration
  task automatic run_workload();
    int states [$];
    int fold_max;
    longint first;
    longint span;
    longint products;
    state_mode = '{M_RANDOM, M_CORRELATED, M_RANDOM, M_RANDOM};
    set_up(0, 3, 4);
    write_random_eq_set(4);
    reg_write(A_CAL_T, 32'd36_000_000);
    reg_write(A_CAL_CTRL, 32'h0000_1001);
    first = model.instant + 301;
    plan_pulse(first, 0);
    for (int i = 0; i < 16; i++)
      states.push_back(i % 4);
    plan_regular(first + DUMP_PERIOD, states);
    $display("PHASE workload: first pulse at instant %0d, 16 dumps in 4 integrations", first);

    // change the temperature set in the second integration
    wait_instant(first + 5 * DUMP_PERIOD + FAR_AFTER);
    $display("PHASE workload: EQ_LOAD of set 4, swapped in when the second integration ends");
    reg_write(A_EQ_LOAD, 4);
    reg_check(A_EQ_LOAD);
    require_before(first + 8 * DUMP_PERIOD - FAR_BEFORE, "EQ_LOAD of set 4");
    wait_instant(last_planned() + 1);
    $display("PHASE workload: draining the readout");
    finish_run();
    check_fold_max(fold_max);
    for (int b = 0; b < BASELINES; b += 9)
      check_corr(b);
    if (fold_instants.size() > 1) begin
      span = fold_instants[fold_instants.size()-1] - fold_instants[0];
      products = longint'(fold_instants.size() - 1) * BASELINES * DUMP_PERIOD;
      if (products % span == 0)
        $display("FIGURE products_per_cycle %0d", products / span);
      else
        $display("FIGURE products_per_cycle %0.3f", real'(products) / real'(span));
    end
    if (dumps_seen != model.folded_dumps)
      fail($sformatf("frames carry %0d dumps, the model folded %0d", dumps_seen, model.folded_dumps));
    $display("FIGURE fold_cycles %0d", fold_max);
  endtask

  // one impulse per tile, at zero lag
  task automatic run_impulse();
    longint first;
    longint start;
    $display("PHASE impulse: unit taps, unit correction on the four tested baselines");
    write_unit_eq_set(0);
    for (int k = 0; k < TILES; k++) begin
      write_corr(18 * k + 1, 1024, 0);
    end
    reg_write(A_INT_LEN, 1);
    reg_write(A_EQ_LOAD, 0);
    state_mode = '{M_ZERO, M_ZERO, M_ZERO, M_ZERO};
    idle_mode = M_ZERO;
    first = model.instant + 200;
    plan_pulse(first, 0);
    plan_regular(first + DUMP_PERIOD, '{0, 3, 0});

    // tile k: row 2k and column 2k+1 at one instant, each tile at its own instant
    start = first + 300;
    for (int k = 0; k < TILES; k++) begin
      logic [127:0] sample;
      sample = 0;
      sample[8*(2*k) +: 8] = 8'h70;
      sample[8*(ROWS+2*k+1) +: 8] = 8'h70;
      pattern[start + 10 * k] = sample;
    end

    // complex values in the second dump: (3+5j) times the conjugate of (-2+4j)
    start = first + DUMP_PERIOD + 500;
    for (int k = 0; k < TILES; k++) begin
      logic [127:0] sample;
      sample = 0;
      sample[8*(2*k) +: 8] = {4'(3), 4'(5)};
      sample[8*(ROWS+2*k+1) +: 8] = {4'(-2), 4'(4)};
      pattern[start + 7 * k] = sample;
    end

    // a row one instant after its column in the third dump, which must give nothing
    start = first + 2 * DUMP_PERIOD + 400;
    for (int k = 0; k < TILES; k++) begin
      logic [127:0] sample;
      sample = 0;
      sample[8*(ROWS+2*k+1) +: 8] = 8'h70;
      pattern[start + 20 * k] = sample;
      sample = 0;
      sample[8*(2*k) +: 8] = 8'h70;
      pattern[start + 20 * k + 1] = sample;
    end
    wait_instant(last_planned() + 1);
    finish_run();

    // each tile shows its product at zero lag and nothing anywhere else
    if (received.size() != 3) begin
      fail($sformatf("impulse: %0d frames received, 3 expected", received.size()));
    end else begin
      for (int f = 0; f < 3; f++) begin
        int state;
        int nonzero;
        state = (f == 1) ? 3 : 0;
        nonzero = 0;
        for (int w = 2; w < FRAME_WORDS; w++)
          if (received[f].words[w] != 0)
            nonzero++;
        for (int k = 0; k < TILES; k++) begin
          logic [63:0] seen;
          logic [63:0] expected;
          seen = received[f].words[2 + state * BASELINES + 18 * k + 1];
          expected = (f == 0) ? pack_vis(49, 0) : (f == 1) ? pack_vis(14, -22) : 64'b0;
          if (seen !== expected)
            fail($sformatf("impulse: frame %0d tile %0d baseline %0d is %016x, expected %016x",
                           f, k, 18 * k + 1, seen, expected));
          else if (f < 2)
            $display("PHASE impulse: frame %0d, tile %0d, baseline %0d at zero lag is (%0d, %0d)",
                     f, k, 18 * k + 1, $signed(seen[63:32]), $signed(seen[31:0]));
        end
        if (nonzero != ((f < 2) ? TILES : 0))
          fail($sformatf("impulse: frame %0d has %0d non-zero visibilities", f, nonzero));
      end
    end
    $display("PHASE impulse: %0d frames checked against the model and by hand", frames_seen);
  endtask

  // noise-on intervals with 40 instants of (5+0j) on every element, so that m is 1000 on every baseline
  function automatic void plan_states(longint first, int states [$], bit with_pattern);
    plan_regular(first, states);
    if (!with_pattern)
      return;
    foreach (states[i]) begin
      if (states[i] == 1) begin
        for (int j = 0; j < 40; j++)
          pattern[first + longint'(i) * DUMP_PERIOD - DUMP_PERIOD + 100 + j] = {16{8'h50}};
      end
    end
  endfunction

  task automatic expect_corr(int addr, int re, int im, string what);
    logic [31:0] seen;
    reg_write(A_COEF_ADDR, 32'(addr));
    reg_read(A_CORR_DATA, seen);
    if (seen !== {4'b0, 12'(re), 4'b0, 12'(im)})
      fail($sformatf("%s: correction word 0x%02x expected (%0d, %0d), seen (%0d, %0d)", what, addr,
                     re, im, $signed(seen[27:16]), $signed(seen[11:0])));
    else
      $display("PHASE %s: correction word 0x%02x is (%0d, %0d) as expected", what, addr, re, im);
  endtask

  // two pairs and odd numbers of pairs per integration, and register writes around a noise-off fold
  task automatic run_pairs();
    longint first;
    longint at;
    logic [31:0] value;
    $display("PHASE pairs: unit taps, c = 900 on baseline 0, T = 1,024,000, s = 12");
    write_unit_eq_set(0);
    write_random_corr_set(0, 800, 1200, 200);
    write_corr(0, 900, 0);
    reg_write(A_INT_LEN, 4);
    reg_write(A_CAL_T, 32'd1_024_000);
    reg_write(A_CAL_CTRL, 32'h0000_0C01);
    reg_write(A_EQ_LOAD, 0);
    state_mode = '{M_RANDOM, M_ZERO, M_ZERO, M_RANDOM};
    first = model.instant + 250;
    plan_pulse(first, 0);

    // four dumps with two pairs, three with one, five with two and a trailing noise-on dump,
    // then one-dump integrations with a pair across their boundary and a noise-on dump left alone
    at = first + DUMP_PERIOD;
    plan_states(at, '{1, 2, 1, 2}, 1);
    plan_states(at + 4 * DUMP_PERIOD, '{1, 2, 0}, 1);
    plan_states(at + 7 * DUMP_PERIOD, '{1, 2, 1, 2, 1}, 1);
    plan_states(at + 12 * DUMP_PERIOD, '{2, 1, 0}, 1);

    wait_instant(at + DUMP_PERIOD + FAR_AFTER);
    expect_corr(0, 930, 0, "pairs: first pair");
    wait_instant(at + 3 * DUMP_PERIOD + FAR_AFTER);
    reg_write(A_INT_LEN, 3);
    require_before(at + 4 * DUMP_PERIOD - FAR_BEFORE, "INT_LEN 3");
    expect_corr(0, 953, 0, "pairs: second pair");
    for (int b = 1; b < BASELINES; b += 13)
      check_corr(b);

    // a write to a coefficient in use before the noise-off fold, and one inside its window
    at = at + 4 * DUMP_PERIOD;
    write_corr(6, 1100, -50);
    reg_write(A_COEF_ADDR, 5);
    require_before(at + DUMP_PERIOD - FAR_BEFORE, "writes before the noise-off fold");
    wait_instant(at + DUMP_PERIOD + 5);
    $display("PHASE pairs: CORR_DATA write to baseline 5 inside the noise-off fold window");
    reg_write(A_CORR_DATA, {4'b0, 12'(1234), 4'b0, 12'(-77)}, 1);
    expect_corr(5, 1234, -77, "pairs: register write after the calibration write");
    check_corr(6);
    wait_instant(at + 2 * DUMP_PERIOD + FAR_AFTER);
    reg_write(A_INT_LEN, 5);
    require_before(at + 3 * DUMP_PERIOD - FAR_BEFORE, "INT_LEN 5");

    at = at + 3 * DUMP_PERIOD;
    wait_instant(at + 4 * DUMP_PERIOD + FAR_AFTER);
    reg_write(A_INT_LEN, 1);
    require_before(at + 5 * DUMP_PERIOD - FAR_BEFORE, "INT_LEN 1");
    wait_instant(last_planned() + FAR_AFTER);
    for (int b = 0; b < BASELINES; b += 7)
      check_corr(b);
    reg_check(A_BROKEN);
    finish_run();
  endtask

  // missing pulse, late pulse, long pulse and a first pulse at an odd phase, at full scale
  task automatic run_pulses();
    longint first;
    $display("PHASE pulses: unit taps, every element at -8-8j");
    set_up(1, 0, 2);
    state_mode = '{M_CONST, M_CONST, M_CONST, M_CONST};
    idle_mode = M_CONST;
    const_sample = 8'h88;
    first = model.instant + 777;
    $display("PHASE pulses: first pulse at instant %0d", first);
    plan_pulse(first, 2);
    plan_pulse(first + 1 * DUMP_PERIOD, 0);
    plan_pulse(first + 2 * DUMP_PERIOD, 3);
    plan_pulse(first + 4 * DUMP_PERIOD, 0);
    plan_pulse(first + 5 * DUMP_PERIOD + 1, 3);
    plan_pulse(first + 6 * DUMP_PERIOD + 1, 3);
    plan_pulse(first + 7 * DUMP_PERIOD + 1, 0);
    plan_pulse(first + 7 * DUMP_PERIOD + 2, 0);
    plan_pulse(first + 8 * DUMP_PERIOD + 2, 1);
    plan_pulse(first + 9 * DUMP_PERIOD + 2, 2);
    plan_pulse(first + 10 * DUMP_PERIOD + 2, 3);
    wait_instant(first + 1 * DUMP_PERIOD + FAR_AFTER);
    reg_check(A_STATUS);
    reg_check(A_MISSED);
    wait_instant(first + 3 * DUMP_PERIOD + FAR_AFTER);
    $display("PHASE pulses: missing pulse at instant %0d", first + 3 * DUMP_PERIOD);
    reg_check(A_MISSED);
    wait_instant(first + 5 * DUMP_PERIOD + FAR_AFTER);
    $display("PHASE pulses: pulse one cycle late at instant %0d", first + 5 * DUMP_PERIOD + 1);
    reg_check(A_MISSED);
    reg_check(A_STATUS);
    wait_instant(first + 7 * DUMP_PERIOD + FAR_AFTER);
    $display("PHASE pulses: pulse held for two cycles from instant %0d", first + 7 * DUMP_PERIOD + 1);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 1);
    reg_check(A_STATUS);
    wait_instant(last_planned() + FAR_AFTER);
    finish_run();
  endtask

  // each reset alone in mid-traffic
  task automatic run_resets();
    longint first;
    longint at;
    logic [31:0] value;
    int cut;
    bit broken_order;
    int written_re;
    int written_im;
    int target;
    logic [47:0] eq_value;
    int landed_own;
    int landed_zero;
    $display("PHASE resets: random taps, calibration on");
    set_up(0, 0, 2);
    reg_write(A_CAL_T, 32'd36_000_000);
    reg_write(A_CAL_CTRL, 32'h0000_0E01);
    state_mode = '{M_RANDOM, M_CORRELATED, M_RANDOM, M_RANDOM};
    first = model.instant + 200;
    plan_pulse(first, 0);
    plan_regular(first + DUMP_PERIOD, '{0, 3, 1, 2});
    target = 37;
    reg_write(A_COEF_ADDR, 32'(target));

    // core reset in a calibration fold, with a register write to the correction memory waiting for it
    at = first + 4 * DUMP_PERIOD;
    wait_instant(at + 5);
    written_re = -777;
    written_im = 333;
    held_done = 0;
    fork
      begin
        reg_write(A_CORR_DATA, {4'b0, 12'(written_re), 4'b0, 12'(written_im)}, 1);
        held_done = 1;
      end
    join_none
    wait_instant(at + 60);
    $display("PHASE resets: core reset inside the calibration fold of instant %0d, CORR_DATA write to word %0d waiting",
             at, target);
    core_reset(6);
    while (!held_done)
      @(negedge reg_clk);
    $display("PHASE resets: the waiting CORR_DATA write was acknowledged %0d instants after the reset", model.instant);
    reg_check(A_COEF_ADDR, 1);
    expect_corr(target, written_re, written_im, "resets: write held over the core reset, at its own address");

    // the calibration writes of the cut fold must form a prefix of the baselines, and word 0 keeps its own value
    cut = -1;
    broken_order = 0;
    for (int b = 0; b < BASELINES; b++) begin
      if (b == target)
        continue;
      reg_write(A_COEF_ADDR, 32'(b));
      reg_read(A_CORR_DATA, value);
      if (value === {4'b0, 12'(written_re), 4'b0, 12'(written_im)})
        fail($sformatf("resets: the held CORR_DATA write also landed in word %0d", b));
      else if (value === {4'b0, 12'(model.cal_new_re[b]), 4'b0, 12'(model.cal_new_im[b])}) begin
        if (cut >= 0 && (model.cal_new_re[b] != model.cal_old_re[b] || model.cal_new_im[b] != model.cal_old_im[b]))
          broken_order = 1;
      end else if (value === {4'b0, 12'(model.cal_old_re[b]), 4'b0, 12'(model.cal_old_im[b])}) begin
        if (cut < 0)
          cut = b;
      end else begin
        fail($sformatf("resets: correction word %0d is %08x, neither the old nor the updated value", b, value));
      end
      model.set_corr(b, sext(32'(value[27:16]), 12), sext(32'(value[11:0]), 12));
    end
    if (broken_order)
      fail("resets: the cut fold updated a baseline after one that it left unchanged");
    $display("PHASE resets: the cut fold had updated baselines up to %0d", (cut < 0) ? 63 : cut - 1);
    for (int e = 0; e < 16; e += 5) begin
      reg_write(A_COEF_ADDR, 32'(e));
      reg_check(A_EQ_DATA_LO);
      reg_check(A_EQ_DATA_HI);
    end

    // equalizer word written behind a fold, with a core reset while it may still wait
    reg_write(A_INT_LEN, 2);
    reg_write(A_EQ_LOAD, 0);
    first = model.instant + 300;
    plan_pulse(first, 0);
    plan_pulse(first + DUMP_PERIOD, 3);
    target = 8'h9B;
    eq_value = 48'h5A5A_C3C3_1E1E;
    reg_write(A_COEF_ADDR, 32'(target));
    reg_write(A_EQ_DATA_LO, eq_value[31:0]);
    at = first + DUMP_PERIOD;
    require_before(at - FAR_BEFORE, "equalizer word staged");
    wait_instant(at + 5);
    held_done = 0;
    fork
      begin
        reg_write(A_EQ_DATA_HI, {16'b0, eq_value[47:32]}, 1);
        held_done = 1;
      end
    join_none
    wait_instant(at + 40);
    $display("PHASE resets: core reset in the fold of instant %0d, EQ_DATA_HI write to word 0x%02x issued", at, target);
    core_reset(6);
    while (!held_done)
      @(negedge reg_clk);
    $display("PHASE resets: the EQ_DATA_HI write was acknowledged %0d instants after the reset", model.instant);
    reg_check(A_COEF_ADDR, 1);
    reg_check(A_EQ_DATA_LO, 1);
    reg_write(A_COEF_ADDR, 32'(target));
    reg_check(A_EQ_DATA_LO);
    reg_check(A_EQ_DATA_HI);
    reg_write(A_COEF_ADDR, 0);
    reg_check(A_EQ_DATA_LO);
    reg_check(A_EQ_DATA_HI);

    // Sweep a core reset over the first 30 cycles of an EQ_DATA_HI write. An
    // access taken before the reset lands whole at its own address, and one
    // taken after it lands at COEF_ADDR 0 with the cleared staging register.
    landed_own = 0;
    landed_zero = 0;
    for (int offset = 0; offset <= 30; offset++) begin
      logic [47:0] word_zero;
      logic [31:0] low;
      logic [31:0] high;
      target = 8'hA0 + offset;
      eq_value = {16'(16'h1000 + offset), 32'(32'hC0DE_0000 + offset)};
      word_zero = model.eq_mem[0];
      reg_write(A_COEF_ADDR, 32'(target));
      reg_write(A_EQ_DATA_LO, eq_value[31:0]);
      held_done = 0;
      fork
        begin
          reg_write(A_EQ_DATA_HI, {16'b0, eq_value[47:32]}, 1);
          held_done = 1;
        end
      join_none
      while (reg_req !== 1'b1)
        @(negedge clk);
      wait_cycles(offset);
      core_reset(5);
      while (!held_done)
        @(negedge reg_clk);
      reg_write(A_COEF_ADDR, 32'(target));
      reg_read(A_EQ_DATA_LO, low);
      reg_read(A_EQ_DATA_HI, high);
      if (low == eq_value[31:0] && high == {16'b0, eq_value[47:32]}) begin
        landed_own++;
        reg_write(A_COEF_ADDR, 0);
        reg_check(A_EQ_DATA_LO);
        reg_check(A_EQ_DATA_HI);
      end else begin
        model.eq_known[target] = 0;
        model.set_eq(0, {eq_value[47:32], 32'b0});
        reg_write(A_COEF_ADDR, 0);
        reg_read(A_EQ_DATA_LO, low);
        reg_read(A_EQ_DATA_HI, high);
        if (low == 32'b0 && high == {16'b0, eq_value[47:32]})
          landed_zero++;
        else
          fail($sformatf("resets: EQ_DATA_HI cut by a core reset %0d cycles in landed in neither word 0x%02x nor word 0",
                         offset, target));
      end
    end
    $display("PHASE resets: reset sweep over EQ_DATA_HI, %0d writes landed at their own address, %0d were taken after the reset",
             landed_own, landed_zero);
    if (landed_own == 0)
      fail("resets: no EQ_DATA_HI write was taken before its core reset");

    // core reset while a frame is sent, then an access in the first reg_clk cycle after it
    reg_write(A_INT_LEN, 2);
    reg_write(A_CAL_T, 32'd36_000_000);
    reg_write(A_CAL_CTRL, 32'h0000_0E01);
    reg_write(A_EQ_LOAD, 0);
    first = model.instant + 300;
    plan_pulse(first, 0);
    plan_regular(first + DUMP_PERIOD, '{0, 3});
    wait_instant(first + 2 * DUMP_PERIOD);
    while (word_index < 100)
      @(negedge clk);
    $display("PHASE resets: core reset at word %0d of a frame", word_index);
    core_reset(5);
    reg_check(A_INT_LEN, 1);
    reg_check(A_FRAMES, 1);

    // register-port reset during a read that waits for a fold
    reg_write(A_INT_LEN, 2);
    reg_write(A_EQ_LOAD, 0);
    first = model.instant + 300;
    plan_pulse(first, 0);
    plan_regular(first + DUMP_PERIOD, '{0, 3, 0, 3, 0, 3});
    reg_write(A_COEF_ADDR, 33);
    at = first + 2 * DUMP_PERIOD;
    wait_instant(at + 3);
    @(negedge reg_clk);
    reg_addr = A_CORR_DATA;
    reg_wr = 0;
    reg_req = 1;
    wait_instant(at + 20);
    @(negedge reg_clk);
    $display("PHASE resets: register-port reset during a read behind the fold of instant %0d", at);
    reg_rst_n = 0;
    reg_req = 0;
    #1;
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall with reg_rst_n");
    repeat (3) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack is not 0 during a register-port reset");
    end
    @(negedge reg_clk);
    reg_rst_n = 1;
    reg_check(A_INT_LEN, 1);

    // register-port reset during a write, with the request held across it
    wait_instant(at + 3 * DUMP_PERIOD + FAR_AFTER);
    @(negedge reg_clk);
    reg_addr = A_CAL_T;
    reg_wr = 1;
    reg_wdata = 32'h0BAD_CAFE;
    reg_req = 1;
    @(negedge reg_clk);
    @(negedge reg_clk);
    $display("PHASE resets: register-port reset during a write to CAL_T, request held high");
    reg_rst_n = 0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (30) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("a request raised before the register-port reset was answered");
    end
    @(negedge reg_clk);
    reg_req = 0;
    @(negedge reg_clk);
    reg_read(A_CAL_T, value);
    if (value == 32'h0BAD_CAFE) begin
      model.reg_write(A_CAL_T, value);
      $display("PHASE resets: the write cut by the register-port reset was completed");
    end else if (value == 32'(model.cal_t)) begin
      $display("PHASE resets: the write cut by the register-port reset had no effect");
    end else begin
      fail($sformatf("resets: CAL_T is %08x after a cut write, neither old nor new", value));
    end

    // register-port reset while reg_ack is high, with the request held across it
    while (!far_from_boundaries())
      @(negedge reg_clk);
    @(negedge reg_clk);
    reg_addr = A_INT_LEN;
    reg_wr = 0;
    reg_req = 1;
    while (reg_ack !== 1'b1)
      @(negedge reg_clk);
    $display("PHASE resets: register-port reset while reg_ack is high");
    reg_rst_n = 0;
    #1;
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall with reg_rst_n");
    repeat (3) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack is not 0 during a register-port reset");
    end
    @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (30) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("an access answered before the register-port reset was answered again");
    end
    @(negedge reg_clk);
    reg_req = 0;
    reg_check(A_INT_LEN, 1);
    wait_instant(last_planned() + FAR_AFTER);
    while (model.queue.size() > 0 || word_index != 0)
      @(negedge clk);

    // write raised during a core reset, held until the reset ends
    $display("PHASE resets: INT_LEN write raised during a core reset");
    fork
      core_reset(150);
    join_none
    #2;
    wait_cycles(5);
    held_done = 0;
    fork
      begin
        reg_write(A_INT_LEN, 7, 1);
        held_done = 1;
      end
    join_none
    while (rst_n !== 1'b1)
      @(negedge clk);
    if (held_done)
      fail("resets: a request raised during a core reset was acknowledged before the reset ended");
    while (!held_done)
      @(negedge reg_clk);
    reg_check(A_INT_LEN, 1);

    // register-port reset while a write waits for the core reset to end
    $display("PHASE resets: register-port reset while a CAL_T write waits for a core reset to end");
    fork
      core_reset(150);
    join_none
    #2;
    wait_cycles(5);
    @(negedge reg_clk);
    reg_addr = A_CAL_T;
    reg_wr = 1;
    reg_wdata = 32'h1357_9BDF;
    reg_req = 1;
    repeat (4) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("resets: a write was acknowledged during a core reset");
    end
    reg_rst_n = 0;
    reg_req = 0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1;
    while (rst_n !== 1'b1) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("resets: reg_ack rose for a write dropped by a register-port reset");
    end
    reg_read(A_CAL_T, value, 1);
    if (value == 32'h1357_9BDF) begin
      model.reg_write(A_CAL_T, value);
      $display("PHASE resets: the dropped CAL_T write was completed");
    end else if (value == 32'(model.cal_t)) begin
      $display("PHASE resets: the dropped CAL_T write had no effect");
    end else begin
      fail($sformatf("resets: CAL_T is %08x after a dropped write, neither old nor new", value));
    end

    // Sweep a core reset over the first 24 cycles of an INT_LEN write and drop
    // the write with a register-port reset while the core is still in reset.
    for (int offset = 0; offset <= 24; offset++) begin
      @(negedge reg_clk);
      reg_addr = A_INT_LEN;
      reg_wr = 1;
      reg_wdata = 32'(8'h40 + offset);
      reg_req = 1;
      wait_cycles(offset);
      fork
        core_reset(60);
      join_none
      #2;
      repeat (2) @(negedge reg_clk);
      reg_rst_n = 0;
      reg_req = 0;
      repeat (2) @(negedge reg_clk);
      reg_rst_n = 1;
      while (rst_n !== 1'b1) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b0)
          fail($sformatf("resets: reg_ack rose during the core reset for an INT_LEN write dropped %0d cycles in", offset));
      end
      repeat (20) begin
        @(posedge reg_clk);
        if (reg_ack !== 1'b0)
          fail($sformatf("resets: reg_ack rose for an INT_LEN write dropped %0d cycles in", offset));
      end
      reg_read(A_INT_LEN, value, 1);
      if (value != 32'd4 && value != 32'(8'h40 + offset))
        fail($sformatf("resets: INT_LEN is %08x after a write dropped %0d cycles in", value, offset));
      else if (value != 32'd4)
        model.reg_write(A_INT_LEN, value);
    end
    $display("PHASE resets: core and register-port resets swept over an INT_LEN write");

    // scan test mode with scan_en low, in which every reset pin acts without its synchronizer
    $display("PHASE resets: test_mode 1 with scan_en 0, both resets");
    @(negedge clk);
    #1;
    rst_n = 0;
    reg_rst_n = 0;
    test_mode = 1;
    model.reset();
    clear_plan();
    word_index = 0;
    wait_cycles(6);
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    #1;
    rst_n = 1;
    reg_check(A_INT_LEN, 1);
    reg_write(A_INT_LEN, 1);
    reg_write(A_EQ_LOAD, 0);
    first = model.instant + 300;
    plan_pulse(first, 0);
    plan_regular(first + DUMP_PERIOD, '{0, 3});
    wait_instant(last_planned() + FAR_AFTER);
    reg_check(A_FRAMES);

    // Pulse reg_rst_n between two reg_clk edges while reg_ack is high. In test
    // mode no reg_clk edge then sees the front end in reset, and the held
    // request must still stay unanswered.
    while (!far_from_boundaries())
      @(negedge reg_clk);
    @(negedge reg_clk);
    reg_addr = A_INT_LEN;
    reg_wr = 0;
    reg_req = 1;
    while (reg_ack !== 1'b1)
      @(negedge reg_clk);
    $display("PHASE resets: 15 ns pulse on reg_rst_n in test mode while reg_ack is high");
    #4;
    reg_rst_n = 0;
    #1;
    if (reg_ack !== 1'b0)
      fail("test mode: reg_ack did not fall with reg_rst_n");
    #14;
    reg_rst_n = 1;
    repeat (30) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("test mode: a request held across a short register-port reset was answered");
    end
    @(negedge reg_clk);
    reg_req = 0;
    reg_check(A_INT_LEN, 1);
    reg_check(A_FRAMES);

    // core reset in test mode between boundaries, then one more frame
    while (!far_from_boundaries() || model.queue.size() > 0 || word_index != 0)
      @(negedge clk);
    $display("PHASE resets: core reset in test mode");
    core_reset(5);
    reg_check(A_INT_LEN, 1);
    reg_check(A_FRAMES, 1);
    reg_write(A_INT_LEN, 1);
    reg_write(A_EQ_LOAD, 0);
    first = model.instant + 300;
    plan_pulse(first, 0);
    plan_pulse(first + DUMP_PERIOD, 3);
    wait_instant(last_planned() + FAR_AFTER);
    finish_run();
    test_mode = 0;
  endtask

  // an integration of observation states only, in a bank that held noise states
  task automatic run_obsonly();
    longint first;
    $display("PHASE obsonly: INT_LEN 2, noise states first, then observation states only");
    set_up(0, 1, 2);
    state_mode = '{M_RANDOM, M_CORRELATED, M_RANDOM, M_RANDOM};
    first = model.instant + 400;
    plan_pulse(first, 0);
    plan_regular(first + DUMP_PERIOD, '{1, 2, 0, 3, 0, 3, 3, 3});
    wait_instant(last_planned() + FAR_AFTER);
    finish_run();
    $display("PHASE obsonly: %0d frames, absent states sent as zero", frames_seen);
  endtask

  // equalizer and correction-set swaps
  task automatic run_swap();
    longint first;
    longint at;
    logic [31:0] value;
    $display("PHASE swap: temperature sets 1 and 2, correction sets 0 and 1");
    write_random_eq_set(1);
    write_random_eq_set(2);
    write_random_corr_set(0, 700, 1300, 300);
    write_random_corr_set(1, 400, 1600, 600);
    reg_write(A_INT_LEN, 3);
    reg_write(A_CAL_T, 32'd36_000_000);
    reg_write(A_CAL_CTRL, 32'h0000_0E01);
    reg_write(A_EQ_LOAD, 1);
    state_mode = '{M_RANDOM, M_CORRELATED, M_RANDOM, M_RANDOM};
    first = model.instant + 300;
    plan_pulse(first, 0);
    plan_regular(first + DUMP_PERIOD, '{0, 3, 1, 2, 0, 3, 1, 2, 0});

    // load and set change in mid-integration, refused load
    wait_instant(first + DUMP_PERIOD + FAR_AFTER);
    $display("PHASE swap: EQ_LOAD of set 2 and CORR_SET 1 in mid-integration");
    reg_write(A_EQ_LOAD, 2);
    reg_write(A_CORR_SET, 1);
    reg_check(A_EQ_LOAD);
    reg_check(A_CORR_SET);
    reg_write(A_EQ_LOAD, 5);
    reg_check(A_STATUS);
    reg_check(A_EQ_LOAD);

    // the pair across the swap boundary is not used
    wait_instant(first + 4 * DUMP_PERIOD + FAR_AFTER);
    reg_check(A_EQ_LOAD);
    reg_check(A_CORR_SET);
    reg_check(A_BROKEN);
    check_corr(64 + 3);
    reg_write(A_STATUS, 2);

    // load a few cycles before the integration ends: the swap happens there or one integration later
    at = first + 6 * DUMP_PERIOD;
    model_alt = model.clone();
    hold_alt = 1;
    wait_instant(at - 10);
    $display("PHASE swap: EQ_LOAD of set 1 ten cycles before the swap boundary at %0d", at);
    reg_write(A_EQ_LOAD, 1, 1);
    wait_instant(at + 1);
    model_alt.reg_write(A_EQ_LOAD, 1);
    hold_alt = 0;
    wait_instant(at + FAR_AFTER);
    reg_read(A_EQ_LOAD, value);
    if (value[7:4] == 1 && value[9] == 0) begin
      $display("PHASE swap: set 1 swapped in at instant %0d", at);
    end else if (value[7:4] == 2 && value[9] == 1) begin
      $display("PHASE swap: set 1 waits for the next swap boundary");
      model = model_alt;
    end else begin
      fail($sformatf("swap: EQ_LOAD reads %08x after a late load", value));
    end
    model_alt = null;
    wait_instant(last_planned() + FAR_AFTER);
    reg_check(A_EQ_LOAD);

    // first integration after a core reset, with the taps loaded after it
    core_reset(6);
    $display("PHASE swap: core reset, then EQ_LOAD of set 2");
    reg_check(A_EQ_LOAD, 1);
    reg_write(A_EQ_LOAD, 2);
    reg_write(A_INT_LEN, 2);
    first = model.instant + 500;
    plan_pulse(first, 0);
    plan_regular(first + DUMP_PERIOD, '{3, 0});
    wait_instant(first + FAR_AFTER);
    reg_check(A_EQ_LOAD);
    wait_instant(last_planned() + FAR_AFTER);
    finish_run();
  endtask

  // readout held off for longer than an integration
  task automatic run_backpressure();
    longint first;
    $display("PHASE backpressure: INT_LEN 2, a pair in every integration, ro_ready low");
    ready_mode = R_LOW;
    set_up(0, 0, 2);
    reg_write(A_CAL_T, 32'd36_000_000);
    reg_write(A_CAL_CTRL, 32'h0000_0E01);
    state_mode = '{M_RANDOM, M_CORRELATED, M_RANDOM, M_RANDOM};
    first = model.instant + 300;
    plan_pulse(first, 0);
    plan_regular(first + DUMP_PERIOD, '{1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2});
    wait_instant(first + 6 * DUMP_PERIOD + FAR_AFTER);
    reg_check(A_SKIPPED);
    for (int b = 0; b < BASELINES; b += 21)
      check_corr(b);
    wait_instant(first + 7 * DUMP_PERIOD + 300);
    $display("PHASE backpressure: ro_ready high after %0d skipped integrations", model.skipped);
    ready_mode = R_HIGH;
    wait_instant(first + 9 * DUMP_PERIOD + FAR_AFTER);
    $display("PHASE backpressure: ro_ready random");
    ready_mode = R_RANDOM;
    wait_instant(last_planned() + FAR_AFTER);
    finish_run(6000);
  endtask

  // saturation and rounding ties
  task automatic run_saturation();
    longint first;
    longint at;
    logic [47:0] taps [16];
    $display("PHASE saturation: equalizer ties and clipping, extreme correction words");
    taps[0] = eq_word(8, 0);
    taps[1] = eq_word(8, 0);
    taps[2] = eq_word(4, 0);
    taps[3] = eq_word(4, 0, 0, 4);
    taps[4] = eq_word(15, 15, 15, -16);
    taps[5] = eq_word(-16, -16, -16, 15);
    taps[6] = eq_word(-16, 0, 4, -4, -3, 5);
    taps[7] = eq_word(4, 4, -4, 4, 12, -12);
    taps[8] = eq_word(8, 0);
    taps[9] = eq_word(8, 0);
    taps[10] = eq_word(4, 4);
    taps[11] = eq_word(-4, 4, 4, 0);
    taps[12] = eq_word(-16, -16, 15, 0);
    taps[13] = eq_word(15, -16, -16, 15);
    taps[14] = eq_word(12, -4, -4, 0, 4, 0);
    taps[15] = eq_word(-12, 12, 2, -6, 6, 2);
    for (int e = 0; e < 16; e++)
      write_eq(e, taps[e]);
    for (int b = 0; b < BASELINES; b++) begin
      case (b % 4)
        0: write_corr(b, 512, 0);
        1: write_corr(b, -512, 512);
        2: write_corr(b, 2047, -2048);
        default: write_corr(b, -2048, 2047);
      endcase
    end
    write_corr(0, 1000, 8);
    write_corr(1, 1016, -8);
    write_corr(8, 992, 24);
    write_corr(9, 1008, -24);
    reg_write(A_INT_LEN, 2);
    reg_write(A_CAL_T, 32'd1008);
    reg_write(A_CAL_CTRL, 32'h0000_0401);
    reg_write(A_EQ_LOAD, 0);
    state_mode = '{M_RANDOM, M_ZERO, M_ZERO, M_RANDOM};
    first = model.instant + 300;
    plan_pulse(first, 0);
    plan_regular(first + DUMP_PERIOD, '{0, 3, 1, 2, 1, 2, 1, 2, 0, 3});

    // pair A: m = 1 on baselines 0, 1, 8 and 9, where the shift by 4 meets a tie in each direction
    at = first + 3 * DUMP_PERIOD;
    pattern[at - 500] = {{6{8'h00}}, 8'h10, 8'h10, {6{8'h00}}, 8'h10, 8'h10};
    wait_instant(at + 10);
    state_mode[1] = M_CONST;
    const_sample = 8'h77;
    wait_instant(at + DUMP_PERIOD + FAR_AFTER);
    expect_corr(0, 1001, 8, "saturation: tie +0.5 and -0.5");
    expect_corr(1, 1016, -7, "saturation: tie -0.5 and +0.5");
    expect_corr(8, 993, 23, "saturation: tie -1.5");
    expect_corr(9, 1008, -22, "saturation: tie +1.5");
    for (int b = 2; b < BASELINES; b += 29)
      check_corr(b);

    // pair B: full-scale noise and T at its maximum with no shift
    reg_write(A_CAL_T, 32'h7fff_ffff);
    reg_write(A_CAL_CTRL, 32'h0000_0001);
    require_before(at + 3 * DUMP_PERIOD - FAR_BEFORE, "pair B settings");
    at = at + 2 * DUMP_PERIOD;
    wait_instant(at + DUMP_PERIOD + FAR_AFTER);
    expect_corr(0, 2047, -2048, "saturation: upper limit");
    for (int b = 1; b < BASELINES; b += 11)
      check_corr(b);

    // pair C: T at its minimum
    reg_write(A_CAL_T, 32'h8000_0000);
    require_before(at + 3 * DUMP_PERIOD - FAR_BEFORE, "pair C settings");
    at = at + 2 * DUMP_PERIOD;
    wait_instant(at + DUMP_PERIOD + FAR_AFTER);
    expect_corr(0, -2048, 2047, "saturation: lower limit");
    for (int b = 1; b < BASELINES; b += 11)
      check_corr(b);
    wait_instant(last_planned() + FAR_AFTER);
    finish_run();
  endtask

  // the whole register map
  task automatic run_regmap();
    longint first;
    logic [7:0] unlisted [$];
    logic [31:0] value;
    $display("PHASE regmap: reset values");
    for (int a = 0; a <= 11; a++)
      reg_check(8'(a));
    reg_expect(A_FOLD_MAX, 0, "regmap: FOLD_MAX after reset");
    reg_check(A_COEF_ADDR);

    $display("PHASE regmap: read and write");
    reg_write(A_INT_LEN, 32'hffff_ffff);
    reg_check(A_INT_LEN);
    reg_write(A_INT_LEN, 32'h0000_00a5);
    reg_check(A_INT_LEN);
    reg_write(A_CAL_T, 32'hdead_beef);
    reg_check(A_CAL_T);
    reg_write(A_CAL_T, 32'h1234_5678);
    reg_check(A_CAL_T);
    reg_write(A_CAL_CTRL, 32'hffff_ffff);
    reg_check(A_CAL_CTRL);
    reg_write(A_CAL_CTRL, 32'h0000_0a00);
    reg_check(A_CAL_CTRL);
    reg_write(A_CORR_SET, 32'hffff_fffe);
    reg_check(A_CORR_SET);
    reg_write(A_CORR_SET, 32'h0000_0001);
    reg_check(A_CORR_SET);
    reg_write(A_COEF_ADDR, 32'hffff_ff5a);
    reg_check(A_COEF_ADDR);

    $display("PHASE regmap: read-only registers ignore writes");
    reg_write(A_ID, 32'hffff_ffff);
    reg_write(A_MISSED, 32'hffff_ffff);
    reg_write(A_BROKEN, 32'hffff_ffff);
    reg_write(A_SKIPPED, 32'hffff_ffff);
    reg_write(A_FRAMES, 32'hffff_ffff);
    reg_write(A_FOLD_MAX, 32'hffff_ffff);
    for (int a = 0; a <= 11; a++)
      reg_check(8'(a));
    reg_expect(A_FOLD_MAX, 0, "regmap: FOLD_MAX after a write");

    $display("PHASE regmap: unlisted addresses");
    unlisted = '{8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h14, 8'h15, 8'h1f, 8'h20, 8'h40, 8'h81, 8'h85, 8'h90, 8'h91, 8'hff};
    foreach (unlisted[i])
      reg_write(unlisted[i], 32'hffff_ffff);
    foreach (unlisted[i])
      reg_check(unlisted[i]);
    for (int a = 1; a <= 4; a++)
      reg_check(8'(a));
    reg_check(A_COEF_ADDR);

    $display("PHASE regmap: correction words keep only their fields");
    write_corr(8'h80, 0, 0);
    reg_write(A_CORR_DATA, 32'hffff_ffff);
    reg_check(A_CORR_DATA);
    reg_write(A_CORR_DATA, 32'h0800_f7ff);
    reg_check(A_CORR_DATA);

    $display("PHASE regmap: equalizer words are staged and written whole");
    reg_write(A_COEF_ADDR, 32'h25);
    reg_write(A_EQ_DATA_LO, 32'h1234_5678);
    reg_write(A_EQ_DATA_HI, 32'hffff_abcd);
    reg_check(A_EQ_DATA_LO);
    reg_check(A_EQ_DATA_HI);
    reg_write(A_EQ_DATA_LO, 32'h0f0f_0f0f);
    reg_check(A_EQ_DATA_LO);
    reg_check(A_EQ_DATA_HI);
    reg_write(A_COEF_ADDR, 32'h26);
    reg_write(A_EQ_DATA_HI, 32'h0000_1111);
    reg_check(A_EQ_DATA_LO);
    reg_check(A_EQ_DATA_HI);
    reg_write(A_COEF_ADDR, 32'h25);
    reg_check(A_EQ_DATA_LO);
    reg_check(A_EQ_DATA_HI);

    $display("PHASE regmap: sync error and refused load");
    write_unit_eq_set(2);
    reg_write(A_INT_LEN, 4);
    first = model.instant + 300;
    plan_pulse(first, 0);
    plan_pulse(first + 100, 0);
    wait_instant(first + 100 + FAR_AFTER);
    reg_check(A_STATUS);
    reg_write(A_EQ_LOAD, 32'hffff_fff2);
    reg_check(A_EQ_LOAD);
    wait_instant(first + 100 + DUMP_PERIOD + FAR_AFTER);
    reg_check(A_EQ_LOAD);
    reg_check(A_MISSED);
    reg_write(A_EQ_LOAD, 2);
    reg_check(A_EQ_LOAD);
    reg_write(A_EQ_LOAD, 3);
    reg_check(A_EQ_LOAD);
    reg_check(A_STATUS);

    $display("PHASE regmap: STATUS clears by writing 1");
    reg_write(A_STATUS, 32'hffff_fffc);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 1);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 2);
    reg_check(A_STATUS);
    reg_check(A_CORR_SET);
    finish_run();
  endtask

  // frame counter past bit 10
  task automatic run_frames();
    longint first;
    int states [$];
    $display("PHASE frames: INT_LEN 1, zero samples with an impulse every 64 dumps, 1,025 frames");
    write_unit_eq_set(0);
    write_corr(1, 1024, 0);
    write_corr(0, -512, 256);
    reg_write(A_INT_LEN, 1);
    reg_write(A_EQ_LOAD, 0);
    state_mode = '{M_ZERO, M_ZERO, M_ZERO, M_ZERO};
    idle_mode = M_ZERO;
    first = model.instant + 300;
    plan_pulse(first, 0);
    for (int i = 0; i < 1025; i++)
      states.push_back((i % 2 == 0) ? 0 : 3);
    plan_regular(first + DUMP_PERIOD, states);

    // row 0 against columns 0 and 1 in every 64th interval
    for (int i = 0; i < 1025; i += 64) begin
      logic [127:0] sample;
      sample = 0;
      sample[0 +: 8] = {4'(3), 4'(-2)};
      sample[8*ROWS +: 8] = {4'(-5), 4'(1)};
      sample[8*(ROWS+1) +: 8] = 8'h70;
      pattern[first + longint'(i) * DUMP_PERIOD + 400] = sample;
    end

    for (int i = 256; i <= 1024; i += 256) begin
      wait_instant(first + longint'(i) * DUMP_PERIOD + FAR_AFTER);
      reg_check(A_FRAMES);
      $display("PHASE frames: %0d frames queued, %0d checked", model.frames, frames_seen);
    end
    wait_instant(last_planned() + FAR_AFTER);
    finish_run();
    $display("PHASE frames: last frame number %0d", frames_seen - 1);
  endtask

  // rows and columns at 1+0j for a number of instants
  function automatic void plan_ones(longint start, int count);
    for (int j = 0; j < count; j++)
      pattern[start + longint'(j)] = {16{8'h10}};
  endfunction

  function automatic logic [31:0] corr_word(hakone_model source, int addr);
    return {4'b0, 12'(source.corr_re[addr]), 4'b0, 12'(source.corr_im[addr])};
  endfunction

  // calibration register writes that meet a noise-off fold
  task automatic run_calibration_writes();
    int ones;
    int starts [$];
    longint first;
    longint start;
    longint pulse;
    logic [31:0] value;
    int wrong [$];
    bit swept [int];
    int missing;
    int extra;
    int trial;
    int coef;
    int target;
    logic [7:0] addr;
    logic [31:0] data;
    string name;
    int low;
    int high;
    int offset;
    bit placed;
    bit sweeping;
    int frame_number;
    int new_re [BASELINES];
    int new_im [BASELINES];
    int old_re [BASELINES];
    int old_im [BASELINES];
    int old_count;
    int new_count;
    int neither_count;
    int new_trials;
    int old_trials;
    $display("PHASE calibration_writes: unit taps, 1024 on every baseline, T = 1,024,000, s = 12, INT_LEN 1");
    ones = 1001;
    write_unit_eq_set(0);
    for (int b = 0; b < BASELINES; b++)
      write_corr(b, 1024, 0);
    reg_write(A_INT_LEN, 1);
    reg_write(A_CAL_T, 32'd1_024_000);
    reg_write(A_CAL_CTRL, 32'h0000_0C01);
    reg_write(A_EQ_LOAD, 0);
    state_mode = '{M_COLUMNS, M_COLUMNS, M_COLUMNS, M_COLUMNS};
    idle_mode = M_COLUMNS;
    first = model.instant + 300;
    plan_pulse(first, 0);
    wait_instant(first + 1);

    // Write CAL_CTRL = 0 from before the noise-off pulse to past its fold,
    // with m = 1001. The update rounds to 0, so every coefficient must stay
    // 1024 whichever side of the fold the write lands on.
    starts = '{-12, -3, 45, 100, 160};
    foreach (starts[i]) begin
      start = first + ((model.instant - first) / DUMP_PERIOD + 1) * DUMP_PERIOD;
      pulse = start + 2 * DUMP_PERIOD;
      plan_pulse(start, 0);
      plan_ones(start, ones);
      plan_pulse(start + DUMP_PERIOD, 1);
      plan_pulse(pulse, 2);
      wait_instant(pulse + starts[i]);
      $display("PHASE calibration_writes: CAL_CTRL = 0 started %0d cycles from the noise-off pulse at instant %0d", starts[i], pulse);
      reg_write(A_CAL_CTRL, 0, 1);

      // No pulse follows the noise-off pulse, so no fold can meet these reads.
      wait_instant(pulse + FAR_AFTER);
      wrong.delete();
      for (int b = 0; b < BASELINES; b++) begin
        reg_write(A_COEF_ADDR, 32'(b), 1);
        reg_read(A_CORR_DATA, value, 1);
        if (value !== 32'h0400_0000) begin
          if (wrong.size() == 0)
            fail($sformatf("calibration_writes: CAL_CTRL = 0 started %0d cycles from the pulse, baseline %0d reads (%0d, %0d), expected (1024, 0)",
                           starts[i], b, $signed(value[27:16]), $signed(value[11:0])));
          wrong.push_back(b);
        end
      end
      if (wrong.size() > 0) begin
        fail($sformatf("calibration_writes: %0d of 64 coefficients changed, baselines %0d to %0d", wrong.size(), wrong[0], wrong[$]));
        foreach (wrong[j])
          write_corr(wrong[j], 1024, 0);
      end else begin
        $display("PHASE calibration_writes: all 64 coefficients read back as 1024");
      end
      reg_write(A_CAL_CTRL, 32'h0000_0C01);
    end
    reg_expect(A_STATUS, 0, "calibration_writes: every pulse on its boundary");
    reg_expect(A_BROKEN, 0, "calibration_writes: every pair used");

    // Pairs with m = 1. With CAL_CTRL at 0x0001 the fold sets every
    // coefficient to CAL_T, and with 0x0300 it leaves them alone. A fold that
    // took the old enable with the new shift would give c + (T - c) / 8.
    // CAL_T alternates between 640 and 1024 against the coefficient, so no
    // trial needs the coefficients rewritten.
    $display("PHASE calibration_writes: CAL_CTRL from 0x0001 to 0x0300 raised cycle by cycle around the noise-off pulse, m = 1");
    coef = 1024;
    target = 640;
    reg_write(A_COEF_ADDR, 0);
    reg_write(A_CAL_T, 32'(target));
    reg_write(A_CAL_CTRL, 32'h0000_0001);
    pulse = first + ((model.instant - first) / DUMP_PERIOD + 3) * DUMP_PERIOD;
    plan_ones(pulse - 2 * DUMP_PERIOD, ones);
    plan_pulse(pulse - DUMP_PERIOD, 1);
    plan_ones(pulse - DUMP_PERIOD, ones - 1);
    missing = CAL_SWEEP_HIGH - CAL_SWEEP_LOW + 1;
    extra = 0;
    new_trials = 0;
    old_trials = 0;
    for (trial = 0; trial < 60 && (missing > 0 || extra < 2); trial++) begin
      sweeping = (missing > 0);
      // the CAL_CTRL sweep, then CAL_T from the target to the coefficient itself inside the fold
      if (sweeping) begin
        addr = A_CAL_CTRL;
        data = 32'h0000_0300;
        name = "CAL_CTRL";
        low = CAL_SWEEP_LOW;
        high = CAL_SWEEP_HIGH;
      end else begin
        addr = A_CAL_T;
        data = 32'(coef);
        name = "CAL_T";
        low = 40 + 50 * extra;
        high = low;
        extra++;
      end

      // plan this noise-off pulse and the noise-on interval that shows its result
      plan_pulse(pulse, 2);
      plan_ones(pulse, ones);
      plan_pulse(pulse + DUMP_PERIOD, 1);
      plan_ones(pulse + DUMP_PERIOD, ones - 1);
      require_before(pulse - FAR_BEFORE, "settings of the next pair");

      // Pick a reg_clk edge whose offset the sweep still lacks. reg_access
      // raises reg_req at the next reg_clk edge, 7 clk cycles later, and
      // model_alt gets the write only once the fold has started.
      model_alt = model.clone();
      hold_alt = 1;
      wait_instant(pulse + low - 8);
      placed = 0;
      while (!placed) begin
        @(negedge reg_clk);
        offset = int'(model.instant - pulse) + 7;
        if (offset >= low && (!swept.exists(offset) || offset + 7 > high)) begin
          held_done = 0;
          held_addr = addr;
          held_data = data;
          fork
            begin
              reg_write(held_addr, held_data, 1);
              held_done = 1;
            end
          join_none
          placed = 1;
        end
      end
      wait (reg_req === 1'b1);
      offset = int'(model.instant - pulse);
      if (sweeping && offset >= low && offset <= high && !swept.exists(offset)) begin
        swept[offset] = 1;
        missing--;
      end
      wait_instant(pulse + 1);
      model_alt.reg_write(addr, data);
      hold_alt = 0;
      while (!held_done)
        @(negedge reg_clk);

      // keep the model that the design followed on baseline 0
      wait_instant(pulse + FAR_AFTER);
      if (model_alt.last_cal_instant != pulse)
        fail($sformatf("calibration_writes: the pair ending at %0d was not used", pulse));
      for (int b = 0; b < BASELINES; b++) begin
        new_re[b] = model.corr_re[b];
        new_im[b] = model.corr_im[b];
        old_re[b] = model_alt.corr_re[b];
        old_im[b] = model_alt.corr_im[b];
      end
      reg_read(A_CORR_DATA, value);
      if (value === corr_word(model_alt, 0)) begin
        model = model_alt;
      end else if (value !== corr_word(model, 0)) begin
        fail($sformatf("calibration_writes: %s write raised %0d cycles from the pulse, baseline 0 reads (%0d, %0d), expected %0d or %0d",
                       name, offset, $signed(value[27:16]), $signed(value[11:0]),
                       new_re[0], old_re[0]));
      end
      model_alt = null;
      frame_number = model.frames;

      // settings of the next pair
      coef = model.corr_re[0];
      target = (coef == 1024) ? 640 : 1024;
      reg_write(A_CAL_T, 32'(target));
      reg_write(A_CAL_CTRL, 32'h0000_0001);

      // every baseline of the noise-on frame against the values on either side of the fold
      while (received.size() <= frame_number && model.instant < pulse + 2 * DUMP_PERIOD)
        @(negedge clk);
      if (received.size() <= frame_number) begin
        fail("calibration_writes: the noise-on frame after the fold was not sent");
        break;
      end
      old_count = 0;
      new_count = 0;
      neither_count = 0;
      for (int b = 0; b < BASELINES; b++) begin
        logic [63:0] seen;
        int re;
        int im;
        seen = received[frame_number].words[2 + BASELINES + b];
        model.correct(ones, 0, old_re[b], old_im[b], re, im);
        if (seen === pack_vis(re, im)) begin
          old_count++;
          continue;
        end
        model.correct(ones, 0, new_re[b], new_im[b], re, im);
        if (seen === pack_vis(re, im))
          new_count++;
        else
          neither_count++;
      end
      if (old_count != BASELINES && new_count != BASELINES) begin
        fail($sformatf("calibration_writes: %s write raised %0d cycles from the pulse tore the fold: %0d baselines old, %0d new, %0d neither",
                       name, offset, old_count, new_count, neither_count));
        break;
      end
      $display("PHASE calibration_writes: %s write raised %0d cycles from the noise-off pulse at %0d, all 64 baselines took the %s values",
               name, offset, pulse, (old_count == BASELINES) ? "old" : "new");
      if (sweeping && old_count == BASELINES)
        old_trials++;
      else if (sweeping)
        new_trials++;
      pulse += 2 * DUMP_PERIOD;
    end
    if (missing > 0)
      fail($sformatf("calibration_writes: %0d offsets of the sweep were never placed", missing));
    if (new_trials == 0 || old_trials == 0)
      fail($sformatf("calibration_writes: the sweep did not cross the fold start, %0d trials old and %0d new", old_trials, new_trials));
    $display("PHASE calibration_writes: %0d pairs, %0d of the CAL_CTRL sweep with the old settings and %0d with the new",
             trial, old_trials, new_trials);
    wait_instant(last_planned() + FAR_AFTER);
    finish_run();
  endtask

  // EQ_LOAD read across the first tap swap after a core reset
  task automatic run_first_swap();
    logic [31:0] unswapped;
    logic [31:0] swapped;
    logic [31:0] seen;
    logic [31:0] mask;
    int unswapped_reads;
    int swapped_reads;
    $display("PHASE first_swap: temperature set 1, then a core reset, INT_LEN 1 and EQ_LOAD of set 1 for each placement");
    write_random_eq_set(1);
    unswapped_reads = 0;
    swapped_reads = 0;
    for (int lead = 0; lead <= 16; lead++) begin
      core_reset(5);
      reg_write(A_INT_LEN, 1);
      reg_write(A_EQ_LOAD, 1);
      wait_cycles(40);
      unswapped = model.reg_read(A_EQ_LOAD, mask);

      // Plan the first pulse from the instant at which reg_req rises. The
      // counter's first boundary after the reset would also swap the taps, so
      // the pulse must come well before it.
      pulse_lead = lead;
      fork
        begin
          wait (reg_req === 1'b1);
          require_before(DUMP_PERIOD - 200, "first pulse after the core reset");
          plan_pulse(model.instant + pulse_lead, 0);
        end
      join_none
      reg_read(A_EQ_LOAD, seen, 1);
      wait_instant(last_planned() + 1);
      swapped = model.reg_read(A_EQ_LOAD, mask);
      if (seen === unswapped)
        unswapped_reads++;
      else if (seen === swapped)
        swapped_reads++;
      else
        fail($sformatf("first_swap: EQ_LOAD reads %08x with the first pulse %0d cycles after reg_req, expected %08x or %08x",
                       seen, lead, unswapped, swapped));
      $display("PHASE first_swap: first pulse %0d cycles after reg_req, EQ_LOAD reads %08x", lead, seen);
      reg_check(A_EQ_LOAD);
    end
    if (unswapped_reads == 0 || swapped_reads == 0)
      fail($sformatf("first_swap: the sweep did not cross the swap, %0d reads before and %0d after", unswapped_reads, swapped_reads));
    finish_run();
  endtask

  // watchdog, longer for the run that counts past 1,024 frames
  initial begin
    #1;
    if (test_name == "frames")
      #(9_000_000.0);
    else
      #(3_000_000.0);
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    model = new();
    model_alt = null;
    state_mode = '{M_RANDOM, M_RANDOM, M_RANDOM, M_RANDOM};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("PHASE start: test %s, clk period %0.3f ns, reg_clk period 50 ns", test_name, period_ns);
    start_up();
    case (test_name)
      "workload": run_workload();
      "impulse": run_impulse();
      "pairs": run_pairs();
      "pulses": run_pulses();
      "resets": run_resets();
      "obsonly": run_obsonly();
      "swap": run_swap();
      "backpressure": run_backpressure();
      "saturation": run_saturation();
      "regmap": run_regmap();
      "frames": run_frames();
      "calibration_writes": run_calibration_writes();
      "first_swap": run_first_swap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("PHASE end: %0d clk cycles, %0d frames checked", cycle, frames_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
