// Hakone-CORR reference model

package hakone_model_pkg;

  import hakone_pkg::*;

  localparam int ELEMENTS = ROWS + COLS;
  localparam int STATES = 4;
  localparam int FRAME_WORDS = 2 + STATES * BASELINES;

  // register addresses
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_INT_LEN = 8'h01;
  localparam logic [7:0] A_CAL_T = 8'h02;
  localparam logic [7:0] A_CAL_CTRL = 8'h03;
  localparam logic [7:0] A_CORR_SET = 8'h04;
  localparam logic [7:0] A_EQ_LOAD = 8'h05;
  localparam logic [7:0] A_STATUS = 8'h06;
  localparam logic [7:0] A_MISSED = 8'h07;
  localparam logic [7:0] A_BROKEN = 8'h08;
  localparam logic [7:0] A_SKIPPED = 8'h09;
  localparam logic [7:0] A_FRAMES = 8'h0A;
  localparam logic [7:0] A_FOLD_MAX = 8'h0B;
  localparam logic [7:0] A_COEF_ADDR = 8'h10;
  localparam logic [7:0] A_CORR_DATA = 8'h11;
  localparam logic [7:0] A_EQ_DATA_LO = 8'h12;
  localparam logic [7:0] A_EQ_DATA_HI = 8'h13;

  typedef enum int {MARK_NONE, MARK_DISCARD, MARK_DUMP} marker_e;

  // arithmetic helpers
  function automatic longint round_half_up(longint x, int n);
    if (n == 0)
      return x;
    return (x + (longint'(1) <<< (n - 1))) >>> n;
  endfunction

  function automatic longint saturate(longint x, int width);
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (width - 1)) - 1;
    lo = -(longint'(1) <<< (width - 1));
    if (x > hi)
      return hi;
    if (x < lo)
      return lo;
    return x;
  endfunction

  // equalizer output: divide by 8, ties away from zero, clip to 7
  function automatic int eq_round(int v);
    int mag;
    mag = (v < 0) ? -v : v;
    mag = (mag + 4) >>> 3;
    if (mag > 7)
      mag = 7;
    return (v < 0) ? -mag : mag;
  endfunction

  function automatic int sext(logic [31:0] raw, int width);
    logic [31:0] value;
    value = raw << (32 - width);
    return $signed(value) >>> (32 - width);
  endfunction

  function automatic logic [63:0] pack_vis(int re, int im);
    return {32'(re), 32'(im)};
  endfunction

  class hakone_frame;
    logic [63:0] words [FRAME_WORDS];
    int bank;
    longint end_instant;
  endclass

  class hakone_model;

    // coefficient memories, which no reset clears
    logic [47:0] eq_mem [256];
    bit eq_known [256];
    int corr_re [256];
    int corr_im [256];
    bit corr_known [256];

    // registers
    int int_len;
    int cal_t;
    bit cal_en;
    int cal_s;
    int set_req;
    int set_use;
    int eq_last;
    int eq_active;
    bit eq_complete;
    bit taps_valid;
    bit [1:0] status;
    int missed;
    int broken;
    int skipped;
    int frames;
    int coef_addr;
    logic [31:0] eq_stage;

    // equalizer taps and sample history
    int pend_re [ELEMENTS][EQ_TAPS];
    int pend_im [ELEMENTS][EQ_TAPS];
    int act_re [ELEMENTS][EQ_TAPS];
    int act_im [ELEMENTS][EQ_TAPS];
    int hist_re [ELEMENTS][EQ_TAPS];
    int hist_im [ELEMENTS][EQ_TAPS];
    int eq_out_re [ELEMENTS];
    int eq_out_im [ELEMENTS];
    int quiet_instants;

    // short sums
    int acc_re [BASELINES];
    int acc_im [BASELINES];

    // dump timer
    bit first_seen;
    int count;
    longint instant;
    longint last_marker;
    marker_e last_kind;
    int last_state;

    // hold store and pairing
    int hold_re [BASELINES];
    int hold_im [BASELINES];
    bit hold_armed;
    bit hold_split;

    // integration
    int int_count;
    int state_dumps [STATES];
    bit skipping;
    int bank;
    bit bank_busy [2];
    int vis_re [STATES*BASELINES];
    int vis_im [STATES*BASELINES];

    // readout queue and bookkeeping for the bench
    hakone_frame queue [$];
    int folded_dumps;
    int cal_updates;
    longint last_cal_instant;
    int cal_old_re [BASELINES];
    int cal_old_im [BASELINES];
    int cal_new_re [BASELINES];
    int cal_new_im [BASELINES];
    bit swap_at_last;
    int errors;

    function new();
      foreach (eq_known[i]) eq_known[i] = 0;
      foreach (corr_known[i]) corr_known[i] = 0;
      errors = 0;
      reset();
    endfunction

    function hakone_model clone();
      hakone_model copy;
      copy = new this;
      return copy;
    endfunction

    function void fault(string text);
      errors++;
      $display("MODEL ERROR at instant %0d: %s", instant, text);
    endfunction

    // clear everything but the memories
    function void reset();
      int_len = 4;
      cal_t = 0;
      cal_en = 0;
      cal_s = 0;
      set_req = 0;
      set_use = 0;
      eq_last = 0;
      eq_active = 0;
      eq_complete = 0;
      taps_valid = 0;
      status = 0;
      missed = 0;
      broken = 0;
      skipped = 0;
      frames = 0;
      coef_addr = 0;
      eq_stage = 0;
      for (int e = 0; e < ELEMENTS; e++) begin
        for (int t = 0; t < EQ_TAPS; t++) begin
          pend_re[e][t] = 0;
          pend_im[e][t] = 0;
          act_re[e][t] = 0;
          act_im[e][t] = 0;
          hist_re[e][t] = 0;
          hist_im[e][t] = 0;
        end
      end
      quiet_instants = EQ_TAPS;
      foreach (acc_re[b]) begin
        acc_re[b] = 0;
        acc_im[b] = 0;
        hold_re[b] = 0;
        hold_im[b] = 0;
      end
      first_seen = 0;
      count = 0;
      instant = 0;
      last_marker = -100000;
      last_kind = MARK_NONE;
      last_state = 0;
      hold_armed = 0;
      hold_split = 0;
      int_count = 0;
      foreach (state_dumps[s]) state_dumps[s] = 0;
      skipping = 0;
      bank = 0;
      bank_busy[0] = 0;
      bank_busy[1] = 0;
      foreach (vis_re[i]) begin
        vis_re[i] = 0;
        vis_im[i] = 0;
      end
      queue.delete();
      folded_dumps = 0;
      cal_updates = 0;
      last_cal_instant = -100000;
      swap_at_last = 0;
    endfunction

    // coefficient memory views
    function void set_corr(int addr, int re, int im);
      corr_re[addr] = re;
      corr_im[addr] = im;
      corr_known[addr] = 1;
    endfunction

    function void set_eq(int addr, logic [47:0] word);
      eq_mem[addr] = word;
      eq_known[addr] = 1;
    endfunction

    // copy a temperature set into the pending taps
    function void load_set(int set);
      for (int e = 0; e < ELEMENTS; e++) begin
        int addr;
        addr = set * 16 + e;
        if (!eq_known[addr])
          fault($sformatf("loader reads equalizer word 0x%02x that was never written", addr));
        for (int t = 0; t < EQ_TAPS; t++) begin
          pend_re[e][t] = sext(32'(eq_mem[addr][10*t+5 +: 5]), 5);
          pend_im[e][t] = sext(32'(eq_mem[addr][10*t +: 5]), 5);
        end
      end
      eq_last = set;
      eq_complete = 1;
    endfunction

    function void swap_taps();
      act_re = pend_re;
      act_im = pend_im;
      eq_active = eq_last;
      eq_complete = 0;
      taps_valid = 1;
    endfunction

    // register port
    function void reg_write(logic [7:0] addr, logic [31:0] data);
      case (addr)
        A_INT_LEN: int_len = int'(data[7:0]);
        A_CAL_T: cal_t = int'(data);
        A_CAL_CTRL: begin
          cal_en = data[0];
          cal_s = int'(data[12:8]);
        end
        A_CORR_SET: set_req = int'(data[1:0]);
        A_EQ_LOAD: begin
          if (eq_complete)
            status[1] = 1;
          else
            load_set(int'(data[3:0]));
        end
        A_STATUS: status = status & ~data[1:0];
        A_COEF_ADDR: coef_addr = int'(data[7:0]);
        A_CORR_DATA: set_corr(coef_addr, sext(32'(data[27:16]), 12), sext(32'(data[11:0]), 12));
        A_EQ_DATA_LO: eq_stage = data;
        A_EQ_DATA_HI: set_eq(coef_addr, {data[15:0], eq_stage});
        default: ;
      endcase
    endfunction

    // expected read data, with the bits that the bench can compare
    function logic [31:0] reg_read(logic [7:0] addr, output logic [31:0] mask);
      logic [31:0] value;
      mask = 32'hffff_ffff;
      value = 0;
      case (addr)
        A_ID: value = {24'h484301, 8'(EQ_TAPS)};
        A_INT_LEN: value = 32'(int_len);
        A_CAL_T: value = 32'(cal_t);
        A_CAL_CTRL: value = {19'b0, 5'(cal_s), 7'b0, cal_en};
        A_CORR_SET: value = {26'b0, 2'(set_use), 2'b0, 2'(set_req)};
        A_EQ_LOAD: begin
          value = {21'b0, taps_valid, eq_complete, 1'b0, 4'(eq_active), 4'(eq_last)};
          // before the first pulse the activation boundary is not known
          if (!first_seen && !taps_valid && eq_complete)
            mask = 32'hffff_f80f;
        end
        A_STATUS: value = 32'(status);
        A_MISSED: value = 32'(missed);
        A_BROKEN: value = 32'(broken);
        A_SKIPPED: value = 32'(skipped);
        A_FRAMES: value = 32'(frames);
        A_FOLD_MAX: mask = 0;
        A_COEF_ADDR: value = 32'(coef_addr);
        A_CORR_DATA: begin
          if (!corr_known[coef_addr])
            fault($sformatf("read of correction word 0x%02x that was never written", coef_addr));
          value = {4'b0, 12'(corr_re[coef_addr]), 4'b0, 12'(corr_im[coef_addr])};
        end
        A_EQ_DATA_LO: begin
          if (!eq_known[coef_addr])
            fault($sformatf("read of equalizer word 0x%02x that was never written", coef_addr));
          value = eq_mem[coef_addr][31:0];
        end
        A_EQ_DATA_HI: begin
          if (!eq_known[coef_addr])
            fault($sformatf("read of equalizer word 0x%02x that was never written", coef_addr));
          value = {16'b0, eq_mem[coef_addr][47:32]};
        end
        default: value = 0;
      endcase
      return value;
    endfunction

    // instants until the counter's next boundary, or -1 before the first pulse
    function int to_boundary();
      if (!first_seen)
        return -1;
      return (count == 0) ? DUMP_PERIOD : DUMP_PERIOD - count;
    endfunction

    // correction of one dump word
    function void correct(int d_re, int d_im, int c_re, int c_im, output int out_re, output int out_im);
      longint p_re;
      longint p_im;
      p_re = longint'(d_re) * c_re - longint'(d_im) * c_im;
      p_im = longint'(d_re) * c_im + longint'(d_im) * c_re;
      out_re = int'(round_half_up(p_re, 10));
      out_im = int'(round_half_up(p_im, 10));
    endfunction

    // calibration update of one coefficient
    function void calibrate(int c_re, int c_im, int m_re, int m_im, output int new_re, output int new_im);
      longint cm_re;
      longint cm_im;
      longint br;
      longint bi;
      cm_re = longint'(c_re) * m_re - longint'(c_im) * m_im;
      cm_im = longint'(c_re) * m_im + longint'(c_im) * m_re;
      br = longint'(cal_t) - cm_re;
      bi = -cm_im;
      new_re = int'(saturate(c_re + round_half_up(br, cal_s), CORR_W));
      new_im = int'(saturate(c_im + round_half_up(bi, cal_s), CORR_W));
    endfunction

    // fold one dump of state st
    function void fold(int st, bit used_pair);
      int base;
      base = set_use * BASELINES;

      // start of an integration
      if (int_count == 0) begin
        skipping = bank_busy[bank];
        foreach (state_dumps[s]) state_dumps[s] = 0;
        if (skipping && skipped < 16'hffff)
          skipped++;
      end
      int_count++;
      state_dumps[st]++;
      if (!skipping)
        folded_dumps++;

      for (int b = 0; b < BASELINES; b++) begin
        int d_re;
        int d_im;
        int c_re;
        int c_im;
        int v_re;
        int v_im;
        int index;
        d_re = acc_re[b];
        d_im = acc_im[b];
        c_re = corr_re[base + b];
        c_im = corr_im[base + b];
        if (!corr_known[base + b] && (d_re != 0 || d_im != 0 || (used_pair && cal_en)))
          fault($sformatf("fold uses correction word 0x%02x that was never written", base + b));
        correct(d_re, d_im, c_re, c_im, v_re, v_im);
        index = st * BASELINES + b;
        if (!skipping) begin
          if (state_dumps[st] == 1) begin
            vis_re[index] = v_re;
            vis_im[index] = v_im;
          end else begin
            vis_re[index] = int'(saturate(longint'(vis_re[index]) + v_re, VIS_W));
            vis_im[index] = int'(saturate(longint'(vis_im[index]) + v_im, VIS_W));
          end
        end
        if (used_pair && cal_en) begin
          int n_re;
          int n_im;
          calibrate(c_re, c_im, hold_re[b] - d_re, hold_im[b] - d_im, n_re, n_im);
          cal_old_re[b] = c_re;
          cal_old_im[b] = c_im;
          cal_new_re[b] = n_re;
          cal_new_im[b] = n_im;
          corr_re[base + b] = n_re;
          corr_im[base + b] = n_im;
        end
        if (st == 1) begin
          hold_re[b] = d_re;
          hold_im[b] = d_im;
        end
      end
      if (used_pair && cal_en) begin
        cal_updates++;
        last_cal_instant = instant;
      end
    endfunction

    // close the integration at its last dump
    function bit end_integration();
      bit change;
      if (!skipping) begin
        hakone_frame frame;
        frame = new();
        frame.bank = bank;
        frame.end_instant = instant;
        frame.words[0] = {32'(frames), 16'(missed), 8'(skipped), 6'b0, status};
        frame.words[1] = {16'(state_dumps[3]), 16'(state_dumps[2]), 16'(state_dumps[1]), 16'(state_dumps[0])};
        for (int s = 0; s < STATES; s++)
          for (int b = 0; b < BASELINES; b++)
            frame.words[2 + s * BASELINES + b] = (state_dumps[s] == 0) ? 64'b0 :
                pack_vis(vis_re[s * BASELINES + b], vis_im[s * BASELINES + b]);
        queue.push_back(frame);
        frames++;
        bank_busy[bank] = 1;
        bank = 1 - bank;
      end
      int_count = 0;
      skipping = 0;

      // swap taps and correction set
      change = 0;
      if (eq_complete) begin
        swap_taps();
        change = 1;
      end
      if (set_req != set_use) begin
        set_use = set_req;
        change = 1;
      end
      return change;
    endfunction

    // the bench has taken the last word of the oldest frame
    function void frame_sent();
      if (queue.size() == 0) begin
        fault("frame sent with none queued");
        return;
      end
      bank_busy[queue[0].bank] = 0;
      void'(queue.pop_front());
    endfunction

    // one sample instant: the sample, tim_dump and tim_state of one clk cycle
    function marker_e step(logic [127:0] smp, bit pulse, int st);
      marker_e kind;
      bit boundary;
      bit change;
      bit used_pair;

      // dump timer decision
      kind = MARK_NONE;
      if (first_seen) begin
        count = (count + 1) % DUMP_PERIOD;
        boundary = (count == 0);
        if (pulse && boundary) begin
          kind = MARK_DUMP;
        end else if (pulse) begin
          kind = MARK_DISCARD;
          status[0] = 1;
          count = 0;
        end else if (boundary) begin
          kind = MARK_DISCARD;
          if (missed < 16'hffff)
            missed++;
        end
      end else if (pulse) begin
        kind = MARK_DISCARD;
        first_seen = 1;
        count = 0;
      end
      if (kind == MARK_DUMP && !taps_valid)
        kind = MARK_DISCARD;

      // marker effects on the folds and the taps
      change = 0;
      if (kind != MARK_NONE) begin
        used_pair = 0;
        if (hold_armed) begin
          used_pair = (kind == MARK_DUMP) && (st == 2) && !hold_split;
          if (!used_pair && broken < 16'hffff)
            broken++;
        end
        if (!taps_valid && eq_complete)
          swap_taps();
        if (kind == MARK_DUMP) begin
          fold(st, used_pair);
          if (int_count >= ((int_len == 0) ? 1 : int_len))
            change = end_integration();
        end
        hold_armed = (kind == MARK_DUMP) && (st == 1);
        hold_split = change;
        last_marker = instant;
        last_kind = kind;
        last_state = st;
        swap_at_last = change;
      end

      // Skip the arithmetic while every equalizer reads only zero samples. Its
      // outputs and all products are then 0, which keeps long idle runs fast.
      if (smp == 0 && quiet_instants >= EQ_TAPS) begin
        if (kind != MARK_NONE) begin
          foreach (acc_re[b]) begin
            acc_re[b] = 0;
            acc_im[b] = 0;
          end
        end
        instant++;
        return kind;
      end
      quiet_instants = (smp == 0) ? quiet_instants + 1 : 0;

      // equalizers
      for (int e = 0; e < ELEMENTS; e++) begin
        int v_re;
        int v_im;
        for (int t = EQ_TAPS - 1; t > 0; t--) begin
          hist_re[e][t] = hist_re[e][t-1];
          hist_im[e][t] = hist_im[e][t-1];
        end
        hist_re[e][0] = sext(32'(smp[8*e+4 +: 4]), 4);
        hist_im[e][0] = sext(32'(smp[8*e +: 4]), 4);
        v_re = 0;
        v_im = 0;
        for (int t = 0; t < EQ_TAPS; t++) begin
          v_re += act_re[e][t] * hist_re[e][t] - act_im[e][t] * hist_im[e][t];
          v_im += act_re[e][t] * hist_im[e][t] + act_im[e][t] * hist_re[e][t];
        end
        eq_out_re[e] = eq_round(v_re);
        eq_out_im[e] = eq_round(v_im);
      end

      // cross-products into the short sums
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLS; c++) begin
          int b;
          int p_re;
          int p_im;
          b = r * COLS + c;
          p_re = eq_out_re[r] * eq_out_re[ROWS+c] + eq_out_im[r] * eq_out_im[ROWS+c];
          p_im = eq_out_im[r] * eq_out_re[ROWS+c] - eq_out_re[r] * eq_out_im[ROWS+c];
          if (kind != MARK_NONE) begin
            acc_re[b] = p_re;
            acc_im[b] = p_im;
          end else begin
            acc_re[b] += p_re;
            acc_im[b] += p_im;
          end
        end
      end

      instant++;
      return kind;
    endfunction

  endclass

endpackage
