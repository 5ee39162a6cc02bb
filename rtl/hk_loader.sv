// Equalizer coefficient loader

module hk_loader
  import hakone_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // load command and status
  input  logic                          load_request,
  input  logic [3:0]                    load_set,
  output logic                          load_refused,
  input  logic                          swap,
  output logic                          busy,
  output logic                          complete,
  output logic [3:0]                    accepted_set,
  output logic [3:0]                    active_set,

  // register access to the memory
  input  logic                          mem_request,
  input  logic                          mem_write,
  input  logic [7:0]                    mem_address,
  input  logic [47:0]                   mem_wdata,
  output logic                          mem_ack,
  output logic [47:0]                   mem_rdata,

  // equalizer memory
  output logic                          sram_read,
  output logic                          sram_write,
  output logic [7:0]                    sram_addr,
  output logic [47:0]                   sram_wdata,
  input  logic [47:0]                   sram_rdata,

  // column equalizers
  output logic [COLS-1:0]               col_load,
  output logic [EQC_W-1:0]              col_taps,

  // tile coefficient ports
  output logic [TILES-1:0]              eqc_valid,
  output logic [TILES-1:0]              eqc_sel,
  output logic [TILES-1:0][EQC_W-1:0]   eqc_data
);

  localparam int ELEMENTS = ROWS + COLS;

  // Count the memory read (3), the first register, the corridor registers and
  // two cycles for a register at the tile pins and the pending write, so that
  // complete is raised only once every equalizer holds the set.
  localparam int LOAD_CYCLES = ELEMENTS + 3 + TILES + 2;
  localparam int STEP_W = $clog2(LOAD_CYCLES);

  logic [STEP_W-1:0]    step;
  logic                 issue_load;
  logic                 reg_issue;
  logic                 reg_taken;
  logic [2:0]           read_valid;
  logic [2:0][3:0]      read_element;
  logic [1:0]           reg_read;
  logic [3:0]           element;
  logic                 element_valid;
  logic                 chain_clk;

  logic [TILES-1:0][EQC_W:0] chain;

  // share the memory port, the load first
  assign issue_load = busy & (step < STEP_W'(ELEMENTS));
  assign reg_issue  = mem_request & ~reg_taken & ~busy & ~load_request;
  assign sram_read  = issue_load | (reg_issue & ~mem_write);
  assign sram_write = reg_issue & mem_write;
  assign sram_addr  = busy ? {accepted_set, step[3:0]} : mem_address;
  assign sram_wdata = mem_wdata;
  assign mem_rdata  = sram_rdata;

  // accept or refuse a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      complete     <= 1'b0;
      step         <= '0;
      accepted_set <= 4'd0;
      active_set   <= 4'd0;
      load_refused <= 1'b0;
    end else begin
      load_refused <= load_request & (busy | complete);
      if (load_request && !busy && !complete) begin
        busy         <= 1'b1;
        step         <= '0;
        accepted_set <= load_set;
      end else if (busy) begin
        step <= step + 1'b1;
        if (step == STEP_W'(LOAD_CYCLES - 1)) begin
          busy     <= 1'b0;
          complete <= 1'b1;
        end
      end
      if (swap) begin
        complete   <= 1'b0;
        active_set <= accepted_set;
      end
    end
  end

  // track the load reads through the memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 3'b000;
      read_element <= '0;
    end else begin
      read_valid   <= {read_valid[1:0], issue_load};
      read_element <= {read_element[1:0], step[3:0]};
    end
  end

  assign element_valid = read_valid[2];
  assign element       = read_element[2];

  // serve one register access at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_taken <= 1'b0;
      reg_read  <= 2'b00;
      mem_ack   <= 1'b0;
    end else begin
      if (reg_issue) begin
        reg_taken <= 1'b1;
      end else if (!mem_request) begin
        reg_taken <= 1'b0;
      end
      reg_read <= {reg_read[0], reg_issue & ~mem_write};
      mem_ack  <= (reg_issue & mem_write) | reg_read[1];
    end
  end

  // gate the tap chain outside a load
  hk_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  // tap data to the tiles, one corridor register per tile
  always_ff @(posedge chain_clk) begin
    chain[0] <= {element[0], sram_rdata[EQC_W-1:0]};
    for (int k = 1; k < TILES; k++) begin
      chain[k] <= chain[k-1];
    end
  end

  assign col_taps = chain[0][EQC_W-1:0];

  // column load strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_load <= '0;
    end else begin
      for (int c = 0; c < COLS; c++) begin
        col_load[c] <= element_valid & (element == 4'(ROWS + c));
      end
    end
  end

  // row load strobes, delayed with the chain
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    logic [k:0] valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q[0] <= element_valid & (element[3:1] == 3'(k));
        for (int d = 1; d <= k; d++) begin
          valid_q[d] <= valid_q[d-1];
        end
      end
    end

    assign eqc_valid[k] = valid_q[k];
    assign eqc_sel[k]   = chain[k][EQC_W];
    assign eqc_data[k]  = chain[k][EQC_W-1:0];
  end

endmodule
