// Calibration coefficient update

module hk_calib_update
  import hakone_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       active,
  input  logic                       coef_load,
  input  logic signed [CORR_W-1:0]   coef_re,
  input  logic signed [CORR_W-1:0]   coef_im,
  input  logic signed [VIS_W-1:0]    product_re,
  input  logic signed [VIS_W-1:0]    product_im,
  input  logic signed [CAL_T_W-1:0]  cal_t,
  input  logic [CAL_S_W-1:0]         cal_s,
  output logic signed [CORR_W-1:0]   updated_re,
  output logic signed [CORR_W-1:0]   updated_im
);

  localparam int ERROR_W = VIS_W + 1;
  localparam int SHIFTED_W = ERROR_W + 1;
  localparam int DELTA_W = CORR_W + 2;
  localparam int SUM_W = DELTA_W + 1;
  localparam logic signed [DELTA_W-1:0] DELTA_MAX = DELTA_W'((1 <<< (DELTA_W - 1)) - 1);
  localparam logic signed [DELTA_W-1:0] DELTA_MIN = -DELTA_W'(1 <<< (DELTA_W - 1));
  localparam logic signed [SUM_W-1:0] COEF_MAX = SUM_W'((1 <<< (CORR_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] COEF_MIN = -SUM_W'(1 <<< (CORR_W - 1));

  logic                         gated_clk;
  logic                         coef_clk;
  logic signed [CORR_W-1:0]     coef_re_delay [3];
  logic signed [CORR_W-1:0]     coef_im_delay [3];
  logic signed [ERROR_W-1:0]    next_error_re;
  logic signed [ERROR_W-1:0]    next_error_im;
  logic signed [ERROR_W-1:0]    delta_re;
  logic signed [ERROR_W-1:0]    delta_im;
  logic signed [DELTA_W-1:0]     clamped_re;
  logic signed [DELTA_W-1:0]     clamped_im;
  logic signed [ERROR_W-1:0]    error_re;
  logic signed [ERROR_W-1:0]    error_im;
  logic signed [SHIFTED_W-1:0]  error_re_wide;
  logic signed [SHIFTED_W-1:0]  error_im_wide;
  logic signed [SHIFTED_W-1:0]  shifted_re;
  logic signed [SHIFTED_W-1:0]  shifted_im;
  logic signed [SUM_W-1:0]      sum_re;
  logic signed [SUM_W-1:0]      sum_im;

  hk_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The coefficient moves at the word rate, one word every two steps, so
  // three stages carry it to the final add.
  hk_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_load),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // carry the old coefficient along
  always_ff @(posedge coef_clk) begin
    coef_re_delay[0] <= coef_re;
    coef_im_delay[0] <= coef_im;
    coef_re_delay[1] <= coef_re_delay[0];
    coef_im_delay[1] <= coef_im_delay[0];
    coef_re_delay[2] <= coef_re_delay[1];
    coef_im_delay[2] <= coef_im_delay[1];
  end

  // subtract c m from the real target
  hk_fold_adder #(.WIDTH(ERROR_W)) u_error_re (
    .a        (ERROR_W'(cal_t)),
    .b        (~ERROR_W'(product_re)),
    .carry_in (1'b1),
    .sum      (next_error_re)
  );

  hk_fold_adder #(.WIDTH(ERROR_W)) u_error_im (
    .a        ('0),
    .b        (~ERROR_W'(product_im)),
    .carry_in (1'b1),
    .sum      (next_error_im)
  );

  always_ff @(posedge gated_clk) begin
    error_re <= next_error_re;
    error_im <= next_error_im;
  end

  // Shift with one extra bit below the point, which keeps the last bit
  // shifted out as the half-up rounding increment (0 when s is 0).
  assign error_re_wide = {error_re, 1'b0};
  assign error_im_wide = {error_im, 1'b0};

  always_ff @(posedge gated_clk) begin
    shifted_re <= error_re_wide >>> cal_s;
    shifted_im <= error_im_wide >>> cal_s;
  end

  // A delta beyond 14 bits saturates the coefficient whatever its value, so
  // it is clamped there and the final add stays short.
  assign delta_re = ERROR_W'(shifted_re >>> 1);
  assign delta_im = ERROR_W'(shifted_im >>> 1);

  always_comb begin
    if (delta_re > ERROR_W'(DELTA_MAX)) begin
      clamped_re = DELTA_MAX;
    end else if (delta_re < ERROR_W'(DELTA_MIN)) begin
      clamped_re = DELTA_MIN;
    end else begin
      clamped_re = DELTA_W'(delta_re);
    end
    if (delta_im > ERROR_W'(DELTA_MAX)) begin
      clamped_im = DELTA_MAX;
    end else if (delta_im < ERROR_W'(DELTA_MIN)) begin
      clamped_im = DELTA_MIN;
    end else begin
      clamped_im = DELTA_W'(delta_im);
    end
  end

  // add the rounded delta to the coefficient
  always_ff @(posedge gated_clk) begin
    sum_re <= SUM_W'(coef_re_delay[2]) + SUM_W'(clamped_re) + SUM_W'(shifted_re[0]);
    sum_im <= SUM_W'(coef_im_delay[2]) + SUM_W'(clamped_im) + SUM_W'(shifted_im[0]);
  end

  // saturate to 12 bits
  always_ff @(posedge gated_clk) begin
    if (sum_re > COEF_MAX) begin
      updated_re <= CORR_W'(COEF_MAX);
    end else if (sum_re < COEF_MIN) begin
      updated_re <= CORR_W'(COEF_MIN);
    end else begin
      updated_re <= CORR_W'(sum_re);
    end
    if (sum_im > COEF_MAX) begin
      updated_im <= CORR_W'(COEF_MAX);
    end else if (sum_im < COEF_MIN) begin
      updated_im <= CORR_W'(COEF_MIN);
    end else begin
      updated_im <= CORR_W'(sum_im);
    end
  end

endmodule
