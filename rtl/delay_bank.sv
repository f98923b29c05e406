// ======================================================================
// delay_bank.sv
// Delay line bank with interface registers and BIST port
// ======================================================================

module delay_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        cmd_en,
  input  logic        cmd_we,
  input  logic [10:0] cmd_addr,
  input  logic [63:0] cmd_wdata,
  output logic [63:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_hold,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [10:0] bist_addr,
  input  logic        bist_din_ones,
  output logic [63:0] rd_q
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        read_q;
  logic [10:0] addr_q;
  logic [63:0] din_q;
  logic [63:0] capture_q;
  logic [63:0] dout;
  logic        ram_clk;
  logic        din_clk;
  logic        capture_clk;

  // ====================================================================
  // Enables
  // ====================================================================

  // Cleared synchronously, so a reset never cuts an access short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      read_q <= 1'b0;
    end else begin
      men_q  <= cmd_en;
      wen_q  <= cmd_en & cmd_we;
      ren_q  <= cmd_en & ~cmd_we;
      read_q <= (men_q & ren_q) | (bist_men & bist_ren);
    end
  end

  // ====================================================================
  // Address and data, no reset
  // ====================================================================

  always_ff @(posedge clk) begin
    if (cmd_en) begin
      addr_q <= cmd_addr;
    end
  end

  clk_gate u_din_gate (
    .clk     (clk),
    .enable  (cmd_en & cmd_we),
    .scan_en (scan_en),
    .gclk    (din_clk)
  );

  always_ff @(posedge din_clk) begin
    din_q <= cmd_wdata;
  end

  // ====================================================================
  // Macro
  // ====================================================================

  // The macro clock stops while the chains shift, because its enable
  // registers hold shift data then.
  clk_gate u_ram_gate (
    .clk     (clk),
    .enable  ((men_q | bist_men | bist_hold) & ~scan_en),
    .scan_en (1'b0),
    .gclk    (ram_clk)
  );

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_ram (
    .A_CLK       (ram_clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (ram_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_din_ones}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ====================================================================
  // Read capture
  // ====================================================================

  // A_DOUT goes straight into the capture register beside the macro
  clk_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= dout;
  end

  assign rd_q = capture_q;

  // Test bypass after the capture register
  assign rd_data = test_mode ? din_q : capture_q;

endmodule
