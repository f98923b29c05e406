// ======================================================================
// RM_IHPSG13_1P_2048x64_c2_bm_bist.v
// Behavioural model of the 2048x64 single-port SRAM
// ======================================================================

`timescale 1ns/1ps

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM
);

  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [10:0] A_ADDR;
  input [63:0] A_DIN;
  input A_DLY;
  output [63:0] A_DOUT;
  input [63:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [10:0] A_BIST_ADDR;
  input [63:0] A_BIST_DIN;
  input [63:0] A_BIST_BM;

  sram_model #(
    .WORDS         (2048),
    .BITS          (64),
    .PORTS         (1),
    .FAULT_ADDRESS (1992)
  ) u_core (
    .CLK       (A_CLK),
    .MEN       (A_MEN),
    .WEN       (A_WEN),
    .REN       (A_REN),
    .ADDR      (A_ADDR),
    .DIN       (A_DIN),
    .DOUT      (A_DOUT),
    .BM        (A_BM),
    .BIST_CLK  (A_BIST_CLK),
    .BIST_EN   (A_BIST_EN),
    .BIST_MEN  (A_BIST_MEN),
    .BIST_WEN  (A_BIST_WEN),
    .BIST_REN  (A_BIST_REN),
    .BIST_ADDR (A_BIST_ADDR),
    .BIST_DIN  (A_BIST_DIN),
    .BIST_BM   (A_BIST_BM)
  );

endmodule
