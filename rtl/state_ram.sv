// ======================================================================
// state_ram.sv
// Two-port filter and modulator state RAM
// ======================================================================

module state_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        bist_en,
  input  logic        bist_hold,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_din_ones,
  output logic [31:0] rd_q
);

  logic        a_men_q;
  logic        b_men_q;
  logic        read_q;
  logic [9:0]  a_addr_q;
  logic [9:0]  b_addr_q;
  logic [31:0] b_din_q;
  logic [31:0] capture_q;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_clk;
  logic        b_clk;
  logic        capture_clk;

  // ====================================================================
  // Port registers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      b_men_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      a_men_q <= rd_en;
      b_men_q <= wr_en;
      read_q  <= a_men_q | (bist_men & bist_ren);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      a_addr_q <= rd_addr;
    end
    if (wr_en) begin
      b_addr_q <= wr_addr;
      b_din_q  <= wr_data;
    end
  end

  // ====================================================================
  // Macro, port A reads and port B writes
  // ====================================================================

  // The macro clock stops while the chains shift, because its enable
  // registers hold shift data then.
  clk_gate u_a_gate (
    .clk     (clk),
    .enable  ((a_men_q | bist_men | bist_hold) & ~scan_en),
    .scan_en (1'b0),
    .gclk    (a_clk)
  );

  clk_gate u_b_gate (
    .clk     (clk),
    .enable  ((b_men_q | bist_hold) & ~scan_en),
    .scan_en (1'b0),
    .gclk    (b_clk)
  );

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_ram (
    .A_CLK       (a_clk),
    .A_MEN       (a_men_q),
    .A_WEN       (1'b0),
    .A_REN       (a_men_q),
    .A_ADDR      (a_addr_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_din_ones}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men_q),
    .B_WEN       (b_men_q),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr_q),
    .B_DIN       (b_din_q),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // ====================================================================
  // Read capture
  // ====================================================================

  clk_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= a_dout;
  end

  assign rd_q    = capture_q;
  assign rd_data = test_mode ? b_din_q : capture_q;

  // ====================================================================
  // Checks
  // ====================================================================

  // One address is never read and written in the same cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(a_men_q && b_men_q && a_addr_q == b_addr_q));
    end
  end

endmodule
