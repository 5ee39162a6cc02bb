// Fold engine

module hk_fold
  import hakone_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start,
  input  logic [1:0]                    start_state,
  input  logic                          start_bank,
  input  logic                          start_write,
  input  logic                          start_overwrite,
  input  logic [1:0]                    start_set,
  input  logic                          start_hold,
  input  logic                          start_pair,
  input  logic                          cal_enable,
  input  logic signed [CAL_T_W-1:0]     cal_t,
  input  logic [CAL_S_W-1:0]            cal_s,
  output logic                          busy,
  output logic                          done,
  output logic [7:0]                    window,
  output logic [TILES-1:0]              dmp_shift,
  input  logic [TILES-1:0][DUMP_W-1:0]  dmp_data,
  input  logic                          rd_req,
  input  logic                          rd_bank,
  input  logic [7:0]                    rd_addr,
  output logic [2*VIS_W-1:0]            rd_data,
  input  logic                          cr_req,
  input  logic                          cr_wr,
  input  logic [7:0]                    cr_addr,
  input  logic [31:0]                   cr_wdata,
  output logic                          cr_ack,
  output logic [31:0]                   cr_rdata
);

  // The schedule counts steps from the edge that registered tim_dump. Each
  // train has one request per baseline, word j at its first step plus 2j, and
  // a step names the cycle in which a registered request is high.
  localparam int START_STEP = 2;
  // The capture marker passes the timer's stage, the equalizer's stages,
  // u_tile0's column register and its slices' marker register, and the
  // shadow register takes the sums one edge later.
  localparam int TILE0_CAPTURE = EQ_STAGES + 4;
  localparam int CORRIDOR_STAGES = 2;
  localparam int READ_LATENCY = 3;
  localparam int WRITE_LATENCY = 2;
  localparam int MULTIPLY_STAGES = 3;
  localparam int ACCUMULATE_STAGES = 3;
  localparam int CALIBRATE_STAGES = 4;
  localparam int TRAIN_SPAN = 2 * (BASELINES - 1);

  // tile side
  localparam int GATHER_STEP = TILE0_CAPTURE + CORRIDOR_STAGES;
  localparam int SHIFT_STEP = GATHER_STEP + 1 - 2 * CORRIDOR_STAGES;

  // dump word into the multiplier, m one step later
  localparam int PRODUCT_STEP = GATHER_STEP + 1;
  localparam logic PRODUCT_PARITY = PRODUCT_STEP[0];

  // memory ports, reads and writes of one memory on opposite parities
  localparam int CORR_READ_STEP = PRODUCT_STEP - READ_LATENCY - 2;
  localparam int VIS_READ_STEP = PRODUCT_STEP + MULTIPLY_STAGES - READ_LATENCY - 1;
  localparam int VIS_WRITE_STEP = PRODUCT_STEP + MULTIPLY_STAGES + ACCUMULATE_STAGES;
  localparam int CORR_WRITE_STEP = PRODUCT_STEP + 1 + MULTIPLY_STAGES + CALIBRATE_STAGES;

  // window ends when the memory takes the last write
  localparam int VIS_END = VIS_WRITE_STEP + TRAIN_SPAN + WRITE_LATENCY;
  localparam int CORR_END = CORR_WRITE_STEP + TRAIN_SPAN + WRITE_LATENCY;

  localparam logic [31:0] CORR_MASK = 32'h0FFF_0FFF;

  function automatic logic in_train(input logic [7:0] at, input logic [7:0] first);
    logic [7:0] offset;
    offset = at - first;
    return (offset <= 8'(TRAIN_SPAN)) && !offset[0];
  endfunction

  function automatic logic [5:0] word_at(input logic [7:0] at, input logic [7:0] first);
    return 6'((at - first) >> 1);
  endfunction

  logic [7:0]               step;
  logic [7:0]               next_step;
  logic                     busy_q;
  logic [7:0]               fold_end;
  logic                     closing;
  logic [1:0]               state_q;
  logic                     bank_q;
  logic                     write_q;
  logic                     overwrite_q;
  logic [1:0]               set_q;
  logic                     hold_q;
  logic                     calibrate_q;
  logic signed [CAL_T_W-1:0] cal_t_q;
  logic [CAL_S_W-1:0]       cal_s_q;

  logic [1:0]               shift_tile;
  logic [1:0]               gather_tile;
  logic [5:0]               corr_read_word;
  logic [5:0]               corr_write_word;
  logic [5:0]               vis_read_word;
  logic [5:0]               vis_write_word;
  logic                     shift_next;
  logic                     corr_read_next;
  logic                     corr_write_next;
  logic                     vis_read_next;
  logic                     vis_write_next;
  logic                     hold_next;

  logic [TILES-1:0]         shift_request;
  logic [1:0]               gather_select;
  logic                     hold_shift;
  logic                     fold_corr_read;
  logic                     fold_corr_write;
  logic [7:0]               fold_corr_addr;
  logic                     fold_vis_read;
  logic                     fold_vis_write;
  logic [7:0]               fold_vis_addr;

  logic                     load_m;
  logic                     coef_step;
  logic                     gather_active;
  logic                     multiply_active;
  logic                     accumulate_active;
  logic                     calibrate_active;

  logic [DUMP_W-1:0]        dump_word;
  logic [DUMP_W-1:0]        hold_word;
  logic [DUMP_W-1:0]        raw_word;
  logic signed [CORR_W-1:0] coef_re;
  logic signed [CORR_W-1:0] coef_im;
  logic signed [VIS_W-1:0]  product_re;
  logic signed [VIS_W-1:0]  product_im;
  logic [2*VIS_W-1:0]       new_word;
  logic signed [CORR_W-1:0] updated_re;
  logic signed [CORR_W-1:0] updated_im;

  logic                     corr_read;
  logic                     corr_write;
  logic [7:0]               corr_addr;
  logic [31:0]              corr_wdata;
  logic [31:0]              corr_rdata;

  logic [1:0]               fold_owns;
  logic [1:0]               bank_read;
  logic [1:0]               bank_write;
  logic [7:0]               bank0_addr;
  logic [7:0]               bank1_addr;
  logic [2*VIS_W-1:0]       bank0_rdata;
  logic [2*VIS_W-1:0]       bank1_rdata;

  logic                     rd_req_d1;
  logic                     rd_req_d2;
  logic                     rd_bank_d1;
  logic                     rd_bank_d2;
  logic                     rd_select;

  logic                     cr_start;
  logic                     cr_issue;
  logic [3:0]               cr_pending;
  logic                     cr_served;

  assign next_step = step + 8'd1;
  assign fold_end = calibrate_q ? 8'(CORR_END) : 8'(VIS_END);
  assign closing = busy_q && (next_step == fold_end);

  // Open the window on start, close it after the last write. The fold
  // takes the calibration enable with CAL_T and the shift on its start edge,
  // so that a register write during the fold acts on all 64 baselines of a
  // later one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= '0;
      busy_q      <= 1'b0;
      done        <= 1'b0;
      window      <= '0;
      state_q     <= '0;
      bank_q      <= 1'b0;
      write_q     <= 1'b0;
      overwrite_q <= 1'b0;
      set_q       <= '0;
      hold_q      <= 1'b0;
      calibrate_q <= 1'b0;
    end else begin
      done <= closing;
      if (start && !busy_q) begin
        step        <= 8'(START_STEP);
        busy_q      <= 1'b1;
        state_q     <= start_state;
        bank_q      <= start_bank;
        write_q     <= start_write;
        overwrite_q <= start_overwrite;
        set_q       <= start_set;
        hold_q      <= start_hold;
        calibrate_q <= start_pair & cal_enable;
      end else if (closing) begin
        busy_q <= 1'b0;
        window <= next_step;
      end else if (busy_q) begin
        step <= next_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy_q) begin
      cal_t_q <= cal_t;
      cal_s_q <= cal_s;
    end
  end

  assign busy = busy_q || start;

  // find the word of each train in the next step
  assign shift_tile      = 2'(word_at(next_step, 8'(SHIFT_STEP)) >> 4);
  assign gather_tile     = 2'(word_at(next_step, 8'(GATHER_STEP)) >> 4);
  assign corr_read_word  = word_at(next_step, 8'(CORR_READ_STEP));
  assign corr_write_word = word_at(next_step, 8'(CORR_WRITE_STEP));
  assign vis_read_word   = word_at(next_step, 8'(VIS_READ_STEP));
  assign vis_write_word  = word_at(next_step, 8'(VIS_WRITE_STEP));

  assign shift_next      = busy_q && in_train(next_step, 8'(SHIFT_STEP));
  assign hold_next       = busy_q && (hold_q || calibrate_q) && in_train(next_step, 8'(PRODUCT_STEP));
  assign corr_read_next  = busy_q && (write_q || calibrate_q) && in_train(next_step, 8'(CORR_READ_STEP));
  assign corr_write_next = busy_q && calibrate_q && in_train(next_step, 8'(CORR_WRITE_STEP));
  assign vis_read_next   = busy_q && write_q && !overwrite_q && in_train(next_step, 8'(VIS_READ_STEP));
  assign vis_write_next  = busy_q && write_q && in_train(next_step, 8'(VIS_WRITE_STEP));

  // register the requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_request   <= '0;
      hold_shift      <= 1'b0;
      fold_corr_read  <= 1'b0;
      fold_corr_write <= 1'b0;
      fold_vis_read   <= 1'b0;
      fold_vis_write  <= 1'b0;
    end else begin
      shift_request   <= shift_next ? TILES'(1) << shift_tile : '0;
      hold_shift      <= hold_next;
      fold_corr_read  <= corr_read_next;
      fold_corr_write <= corr_write_next;
      fold_vis_read   <= vis_read_next;
      fold_vis_write  <= vis_write_next;
    end
  end

  // register the addresses and the tile select
  always_ff @(posedge clk) begin
    gather_select  <= gather_tile;
    fold_corr_addr <= corr_read_next ? {set_q, corr_read_word} : {set_q, corr_write_word};
    fold_vis_addr  <= vis_read_next ? {state_q, vis_read_word} : {state_q, vis_write_word};
  end

  // clock enables of the datapath
  assign load_m            = step[0] == PRODUCT_PARITY;
  assign gather_active     = busy_q;
  assign multiply_active   = busy_q && (write_q || hold_q || calibrate_q);
  assign coef_step         = busy_q && (write_q || calibrate_q) && !load_m;
  assign accumulate_active = busy_q && write_q;
  assign calibrate_active  = busy_q && calibrate_q;

  hk_dump_gather u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .active        (gather_active),
    .shift_request (shift_request),
    .select        (gather_select),
    .dmp_shift     (dmp_shift),
    .dmp_data      (dmp_data),
    .word          (dump_word)
  );

  hk_hold_store u_hold (
    .clk      (clk),
    .scan_en  (scan_en),
    .shift    (hold_shift),
    .data_in  (raw_word),
    .data_out (hold_word)
  );

  hk_fold_multiply u_multiply (
    .clk        (clk),
    .scan_en    (scan_en),
    .active     (multiply_active),
    .coef_load  (coef_step),
    .load_m     (load_m),
    .dump_word  (dump_word),
    .hold_word  (hold_word),
    .raw_word   (raw_word),
    .coef_in_re (corr_rdata[27:16]),
    .coef_in_im (corr_rdata[11:0]),
    .coef_re    (coef_re),
    .coef_im    (coef_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  hk_fold_accumulate u_accumulate (
    .clk        (clk),
    .scan_en    (scan_en),
    .active     (accumulate_active),
    .overwrite  (overwrite_q),
    .bank       (bank_q),
    .bank0_word (bank0_rdata),
    .bank1_word (bank1_rdata),
    .product_re (product_re),
    .product_im (product_im),
    .new_word   (new_word)
  );

  hk_calib_update u_calibrate (
    .clk        (clk),
    .scan_en    (scan_en),
    .active     (calibrate_active),
    .coef_load  (coef_step && calibrate_q),
    .coef_re    (coef_re),
    .coef_im    (coef_im),
    .product_re (product_re),
    .product_im (product_im),
    .cal_t      (cal_t_q),
    .cal_s      (cal_s_q),
    .updated_re (updated_re),
    .updated_im (updated_im)
  );

  // A register access starts only outside the fold window and waits for the
  // request to fall before it takes another.
  assign cr_start = cr_req && !cr_served && (cr_pending == '0) && !busy_q && !start;
  assign cr_issue = cr_pending[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_pending <= '0;
      cr_served  <= 1'b0;
      cr_ack     <= 1'b0;
    end else begin
      cr_pending <= {cr_pending[2:0], cr_start};
      cr_ack     <= cr_pending[3];
      if (cr_pending[3]) begin
        cr_served <= 1'b1;
      end else if (!cr_req) begin
        cr_served <= 1'b0;
      end
    end
  end

  // capture read data with the acknowledge
  always_ff @(posedge clk) begin
    if (cr_pending[3] && !cr_wr) begin
      cr_rdata <= corr_rdata & CORR_MASK;
    end
  end

  // correction memory port
  assign corr_read  = fold_corr_read || (cr_issue && !cr_wr);
  assign corr_write = fold_corr_write || (cr_issue && cr_wr);
  assign corr_addr  = cr_issue ? cr_addr : fold_corr_addr;
  assign corr_wdata = cr_issue ? (cr_wdata & CORR_MASK) : {4'b0, updated_re, 4'b0, updated_im};

  hk_sram_corr u_corr_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (corr_read),
    .write   (corr_write),
    .addr    (corr_addr),
    .wdata   (corr_wdata),
    .rdata   (corr_rdata)
  );

  // visibility bank ports, the fold's bank to the fold and the other to the readout
  assign fold_owns[0] = busy_q && write_q && !bank_q;
  assign fold_owns[1] = busy_q && write_q && bank_q;

  assign bank_read[0]  = fold_owns[0] ? fold_vis_read : (rd_req && !rd_bank);
  assign bank_read[1]  = fold_owns[1] ? fold_vis_read : (rd_req && rd_bank);
  assign bank_write[0] = fold_owns[0] && fold_vis_write;
  assign bank_write[1] = fold_owns[1] && fold_vis_write;
  assign bank0_addr    = fold_owns[0] ? fold_vis_addr : rd_addr;
  assign bank1_addr    = fold_owns[1] ? fold_vis_addr : rd_addr;

  hk_sram_vis u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (bank_read[0]),
    .write   (bank_write[0]),
    .addr    (bank0_addr),
    .wdata   (new_word),
    .rdata   (bank0_rdata)
  );

  hk_sram_vis u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (bank_read[1]),
    .write   (bank_write[1]),
    .addr    (bank1_addr),
    .wdata   (new_word),
    .rdata   (bank1_rdata)
  );

  // follow each readout read to its bank's read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_d1 <= 1'b0;
      rd_req_d2 <= 1'b0;
    end else begin
      rd_req_d1 <= rd_req;
      rd_req_d2 <= rd_req_d1;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank_d1 <= rd_bank;
    rd_bank_d2 <= rd_bank_d1;
    if (rd_req_d2) begin
      rd_select <= rd_bank_d2;
    end
  end

  assign rd_data = rd_select ? bank1_rdata : bank0_rdata;

endmodule
