// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam int PATTERN = 256;
  localparam int MARGIN = 64;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int expected [CHAINS];
  bit inverted [CHAINS];
  int measured [CHAINS];
  int errors [CHAINS];
  bit pattern [CHAINS][PATTERN];
  int span;

  // both clocks at 25 MHz
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

`ifdef TOP_LEVEL
  hakone_corr dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .reg_req(1'b0),
    .reg_wr(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .ro_ready(1'b0),
    .ro_valid(),
    .ro_last(),
    .ro_data(),
    .smp_data(128'd0),
    .tim_dump(1'b0),
    .tim_state(2'd0)
  );
`else
  corr_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .col_in(66'd0),
    .col_out(),
    .row_in(17'd0),
    .eqc_valid(1'b0),
    .eqc_sel(1'b0),
    .eqc_data(20'd0),
    .dmp_shift(1'b0),
    .dmp_data()
  );
`endif

  // Give each chain its own number in the pattern, so that two crossed
  // chains of equal length fail.
  task automatic build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int gap = 1;
      int next_one = 160;
      for (int bit_index = 0; bit_index < 128; bit_index++)
        pattern[chain][bit_index] = bit_index[1];
      for (int bit_index = 0; bit_index < 16; bit_index++)
        pattern[chain][128 + bit_index] = bit_index < 8 ? 1'(8'hA5 >> bit_index) : 1'(chain >> (bit_index - 8));
      for (int bit_index = 144; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = bit_index == next_one;
        if (bit_index == next_one) begin
          gap++;
          next_one += gap;
        end
      end
    end
  endtask

  // read the traced lengths
  task automatic read_lengths();
    string path;
    int file;
    int length;
    int flag;
    if (!$value$plusargs("lengths=%s", path))
      $fatal(1, "scan_tb: no +lengths file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_tb: cannot open %s", path);
    span = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", length, flag) != 2)
        $fatal(1, "scan_tb: %s has no line for chain %0d", path, chain);
      expected[chain] = length;
      inverted[chain] = flag[0];
      if (length > span)
        span = length;
    end
    $fclose(file);
    span += MARGIN;
  endtask

  // shift at the falling edge
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clk);
    scan_in = value;
  endtask

  initial begin
    logic [CHAINS-1:0] value;

    build_patterns();
    read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      errors[chain] = 0;
    end
    $display("scan_tb: %0d chains, shifting up to %0d cycles a phase", CHAINS, span);

    // flush zeros through every chain
    repeat (span) shift('0);

    // measure lengths with a marker
    $display("scan_tb: measuring lengths");
    shift('1);
    for (int cycle = 1; cycle <= span; cycle++) begin
      shift('0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && (scan_out[chain] ^ inverted[chain]))
          measured[chain] = cycle;
      end
    end

    // shift and compare the pattern
    $display("scan_tb: flushing the pattern");
    repeat (span) shift('0);
    for (int cycle = 0; cycle < PATTERN + span; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        value[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      shift(value);
      if (cycle == 0)
        continue;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        logic want;
        if (measured[chain] < 0)
          continue;
        offset = cycle - measured[chain];
        want = offset >= 0 && offset < PATTERN ? pattern[chain][offset] : 1'b0;
        if ((scan_out[chain] ^ inverted[chain]) != want)
          errors[chain]++;
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_tb: chain %0d length %0d errors %0d", chain, measured[chain], errors[chain]);
    $display("scan_tb: done after %0d cycles", 4 * span + PATTERN + 1);
    $finish;
  end

endmodule
