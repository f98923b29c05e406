// ======================================================================
// RM_IHPSG13_2P_1024x32_c2_bm_bist.v
// Behavioural model of the 1024x32 two-port SRAM
// ======================================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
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
  A_BIST_BM,
  B_CLK,
  B_MEN,
  B_WEN,
  B_REN,
  B_ADDR,
  B_DIN,
  B_DLY,
  B_DOUT,
  B_BM,
  B_BIST_CLK,
  B_BIST_EN,
  B_BIST_MEN,
  B_BIST_WEN,
  B_BIST_REN,
  B_BIST_ADDR,
  B_BIST_DIN,
  B_BIST_BM
);

  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [9:0] A_ADDR;
  input [31:0] A_DIN;
  input A_DLY;
  output [31:0] A_DOUT;
  input [31:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [9:0] A_BIST_ADDR;
  input [31:0] A_BIST_DIN;
  input [31:0] A_BIST_BM;
  input B_CLK;
  input B_MEN;
  input B_WEN;
  input B_REN;
  input [9:0] B_ADDR;
  input [31:0] B_DIN;
  input B_DLY;
  output [31:0] B_DOUT;
  input [31:0] B_BM;
  input B_BIST_CLK;
  input B_BIST_EN;
  input B_BIST_MEN;
  input B_BIST_WEN;
  input B_BIST_REN;
  input [9:0] B_BIST_ADDR;
  input [31:0] B_BIST_DIN;
  input [31:0] B_BIST_BM;

  sram_model #(
    .WORDS         (1024),
    .BITS          (32),
    .PORTS         (2),
    .FAULT_ADDRESS (968)
  ) u_core (
    .CLK       ({B_CLK, A_CLK}),
    .MEN       ({B_MEN, A_MEN}),
    .WEN       ({B_WEN, A_WEN}),
    .REN       ({B_REN, A_REN}),
    .ADDR      ({B_ADDR, A_ADDR}),
    .DIN       ({B_DIN, A_DIN}),
    .DOUT      ({B_DOUT, A_DOUT}),
    .BM        ({B_BM, A_BM}),
    .BIST_CLK  ({B_BIST_CLK, A_BIST_CLK}),
    .BIST_EN   ({B_BIST_EN, A_BIST_EN}),
    .BIST_MEN  ({B_BIST_MEN, A_BIST_MEN}),
    .BIST_WEN  ({B_BIST_WEN, A_BIST_WEN}),
    .BIST_REN  ({B_BIST_REN, A_BIST_REN}),
    .BIST_ADDR ({B_BIST_ADDR, A_BIST_ADDR}),
    .BIST_DIN  ({B_BIST_DIN, A_BIST_DIN}),
    .BIST_BM   ({B_BIST_BM, A_BIST_BM})
  );

endmodule
