// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  import hakone_pkg::*;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic [63:0] ro_data;
  logic ro_valid;
  logic ro_last;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [TOP_SCAN-1:0] scan_out;
  int unknown = 0;
  bit skip_core;
  bit skip_reg;

  hakone_corr dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .smp_data(128'b0),
    .tim_dump(1'b0),
    .tim_state(2'b0),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(1'b1),
    .reg_req(1'b0),
    .reg_wr(1'b0),
    .reg_addr(8'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({TOP_SCAN{1'b0}}),
    .scan_out(scan_out)
  );

  always #3.571 clk = ~clk;

  initial begin
    #17.3;
    forever #25 reg_clk = ~reg_clk;
  end

  // report unknown outputs
  task automatic check_outputs(string when);
    if ($isunknown(ro_valid)) begin unknown++; $display("XPROP %s: ro_valid is %b", when, ro_valid); end
    if ($isunknown(ro_last)) begin unknown++; $display("XPROP %s: ro_last is %b", when, ro_last); end
    if ($isunknown(reg_ack)) begin unknown++; $display("XPROP %s: reg_ack is %b", when, reg_ack); end
    if ($isunknown(scan_out)) begin unknown++; $display("XPROP %s: scan_out is %b", when, scan_out); end
    if ($isunknown(ro_data)) begin unknown++; $display("XPROP %s: ro_data is %h", when, ro_data); end
    if ($isunknown(reg_rdata)) begin unknown++; $display("XPROP %s: reg_rdata is %h", when, reg_rdata); end
  endtask

  // run the reset sequence
  initial begin
    skip_core = $test$plusargs("skip_core_reset");
    skip_reg = $test$plusargs("skip_reg_reset");
    if (skip_core)
      rst_n = 1'bx;
    if (skip_reg)
      reg_rst_n = 1'bx;
    $display("XPROP resets asserted");
    if (skip_core)
      $display("XPROP core reset left unknown");
    if (skip_reg)
      $display("XPROP register-port reset left unknown");

    // hold the resets, then release
    repeat (10) @(negedge clk);
    repeat (2) @(negedge reg_clk);
    check_outputs("during reset");
    @(negedge clk);
    if (!skip_core)
      rst_n = 1;
    @(negedge reg_clk);
    if (!skip_reg)
      reg_rst_n = 1;
    $display("XPROP resets released at %0t", $realtime);

    // sample 64 cycles after settling
    repeat (8) @(negedge reg_clk);
    for (int i = 0; i < 64 && unknown < 20; i++) begin
      @(negedge clk);
      check_outputs($sformatf("cycle %0d after reset", i));
    end

    // report the verdict
    if (unknown == 0)
      $display("XPROP PASS: no output is X or Z after reset");
    else
      $display("XPROP FAIL: %0d unknown output samples", unknown);
    $finish;
  end

endmodule
