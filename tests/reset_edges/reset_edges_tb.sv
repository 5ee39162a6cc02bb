// Register-port reset placement testbench

`timescale 1ns/1ps

module reset_edges_tb;

  import hakone_pkg::*;

  localparam real CLK_HALF   = 3.571;
  localparam real CLK_PERIOD = 2 * CLK_HALF;
  localparam real REG_HALF   = 25.0;
  localparam real RESET_HOLD = 160.0;

  localparam logic [7:0] ADDR_CAL_T     = 8'h02;
  localparam logic [7:0] ADDR_EQ_LOAD   = 8'h05;
  localparam logic [7:0] ADDR_STATUS    = 8'h06;
  localparam logic [7:0] ADDR_COEF_ADDR = 8'h10;
  localparam logic [7:0] ADDR_CORR_DATA = 8'h11;

  localparam logic [31:0] CORR_FIELDS = 32'h0FFF_0FFF;

  // core half states
  localparam logic [2:0] DECODE = 3'd2;
  localparam logic [2:0] MEMORY = 3'd3;

  logic                clk = 0;
  logic                reg_clk = 0;
  logic                rst_n = 0;
  logic                reg_rst_n = 0;
  logic                reg_req = 0;
  logic                reg_wr = 0;
  logic [7:0]          reg_addr = 0;
  logic [31:0]         reg_wdata = 0;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic [63:0]         ro_data;
  logic                ro_valid;
  logic                ro_last;
  logic [TOP_SCAN-1:0] scan_out;

  realtime clk_rise = 0;
  bit      watching = 0;
  int      faults = 0;
  int      placements = 0;
  int      whole = 0;
  int      dropped = 0;

  // Offsets of the reset from the clk edge that opens the enabling cycle, in
  // ns. The last four lie 300 ps to 50 ps before the edge that closes it.
  real offsets [20] = '{0.05, 0.45, 0.90, 1.35, 1.80, 2.25, 2.70, 3.15, 3.55, 3.60,
                        4.05, 4.50, 4.95, 5.40, 5.85, 6.30, 6.842, 6.942, 7.042, 7.092};

  hakone_corr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .smp_data  (128'b0),
    .tim_dump  (1'b0),
    .tim_state (2'b0),
    .ro_data   (ro_data),
    .ro_valid  (ro_valid),
    .ro_last   (ro_last),
    .ro_ready  (1'b1),
    .reg_req   (reg_req),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ({TOP_SCAN{1'b0}}),
    .scan_out  (scan_out)
  );

  // Note the rise time before clk rises, so that a check woken in the same
  // time step always sees the new edge.
  always begin
    #(CLK_HALF);
    clk_rise = $realtime;
    clk = 1;
    #(CLK_HALF);
    clk = 0;
  end

  // run reg_clk unrelated to clk
  initial begin
    #17.3;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // count and print a fault
  task automatic fault(string text);
    faults++;
    if (faults <= 200) begin
      $display("reset_edges: FAIL at %.3f ns: %s", $realtime, text);
    end
  endtask

  // check that the enables change only at a clk rising edge
  task automatic edge_check(string name, logic value);
    if (watching && $realtime != clk_rise) begin
      fault($sformatf("%s %s %.3f ns after the clk edge", name, value ? "rose" : "fell", $realtime - clk_rise));
    end
  endtask

  always @(dut.u_reg_core.req_seen) edge_check("u_reg_core.req_seen", dut.u_reg_core.req_seen);
  always @(dut.u_reg_core.rf_write) edge_check("u_reg_core.rf_write", dut.u_reg_core.rf_write);
  always @(dut.u_reg_core.take) edge_check("u_reg_core.take", dut.u_reg_core.take);
  always @(dut.u_reg_core.issue) edge_check("u_reg_core.issue", dut.u_reg_core.issue);
  always @(dut.u_reg_file.config_write) edge_check("u_reg_file.config_write", dut.u_reg_file.config_write);

  // stop a bench that hangs
  initial begin
    #2ms;
    fault("timeout");
    $display("reset_edges: bench failed, %0d faults", faults);
    $finish;
  end

  // Access the register port, four-phase. The access is given up when
  // reg_rst_n falls before the acknowledge.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_wr = write;
    reg_wdata = data;
    reg_req = 1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && reg_rst_n && waited < 400);
    done = (reg_ack === 1'b1);
    read_data = reg_rdata;
    if (!done && reg_rst_n) begin
      fault($sformatf("no reg_ack for the access to 0x%02x", address));
    end

    @(negedge reg_clk);
    reg_req = 0;
    if (done) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b0 && waited < 400);
      if (reg_ack !== 1'b0) begin
        fault($sformatf("reg_ack stays high after the access to 0x%02x", address));
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    access(1, address, data, unused, done);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit done;
    access(0, address, 0, data, done);
  endtask

  // hold the core in reset for 8 cycles
  task automatic core_reset();
    @(negedge clk);
    rst_n = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    repeat (8) @(negedge clk);
  endtask

  // Start a write and pull reg_rst_n low alone at the offset within the cycle
  // in which the write enables its register (DECODE with rf_write high) or
  // issues its memory request (MEMORY with issue high).
  task automatic write_under_reset(input logic [7:0] address, input logic [31:0] data,
                                   input bit memory, input real offset);
    logic [31:0] unused;
    bit done;
    bit enabling;
    fork
      access(1, address, data, unused, done);
      begin
        do begin
          @(posedge clk);
          #0.001;
          if (memory) begin
            enabling = (dut.u_reg_core.state == MEMORY) && dut.u_reg_core.issue;
          end else begin
            enabling = (dut.u_reg_core.state == DECODE) && dut.u_reg_core.rf_write;
          end
        end while (!enabling);
        #(offset - ($realtime - clk_rise));
        reg_rst_n = 0;
        #(RESET_HOLD);
        reg_rst_n = 1;
      end
    join
    if (done) begin
      fault("the write was acknowledged although reg_rst_n fell before its acknowledge");
    end
  endtask

  // report one placement
  task automatic report(string name, real offset, logic [31:0] seen, bit is_new, bit is_old, int faults_before);
    string outcome;
    placements++;
    if (is_new) begin
      whole++;
      outcome = "done whole";
    end else if (is_old) begin
      dropped++;
      outcome = "without effect";
    end else begin
      outcome = "DONE IN PART";
      fault($sformatf("%s reads %08x, neither the old value nor the new one", name, seen));
    end
    if (faults > faults_before) begin
      outcome = $sformatf("%s, %0d faults", outcome, faults - faults_before);
    end
    $display("reset_edges: %s, reset at %.3f ns, %.3f ns before the edge: reads %08x, %s",
             name, offset, CLK_PERIOD - offset, seen, outcome);
  endtask

  // CAL_T, flipping every bit
  task automatic cal_t_trials();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    int faults_before;
    $display("reset_edges: CAL_T writes");
    old_value = 32'h5A5A_A5A5;
    write_register(ADDR_CAL_T, old_value);
    foreach (offsets[i]) begin
      faults_before = faults;
      new_value = ~old_value;
      write_under_reset(ADDR_CAL_T, new_value, 0, offsets[i]);
      read_register(ADDR_CAL_T, seen);
      report("CAL_T", offsets[i], seen, seen === new_value, seen === old_value, faults_before);
      old_value = seen;
    end
  endtask

  // correction word 0x2A, flipping every field bit
  task automatic corr_data_trials();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    int faults_before;
    $display("reset_edges: CORR_DATA writes");
    old_value = 32'h0A5A_05A5;
    write_register(ADDR_COEF_ADDR, 32'h2A);
    write_register(ADDR_CORR_DATA, old_value);
    foreach (offsets[i]) begin
      faults_before = faults;
      new_value = old_value ^ CORR_FIELDS;
      write_under_reset(ADDR_CORR_DATA, new_value, 1, offsets[i]);
      read_register(ADDR_CORR_DATA, seen);
      report("CORR_DATA", offsets[i], seen, seen === new_value, seen === old_value, faults_before);
      old_value = seen;
    end
  endtask

  // Load set 3 and wait for its swap, then write EQ_LOAD = 4. The core reset
  // before each trial clears the waiting set, so that the load of 3 is taken.
  task automatic eq_load_trials();
    logic [31:0] seen;
    logic [31:0] status;
    int faults_before;
    int polls;
    bit is_new;
    bit is_old;
    $display("reset_edges: EQ_LOAD writes");
    foreach (offsets[i]) begin
      faults_before = faults;
      core_reset();

      // load set 3 up to its swap
      write_register(ADDR_EQ_LOAD, 32'd3);
      polls = 0;
      do begin
        read_register(ADDR_EQ_LOAD, seen);
        polls++;
      end while (!(seen[10] && seen[9:8] == 2'b00) && polls < 40);
      if (seen[3:0] != 4'd3 || !seen[10] || seen[9:8] != 2'b00) begin
        fault($sformatf("set 3 was not swapped in, EQ_LOAD reads %08x", seen));
      end

      // write 4 under reset, then read the load and its refusal flag
      write_under_reset(ADDR_EQ_LOAD, 32'd4, 0, offsets[i]);
      read_register(ADDR_EQ_LOAD, seen);
      read_register(ADDR_STATUS, status);
      is_new = (seen[3:0] == 4'd4) && (seen[9:8] != 2'b00);
      is_old = (seen[3:0] == 4'd3) && (seen[9:8] == 2'b00);
      if (status[1]) begin
        fault($sformatf("STATUS reads %08x, the load was refused", status));
      end
      if (dut.u_reg_file.load_set !== seen[3:0]) begin
        fault($sformatf("load_set holds %0d, but set %0d was accepted", dut.u_reg_file.load_set, seen[3:0]));
      end
      report("EQ_LOAD", offsets[i], seen, is_new, is_old, faults_before);
    end
  endtask

  // run the trials
  initial begin
    $display("reset_edges: resets asserted");
    repeat (8) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (8) @(negedge reg_clk);
    watching = 1;

    cal_t_trials();
    corr_data_trials();
    eq_load_trials();

    // report the verdict
    $display("reset_edges: %0d placements, %0d done whole, %0d without effect, %0d faults",
             placements, whole, dropped, faults);
    if (faults == 0 && placements == 3 * $size(offsets)) begin
      $display("reset_edges: bench passed");
    end else begin
      $display("reset_edges: bench failed, %0d faults", faults);
    end
    $finish;
  end

endmodule
