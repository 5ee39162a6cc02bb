// Register port core half

module hk_reg_core
  import hakone_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // handshake with the front end
  input  logic        request,
  input  logic        req_write,
  input  logic [7:0]  req_address,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // register file
  output logic        rf_write,
  output logic [7:0]  rf_address,
  output logic        rf_access_write,
  output logic [31:0] rf_wdata,
  input  logic [31:0] rf_rdata,
  input  logic        rf_mem_corr,
  input  logic        rf_mem_eq,
  input  logic        rf_mem_eq_high,
  input  logic [7:0]  coef_address,
  input  logic [31:0] eq_stage,

  // correction memory, through the fold engine
  output logic        cr_req,
  output logic        cr_wr,
  output logic [7:0]  cr_addr,
  output logic [31:0] cr_wdata,
  input  logic        cr_ack,
  input  logic [31:0] cr_rdata,

  // equalizer memory, through the loader
  output logic        eq_req,
  output logic        eq_wr,
  output logic [7:0]  eq_addr,
  output logic [47:0] eq_wdata,
  input  logic        eq_ack,
  input  logic [47:0] eq_rdata
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    MEMORY,
    ACKNOWLEDGE
  } state_t;

  localparam logic [31:0] CORR_FIELDS = {4'd0, {CORR_W{1'b1}}, 4'd0, {CORR_W{1'b1}}};

  state_t      state;
  logic        core_ready;
  logic        req_seen;
  logic        take;
  logic        memory;
  logic        issue;
  logic        mem_active;
  logic        mem_done;
  logic [31:0] mem_rdata;
  logic [7:0]  mem_address;
  logic [31:0] mem_stage;

  // core out of reset, one cycle after the core reset ends
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Request into the core clock. The synchronizer takes the resampled
  // register-port reset, as the handshake state does, so that req_seen and
  // everything that it enables change only at a clk edge.
  hk_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (req_seen)
  );

  // Take a new access only when no memory access is still out, because an
  // access dropped by a register-port reset runs to its end in the background.
  assign take = (state == IDLE) & req_seen & core_ready & ~mem_active;

  always_ff @(posedge clk) begin
    if (take) begin
      rf_access_write <= req_write;
      rf_address      <= req_address;
      rf_wdata        <= req_wdata;
    end
  end

  assign memory   = rf_mem_corr | rf_mem_eq;
  assign rf_write = (state == DECODE) & req_seen & core_ready & ~memory & rf_access_write;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      ack   <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!req_seen) begin
            state <= IDLE;
          end else if (core_ready && memory) begin
            state <= MEMORY;
          end else if (core_ready) begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end
        end
        MEMORY: begin
          if (!req_seen) begin
            state <= IDLE;
          end else if (mem_done) begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_seen) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
        default: begin
          state <= WAIT_LOW;
          ack   <= 1'b0;
        end
      endcase
    end
  end

  // read data, held while the acknowledge is up
  always_comb begin
    if (rf_mem_corr) begin
      mem_rdata = cr_rdata & CORR_FIELDS;
    end else if (rf_mem_eq_high) begin
      mem_rdata = {16'd0, eq_rdata[47:32]};
    end else begin
      mem_rdata = eq_rdata[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE && core_ready && !memory) begin
      rdata <= rf_rdata;
    end else if (mem_done) begin
      rdata <= mem_rdata;
    end
  end

  // Memory requests are reset by the core reset alone, so that a request is
  // held until its acknowledge and the memory side never sees it cut short.
  // After a core reset the access is issued again.
  assign issue    = (state == MEMORY) & req_seen & core_ready & ~mem_active;
  assign mem_done = (state == MEMORY) & ((cr_req & cr_ack) | (eq_req & eq_ack));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cr_req <= 1'b0;
      eq_req <= 1'b0;
    end else begin
      if (issue && rf_mem_corr) begin
        cr_req <= 1'b1;
      end else if (cr_ack) begin
        cr_req <= 1'b0;
      end
      if (issue && rf_mem_eq) begin
        eq_req <= 1'b1;
      end else if (eq_ack) begin
        eq_req <= 1'b0;
      end
    end
  end

  assign mem_active = cr_req | eq_req;

  // Capture the word address and the staged low half when the access is
  // taken. A core reset clears COEF_ADDR and the staging register, and an
  // access that waits through it must still land in the word addressed.
  always_ff @(posedge clk) begin
    if (state == DECODE && core_ready && memory) begin
      mem_address <= coef_address;
      mem_stage   <= eq_stage;
    end
  end

  // memory access fields
  assign cr_wr    = rf_access_write;
  assign cr_addr  = mem_address;
  assign cr_wdata = rf_wdata & CORR_FIELDS;
  assign eq_wr    = rf_access_write;
  assign eq_addr  = mem_address;
  assign eq_wdata = {rf_wdata[15:0], mem_stage};

endmodule
