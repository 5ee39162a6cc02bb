// Reset synchronizer

module hk_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic arst_n,
  output logic srst_n
);

  logic async1;
  logic async2;
  logic sync1;
  logic sync2;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async1 <= 1'b0;
      async2 <= 1'b0;
    end else begin
      async1 <= 1'b1;
      async2 <= async1;
    end
  end

  // Resample the assertion as well, two edges later, so that logic reset by
  // srst_n enters reset just after a clock edge and never mid-cycle.
  always_ff @(posedge clk) begin
    sync1 <= async2;
    sync2 <= sync1;
  end

  // pass the pin through in scan test
  assign arst_n = test_mode ? rst_n : async2;
  assign srst_n = test_mode ? rst_n : sync2;

endmodule
