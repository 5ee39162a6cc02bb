// Correction memory wrapper

module hk_sram_corr (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        read_done;
  logic [31:0] dout;

  // pin registers, without reset so that a reset never cuts a write
  always_ff @(posedge clk) begin
    men_q   <= read | write;
    wen_q   <= write;
    ren_q   <= read & ~write;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q & ~scan_en),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  // read data register at the pins
  always_ff @(posedge clk) begin
    read_done <= men_q & ren_q & ~scan_en;
    if (read_done) begin
      rdata <= dout;
    end
  end

endmodule
