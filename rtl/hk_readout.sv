// Frame readout

module hk_readout
  import hakone_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  arst_n,
  input  logic                  scan_en,

  // frames from the dump timer
  input  logic                  frame_end,
  input  logic                  frame_push,
  input  logic                  frame_bank,
  input  logic [3:0][7:0]       frame_counts,
  input  logic [31:0]           frame_number,
  input  logic [15:0]           missed_count,
  input  logic [7:0]            skipped_count,
  input  logic [1:0]            status,
  output logic [1:0]            bank_release,

  // visibility bank read
  output logic                  rd_req,
  output logic                  rd_bank,
  output logic [7:0]            rd_addr,
  input  logic [2*VIS_W-1:0]    rd_data,

  // readout link
  output logic [63:0]           ro_data,
  output logic                  ro_valid,
  output logic                  ro_last,
  input  logic                  ro_ready
);

  localparam int FRAME_WORDS = 2 + 4 * BASELINES;
  localparam int WORD_W = $clog2(FRAME_WORDS);
  localparam int DEPTH = 4;
  localparam int PTR_W = $clog2(DEPTH) + 1;

  // word description through the bank read
  typedef struct packed {
    logic       valid;
    logic       bank;
    logic       header0;
    logic       header1;
    logic       zero;
    logic       last;
  } word_tag_t;

  logic [57:0]            header0 [2];
  logic [31:0]            header_counts [2];
  logic [31:0]            fetch_counts;
  logic [31:0]            push_counts;
  logic [57:0]            push_header0;
  logic                   header_clk;

  logic [1:0]             queued;
  logic                   fetch_bank;
  logic [WORD_W-1:0]      word;
  logic [PTR_W-1:0]       space;
  logic                   issue;
  logic                   frame_word;
  logic [7:0]             bank_word;
  logic                   word_zero;
  word_tag_t              tag_issue;
  word_tag_t [3:0]        tag;

  logic [63:0]            push_data;
  logic [PTR_W-1:0]       write_ptr;
  logic [PTR_W-1:0]       read_ptr;
  logic [PTR_W-1:0]       write_next;
  logic [PTR_W-1:0]       read_next;
  wire  [64:0]            fifo [DEPTH];
  logic                   fifo_valid;
  logic [64:0]            fifo_head;
  logic                   take;

  logic                   skid_valid;
  logic [64:0]            skid;
  logic                   out_enable;
  logic                   out_bank;
  logic                   last_taken;

  // snapshot the header when the integration ends
  hk_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header0[frame_bank]       <= {frame_number, missed_count, skipped_count, status};
    header_counts[frame_bank] <= frame_counts;
  end

  // fetch words while the buffer has room
  assign issue       = queued[fetch_bank] & (space != '0);
  assign frame_word  = (word >= WORD_W'(2));
  assign bank_word   = 8'(word - WORD_W'(2));
  assign fetch_counts = header_counts[fetch_bank];
  assign word_zero   = frame_word & (fetch_counts[8*bank_word[7:6] +: 8] == 8'd0);

  always_comb begin
    tag_issue.valid   = issue;
    tag_issue.bank    = fetch_bank;
    tag_issue.header0 = (word == WORD_W'(0));
    tag_issue.header1 = (word == WORD_W'(1));
    tag_issue.zero    = word_zero;
    tag_issue.last    = (word == WORD_W'(FRAME_WORDS - 1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued     <= 2'b00;
      fetch_bank <= 1'b0;
      word       <= '0;
      rd_req     <= 1'b0;
      rd_bank    <= 1'b0;
      rd_addr    <= 8'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (frame_push && frame_bank == b[0]) begin
          queued[b] <= 1'b1;
        end else if (issue && tag_issue.last && fetch_bank == b[0]) begin
          queued[b] <= 1'b0;
        end
      end
      if (issue) begin
        word <= tag_issue.last ? '0 : word + 1'b1;
      end
      if (issue && tag_issue.last) begin
        fetch_bank <= ~fetch_bank;
      end
      rd_req  <= issue & frame_word & ~word_zero;
      rd_bank <= fetch_bank;
      rd_addr <= bank_word;
    end
  end

  // The bank data arrive three edges after rd_req is raised, so the tag
  // takes four registers to meet them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag <= {tag[2:0], tag_issue};
    end
  end

  // count free buffer places, reads in flight included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space <= PTR_W'(DEPTH);
    end else begin
      space <= space + PTR_W'(take) - PTR_W'(issue);
    end
  end

  // select the word
  assign push_header0 = header0[tag[3].bank];
  assign push_counts  = header_counts[tag[3].bank];

  always_comb begin
    if (tag[3].header0) begin
      push_data = {push_header0[57:2], 6'd0, push_header0[1:0]};
    end else if (tag[3].header1) begin
      push_data = {8'd0, push_counts[31:24], 8'd0, push_counts[23:16],
                   8'd0, push_counts[15:8], 8'd0, push_counts[7:0]};
    end else if (tag[3].zero) begin
      push_data = 64'd0;
    end else begin
      push_data = rd_data;
    end
  end

  // word buffer, one gated clock per place
  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    localparam int PLACE = place;

    logic        place_clk;
    logic [64:0] entry;

    hk_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (tag[3].valid && write_ptr[PTR_W-2:0] == place),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      entry <= {tag[3].last, push_data};
    end

    // Icarus takes only a parameter, not the genvar, as this index.
    assign fifo[PLACE] = entry;
  end

  assign write_next = write_ptr + PTR_W'(tag[3].valid);
  assign read_next  = read_ptr + PTR_W'(take);

  // keep the not-empty flag in a register, off the output path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      fifo_valid <= 1'b0;
    end else begin
      write_ptr  <= write_next;
      read_ptr   <= read_next;
      fifo_valid <= (write_next != read_next);
    end
  end
  assign fifo_head  = fifo[read_ptr[PTR_W-2:0]];

  // Output register with a skid register behind it. ro_ready reaches only
  // the output enable and the skid load, and the buffer sees skid_valid.
  assign take       = fifo_valid & ~skid_valid;
  assign out_enable = ro_ready | ~ro_valid;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      ro_valid <= 1'b0;
    end else if (out_enable) begin
      ro_valid <= skid_valid | take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_data <= 64'd0;
      ro_last <= 1'b0;
    end else if (out_enable && (skid_valid || fifo_valid)) begin
      ro_data <= skid_valid ? skid[63:0] : fifo_head[63:0];
      ro_last <= skid_valid ? skid[64] : fifo_head[64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_enable) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_enable && take) begin
      skid <= fifo_head;
    end
  end

  // free the bank once its last word is taken
  assign last_taken = ro_valid & ro_ready & ro_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bank     <= 1'b0;
      bank_release <= 2'b00;
    end else begin
      out_bank     <= out_bank ^ last_taken;
      bank_release <= {last_taken & out_bank, last_taken & ~out_bank};
    end
  end

endmodule
