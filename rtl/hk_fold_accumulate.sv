// Visibility accumulate

module hk_fold_accumulate
  import hakone_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     active,
  input  logic                     overwrite,
  input  logic                     bank,
  input  logic [2*VIS_W-1:0]       bank0_word,
  input  logic [2*VIS_W-1:0]       bank1_word,
  input  logic signed [VIS_W-1:0]  product_re,
  input  logic signed [VIS_W-1:0]  product_im,
  output logic [2*VIS_W-1:0]       new_word
);

  // products are Q1.10 times the dump scale
  localparam int FRACTION_W = 10;
  localparam int SUM_W = VIS_W + 1;
  localparam int LOW_W = VIS_W / 2;
  localparam int HIGH_W = SUM_W - LOW_W;
  localparam logic signed [SUM_W-1:0] SUM_MAX = SUM_W'((64'sd1 <<< (VIS_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] SUM_MIN = -SUM_W'(64'sd1 <<< (VIS_W - 1));

  logic                     gated_clk;
  logic signed [VIS_W-1:0]  old_re;
  logic signed [VIS_W-1:0]  old_im;
  logic signed [SUM_W-1:0]  scaled_re;
  logic signed [SUM_W-1:0]  scaled_im;
  logic signed [SUM_W-1:0]  base_re;
  logic signed [SUM_W-1:0]  base_im;
  logic [LOW_W:0]           base_low_re;
  logic [LOW_W:0]           base_low_im;
  logic [LOW_W:0]           scaled_low_re;
  logic [LOW_W:0]           scaled_low_im;
  logic [LOW_W:0]           round_re;
  logic [LOW_W:0]           round_im;
  logic [LOW_W:0]           low_re;
  logic [LOW_W:0]           low_im;
  logic [HIGH_W-1:0]        base_high_re;
  logic [HIGH_W-1:0]        base_high_im;
  logic [HIGH_W-1:0]        scaled_high_re;
  logic [HIGH_W-1:0]        scaled_high_im;
  logic signed [SUM_W-1:0]  sum_re;
  logic signed [SUM_W-1:0]  sum_im;
  logic signed [VIS_W-1:0]  vis_re;
  logic signed [VIS_W-1:0]  vis_im;

  hk_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // take the old word of the fold's bank, or 0 for the first dump of a state
  always_ff @(posedge gated_clk) begin
    if (overwrite) begin
      old_re <= '0;
      old_im <= '0;
    end else if (bank) begin
      old_re <= bank1_word[2*VIS_W-1:VIS_W];
      old_im <= bank1_word[VIS_W-1:0];
    end else begin
      old_re <= bank0_word[2*VIS_W-1:VIS_W];
      old_im <= bank0_word[VIS_W-1:0];
    end
  end

  assign scaled_re = SUM_W'(product_re >>> FRACTION_W);
  assign scaled_im = SUM_W'(product_im >>> FRACTION_W);
  assign base_re = SUM_W'(old_re);
  assign base_im = SUM_W'(old_im);

  assign base_low_re   = (LOW_W + 1)'(base_re[LOW_W-1:0]);
  assign base_low_im   = (LOW_W + 1)'(base_im[LOW_W-1:0]);
  assign scaled_low_re = (LOW_W + 1)'(scaled_re[LOW_W-1:0]);
  assign scaled_low_im = (LOW_W + 1)'(scaled_im[LOW_W-1:0]);
  assign round_re      = (LOW_W + 1)'(product_re[FRACTION_W-1]);
  assign round_im      = (LOW_W + 1)'(product_im[FRACTION_W-1]);

  // Add the low half first and the high half one step later. The first
  // dropped bit of the product goes in as the half-up rounding increment.
  always_ff @(posedge gated_clk) begin
    low_re         <= base_low_re + scaled_low_re + round_re;
    low_im         <= base_low_im + scaled_low_im + round_im;
    base_high_re   <= base_re[SUM_W-1:LOW_W];
    base_high_im   <= base_im[SUM_W-1:LOW_W];
    scaled_high_re <= scaled_re[SUM_W-1:LOW_W];
    scaled_high_im <= scaled_im[SUM_W-1:LOW_W];
  end

  always_ff @(posedge gated_clk) begin
    sum_re <= {base_high_re + scaled_high_re + HIGH_W'(low_re[LOW_W]), low_re[LOW_W-1:0]};
    sum_im <= {base_high_im + scaled_high_im + HIGH_W'(low_im[LOW_W]), low_im[LOW_W-1:0]};
  end

  // saturate to 32 bits
  always_ff @(posedge gated_clk) begin
    if (sum_re > SUM_MAX) begin
      vis_re <= VIS_W'(SUM_MAX);
    end else if (sum_re < SUM_MIN) begin
      vis_re <= VIS_W'(SUM_MIN);
    end else begin
      vis_re <= VIS_W'(sum_re);
    end
    if (sum_im > SUM_MAX) begin
      vis_im <= VIS_W'(SUM_MAX);
    end else if (sum_im < SUM_MIN) begin
      vis_im <= VIS_W'(SUM_MIN);
    end else begin
      vis_im <= VIS_W'(sum_im);
    end
  end

  assign new_word = {vis_re, vis_im};

endmodule
