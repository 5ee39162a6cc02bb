// Correlator tile

module corr_tile
  import hakone_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [COL_W-1:0]     col_in,
  output logic [COL_W-1:0]     col_out,
  input  logic [ROW_W-1:0]     row_in,
  input  logic                 eqc_valid,
  input  logic                 eqc_sel,
  input  logic [EQC_W-1:0]     eqc_data,
  input  logic                 dmp_shift,
  output logic [DUMP_W-1:0]    dmp_data,
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The scan inputs are used only by the chains that the flow stitches.
  input  logic                 test_mode,
  input  logic [TILE_SCAN-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_SCAN-1:0] scan_out
);

  // one row copy per slice pair
  localparam int COPIES = COLS / 2;

  logic [COL_W-1:0]            col_q;
  logic [ELEM_W-1:0]           row_eq [TILE_ROWS];
  logic [TILE_ROWS*ELEM_W-1:0] row_copy [COPIES];
  logic [TILE_ROWS*DUMP_W-1:0] shadow [COLS];

  // tie off the scan outputs
  assign scan_out = '0;

  // register the column bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_q <= '0;
    end else begin
      col_q <= col_in;
    end
  end

  assign col_out = col_q;

  // equalize the two rows
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    hk_equalizer u_equalizer (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .sample  (row_in[ELEM_W*r +: ELEM_W]),
      .swap    (row_in[ROW_SWAP]),
      .load    (eqc_valid && eqc_sel == 1'(r)),
      .taps    (eqc_data),
      .result  (row_eq[r])
    );
  end

  // Register each row sample once for every pair of slices, so that no row
  // net spans the tile. The keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < COPIES; p++) begin
        row_copy[p] <= '0;
      end
    end else begin
      for (int p = 0; p < COPIES; p++) begin
        for (int r = 0; r < TILE_ROWS; r++) begin
          row_copy[p][ELEM_W*r +: ELEM_W] <= row_eq[r];
        end
      end
    end
  end

  // build the slices, west to east
  for (genvar c = 0; c < COLS; c++) begin : g_slice
    logic [TILE_ROWS*DUMP_W-1:0] shadow_next;

    // Feed each shadow word from the next baseline. The last column of a row
    // takes the first column of the next row, and the last word takes zero.
    for (genvar r = 0; r < TILE_ROWS; r++) begin : g_chain
      if (c < COLS - 1) begin : g_east
        assign shadow_next[DUMP_W*r +: DUMP_W] = shadow[c+1][DUMP_W*r +: DUMP_W];
      end else if (r < TILE_ROWS - 1) begin : g_wrap
        assign shadow_next[DUMP_W*r +: DUMP_W] = shadow[0][DUMP_W*(r+1) +: DUMP_W];
      end else begin : g_end
        assign shadow_next[DUMP_W*r +: DUMP_W] = '0;
      end
    end

    hk_tile_slice u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .column     (col_q[ELEM_W*c +: ELEM_W]),
      .restart    (col_q[MARK_RESTART]),
      .capture    (col_q[MARK_CAPTURE]),
      .rows       (row_copy[c/2]),
      .shift      (dmp_shift),
      .shadow_in  (shadow_next),
      .shadow_out (shadow[c])
    );
  end

  // read out the first word
  assign dmp_data = shadow[0][0 +: DUMP_W];

endmodule
