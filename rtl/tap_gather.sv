// ======================================================================
// tap_gather.sv
// Tap word select from the eight bank read registers
// ======================================================================

module tap_gather (
  input  logic [7:0][63:0] bank_data,
  input  logic [3:0]       line,
  output logic [31:0]      tap
);

  logic [63:0] word;

  // Bank k holds line 2k in the low half and line 2k + 1 in the high half
  assign word = bank_data[line[3:1]];
  assign tap  = line[0] ? word[63:32] : word[31:0];

endmodule
