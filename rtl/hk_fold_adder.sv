// Carry-select adder

module hk_fold_adder
  import hakone_pkg::*;
#(
  parameter int WIDTH = VIS_W + 1
) (
  input  logic [WIDTH-1:0]  a,
  input  logic [WIDTH-1:0]  b,
  input  logic              carry_in,
  output logic [WIDTH-1:0]  sum
);

  // Short ripple blocks with both carries precomputed keep a wide add well
  // inside one step, where a plain ripple adder would not fit.
  localparam int BLOCK_W = 8;
  localparam int BLOCKS = (WIDTH + BLOCK_W - 1) / BLOCK_W;

  logic [BLOCKS-1:0] carry;

  assign carry[0] = carry_in;

  for (genvar k = 0; k < BLOCKS; k++) begin : gen_block
    localparam int LOW = k * BLOCK_W;
    localparam int HIGH = (LOW + BLOCK_W < WIDTH) ? LOW + BLOCK_W - 1 : WIDTH - 1;
    localparam int SPAN = HIGH - LOW + 1;
    localparam int OUT_W = (k < BLOCKS - 1) ? SPAN + 1 : SPAN;
    localparam logic [OUT_W-1:0] ONE = 1;

    logic [OUT_W-1:0] sum_zero;
    logic [OUT_W-1:0] sum_one;

    assign sum_zero = OUT_W'(a[HIGH:LOW]) + OUT_W'(b[HIGH:LOW]);
    assign sum_one  = OUT_W'(a[HIGH:LOW]) + OUT_W'(b[HIGH:LOW]) + ONE;

    assign sum[HIGH:LOW] = carry[k] ? sum_one[SPAN-1:0] : sum_zero[SPAN-1:0];

    if (k < BLOCKS - 1) begin : gen_carry
      assign carry[k+1] = carry[k] ? sum_one[SPAN] : sum_zero[SPAN];
    end
  end

endmodule
