// Noise-on hold store

module hk_hold_store
  import hakone_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               shift,
  input  logic [DUMP_W-1:0]  data_in,
  output logic [DUMP_W-1:0]  data_out
);

  logic [DUMP_W-1:0]  entry [BASELINES];
  logic               gated_clk;

  hk_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // shift one raw word in, the oldest moves to the output
  always_ff @(posedge gated_clk) begin
    entry[0] <= data_in;
    for (int i = 1; i < BASELINES; i++) begin
      entry[i] <= entry[i-1];
    end
  end

  assign data_out = entry[BASELINES-1];

endmodule
