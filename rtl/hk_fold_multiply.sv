// Fold complex multiplier

module hk_fold_multiply
  import hakone_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     active,
  input  logic                     coef_load,
  input  logic                     load_m,
  input  logic [DUMP_W-1:0]        dump_word,
  input  logic [DUMP_W-1:0]        hold_word,
  input  logic signed [CORR_W-1:0] coef_in_re,
  input  logic signed [CORR_W-1:0] coef_in_im,
  output logic [DUMP_W-1:0]        raw_word,
  output logic signed [CORR_W-1:0] coef_re,
  output logic signed [CORR_W-1:0] coef_im,
  output logic signed [VIS_W-1:0]  product_re,
  output logic signed [VIS_W-1:0]  product_im
);

  // The operand (ACC_W + 1 bits, wide enough for m) is cut into three slices,
  // two unsigned and a signed top one, so that no partial product exceeds 7 x 12.
  localparam int OPERAND_W = ACC_W + 1;
  localparam int SLICE_W = 6;
  localparam int TOP_W = OPERAND_W - 2 * SLICE_W;
  localparam int PART_W = TOP_W + CORR_W;
  localparam int PAIR_W = PART_W + 1;

  logic                         gated_clk;
  logic                         coef_clk;
  logic signed [ACC_W-1:0]      dump_re;
  logic signed [ACC_W-1:0]      dump_im;
  logic signed [ACC_W-1:0]      hold_re;
  logic signed [ACC_W-1:0]      hold_im;
  logic signed [OPERAND_W-1:0]  operand_re;
  logic signed [OPERAND_W-1:0]  operand_im;
  logic signed [TOP_W-1:0]      a_slice [3];
  logic signed [TOP_W-1:0]      b_slice [3];
  logic signed [PART_W-1:0]     ax [3];
  logic signed [PART_W-1:0]     by [3];
  logic signed [PART_W-1:0]     ay [3];
  logic signed [PART_W-1:0]     bx [3];
  logic signed [PAIR_W-1:0]     real_part [3];
  logic signed [PAIR_W-1:0]     imag_part [3];
  logic signed [VIS_W-1:0]      real_wide [3];
  logic signed [VIS_W-1:0]      imag_wide [3];

  hk_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The coefficient arrives from the memory for one step and is held for two,
  // the dump word step and the m step.
  hk_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_load),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // hold the coefficient of this baseline
  always_ff @(posedge coef_clk) begin
    coef_re <= coef_in_re;
    coef_im <= coef_in_im;
  end

  assign dump_re = dump_word[DUMP_W-1:ACC_W];
  assign dump_im = dump_word[ACC_W-1:0];
  assign hold_re = hold_word[DUMP_W-1:ACC_W];
  assign hold_im = hold_word[ACC_W-1:0];

  // load the raw dump word, then m = on - off in the next step
  always_ff @(posedge gated_clk) begin
    if (load_m) begin
      operand_re <= OPERAND_W'(hold_re) - operand_re;
      operand_im <= OPERAND_W'(hold_im) - operand_im;
    end else begin
      operand_re <= OPERAND_W'(dump_re);
      operand_im <= OPERAND_W'(dump_im);
    end
  end

  assign raw_word = {operand_re[ACC_W-1:0], operand_im[ACC_W-1:0]};

  // slice the operand, (a + jb)
  assign a_slice[0] = TOP_W'({1'b0, operand_re[SLICE_W-1:0]});
  assign b_slice[0] = TOP_W'({1'b0, operand_im[SLICE_W-1:0]});
  assign a_slice[1] = TOP_W'({1'b0, operand_re[2*SLICE_W-1:SLICE_W]});
  assign b_slice[1] = TOP_W'({1'b0, operand_im[2*SLICE_W-1:SLICE_W]});
  assign a_slice[2] = operand_re[OPERAND_W-1:2*SLICE_W];
  assign b_slice[2] = operand_im[OPERAND_W-1:2*SLICE_W];

  // partial products with (x + jy)
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      ax[k] <= PART_W'(a_slice[k]) * PART_W'(coef_re);
      by[k] <= PART_W'(b_slice[k]) * PART_W'(coef_im);
      ay[k] <= PART_W'(a_slice[k]) * PART_W'(coef_im);
      bx[k] <= PART_W'(b_slice[k]) * PART_W'(coef_re);
    end
  end

  // form the real and imaginary part of each slice
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      real_part[k] <= PAIR_W'(ax[k]) - PAIR_W'(by[k]);
      imag_part[k] <= PAIR_W'(ay[k]) + PAIR_W'(bx[k]);
    end
  end

  assign real_wide[0] = VIS_W'(real_part[0]);
  assign imag_wide[0] = VIS_W'(imag_part[0]);
  assign real_wide[1] = VIS_W'(real_part[1]) <<< SLICE_W;
  assign imag_wide[1] = VIS_W'(imag_part[1]) <<< SLICE_W;
  assign real_wide[2] = VIS_W'(real_part[2]) <<< (2 * SLICE_W);
  assign imag_wide[2] = VIS_W'(imag_part[2]) <<< (2 * SLICE_W);

  // join the slices
  always_ff @(posedge gated_clk) begin
    product_re <= real_wide[2] + real_wide[1] + real_wide[0];
    product_im <= imag_wide[2] + imag_wide[1] + imag_wide[0];
  end

endmodule
