// Hakone-CORR correlator core

module hakone_corr
  import hakone_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic [127:0]        smp_data,
  input  logic                tim_dump,
  input  logic [1:0]          tim_state,
  output logic [63:0]         ro_data,
  output logic                ro_valid,
  output logic                ro_last,
  input  logic                ro_ready,
  input  logic                reg_req,
  input  logic                reg_wr,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  input  logic                scan_en,
  input  logic                test_mode,
  // chains 8 to 11 are inserted by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN-1:0] scan_out
);

  // resets
  logic core_arst_n;
  logic core_rst_n;
  logic reg_arst_n;
  logic reg_core_arst_unused;
  logic reg_core_rst_n;
  logic reg_srst_unused;

  // markers and fold start
  logic                     mark_restart;
  logic                     mark_capture;
  logic                     mark_swap;
  logic                     taps_valid;
  logic                     fold_start;
  logic [1:0]               start_state;
  logic                     start_bank;
  logic                     start_write;
  logic                     start_overwrite;
  logic [1:0]               start_set;
  logic                     start_hold;
  logic                     start_pair;
  logic                     fold_done;
  logic [7:0]               fold_window;

  // events and frames
  logic                     sync_error;
  logic                     missed_pulse;
  logic                     broken_pair;
  logic                     skipped_integration;
  logic [1:0]               corr_set_used;
  logic                     frame_end;
  logic                     frame_push;
  logic                     frame_bank;
  logic [3:0][7:0]          frame_counts;
  logic [1:0]               bank_release;

  // configuration
  logic [7:0]               int_len;
  logic signed [CAL_T_W-1:0] cal_t;
  logic [CAL_S_W-1:0]       cal_s;
  logic                     cal_enable;
  logic [1:0]               corr_set_request;
  logic [7:0]               coef_address;
  logic [31:0]              eq_stage;
  logic [15:0]              missed_count;
  logic [7:0]               skipped_recent;
  logic [1:0]               status;
  logic [31:0]              frame_count;

  // coefficient loader
  logic                     load_request;
  logic [3:0]               load_set;
  logic                     load_refused;
  logic                     load_busy;
  logic                     load_complete;
  logic [3:0]               accepted_set;
  logic [3:0]               active_set;
  logic                     eq_sram_read;
  logic                     eq_sram_write;
  logic [7:0]               eq_sram_addr;
  logic [47:0]              eq_sram_wdata;
  logic [47:0]              eq_sram_rdata;
  logic [COLS-1:0]          col_load;
  logic [EQC_W-1:0]         col_taps;
  logic [TILES-1:0]         eqc_valid;
  logic [TILES-1:0]         eqc_sel;
  logic [TILES-1:0][EQC_W-1:0] eqc_data;

  // register port
  logic                     front_request;
  logic                     front_write;
  logic [7:0]               front_address;
  logic [31:0]              front_wdata;
  logic                     core_ack;
  logic [31:0]              core_rdata;
  logic                     rf_write;
  logic [7:0]               rf_address;
  logic                     rf_access_write;
  logic [31:0]              rf_wdata;
  logic [31:0]              rf_rdata;
  logic                     rf_mem_corr;
  logic                     rf_mem_eq;
  logic                     rf_mem_eq_high;
  logic                     cr_req;
  logic                     cr_wr;
  logic [7:0]               cr_addr;
  logic [31:0]              cr_wdata;
  logic                     cr_ack;
  logic [31:0]              cr_rdata;
  logic                     eq_req;
  logic                     eq_wr;
  logic [7:0]               eq_addr;
  logic [47:0]              eq_wdata;
  logic                     eq_ack;
  logic [47:0]              eq_rdata;

  // readout
  logic                     rd_req;
  logic                     rd_bank;
  logic [7:0]               rd_addr;
  logic [2*VIS_W-1:0]       rd_data;

  // datapath
  logic [COLS*ELEM_W-1:0]   col_sample;
  logic [1:0]               col_marks;
  logic [TILES-1:0][ROW_W-1:0] row_in;
  logic [TILES-1:0][COL_W-1:0] col_bus;
  logic [TILES-1:0]         dmp_shift;
  logic [TILES-1:0][DUMP_W-1:0] dmp_data;

  // reset synchronizers
  hk_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .arst_n    (core_arst_n),
    .srst_n    (core_rst_n)
  );

  hk_reset_sync u_rst_reg (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .arst_n    (reg_arst_n),
    .srst_n    (reg_srst_unused)
  );

  hk_reset_sync u_rst_reg_core (
    .clk       (clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .arst_n    (reg_core_arst_unused),
    .srst_n    (reg_core_rst_n)
  );

  // dump timer
  hk_dump_timer u_timer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .tim_dump            (tim_dump),
    .tim_state           (tim_state),
    .int_len             (int_len),
    .corr_set_request    (corr_set_request),
    .eq_complete         (load_complete),
    .taps_valid          (taps_valid),
    .mark_restart        (mark_restart),
    .mark_capture        (mark_capture),
    .mark_swap           (mark_swap),
    .fold_start          (fold_start),
    .start_state         (start_state),
    .start_bank          (start_bank),
    .start_write         (start_write),
    .start_overwrite     (start_overwrite),
    .start_set           (start_set),
    .start_hold          (start_hold),
    .start_pair          (start_pair),
    .fold_done           (fold_done),
    .sync_error          (sync_error),
    .missed_pulse        (missed_pulse),
    .broken_pair         (broken_pair),
    .skipped_integration (skipped_integration),
    .corr_set_used       (corr_set_used),
    .frame_end           (frame_end),
    .frame_push          (frame_push),
    .frame_bank          (frame_bank),
    .frame_counts        (frame_counts),
    .bank_release        (bank_release)
  );

  // sample capture and row feeders
  hk_row_feeder u_feeder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_data     (smp_data),
    .mark_restart (mark_restart),
    .mark_capture (mark_capture),
    .mark_swap    (mark_swap),
    .col_sample   (col_sample),
    .col_marks    (col_marks),
    .row_out      (row_in)
  );

  // column equalizers
  hk_equalizer u_col_eq0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .sample  (col_sample[0*ELEM_W +: ELEM_W]),
    .swap    (mark_swap),
    .load    (col_load[0]),
    .taps    (col_taps),
    .result  (col_bus[0][0*ELEM_W +: ELEM_W])
  );

  hk_equalizer u_col_eq1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .sample  (col_sample[1*ELEM_W +: ELEM_W]),
    .swap    (mark_swap),
    .load    (col_load[1]),
    .taps    (col_taps),
    .result  (col_bus[0][1*ELEM_W +: ELEM_W])
  );

  hk_equalizer u_col_eq2 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .sample  (col_sample[2*ELEM_W +: ELEM_W]),
    .swap    (mark_swap),
    .load    (col_load[2]),
    .taps    (col_taps),
    .result  (col_bus[0][2*ELEM_W +: ELEM_W])
  );

  hk_equalizer u_col_eq3 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .sample  (col_sample[3*ELEM_W +: ELEM_W]),
    .swap    (mark_swap),
    .load    (col_load[3]),
    .taps    (col_taps),
    .result  (col_bus[0][3*ELEM_W +: ELEM_W])
  );

  hk_equalizer u_col_eq4 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .sample  (col_sample[4*ELEM_W +: ELEM_W]),
    .swap    (mark_swap),
    .load    (col_load[4]),
    .taps    (col_taps),
    .result  (col_bus[0][4*ELEM_W +: ELEM_W])
  );

  hk_equalizer u_col_eq5 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .sample  (col_sample[5*ELEM_W +: ELEM_W]),
    .swap    (mark_swap),
    .load    (col_load[5]),
    .taps    (col_taps),
    .result  (col_bus[0][5*ELEM_W +: ELEM_W])
  );

  hk_equalizer u_col_eq6 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .sample  (col_sample[6*ELEM_W +: ELEM_W]),
    .swap    (mark_swap),
    .load    (col_load[6]),
    .taps    (col_taps),
    .result  (col_bus[0][6*ELEM_W +: ELEM_W])
  );

  hk_equalizer u_col_eq7 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .sample  (col_sample[7*ELEM_W +: ELEM_W]),
    .swap    (mark_swap),
    .load    (col_load[7]),
    .taps    (col_taps),
    .result  (col_bus[0][7*ELEM_W +: ELEM_W])
  );

  // markers travel beside the equalized columns
  assign col_bus[0][MARK_RESTART] = col_marks[0];
  assign col_bus[0][MARK_CAPTURE] = col_marks[1];

  // tiles, west to east
  corr_tile u_tile0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .col_in    (col_bus[0]),
    .col_out   (col_bus[1]),
    .row_in    (row_in[0]),
    .eqc_valid (eqc_valid[0]),
    .eqc_sel   (eqc_sel[0]),
    .eqc_data  (eqc_data[0]),
    .dmp_shift (dmp_shift[0]),
    .dmp_data  (dmp_data[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  corr_tile u_tile1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .col_in    (col_bus[1]),
    .col_out   (col_bus[2]),
    .row_in    (row_in[1]),
    .eqc_valid (eqc_valid[1]),
    .eqc_sel   (eqc_sel[1]),
    .eqc_data  (eqc_data[1]),
    .dmp_shift (dmp_shift[1]),
    .dmp_data  (dmp_data[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  corr_tile u_tile2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .col_in    (col_bus[2]),
    .col_out   (col_bus[3]),
    .row_in    (row_in[2]),
    .eqc_valid (eqc_valid[2]),
    .eqc_sel   (eqc_sel[2]),
    .eqc_data  (eqc_data[2]),
    .dmp_shift (dmp_shift[2]),
    .dmp_data  (dmp_data[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  // Nothing lies east of the last tile, so its column output stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  corr_tile u_tile3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .col_in    (col_bus[3]),
    .col_out   (),
    .row_in    (row_in[3]),
    .eqc_valid (eqc_valid[3]),
    .eqc_sel   (eqc_sel[3]),
    .eqc_data  (eqc_data[3]),
    .dmp_shift (dmp_shift[3]),
    .dmp_data  (dmp_data[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Fold engine, correction and visibility banks. Its busy flag is left
  // open because dumps come 1,024 cycles apart and a fold ends within 160.
  /* verilator lint_off PINCONNECTEMPTY */
  hk_fold u_fold (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (fold_start),
    .start_state     (start_state),
    .start_bank      (start_bank),
    .start_write     (start_write),
    .start_overwrite (start_overwrite),
    .start_set       (start_set),
    .start_hold      (start_hold),
    .start_pair      (start_pair),
    .cal_enable      (cal_enable),
    .cal_t           (cal_t),
    .cal_s           (cal_s),
    .busy            (),
    .done            (fold_done),
    .window          (fold_window),
    .dmp_shift       (dmp_shift),
    .dmp_data        (dmp_data),
    .rd_req          (rd_req),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .cr_req          (cr_req),
    .cr_wr           (cr_wr),
    .cr_addr         (cr_addr),
    .cr_wdata        (cr_wdata),
    .cr_ack          (cr_ack),
    .cr_rdata        (cr_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // coefficient loader and equalizer memory
  hk_loader u_loader (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .load_request (load_request),
    .load_set     (load_set),
    .load_refused (load_refused),
    .swap         (mark_swap),
    .busy         (load_busy),
    .complete     (load_complete),
    .accepted_set (accepted_set),
    .active_set   (active_set),
    .mem_request  (eq_req),
    .mem_write    (eq_wr),
    .mem_address  (eq_addr),
    .mem_wdata    (eq_wdata),
    .mem_ack      (eq_ack),
    .mem_rdata    (eq_rdata),
    .sram_read    (eq_sram_read),
    .sram_write   (eq_sram_write),
    .sram_addr    (eq_sram_addr),
    .sram_wdata   (eq_sram_wdata),
    .sram_rdata   (eq_sram_rdata),
    .col_load     (col_load),
    .col_taps     (col_taps),
    .eqc_valid    (eqc_valid),
    .eqc_sel      (eqc_sel),
    .eqc_data     (eqc_data)
  );

  hk_sram_eq u_eq_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (eq_sram_read),
    .write   (eq_sram_write),
    .addr    (eq_sram_addr),
    .wdata   (eq_sram_wdata),
    .rdata   (eq_sram_rdata)
  );

  // frame readout
  hk_readout u_readout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .arst_n        (core_arst_n),
    .scan_en       (scan_en),
    .frame_end     (frame_end),
    .frame_push    (frame_push),
    .frame_bank    (frame_bank),
    .frame_counts  (frame_counts),
    .frame_number  (frame_count),
    .missed_count  (missed_count),
    .skipped_count (skipped_recent),
    .status        (status),
    .bank_release  (bank_release),
    .rd_req        (rd_req),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_last       (ro_last),
    .ro_ready      (ro_ready)
  );

  // register port
  hk_reg_front u_reg_front (
    .reg_clk    (reg_clk),
    .rst_n      (reg_arst_n),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (front_request),
    .write      (front_write),
    .address    (front_address),
    .wdata      (front_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  hk_reg_core u_reg_core (
    .clk             (clk),
    .rst_n           (reg_core_rst_n),
    .core_rst_n      (core_rst_n),
    .request         (front_request),
    .req_write       (front_write),
    .req_address     (front_address),
    .req_wdata       (front_wdata),
    .ack             (core_ack),
    .rdata           (core_rdata),
    .rf_write        (rf_write),
    .rf_address      (rf_address),
    .rf_access_write (rf_access_write),
    .rf_wdata        (rf_wdata),
    .rf_rdata        (rf_rdata),
    .rf_mem_corr     (rf_mem_corr),
    .rf_mem_eq       (rf_mem_eq),
    .rf_mem_eq_high  (rf_mem_eq_high),
    .coef_address    (coef_address),
    .eq_stage        (eq_stage),
    .cr_req          (cr_req),
    .cr_wr           (cr_wr),
    .cr_addr         (cr_addr),
    .cr_wdata        (cr_wdata),
    .cr_ack          (cr_ack),
    .cr_rdata        (cr_rdata),
    .eq_req          (eq_req),
    .eq_wr           (eq_wr),
    .eq_addr         (eq_addr),
    .eq_wdata        (eq_wdata),
    .eq_ack          (eq_ack),
    .eq_rdata        (eq_rdata)
  );

  hk_reg_file u_reg_file (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .write               (rf_write),
    .address             (rf_address),
    .access_write        (rf_access_write),
    .wdata               (rf_wdata),
    .rdata               (rf_rdata),
    .mem_corr            (rf_mem_corr),
    .mem_eq              (rf_mem_eq),
    .mem_eq_high         (rf_mem_eq_high),
    .int_len             (int_len),
    .cal_t               (cal_t),
    .cal_s               (cal_s),
    .cal_enable          (cal_enable),
    .corr_set_request    (corr_set_request),
    .coef_address        (coef_address),
    .eq_stage            (eq_stage),
    .load_request        (load_request),
    .load_set            (load_set),
    .load_refused        (load_refused),
    .load_busy           (load_busy),
    .load_complete       (load_complete),
    .accepted_set        (accepted_set),
    .active_set          (active_set),
    .taps_valid          (taps_valid),
    .sync_error          (sync_error),
    .missed_pulse        (missed_pulse),
    .broken_pair         (broken_pair),
    .skipped_integration (skipped_integration),
    .corr_set_used       (corr_set_used),
    .frame_push          (frame_push),
    .fold_done           (fold_done),
    .fold_window         (fold_window),
    .missed_count        (missed_count),
    .skipped_recent      (skipped_recent),
    .status              (status),
    .frame_count         (frame_count)
  );

  // top-level chains, driven once the flow inserts them
  assign scan_out[TOP_SCAN-1:2*TILES] = '0;

endmodule
