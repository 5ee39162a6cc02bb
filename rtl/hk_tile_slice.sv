// Tile column slice

module hk_tile_slice
  import hakone_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [ELEM_W-1:0]             column,
  input  logic                          restart,
  input  logic                          capture,
  input  logic [TILE_ROWS*ELEM_W-1:0]   rows,
  input  logic                          shift,
  input  logic [TILE_ROWS*DUMP_W-1:0]   shadow_in,
  output logic [TILE_ROWS*DUMP_W-1:0]   shadow_out
);

  // Size a product part for 98 at most, since equalized parts stay within -7..7.
  localparam int PROD_W = 2 * SMP_W;

  logic                     restart_q;
  logic                     capture_q;
  logic signed [SMP_W-1:0]  col_re;
  logic signed [SMP_W-1:0]  col_im;
  logic signed [PROD_W-1:0] prod_re [TILE_ROWS];
  logic signed [PROD_W-1:0] prod_im [TILE_ROWS];
  logic signed [PROD_W-1:0] prod_re_q [TILE_ROWS];
  logic signed [PROD_W-1:0] prod_im_q [TILE_ROWS];
  logic signed [ACC_W-1:0]  acc_re [TILE_ROWS];
  logic signed [ACC_W-1:0]  acc_im [TILE_ROWS];
  logic                     shadow_clk;

  assign col_re = column[SMP_W +: SMP_W];
  assign col_im = column[0 +: SMP_W];

  // multiply by the conjugate column
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_product
    logic signed [SMP_W-1:0] row_re;
    logic signed [SMP_W-1:0] row_im;

    assign row_re = rows[ELEM_W*r+SMP_W +: SMP_W];
    assign row_im = rows[ELEM_W*r +: SMP_W];
    assign prod_re[r] = PROD_W'(row_re) * PROD_W'(col_re) + PROD_W'(row_im) * PROD_W'(col_im);
    assign prod_im[r] = PROD_W'(row_im) * PROD_W'(col_re) - PROD_W'(row_re) * PROD_W'(col_im);
  end

  // register the products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < TILE_ROWS; r++) begin
        prod_re_q[r] <= '0;
        prod_im_q[r] <= '0;
      end
    end else begin
      for (int r = 0; r < TILE_ROWS; r++) begin
        prod_re_q[r] <= prod_re[r];
        prod_im_q[r] <= prod_im[r];
      end
    end
  end

  // Register the markers beside the products, so that they reach the
  // accumulators with the product of the marked instant. Every slice keeps
  // its own copy to limit the fanout, and the keep stops synthesis from
  // merging the copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      restart_q <= restart;
      capture_q <= capture;
    end
  end

  // accumulate or restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < TILE_ROWS; r++) begin
        acc_re[r] <= '0;
        acc_im[r] <= '0;
      end
    end else begin
      for (int r = 0; r < TILE_ROWS; r++) begin
        if (restart_q) begin
          acc_re[r] <= ACC_W'(prod_re_q[r]);
          acc_im[r] <= ACC_W'(prod_im_q[r]);
        end else begin
          acc_re[r] <= acc_re[r] + ACC_W'(prod_re_q[r]);
          acc_im[r] <= acc_im[r] + ACC_W'(prod_im_q[r]);
        end
      end
    end
  end

  // gate the shadow clock
  hk_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (capture_q | shift),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Capture the sums from before this instant's restart. A capture wins over
  // a shift in the same cycle.
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_out <= '0;
    end else begin
      for (int r = 0; r < TILE_ROWS; r++) begin
        if (capture_q) begin
          shadow_out[DUMP_W*r +: DUMP_W] <= {acc_re[r], acc_im[r]};
        end else begin
          shadow_out[DUMP_W*r +: DUMP_W] <= shadow_in[DUMP_W*r +: DUMP_W];
        end
      end
    end
  end

endmodule
