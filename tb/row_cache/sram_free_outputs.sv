// The row cache's macros as the proof sees them: pins only, with read data
// that may take any value in any cycle.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic        A_DLY,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic [63:0] A_BM,
  output logic [63:0] A_DOUT,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  (* anyseq *) logic [63:0] read_data;

  assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic        A_DLY,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic [15:0] A_BM,
  output logic [15:0] A_DOUT,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  (* anyseq *) logic [15:0] read_data;

  assign A_DOUT = read_data;

endmodule
