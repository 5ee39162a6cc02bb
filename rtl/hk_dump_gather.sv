// Dump gathering from the tiles

module hk_dump_gather
  import hakone_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          active,
  input  logic [TILES-1:0]              shift_request,
  input  logic [1:0]                    select,
  output logic [TILES-1:0]              dmp_shift,
  input  logic [TILES-1:0][DUMP_W-1:0]  dmp_data,
  output logic [DUMP_W-1:0]             word
);

  logic [TILES-1:0]              shift_near;
  logic [TILES-1:0]              shift_far;
  logic [TILES-1:0][DUMP_W-1:0]  data_far;
  logic [TILES-1:0][DUMP_W-1:0]  data_near;
  logic                          gated_clk;

  // Both corridor stages sit on the wires to the tiles, the far one next to
  // the tile pins. Every tile gets two stages so that the schedule is the same.

  // send shift pulses down the corridor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_near <= '0;
      shift_far  <= '0;
    end else begin
      shift_near <= shift_request;
      shift_far  <= shift_near;
    end
  end

  assign dmp_shift = shift_far;

  hk_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // bring dump words back
  always_ff @(posedge gated_clk) begin
    data_far  <= dmp_data;
    data_near <= data_far;
  end

  assign word = data_near[select];

endmodule
