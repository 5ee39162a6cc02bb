// Dump timer

module hk_dump_timer
  import hakone_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // timing strobe pins
  input  logic                  tim_dump,
  input  logic [1:0]            tim_state,

  // configuration
  input  logic [7:0]            int_len,
  input  logic [1:0]            corr_set_request,

  // equalizer taps
  input  logic                  eq_complete,
  output logic                  taps_valid,

  // markers of the marker stage
  output logic                  mark_restart,
  output logic                  mark_capture,
  output logic                  mark_swap,

  // fold start
  output logic                  fold_start,
  output logic [1:0]            start_state,
  output logic                  start_bank,
  output logic                  start_write,
  output logic                  start_overwrite,
  output logic [1:0]            start_set,
  output logic                  start_hold,
  output logic                  start_pair,
  input  logic                  fold_done,

  // status events
  output logic                  sync_error,
  output logic                  missed_pulse,
  output logic                  broken_pair,
  output logic                  skipped_integration,
  output logic [1:0]            corr_set_used,

  // frames
  output logic                  frame_end,
  output logic                  frame_push,
  output logic                  frame_bank,
  output logic [3:0][7:0]       frame_counts,
  input  logic [1:0]            bank_release
);

  localparam int PHASE_W = $clog2(DUMP_PERIOD);
  localparam logic [1:0] STATE_NOISE_ON = 2'd1;
  localparam logic [1:0] STATE_NOISE_OFF = 2'd2;

  logic                   dump_q;
  logic [1:0]             state_q;
  logic [PHASE_W-1:0]     phase;
  logic                   started;
  logic [7:0]             dump_count;
  logic [3:0][7:0]        state_count;
  logic [3:0][7:0]        counts_next;
  logic                   bank_next;
  logic                   skipping;
  logic [1:0]             bank_full;
  logic                   end_pending;
  logic                   on_held;
  logic                   on_usable;

  logic                   at_boundary;
  logic                   restart;
  logic                   dump_on_boundary;
  logic                   off_boundary;
  logic                   missed;
  logic                   complete_now;
  logic                   first_swap;
  logic                   dump;
  logic [7:0]             int_last;
  logic                   first_dump;
  logic                   skip;
  logic [7:0]             count_next;
  logic                   ends;
  logic                   swap_boundary;
  logic                   eq_swap;
  logic                   set_change;
  logic                   noise_on;
  logic                   pair_used;
  logic                   pair_broken;
  logic                   frame_done;

  // capture the strobe at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_q  <= 1'b0;
      state_q <= 2'd0;
    end else begin
      dump_q  <= tim_dump;
      state_q <= tim_state;
    end
  end

  // classify the instant
  assign at_boundary      = (phase == '0);
  assign restart          = dump_q | at_boundary;
  assign dump_on_boundary = dump_q & started & at_boundary;
  assign off_boundary     = dump_q & started & ~at_boundary;
  assign missed           = ~dump_q & started & at_boundary;

  // The loader clears its complete flag on the edge after the swap marker,
  // so mask it here to avoid a second swap on back-to-back restarts.
  assign complete_now = eq_complete & ~mark_swap;
  assign first_swap   = restart & ~taps_valid & complete_now;
  assign dump         = dump_on_boundary & taps_valid;

  // integration bookkeeping
  assign int_last      = (int_len == 8'd0) ? 8'd1 : int_len;
  assign first_dump    = (dump_count == 8'd0);
  assign skip          = first_dump ? bank_full[bank_next] : skipping;
  assign count_next    = dump_count + 8'd1;
  assign ends          = (count_next >= int_last);
  assign swap_boundary = dump & ends;
  assign eq_swap       = swap_boundary & complete_now;
  assign set_change    = swap_boundary & (corr_set_request != corr_set_used);
  assign frame_done    = swap_boundary & ~skip;

  always_comb begin
    counts_next = state_count;
    counts_next[state_q] = state_count[state_q] + 8'd1;
  end

  // calibration pairs
  assign noise_on    = dump & (state_q == STATE_NOISE_ON);
  assign pair_used   = dump & (state_q == STATE_NOISE_OFF) & on_held & on_usable;
  assign pair_broken = restart & on_held & ~pair_used;

  // Boundary counter. The taps become valid on the edge after the swap
  // marker, the edge on which the loader clears its complete flag and makes
  // the set active, so that EQ_LOAD reports the first swap all at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= '0;
      started    <= 1'b0;
      taps_valid <= 1'b0;
    end else begin
      phase      <= dump_q ? PHASE_W'(1) : phase + 1'b1;
      started    <= started | dump_q;
      taps_valid <= taps_valid | mark_swap;
    end
  end

  // marker stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_restart <= 1'b0;
      mark_capture <= 1'b0;
      mark_swap    <= 1'b0;
    end else begin
      mark_restart <= restart;
      mark_capture <= dump;
      mark_swap    <= first_swap | eq_swap;
    end
  end

  // fold start and its fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_start      <= 1'b0;
      start_state     <= 2'd0;
      start_bank      <= 1'b0;
      start_write     <= 1'b0;
      start_overwrite <= 1'b0;
      start_set       <= 2'd0;
      start_hold      <= 1'b0;
      start_pair      <= 1'b0;
    end else begin
      fold_start <= dump;
      if (dump) begin
        start_state     <= state_q;
        start_bank      <= bank_next;
        start_write     <= ~skip;
        start_overwrite <= (state_count[state_q] == 8'd0);
        start_set       <= corr_set_used;
        start_hold      <= noise_on;
        start_pair      <= pair_used;
      end
    end
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_error          <= 1'b0;
      missed_pulse        <= 1'b0;
      broken_pair         <= 1'b0;
      skipped_integration <= 1'b0;
    end else begin
      sync_error          <= off_boundary;
      missed_pulse        <= missed;
      broken_pair         <= pair_broken;
      skipped_integration <= dump & first_dump & skip;
    end
  end

  // pair tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_held   <= 1'b0;
      on_usable <= 1'b0;
    end else if (restart) begin
      on_held   <= noise_on;
      on_usable <= ~(eq_swap | set_change);
    end
  end

  // integration count and state counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_count  <= 8'd0;
      state_count <= '0;
      skipping    <= 1'b0;
    end else if (dump) begin
      if (ends) begin
        dump_count  <= 8'd0;
        state_count <= '0;
        skipping    <= 1'b0;
      end else begin
        dump_count  <= count_next;
        state_count <= counts_next;
        skipping    <= skip;
      end
    end
  end

  // correction set in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_set_used <= 2'd0;
    end else if (swap_boundary) begin
      corr_set_used <= corr_set_request;
    end
  end

  // banks and frame queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_next    <= 1'b0;
      bank_full    <= 2'b00;
      end_pending  <= 1'b0;
      frame_end    <= 1'b0;
      frame_push   <= 1'b0;
      frame_bank   <= 1'b0;
      frame_counts <= '0;
    end else begin
      frame_end  <= frame_done;
      frame_push <= fold_done & end_pending;
      if (frame_done) begin
        bank_next    <= ~bank_next;
        frame_bank   <= bank_next;
        frame_counts <= counts_next;
      end
      for (int b = 0; b < 2; b++) begin
        if (frame_done && bank_next == b[0]) begin
          bank_full[b] <= 1'b1;
        end else if (bank_release[b]) begin
          bank_full[b] <= 1'b0;
        end
      end
      if (frame_done) begin
        end_pending <= 1'b1;
      end else if (fold_done) begin
        end_pending <= 1'b0;
      end
    end
  end

endmodule
