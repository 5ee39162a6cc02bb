// Register file

module hk_reg_file
  import hakone_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // access from the core half
  input  logic                        write,
  input  logic [7:0]                  address,
  input  logic                        access_write,
  input  logic [31:0]                 wdata,
  output logic [31:0]                 rdata,
  output logic                        mem_corr,
  output logic                        mem_eq,
  output logic                        mem_eq_high,

  // configuration
  output logic [7:0]                  int_len,
  output logic signed [CAL_T_W-1:0]   cal_t,
  output logic [CAL_S_W-1:0]          cal_s,
  output logic                        cal_enable,
  output logic [1:0]                  corr_set_request,
  output logic [7:0]                  coef_address,
  output logic [31:0]                 eq_stage,

  // coefficient loader
  output logic                        load_request,
  output logic [3:0]                  load_set,
  input  logic                        load_refused,
  input  logic                        load_busy,
  input  logic                        load_complete,
  input  logic [3:0]                  accepted_set,
  input  logic [3:0]                  active_set,
  input  logic                        taps_valid,

  // core events
  input  logic                        sync_error,
  input  logic                        missed_pulse,
  input  logic                        broken_pair,
  input  logic                        skipped_integration,
  input  logic [1:0]                  corr_set_used,
  input  logic                        frame_push,
  input  logic                        fold_done,
  input  logic [7:0]                  fold_window,

  // header snapshot
  output logic [15:0]                 missed_count,
  output logic [7:0]                  skipped_recent,
  output logic [1:0]                  status,
  output logic [31:0]                 frame_count
);

  // register map
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_INT_LEN    = 8'h01;
  localparam logic [7:0] ADDR_CAL_T      = 8'h02;
  localparam logic [7:0] ADDR_CAL_CTRL   = 8'h03;
  localparam logic [7:0] ADDR_CORR_SET   = 8'h04;
  localparam logic [7:0] ADDR_EQ_LOAD    = 8'h05;
  localparam logic [7:0] ADDR_STATUS     = 8'h06;
  localparam logic [7:0] ADDR_MISSED     = 8'h07;
  localparam logic [7:0] ADDR_BROKEN     = 8'h08;
  localparam logic [7:0] ADDR_SKIPPED    = 8'h09;
  localparam logic [7:0] ADDR_FRAMES     = 8'h0A;
  localparam logic [7:0] ADDR_FOLD_MAX   = 8'h0B;
  localparam logic [7:0] ADDR_COEF_ADDR  = 8'h10;
  localparam logic [7:0] ADDR_CORR_DATA  = 8'h11;
  localparam logic [7:0] ADDR_EQ_DATA_LO = 8'h12;
  localparam logic [7:0] ADDR_EQ_DATA_HI = 8'h13;

  localparam logic [31:0] ID_VALUE = {24'h484301, 8'(EQ_TAPS)};

  logic        config_write;
  logic        config_clk;
  logic [15:0] broken_count;
  logic [15:0] skipped_count;
  logic [7:0]  fold_max;
  logic        frames_low_full;

  // memory words behind the register port
  assign mem_corr    = (address == ADDR_CORR_DATA);
  assign mem_eq      = (address == ADDR_EQ_DATA_HI) | ((address == ADDR_EQ_DATA_LO) & ~access_write);
  assign mem_eq_high = (address == ADDR_EQ_DATA_HI);

  // Gate the configuration registers between writes. The clock also runs
  // during reset, so that a simulation that starts with rst_n already low
  // still resets them.
  assign config_write = write & ((address == ADDR_INT_LEN) |
                                 (address == ADDR_CAL_T) |
                                 (address == ADDR_CAL_CTRL) |
                                 (address == ADDR_CORR_SET) |
                                 (address == ADDR_COEF_ADDR) |
                                 (address == ADDR_EQ_DATA_LO));

  hk_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      int_len          <= 8'd4;
      cal_t            <= '0;
      cal_s            <= '0;
      cal_enable       <= 1'b0;
      corr_set_request <= 2'd0;
      coef_address     <= 8'd0;
      eq_stage         <= 32'd0;
    end else begin
      if (address == ADDR_INT_LEN) begin
        int_len <= wdata[7:0];
      end
      if (address == ADDR_CAL_T) begin
        cal_t <= wdata;
      end
      if (address == ADDR_CAL_CTRL) begin
        cal_enable <= wdata[0];
        cal_s      <= wdata[8 +: CAL_S_W];
      end
      if (address == ADDR_CORR_SET) begin
        corr_set_request <= wdata[1:0];
      end
      if (address == ADDR_COEF_ADDR) begin
        coef_address <= wdata[7:0];
      end
      if (address == ADDR_EQ_DATA_LO) begin
        eq_stage <= wdata;
      end
    end
  end

  // start a coefficient load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      load_set     <= 4'd0;
    end else begin
      load_request <= write & (address == ADDR_EQ_LOAD);
      if (write && address == ADDR_EQ_LOAD) begin
        load_set <= wdata[3:0];
      end
    end
  end

  // Sticky status. A core event in the same cycle as a write of 1 wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 2'b00;
    end else begin
      if (write && address == ADDR_STATUS) begin
        status <= (status & ~wdata[1:0]) | {load_refused, sync_error};
      end else begin
        status <= status | {load_refused, sync_error};
      end
    end
  end

  // saturating event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_count  <= 16'd0;
      broken_count  <= 16'd0;
      skipped_count <= 16'd0;
    end else begin
      if (missed_pulse && missed_count != 16'hFFFF) begin
        missed_count <= missed_count + 16'd1;
      end
      if (broken_pair && broken_count != 16'hFFFF) begin
        broken_count <= broken_count + 16'd1;
      end
      if (skipped_integration && skipped_count != 16'hFFFF) begin
        skipped_count <= skipped_count + 16'd1;
      end
    end
  end

  // Count frames in two halves, with the carry between them kept in a
  // register, so that the 32-bit increment stays short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count     <= 32'd0;
      frames_low_full <= 1'b0;
      fold_max        <= 8'd0;
    end else begin
      if (frame_push) begin
        frame_count[15:0] <= frame_count[15:0] + 16'd1;
        frames_low_full   <= (frame_count[15:0] == 16'hFFFE);
      end
      if (frame_push && frames_low_full) begin
        frame_count[31:16] <= frame_count[31:16] + 16'd1;
      end
      if (fold_done && fold_window > fold_max) begin
        fold_max <= fold_window;
      end
    end
  end

  assign skipped_recent = skipped_count[7:0];

  // read
  always_comb begin
    case (address)
      ADDR_ID:        rdata = ID_VALUE;
      ADDR_INT_LEN:   rdata = {24'd0, int_len};
      ADDR_CAL_T:     rdata = cal_t;
      ADDR_CAL_CTRL:  rdata = {19'd0, cal_s, 7'd0, cal_enable};
      ADDR_CORR_SET:  rdata = {26'd0, corr_set_used, 2'd0, corr_set_request};
      ADDR_EQ_LOAD:   rdata = {21'd0, taps_valid, load_complete, load_busy, active_set, accepted_set};
      ADDR_STATUS:    rdata = {30'd0, status};
      ADDR_MISSED:    rdata = {16'd0, missed_count};
      ADDR_BROKEN:    rdata = {16'd0, broken_count};
      ADDR_SKIPPED:   rdata = {16'd0, skipped_count};
      ADDR_FRAMES:    rdata = frame_count;
      ADDR_FOLD_MAX:  rdata = {24'd0, fold_max};
      ADDR_COEF_ADDR: rdata = {24'd0, coef_address};
      default:        rdata = 32'd0;
    endcase
  end

endmodule
